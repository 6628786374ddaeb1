.. ============================================================================
.. views_1_0_1.rst
.. Timing models and parasitics of the hand-off views
.. ============================================================================

=====================================================
Run record: timing models and parasitics of the views
=====================================================

1 Finding
=========

On the release 1.0 layout (run 11, the same DEF as run 10) the slow,
typical and fast timing models were 30.9, 28.2 and 25.5 ps optimistic on
every input setup check (the 13 ADC inputs, ``ring_din`` and
``ring_latch``) against derated flat timing, and the model check let up to
50 ps of optimism pass. The SPEF views were the flow's own extraction,
scaled per corner, and were held by their unit line alone, although
sign-off extracts the layout again and times it with its own parasitics.

``make views`` of the release commit, run again here on copies of the
release build's final DEF, GDS and router's database, wrote the same three
models byte for byte.

2 Cause
=======

The optimism came from the net that joins each input port to its pad cell,
not from a derate. Each model was written again in a session whose derates
were changed first, and the wrapper was given the same derates. The table
gives the ``adc_iq`` setup slack at the slow corner in each case.

==============================================  ==========  ==========  ===========
Session before the model is written             Flat (ns)   Model (ns)  Model less
                                                                        flat (ps)
==============================================  ==========  ==========  ===========
No derate                                       3.6022      3.6316      +29.4
Early derates only                              3.5143      3.5437      +29.4
Late derates only                               3.4464      3.4773      +30.9
Both, as the constraints set them               3.3586      3.3895      +30.9
Both, 15 data port nets without parasitics      3.6226      3.6226      0.0
Both, 2 clock port nets without parasitics      3.2950      3.3259      +30.9
Both, sign-off's extraction                     3.5585      3.5585      0.0
==============================================  ==========  ==========  ===========

The missing time grows with the late net derate and ignores the early one,
so it is a net delay on the data side of the check. It was the same at all
15 inputs of both clocks, whose paths differ everywhere but at the port.
In the flow's extraction each signal port reaches its pad cell over a net
with 1.8 pF of wire at the slow corner, and flat timing gives that net
0.097 ns underated on a falling input (0.102 ns derated):

.. code-block:: text

      Cap      Slew     Delay      Time   Description
   2.0482    0.5000    0.0000    4.5000 v adc_iq (in)
             0.9523    0.1019    4.6019 v u_pad_adc_iq/pad (sg13g2_IOPadIn)
   0.0223    0.2012    1.0957    5.6975 v u_pad_adc_iq/p2c (sg13g2_IOPadIn)

Flat timing gives the same check a setup requirement of 1.9414 ns at the
port (data path 3.2704 ns, library setup 0.3404 ns, capture clock
1.6694 ns), and the model 1.9105 ns. Its setup checks therefore carry
about 0.068 ns on the port's net, which is close to the timer's early
delay of that net (0.066 ns) and its late delay on the clock ports
(0.068 ns). A copy of the flow's SPEF without the parasitics of the 15
data input nets made the model and flat timing agree to 0.01 ps, and a copy
without those of the two clock port nets left the 30.9 ps in place. The
hold checks take the net's early delay and agreed to 0.01 ps throughout.

The hand-off views document had put the optimism down to an early derate
that the writer left off the capture clock's pad and multiplexer. That
matched ``adc_iq`` to 1.7 ps by chance. With those two cells underated in
flat timing, ``ring_din`` lands 8 ps short of its model (26.930 against
26.938 ns), and the writer's checks are 29.4 ps optimistic with no derate
at all.

Sign-off's extraction carries no parasitics on the 49 nets from a signal
port to its pad cell, so the timer takes them as ideal. With it, the
writer and flat timing agree on every input check.

3 Fix
=====

The views now take sign-off's parasitics (commit ``c7bff3a``).
``scripts/views_parasitics.py`` copies the three corner files from the
sign-off run's ``parasitics`` folder as the SPEF views, after it has
compared the SHA-256 of the DEF and the GDS named in the run's report with
those of the final layout. It fails on a difference and on a missing
report or corner file. The model sessions, their flat reference and the
constraint read-back all read these copies, so the models are written from
the extraction that sign-off timed. A copy of the DEF with one line added
and a sign-off folder without the slow corner's file both fail, each with
its own message (commit ``1621473``).

The model check now fails on any optimism over 1 ps (commit ``5d68533``).
The writer rounds its tables to 0.01 ps, and no check was optimistic by
more than 0.005 ps. A copy of the slow model with the ``adc_iq`` setup
check lowered by 10 ps fails on that check alone. The pessimism bound
stays at 0.5 ns. The layout, the router's database, the views folder and
the sign-off folder are make variables (``FINAL_DEF``, ``FINAL_GDS``,
``FINAL_ODB``, ``VIEWS_DIR``, ``VIEWS_SIGNOFF``) with the release paths as
defaults. Nothing in ``rtl/``, the constraints or the layout stages
changed.

4 Before and after
==================

The table gives, per corner, the worst optimism and the worst pessimism of
the models against derated flat timing (model slack less flat slack, ns).
Before, models and flat timing read the flow's extraction, and after,
sign-off's.

========  ===================  ===================  ===================  ===================
Corner    Before, optimism     Before, pessimism    After, optimism      After, pessimism
========  ===================  ===================  ===================  ===================
slow      +0.0309              -0.4032              +0.000004            -0.3935
typical   +0.0282              -0.2583              +0.000004            -0.2491
fast      +0.0255              -0.1748              +0.000005            -0.1673
========  ===================  ===================  ===================  ===================

Every optimism before lay on the input setup checks. The pessimism that
remains is listed below with its cause.

===================  ==========================  ==========================  ==============================================
Checks               Before (slow, typ, fast)    After (slow, typ, fast)     Cause
===================  ==========================  ==========================  ==============================================
Synthesizer outputs  -0.403, -0.258, -0.175      -0.394, -0.249, -0.167      Shared clock path from the ``core_clk`` pad
                                                                             through the divider, whose derate flat timing
                                                                             removes and the model's two arcs cannot
``ring_dout`` setup  -0.0023, -0.0021, -0.0021   -0.0052, -0.0021, -0.0012   At slow the writer's arc is 5.4 ps longer,
                                                                             underated, than the flat path even at its
                                                                             own table points. Not traced further
``ring_dout`` hold   -0.0013, -0.0002, -0.0006   -0.0015, -0.0011, -0.0006   As for setup
===================  ==========================  ==========================  ==============================================

``ring_dout`` is up to 2.9 ps more pessimistic than before (slow setup),
and the synthesizer outputs are up to 9 ps less.

5 Report lines
==============

``make views`` of commit ``1621473`` took 42 s on two threads, and the
target passed. The old target took 50 s on one thread.

.. code-block:: text

   views_parasitics: slow from slow_1p08V_125C.spef, 51174 nets, C_UNIT 1.12 PF
   views_parasitics: typ from typ_1p20V_25C.spef, 51174 nets, C_UNIT 1 PF
   views_parasitics: fast from fast_1p32V_m40C.spef, 51174 nets, C_UNIT 0.88 PF
   views_parasitics: PASS sign-off read racon_top.def and racon_top.gds as they are now (build/signoff/racon)
   views_parasitics: FAIL build/flow/views/faults/racon_top.def is not the DEF that sign-off read (build/flow/final/racon_top.def, c57c147480e2)
   views_parasitics: FAIL build/flow/views/faults/signoff/parasitics/slow_1p08V_125C.spef is missing
   compare_port_timing: planted adc_iq setup: 3.5585 flat, 3.5685 in the model, +0.0100 ns, optimistic
   compare_port_timing: PASS slow: 64 port checks, model less derated flat -0.393511 to +0.000004 ns
   compare_port_timing: PASS typ: 64 port checks, model less derated flat -0.249077 to +0.000004 ns
   compare_port_timing: PASS fast: 64 port checks, model less derated flat -0.167266 to +0.000005 ns

The abstract (53 pins, 65 shapes), both netlists (159,054 and 50,855
instances) and the constraint files (13, 2 and 13 clock group checks) gave
the same results as before, and every planted fault of the target failed.

6 Not checked
=============

* ``make signoff`` was not run, so the views were not built after a fresh
  sign-off run of a clean checkout. They ran on copies of the release
  build's layout and of its sign-off parasitics and report. That
  ``signoff-run`` comes before ``views`` in ``make signoff`` was read in
  the Makefile, not exercised.
* The make variables were exercised once, with a second views folder and
  the same layout and sign-off folder reached through links. Its three
  models equalled the first run's byte for byte. No second layout exists
  yet.
* The derate and port net sessions of section 2 were run at the slow
  corner only. The typical and fast corners show the same pattern in the
  figures of section 4.
* The cause of the ``ring_dout`` pessimism was not traced. At a clock
  slew of 0.24 ns and 10 pF the early table of the writer's rising arc
  equals flat timing's early arrival (10.8874 ns underated), and only the
  late table lies above it, by 5.4 ps (10.8990 against 10.8937 ns).
* The models were compared with flat timing in the layout tool's timer
  with sign-off's extraction, not with sign-off's own timing reports.
