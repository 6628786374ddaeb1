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
``build/flow/final`` and from the router's database, into
``build/flow/views``, and ``make signoff`` runs the target as its last step.
Nothing in that folder is committed. The figures below come from the final
layout of sign-off run 10 (flow of commit 86d2d04), with ``make views`` of
the commit that added this section; the release record in ``runs/`` gives
those of the release build.

The table lists every view, the target that writes it and what it was held
against.

=====================================  ==========================  ==========  ==========================================  ========================================
File                                   Written by                  Corner      Held against                                Result
=====================================  ==========================  ==========  ==========================================  ========================================
``racon_top.gds``                      copy of the final GDS       all         sign-off's GDS (byte comparison, by hand)   identical
``racon_top.lef``                      ``write_abstract_lef``      all         DEF ports, outline (``check_lef_pins.py``)  pass: 53 pins, 65 shapes
``racon_top_slow.lib``                 ``write_timing_model``      slow        derated flat timing of the routed design    pass: -0.403 to +0.031 ns (section 2)
``racon_top_typ.lib``                  ``write_timing_model``      typical     derated flat timing of the routed design    pass: -0.258 to +0.028 ns (section 2)
``racon_top_fast.lib``                 ``write_timing_model``      fast        derated flat timing of the routed design    pass: -0.175 to +0.025 ns (section 2)
``racon_top_physical.v``               ``write_verilog``           all         DEF component count                         159,054 instances, equal
``racon_top.v``                        ``write_verilog``           all         DEF count less physical cells               50,855 instances, equal
``racon_top_slow.spef``                flow extraction, C x 1.12   slow        unit line only                              not held
``racon_top_typ.spef``                 flow extraction             typical     unit line only                              not held
``racon_top_fast.spef``                flow extraction, C x 0.88   fast        unit line only                              not held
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
clocks, and the flow's extraction with the corner's capacitance scale
(1.12 slow, 0.88 fast), as the layout's final timing reads it. The
constraints set no driving cell, only an input slew of 0.5 ns, so no
driving cell's delay enters the arcs.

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
than 0.05 ns (the model is optimistic against the signed-off timing) or
falls short of it by more than 0.5 ns. A copy of the flat table passes the
comparison, and the same table with one slack raised by 0.1 ns fails it.
The slow model as the writer left it, without the forwarded clock's arc,
fails it too (32 of 64 checks, the synthesizer outputs), and
``model_forwarded_clock.py`` refuses a model that already has the arc.

2.2 Results
-----------

The table gives the model's slack less the derated flat slack, per corner.
A positive value means the model is optimistic.

==========  ======================  ==================  ==================  ========
Corner      Checks                  Against derated     Against underated   Result
==========  ======================  ==================  ==================  ========
slow        inputs, setup (15)      +0.031              -0.420 to -0.211    pass
slow        inputs, hold (15)       0.000               -0.202 to -0.188    pass
slow        ``ring_dout`` setup     -0.002              -0.611              pass
slow        ``ring_dout`` hold      -0.001              -0.608              pass
slow        synthesizer, setup      -0.403 to -0.388    -1.003 to -0.998    pass
slow        synthesizer, hold       -0.400 to -0.385    -0.987 to -0.980    pass
typical     inputs, setup (15)      +0.028              -0.259 to -0.135    pass
typical     inputs, hold (15)       0.000               -0.126 to -0.121    pass
typical     ``ring_dout`` setup     -0.002              -0.381              pass
typical     ``ring_dout`` hold      0.000               -0.368              pass
typical     synthesizer, setup      -0.258 to -0.248    -0.626 to -0.622    pass
typical     synthesizer, hold       -0.256 to -0.246    -0.605 to -0.601    pass
fast        inputs, setup (15)      +0.025              -0.168 to -0.092    pass
fast        inputs, hold (15)       0.000               -0.085 to -0.082    pass
fast        ``ring_dout`` setup     -0.002              -0.260              pass
fast        ``ring_dout`` hold      -0.001              -0.251              pass
fast        synthesizer, setup      -0.175 to -0.168    -0.429 to -0.427    pass
fast        synthesizer, hold       -0.175 to -0.168    -0.411 to -0.409    pass
==========  ======================  ==================  ==================  ========

The differences that remain, and their causes:

* Input setup checks are 25 to 31 ps optimistic. The writer's setup
  checks take the capture clock's pad and clock multiplexer without the
  early derate: flat timing of ``adc_iq`` at the slow corner with those two
  cells underated gives 3.388 ns, against 3.359 ns derated and 3.389 ns in
  the model. Hold checks match to the picosecond.
* ``ring_dout`` matches within 2 ps once the wrapper derates the model's
  arc as the flat timing derates the path.
* The synthesizer outputs are 0.17 to 0.40 ns pessimistic. In the chip the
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

5 Not held
==========

The following were not held against an independent reference:

* The corner SPEF files are checked only for their unit line. They are
  the flow's own extraction, not sign-off's, which extracts the layout
  again with its own rules.
* The mode SDC files were timed only at the slow corner, and were not
  compared with sign-off's effective constraints.
* The netlists are checked by instance count. The netlist without
  physical cells differs from the flow's final netlist in 110 lines of a
  sorted comparison, among them the bus connections of the ten memories,
  which are written in another form; the rest was not examined.
* The GDS was compared with sign-off's copy by hand, not by the target.
* The models were timed against the flow's extraction only. They were not
  compared with sign-off's timing reports.
* The forwarded clock's arc is measured at three slews and four loads and
  read between them by the timer's interpolation; it was compared with
  flat timing at the constraints' 0.5 ns slew and 10 pF load only.
