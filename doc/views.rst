.. ============================================================================
.. views.rst
.. Hand-off views of the chip and their checks
.. ============================================================================

=================================
Faience-Racon hand-off views
=================================

1 Views
=======

The hand-off views are built by ``make views`` from the final layout in
``build/flow/final``, the router's database and the parasitics of the
sign-off run in ``build/signoff/racon``, into ``build/flow/views``.
``make signoff`` runs the target after the sign-off run, with the ECO's views
as its last step.
Nothing in that folder is committed. The figures below come from the
release 1.0 layout (run 11, the same DEF as run 10), with ``make views`` of
commit 1621473 (run record of the timing models and parasitics of the
views).

The target takes its layout and its folders from make variables, so that
another layout can build its views beside these. ``make eco-views`` builds
those of the release 1.1 ECO layout this way, from ``build/eco/final`` and
the sign-off run in ``build/signoff/racon_eco``, into ``build/eco/views``,
with the same checks and planted faults. In run 16 (commit ``4717480``) the
ECO's views passed them all: 51,343 nets a corner in the SPEF, and models
within -0.394 to +0.000004 ns of derated flat timing at slow, -0.249 and
-0.167 ns at worst at typical and fast (run record of release 1.1, section
4). The table gives the variables with their defaults.

=================  ============================================  ============================================
Variable           Default                                       Contents
=================  ============================================  ============================================
``FINAL_DEF``      ``build/flow/final/racon_top.def``            Final DEF
``FINAL_GDS``      ``build/flow/final/racon_top.gds``            Sealed and filled GDS
``FINAL_ODB``      router's ``6_final.odb``                      Database that the abstract is written from
``VIEWS_SIGNOFF``  ``build/signoff/racon``                       Output folder of the sign-off run
``VIEWS_DIR``      ``build/flow/views``                          Views and their check reports
=================  ============================================  ============================================

The table lists every view, the target that writes it and what it was held
against.

=====================================  ==========================  ==========  ==========================================  ========================================
File                                   Written by                  Corner      Held against                                Result
=====================================  ==========================  ==========  ==========================================  ========================================
``racon_top.gds``                      copy of the final GDS       all         GDS that sign-off read (SHA-256)            equal
``racon_top.lef``                      ``write_abstract_lef``      all         DEF ports, outline (``check_lef_pins.py``)  pass: 53 pins, 65 shapes
``racon_top_slow.lib``                 ``write_timing_model``      slow        derated flat timing of the routed design    pass: -0.394 to +0.000 ns (section 2)
``racon_top_typ.lib``                  ``write_timing_model``      typical     derated flat timing of the routed design    pass: -0.249 to +0.000 ns (section 2)
``racon_top_fast.lib``                 ``write_timing_model``      fast        derated flat timing of the routed design    pass: -0.167 to +0.000 ns (section 2)
``racon_top_physical.v``               ``write_verilog``           all         DEF component count                         159,054 instances, equal
``racon_top.v``                        ``write_verilog``           all         DEF count less physical cells               50,855 instances, equal
``racon_top_slow.spef``                copy of sign-off's          slow        sign-off's record of its DEF and GDS        copied: 51,174 nets, C x 1.12
``racon_top_typ.spef``                 copy of sign-off's          typical     sign-off's record of its DEF and GDS        copied: 51,174 nets
``racon_top_fast.spef``                copy of sign-off's          fast        sign-off's record of its DEF and GDS        copied: 51,174 nets, C x 0.88
``racon_top_func.sdc``                 ``write_sdc``               func        source constraints, slow (read back)        equal: 13 clock group checks
``racon_top_shift.sdc``                ``write_sdc``               shift       source constraints, slow (read back)        equal: 2 clock group checks
``racon_top_bist.sdc``                 ``write_sdc``               bist        source constraints, slow (read back)        equal: 13 clock group checks
=====================================  ==========================  ==========  ==========================================  ========================================

The physical cells left out of ``racon_top.v`` are the masters of class
CORE SPACER, CORE ANTENNACELL, PAD SPACER and COVER: core fill, pad fill,
pad corners, antenna diodes and the 65 bond pads (108,199 instances). The
pad cells stay, so every port still reaches its pad. ``make views`` counts
the instances of both netlists against the DEF's components and fails on a
difference, and a copy with one instance left out fails the count.

The abstract, the models, the netlists and the constraint files are written
by the layout tool (tools/README.rst). An earlier version of the target
wrote the models with the open timer, whose models gave the synthesizer
outputs no arc and put the whole ``ring_dout`` arrival, clock tree
included, into an arc that a wrapper then delayed again by 1.2 ns.

2 Timing models
===============

2.1 Method
----------

Each model is written in its own session, with the Liberty files of its
corner alone, the final DEF, the functional constraints with propagated
clocks, and sign-off's extraction of that corner (section 5), as sign-off
timed the layout. The constraints set no driving cell, only an input slew
of 0.5 ns, so no driving cell's delay enters the arcs.

The model writer gives each output an arc from the clock port that launches
it, with early and late tables over the clock's slew and the load, and each
input a setup and hold check against its clock port. It leaves the
forwarded clock ``synth_clk`` without an arc, because the pin is the source
of a generated clock. The same session therefore measures the arrival of
``synth_clk`` at its port, early and late, rise and fall, over three
``core_clk`` slews and four loads, without derates as the writer's arcs,
and ``scripts/model_forwarded_clock.py`` adds it to the model as a
``rising_edge`` arc from ``core_clk`` (rise on the ``core_clk`` edge that
raises ``synth_clk``, fall on the next one).

The same session then times the interface ports flat, with the functional
constraints' derates (0.95 early, 1.05 late, on cells and nets) and again
without them. Each model is read into a wrapper netlist of one instance,
with the functional mode's clocks, port delays, loads, input slews and
derates. In the wrapper, ``synth_clk`` is a clock divided by two from
``core_clk`` at the model's ``synth_clk`` pin, so that its latency comes
from the added arc. Inside the chip the synthesizer outputs are launched by
the divided clock; the model launches them from ``core_clk``, so the
wrapper, as an integrator's constraints must, moves the setup launch back
by one core period (``set_multicycle_path 2 -setup -start`` and
``1 -hold -start`` from ``core_clk`` to ``synth_clk``).

Every port check is compared: 13 ADC inputs against ``adc_clk``,
``ring_din``, ``ring_latch`` and ``ring_dout`` against ``ring_clk``, and 16
synthesizer outputs against ``synth_clk``, setup and hold each (64 checks a
corner). The synthesizer outputs are held against ``synth_clk`` as it
leaves its pad, without the reference register that the functional
constraints give ``at_mean_arrival``, because a model has no internal
register to refer to.

A check fails when the model's slack exceeds the derated flat slack by more
than 0.001 ns (the model is optimistic against the signed-off timing) or
falls short of it by more than 0.5 ns. The writer rounds its table values
to 0.01 ps, and no check of the release layout was optimistic by more than
0.005 ps, so the 1 ps bound allows for that rounding and little more.
``make views`` plants four faults, and fails unless the comparison fails
on each:

* A copy of the flat table passes, and the same table with one slack
  raised by 0.1 ns fails on that check.
* The slow model as the writer left it, without the forwarded clock's arc,
  fails on the 32 synthesizer output checks.
* A copy of the slow model with every value of the ``adc_iq`` setup check
  lowered by 10 ps fails on that check alone (+0.0100 ns).
* ``model_forwarded_clock.py`` refuses a model that already has the arc.

2.2 Results
-----------

The table gives the model's slack less the derated flat slack, per corner.
A positive value means the model is optimistic.

==========  ======================  ==================  ==================  ========
Corner      Checks                  Against derated     Against underated   Result
==========  ======================  ==================  ==================  ========
slow        inputs, setup (15)      0.000               -0.433 to -0.225    pass
slow        inputs, hold (15)       0.000               -0.194 to -0.180    pass
slow        ``ring_dout`` setup     -0.005              -0.550              pass
slow        ``ring_dout`` hold      -0.001              -0.545              pass
slow        synthesizer, setup      -0.394 to -0.378    -0.963 to -0.957    pass
slow        synthesizer, hold       -0.393 to -0.378    -0.950 to -0.944    pass
typical     inputs, setup (15)      0.000               -0.271 to -0.148    pass
typical     inputs, hold (15)       0.000               -0.119 to -0.114    pass
typical     ``ring_dout`` setup     -0.002              -0.343              pass
typical     ``ring_dout`` hold      -0.001              -0.331              pass
typical     synthesizer, setup      -0.249 to -0.239    -0.598 to -0.595    pass
typical     synthesizer, hold       -0.247 to -0.237    -0.578 to -0.574    pass
fast        inputs, setup (15)      0.000               -0.180 to -0.104    pass
fast        inputs, hold (15)       0.000               -0.079 to -0.076    pass
fast        ``ring_dout`` setup     -0.001              -0.235              pass
fast        ``ring_dout`` hold      -0.001              -0.226              pass
fast        synthesizer, setup      -0.167 to -0.161    -0.411 to -0.409    pass
fast        synthesizer, hold       -0.166 to -0.159    -0.392 to -0.389    pass
==========  ======================  ==================  ==================  ========

No port check of any corner is optimistic by more than 0.005 ps. The
differences that remain are pessimistic, and their causes are these:

* ``ring_dout`` is up to 5.2 ps pessimistic (slow setup). The writer's arc
  from ``ring_clk`` is 5.4 ps longer, underated, than the flat path even
  at its own table points (clock slews of 0.24 and 1.2 ns, 10 pF), so the
  difference is not an interpolation error. The early table equals flat
  timing there, so only the late table carries it. Its cause was not
  traced.
* The synthesizer outputs are 0.16 to 0.39 ns pessimistic. In the chip the
  launch clock and ``synth_clk`` share the path from the ``core_clk`` pad
  through the divider, and flat timing removes the derate's pessimism on
  that shared path. The model holds the two as separate arcs from
  ``core_clk``, so nothing is removed.
* The models carry no derate of their own: the integrator's constraints
  must apply 0.95 early and 1.05 late to the model's delay arcs, as the
  wrapper does. Against the underated flat timing the models read as in
  the fourth column.
* The writer warns that it leaves out path exceptions with ``-through`` or
  ``-to``, so that a model may be tighter than the chip. The functional
  constraints' exceptions (``set_max_delay`` and hold false paths between
  clock domains, named by clock) concern paths inside the chip, and the
  comparison above shows no port check tightened by them.

The per-port tables are ``model_<corner>.txt`` in the views folder.

3 Abstract
==========

The abstract is written from the router's database. Its outline is
3570 x 1803.06 um, and it carries the 53 ports of the DEF with 65 pad
shapes (signal pads on Metal5, supply pads on TopMetal2, 70 x 70 um) and
obstructions on Metal1 to TopMetal2. ``scripts/check_lef_pins.py``
compares pin names, layers and rectangles with the DEF's ports, and the
outline with the die area, and fails on any difference. ``make views``
plants four faults in copies of the abstract (a rectangle moved by 1 um, a
pin one metal lower, a pin renamed and a pin left out) and fails if the
check passes any of them. It failed on all four.

4 Constraints
=============

Each mode's constraints are read from the source files on the final
netlist, with the slow corner's Liberty files and parasitics, because
``at_mean_arrival`` picks its reference register from the layout's clock
arrivals, and written out with ``write_sdc``. A second session reads the
written file back on the same netlist. Both sessions record the worst setup
and hold slack of every clock group, and ``make views`` fails unless the two
records are equal. They were equal in every mode (13 checks in ``func`` and
``bist``, 2 in ``shift``). A copy of the ``func`` file with the setup
uncertainty of ``core_clk`` raised from 0.2 to 0.3 ns changed the record,
and the target fails if it does not.

5 Parasitics
============

The corner SPEF files are sign-off's own extraction of the final layout,
copied from the ``parasitics`` folder of the sign-off run by
``scripts/views_parasitics.py``. Sign-off extracts the layout once, with
the kit's extraction rules and its own via resistances, and writes one file
per corner. The three files differ only in their capacitance unit. The
table gives the file behind each view.

==========================  ==========================  ================  ==========
View                        Sign-off file               Capacitance unit  Nets
==========================  ==========================  ================  ==========
``racon_top_slow.spef``     ``slow_1p08V_125C.spef``    1.12 pF           51,174
``racon_top_typ.spef``      ``typ_1p20V_25C.spef``      1 pF              51,174
``racon_top_fast.spef``     ``fast_1p32V_m40C.spef``    0.88 pF           51,174
==========================  ==========================  ================  ==========

Before it copies them, the script reads the sign-off report beside them
and compares the SHA-256 of the DEF and the GDS that the report names with
those of the final DEF and GDS. It fails on a difference, on a missing
report and on a missing corner file. Every sign-off run empties its output
folder first, so the report and the parasitics come from one run.
``make views`` plants two faults, a copy of the DEF with one line added and
a sign-off folder without the slow corner's file, and fails unless the
script fails on both.

Sign-off's extraction carries no parasitics on the 49 nets that join a
signal port to its pad cell at the bond pad, where the flow's extraction
gives each about 1.6 pF (1.8 pF at slow). The timer then takes those nets
as ideal, as sign-off does. Note that the model writer does not time such
a net as flat timing does. Models written from the flow's extraction were
25 to 31 ps optimistic on every input setup check, because their checks
carried less of the data port's net delay than flat timing (run record of
the timing models and parasitics of the views). Models must therefore be
written from sign-off's extraction, as ``make views`` does.

6 Not held
==========

The following were not held against an independent reference:

* The corner SPEF files are sign-off's, so nothing outside sign-off holds
  their content. They are tied to the layout by sign-off's record of the
  DEF and GDS that it read.
* The mode SDC files were timed only at the slow corner, and were not
  compared with sign-off's effective constraints.
* The netlists are checked by instance count. The netlist without
  physical cells differs from the flow's final netlist in 110 lines of a
  sorted comparison, among them the bus connections of the ten memories,
  which are written in another form; the rest was not examined.
* The models were timed against flat timing in the layout tool's timer
  with sign-off's extraction. They were not compared with sign-off's own
  timing reports.
* The forwarded clock's arc is measured at three slews and four loads and
  read between them by the timer's interpolation; it was compared with
  flat timing at the constraints' 0.5 ns slew and 10 pF load only.
