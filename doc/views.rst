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
``build/flow/views``. ``make signoff`` does not run the target yet,
because the timing models do not agree with flat timing (section 5).
Nothing in that folder is committed. The figures below come from
the final layout that passed sign-off run 10 (flow of commit 86d2d04), with
``make views`` run on a copy of that layout.

The table lists every view, the target that writes it and what it was held
against.

=====================================  ==========================  ==========  ==========================================  ========================================
File                                   Written by                  Corner      Held against                                Result
=====================================  ==========================  ==========  ==========================================  ========================================
``racon_top.gds``                      copy of the final GDS       all         sign-off's GDS (byte comparison, by hand)   identical
``racon_top.lef``                      ``write_abstract_lef``      all         DEF ports, outline (``check_lef_pins.py``)  pass: 53 pins, 65 shapes
``racon_top_slow.lib``                 ``write_timing_model``      slow        flat timing of the routed design            fail: see section 2
``racon_top_typ.lib``                  ``write_timing_model``      typical     flat timing of the routed design            fail: see section 2
``racon_top_fast.lib``                 ``write_timing_model``      fast        flat timing of the routed design            fail: see section 2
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

2 Timing models
===============

2.1 Method
----------

Each model is written in its own session, with the Liberty files of its
corner alone, the final DEF, the functional constraints with propagated
clocks, and the flow's extraction with the corner's capacitance scale
(1.12 slow, 0.88 fast), as the layout's final timing reads it.

The same session then times the interface ports flat. Each model is read
into a wrapper netlist of one instance, with the functional mode's clocks,
port delays, loads and input slews, and its port slacks are compared with
the flat ones. Every port check is compared: 13 ADC inputs against
``adc_clk``, ``ring_din``, ``ring_latch`` and ``ring_dout`` against
``ring_clk``, and 16 synthesizer outputs against ``synth_clk``, setup and
hold each (64 checks a corner). The synthesizer outputs are held against
``synth_clk`` as it leaves its pad, without the reference register that
the functional constraints give ``at_mean_arrival``, because a model has
no internal register to refer to. A check fails when the model and the
flat design differ by more than 0.01 ns.

The models carry no timing derate, while the constraints derate cell and
net delays by 0.95 early and 1.05 late. The flat ports are therefore timed
twice, with the derates and without them, and the model is held against
the flat timing without derates. The difference to the derated timing is
listed as the margin that the models lack.

2.2 Results
-----------

The table gives the model's slack less the flat slack, per corner. A
positive value means the model is optimistic.

==========  ======================  ==================  ==================  ==================
Corner      Checks                  Against derated     Against underated   Result
==========  ======================  ==================  ==================  ==================
slow        inputs, setup (15)      +0.240 to +0.449    0.000               pass
slow        inputs, hold (15)       +0.188 to +0.202    0.000               pass
slow        ``ring_dout`` setup     -0.656              -1.206              fail
slow        ``ring_dout`` hold      +1.757              +1.210              fail
slow        synthesizer (32)        no arc              no arc              fail
typical     inputs, setup (15)      +0.162 to +0.285    0.000               pass
typical     inputs, hold (15)       +0.121 to +0.126    0.000               pass
typical     ``ring_dout`` setup     -0.356              -0.700              fail
typical     ``ring_dout`` hold      +1.034              +0.700              fail
typical     synthesizer (32)        no arc              no arc              fail
fast        inputs, setup (15)      +0.116 to +0.193    0.000               pass
fast        inputs, hold (15)       +0.082 to +0.085    0.000               pass
fast        ``ring_dout`` setup     -0.193              -0.429              fail
fast        ``ring_dout`` hold      +0.673              +0.444              fail
fast        synthesizer (32)        no arc              no arc              fail
==========  ======================  ==================  ==================  ==================

Every input check matches the underated flat timing to the picosecond at
every corner. Against the signed-off, derated timing the inputs are up to
0.449 ns optimistic (``ring_latch`` setup, slow).

The ``ring_dout`` arc holds one delay for both checks, equal to the
underated flat arrival from the ``ring_clk`` port (10.98 ns at 10 pF,
slow). In the wrapper the path arrives 1.206 ns later than flat at the
slow corner, so the model is pessimistic for setup and optimistic for hold
by that amount.

The synthesizer outputs have no arcs in any model. They are launched by
``core_half_clk``, a clock generated at an internal clock multiplexer
rather than at a port, and the model writer gives them no arc. Until the
models carry them, the derated flat worst slacks below are the figures to
use for these outputs.

==========  =============  ============
Corner      Setup (ns)     Hold (ns)
==========  =============  ============
slow        4.503          1.599
typical     5.694          0.802
fast        6.338          0.406
==========  =============  ============

``make views`` therefore fails at the model comparison, after every view
has been written. The per-port tables are ``model_<corner>.txt`` in the
views folder.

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

The model comparison is held to the same rule: a copy of the underated flat
table passes it, and the same table with one slack raised by 0.1 ns fails.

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
