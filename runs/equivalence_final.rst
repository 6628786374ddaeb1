.. ============================================================================
.. equivalence_final.rst
.. Equivalence of the final routed netlist with the RTL
.. ============================================================================

=====================================================
Run record: equivalence of the final routed netlist
=====================================================

1 Runs
======

The routed netlist of release 1.0 (``build/flow/final/racon_top.v``, SHA-256
``89fb2b8b...``, 50,855 instances) was compared with the RTL by the
equivalence checker by the two new steps of ``make signoff``, each run alone
as a make target on a copy of the release build's final netlist and
synthesis outputs (``build/flow/synth``). No whole ``make signoff`` was run. The job, the
functional copy of the netlist and what both assume are given in section 8
of the page on the team tools. The runs used 2 threads.

The results are listed in the following table.

=============================  ===========================  ========  ==========================================
Step                           Netlist                      Run time  Result
=============================  ===========================  ========  ==========================================
``equivalence-final``          Functional copy of the       9.3 min   No answer, the step fails
                               routed netlist
``equivalence-final-fault``    The same with one AND made   1.2 min   Not equivalent at the expected
                               an OR                                  register, the step passes
=============================  ===========================  ========  ==========================================

The final netlist is therefore not proved equal to the RTL. Release 1.0
still rests on the sign-off's own checks for it, as before.

2 What was compared
===================

The copy keeps the 50,855 instances of the routed netlist with three changes.
The scan enables of the 8,433 scan flops and the four scan output pads are
tied low, and the outputs of the three lockup latches
(``scan_lockup_3_1335``, ``scan_lockup_3_1852`` and ``scan_lockup_3_2092``)
are tied low, since each reaches only one scan data pin, through repair
inverters. The router's netlist holds no fill, tap or antenna cell, so none
was dropped. The script was also run on the hand-off netlist with physical
cells (159,054 instances). It dropped 108,199 fill, pad filler, corner,
bond pad and antenna cells and left exactly the instances of the router's
netlist.

The compare points and state elements of the proof are listed below.

===================================  ==========  ===========
Item                                 Reference   Final copy
===================================  ==========  ===========
Compare points                       2,893       48,496
Outputs                              18          18
Memory and pad pins (boxes)          2,701       2,701
Registers and latches                8,502       9,637
Registers without a partner          --          1,157
===================================  ==========  ===========

The copy holds the 8,433 flip-flops of the reference and 1,204 clock gates,
1,146 more than the 58 of the RTL, since the clock tree stage copies a gate
for each group of leaves. The checker lists the copies among the 1,157
elements without a partner, and does not name the other 11.

3 Why the proof ends without an answer
======================================

The checker ends after 558 s of wall time without deciding any compare
point. Its diagnosis lists the clock gate copies as elements without a
partner, finds no relation between the registers of the two designs, and
finds no run in which they part. The search that the synthesis stages guide
stops with 37,735 points undecided. The excerpts of the log and of the other
settings are kept in section 8 of the page on the team tools.

The routed netlist holds 1,146 clock gate copies, each with a latch of its
own and an enable and test enable that reach it through their own buffers.
The checker relates none of these latches to the RTL. The placed netlist of
the CI job has no such copies, and its proof passes in CI (run record: CI
time).

Twelve other settings of the job were tried on the same netlist: registers
compared by name, clock gates read as enables, copies of clock gates allowed,
the mode that lets the designs settle for a few cycles first, a three times
longer wall budget, and the lockup latches kept. None gave an answer (one was
refused at once), and none is in the committed job. The run with the longer
budget also ended after 600 s, so the search is not cut short by its budget.
Clock gates cannot be read as enables here, since
every clock reaches them through its input pad, which is compared as a box.
A reset cannot be named for the same reason, since the resets also arrive
through pads.

4 Planted fault
===============

``tests/cases/equivalence/gate_fault.py`` changed the first two-input AND, in
netlist order, that drives a flip-flop's D pin, into an OR. That gate is
``_56871_`` (``sg13g2_and2_1``), the data input of the register
``u_core.code_ram.u_collar.bist_read``. The same copy and job followed, and
the checker ended not equivalent in 66 s of wall time.

The compare point that the checker reported is the BIST read enable pin of
the ``code_ram`` memory (``u_core.code_ram.g_macro.u_macro.A_BIST_REN``),
which differs in the third frame. The failing register point is the data
input of ``u_core.code_ram.u_collar.bist_read``, which drives that pin, and
the first suspect cell is the planted gate. The step holds the report's
failing points against the register that the gate drives, and passes.

A difference is found without the relation that the clean proof lacks, so
the planted run does not show that the clean proof could ever pass. It shows
that the copy and the job carry a one-gate change to the report.

5 Probes of the copy
====================

The rules of the copy were each seen to act on a planted input:

- A fill cell wired to a net stops the script.
- An antenna diode and a fill cell added to the netlist are dropped.
- One lockup latch whose inverter pair was made to drive a D pin as well is
  kept, and the other two are tied.

6 Not proved
============

- The final netlist in functional mode, which the step was added to prove.
  The step fails on the release layout and stays in ``make signoff`` as a
  listed miss, until the checker can relate clock gate copies or the clock
  tree stage stops making them.
- Scan shift, the clock gates' test enable at 1 and the lockup latches,
  which the scan shift simulation of the final netlist covers instead.
- Glitches on clocks and resets, which the job does not look for.
- The agreement of the RTL copy in ``build/flow/synth/rtl`` with ``rtl/``,
  which the job does not check. The 31 files were equal for this run.
