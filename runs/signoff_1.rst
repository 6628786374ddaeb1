.. ============================================================================
.. signoff_1.rst
.. First whole sign-off run on a routed layout
.. ============================================================================

=======================================
Run record: first whole sign-off run
=======================================

1 Inputs
========

The layout is the first routed database of the flow (detailed route with no
router violation, filler cells, no metal fill and no seal ring yet), from the
RTL of commit ``f7a5fbd`` at four taps, core 2,869 x 1,100 um, die
3,570 x 1,803 um. Two faults of the layout scripts were corrected in a copy
of its DEF before the run, because the sign-off netlist reader stopped on
them: 1,181 nets named like an instance (buffer trees and clock-gate copies)
were renamed. The command was ``signoff run signoff/racon.toml`` on all
checks, in 28 minutes.

2 Results
=========

The verdict was SIGNOFF FAIL with 21 checks passed. The figures below are
from its report.

============================================  ==================================
Figure                                        Value
============================================  ==================================
Setup slack, func, slow corner                +0.164 ns
Hold slack, func, fast corner                 +0.031 ns
Setup slack, shift, slow corner               +12.37 ns
Setup slack, bist, slow corner                +0.164 ns
Worst hold slack over every mode and corner   +0.031 ns
Clock-pin slew at the typical corner          58 ps
Router violations                             0
Wire length                                   2.73 m
Placed cells                                  48,298
Utilization (cells and macros over core)      55.1%
Line and branch coverage                      98.0% and 97.9%
Mutants caught                                90% (27 of 30), control 80%
Retune latency, bench on RTL                  99.4 cycles
============================================  ==================================

Every check of function, logic, timing slack, clocks, corners, parasitics,
placement, grid, antenna, macros and LVS passed. The failures and their
causes are listed below.

=============  ===============================================  ===================================================
Check          Report line (shortened)                          Cause and fix
=============  ===============================================  ===================================================
sdc            ``adc_data[*]: [2.707, 6.207] ns against the     Port delays were set from the mean clock arrival
               pin edge (min at most 1, max at least 4.5)``     at the registers, while pad ports are budgeted
                                                                against the pin. The delays now name the clock
                                                                alone (commit ``feb6443``).
electrical     ``u_pad_ring_dout/pad 1e+04 fF (at most          The board's 10 pF exceeds the output pads' own
               661.2)``; scan_out slew 14.2 ns                  Liberty limits; the pins are listed as macro pins
                                                                held to their tables.
routing        ``49 nets above Metal5: adc_clk on TopMetal2``   The ports sit on the bond pads' TopMetal2. With
                                                                the port shapes on the bond pads' Metal5 the check
                                                                passed on a copy of the layout; the pad script
                                                                must place them there.
power, ir      ``test=virus runs ring_clk at 10 ns``            The virus run polled the ring at 10 ns. It now
                                                                pins the ring at 50 ns once activity is steady.
gatesim        ``ring.reset_value[25]: expected 0``             The bench read the undefined power-up value of
                                                                the readback register as a reset value.
drc            density rules only (``M2Fil.h`` and the like)    No metal or active fill yet.
mutants        ``nothing fails under the pending row``          The row was removed after the bench was improved.
record         ``runs/signoff.csv has no row``                  Recorded on the next whole run.
=============  ===============================================  ===================================================

Not run or not judged in this run: the kit's extra DRC rules, metal fill
and the seal ring. The sign-off leaves the extra rules out above 10,000
cells at a release too; they were first run on run 7 (``decks.rst``).
