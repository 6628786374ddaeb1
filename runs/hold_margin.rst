.. ============================================================================
.. hold_margin.rst
.. Hold margin at the fast corner: cause and repair
.. ============================================================================

==========================================
Run record: hold margin at the fast corner
==========================================

1 Finding
=========

The flow repairs hold to a margin of 0.1 ns, and the memories' clock pins get
another 0.1 ns during repair. Sign-off of the sealed layout still found
+0.029 ns, and a fresh layout of commit ``19c15d6`` (run 7) found +0.037 ns
at the fast corner in ``shift``, while the flow's own report of the same
database gave +0.106 ns on the same path:

::

   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_core.u_fft.u_stage_4.feedback_re[1][12]$_DFF_P_
     0.7432   data arrival time        (pad, three delay cells)
     0.7559   clock arrival at CLK     (pad, seven tree levels, gate, leaf)
     0.0373   slack (MET)              sign-off, fast_1p32V_m40C

The next paths in every mode stood at +0.100 ns and the memories' worst at
+0.113 ns (``coef_ram`` ``A_DIN[21]``). Only paths launched at a pad, whose
clock is ideal, suffer in full from a clock tree that is slower than the
flow believes. Between flip-flops most of the error cancels.

2 Cause
=======

The flow's static timing of the routed database reproduced sign-off's slack
once it read sign-off's own extraction, so the difference lay in the
parasitics alone. The platform's RC script sets the resistance of Via1 to
Via4 to 2 ohm, where the technology LEF and sign-off's extraction take
20 ohm (TopVia1 and TopVia2 likewise at a tenth), and it gives both corners
one capacitance, where sign-off scales the extraction by 1.12 at the slow
corner and by 0.88 at the fast one. The clock tree, with many via stacks,
was therefore 45 ps faster in the flow than in sign-off. The table gives the
same path as the flow timed it on the same database.

=================================================  ===========  ==========
Parasitics of the path                             Slack (ns)   Clock (ns)
=================================================  ===========  ==========
Flow extraction, platform vias (2 ohm)             +0.106       0.711
Flow extraction, LEF vias (20 ohm)                 +0.021       0.803
Flow extraction, LEF vias, capacitance x 0.88      +0.034       0.768
Sign-off's extraction (fast copy)                  +0.030       0.765
Placement estimate, LEF vias                       +0.236       0.795
=================================================  ===========  ==========

The estimates before routing cannot see via counts, so even with the right
resistances they put the tree's latency up to 55 ps below the routed
figure. The repair before routing therefore cannot reach its margin on
paths from the pads.

3 Fix
=====

Both causes are fixed in the flow (commit ``66edbb8``). Every stage now
keeps the platform's layer values, scaled by 1.12 and 0.88 at the slow and
fast corners, with the via resistances of the technology LEF
(``flow/parasitics.tcl``). After detailed routing, ``flow/route_hold.tcl``
extracts the routed layout as sign-off does, reads one scaled copy per
corner, repairs hold to the flow's margin in every mode, and routes the
changed nets again before fill. On run 8 it found the worst hold at
+0.053 ns (a memory address pin, with the memories' extra 0.1 ns), inserted
569 hold buffers and resized 79 cells, routed 1,116 nets again with no
violation left, and ended at +0.125 ns.

4 Before and after
==================

The figures are sign-off's (``--only slack,electrical,clocks``) on run 7
and run 8.

=====================================  ===============  ===============
Figure                                 Run 7            Run 8
=====================================  ===============  ===============
Hold, worst of every mode and corner   +0.037 ns        +0.124 ns
Hold into the memories, fast corner    +0.113 ns        +0.233 ns
Setup, func and bist, slow corner      +0.501 ns        +0.461 ns
Flow's own report, hold / setup        not run          +0.125 / +0.454
=====================================  ===============  ===============

The flow's final report of run 7 did not run (its script was being
changed). On run 8 the flow's report and sign-off agree within 7 ps. The worst hold path
of run 8 is ``u_core.u_capture.g_entry[5].word[22]`` into
``scan_lockup_3_2092/D``, at the fast corner in every mode.
