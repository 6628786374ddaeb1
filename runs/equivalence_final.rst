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
equivalence checker in the three equivalence steps of ``make signoff``, each
run alone as a make target on a copy of the release build's final netlist and
synthesis outputs (``build/flow/synth``). No whole ``make signoff`` was run.
The job, the functional copy of the netlist and what both assume are given in
section 9 of the page on the team tools. The proof and the AND fault used 2
threads and the clock gate copy fault 1, three in all, pinned to their own
cores.

The results are listed in the following table.

=================================  ===============================  ========  ==========================================
Step                               Netlist                          Run time  Result
=================================  ===============================  ========  ==========================================
``equivalence-final``              Functional copy of the routed    26 s      Equivalent, the step passes
                                   netlist, clock gate copies
                                   merged
``equivalence-final-fault``        The same with one AND made an    57 s      Not equivalent at the expected
                                   OR                                         register, the step passes
``equivalence-final-copy-fault``   The same with one clock gate     9.0 min   Copy kept, no answer with the copy as
                                   copy given another enable                  first suspect, the step passes
=================================  ===============================  ========  ==========================================

The final netlist in functional mode is now proved equal to the RTL.

2 Cause and fix
===============

Before this change the proof ended with no answer after 558 s. The clock tree
stage (``flow/clock_gates.tcl``) copies each of the 58 clock gates of the RTL
until every copy drives at most 8 registers, which gave 1,146 copies named
``<gate>_copy_<n>``. The checker relates none of their latches to the RTL.

.. code-block:: text

   diagnosis: 1157 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The functional copy now merges each clock gate copy into its original where
the copy's CLK, GATE and SCE trace back, through buffers, delay cells and
inverters, to the same driver as the original's with the same polarity. The
loads of the copy's output then hang on the original's output. All 1,146
copies traced so on the release netlist, none was kept, and the proof ended
as below.

.. code-block:: text

   equivalence_netlist: 1146 clock gate copies merged into their originals, 0 kept
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), ...

The compare points and state elements of the proof are listed below.

===================================  ==========  =================  ================
Item                                 Reference   Copy, before       Copy, merged
===================================  ==========  =================  ================
Compare points compared              2,893       0 of 2,893         2,893 of 2,893
Outputs                              18          18                 18
Memory and pad pins (boxes)          2,701       2,701              2,701
Registers and latches                8,502       9,637              8,491
Registers without a partner          --          1,157              none listed
Wall time                            --          558 s              23 s
===================================  ==========  =================  ================

The copy now holds the 8,433 flip-flops and the 58 clock gates of the RTL.
The checker proved the design with registers free rather than paired one to
one, so no register is paired by name. The reference holds 11 state elements
more than the copy. The run of the copy fault lists them as registers without
a partner on which no port rests (``_3754_[2]``, ``_3755_[2]``,
``_3981_[4]``, ``_3986_[32]`` and 7 more), so nothing reads them.

3 What was compared
===================

The copy keeps the instances of the routed netlist with four changes. The
scan enables of the 8,433 scan flops and the four scan output pads are tied
low, the outputs of the three lockup latches (``scan_lockup_3_1335``,
``scan_lockup_3_1852`` and ``scan_lockup_3_2092``) are tied low, since each
reaches only one scan data pin, through repair inverters, and the 1,146 clock
gate copies are merged. The router's netlist holds no fill, tap or antenna
cell, so none was dropped. The script was also run on the hand-off netlist
with physical cells (159,054 instances). It dropped 108,199 fill, pad
filler, corner, bond pad and antenna cells, merged the same 1,146 copies and
wrote exactly the 49,714 instances of the copy of the router's netlist.

4 Planted faults
================

``tests/cases/equivalence/gate_fault.py`` changed the first two-input AND, in
netlist order, that drives a flip-flop's D pin, into an OR. That gate is
``_56871_`` (``sg13g2_and2_1``), the data input of the register
``u_core.code_ram.u_collar.bist_read``. The same copy and job followed, and
the checker ended not equivalent at the BIST read enable pin of the
``code_ram`` memory, with the planted gate as the first suspect.

.. code-block:: text

   Found difference for PO: u_core.code_ram.g_macro.u_macro.A_BIST_REN (index 0)
   diagnosis: suspect: _56871_ (sg13g2_or2_1) net _28569_, should be the golden's _1631_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

``tests/cases/equivalence/gate_copy_fault.py`` moved the GATE pin of
``u_core.u_bridge.u_cfg_hold_gate.u_cell_copy_1`` from ``_01117_``, the
enable of its original, to ``_01673_``, the enable of
``u_core.u_capture.g_entry[0].u_gate.u_cell``. The functional copy kept it.

.. code-block:: text

   equivalence_netlist: 1145 clock gate copies merged into their originals, 1 kept
   equivalence_netlist: clock gate copy u_core.u_bridge.u_cfg_hold_gate.u_cell_copy_1 kept, GATE from _01673_ (true), the original's from _01117_ (true)

The checker then ended with no answer after 536 s on one thread. It found
five register inputs that differ in the ``cfg_hold`` group, named the kept
copy as the first suspect and listed it as the one candidate register
without a partner.

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (5): _3867_[5]:data, _3867_[7]:data, _3867_[8]:data, _3867_[15]:data and 1 more
   diagnosis: suspect: u_core.u_bridge.u_cfg_hold_gate.u_cell_copy_1 (sg13g2_slgcp_1) net _00585__copy_1, should be the golden's u_core.u_bridge.cfg_hold_clk; a change here can mend all
   diagnosis: registers without partner (clock gates): candidate u_core.u_bridge.u_cfg_hold_gate.u_cell_copy_1
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The proof did not pass, and the step passed. The checker did not end not
equivalent, since no run carried the difference to a register, so this
fault is stopped by the trace and held by the proof's refusal rather than
shown as a difference.

The copy fault was also run with the GATE pin left out of the trace. The
script then merged all 1,146 copies, the faulty one included, and the step
failed on it (``the copy ... with another enable was merged``). The proof of
that copy ended equivalent in 25 s, because the merge had dropped the faulty
copy. The trace, and not the proof, is what finds a fault in a copy's
inputs.

5 Probes of the copy
====================

The rules of the copy were each seen to act on a planted input:

- A fill cell wired to a net stops the script.
- An antenna diode and a fill cell added to the netlist are dropped.
- One lockup latch whose inverter pair was made to drive a D pin as well is
  kept, and the other two are tied.
- In one netlist, a copy whose GATE passes through two added inverters is
  merged, and three are kept: a copy whose CLK passes through one added
  inverter, a copy whose SCE was moved to its own enable, and a copy renamed
  so that it has no original.
- The judgment of the copy fault step fails on the clean proof's report.

6 Not proved
============

- Scan shift, the clock gates' test enable at 1 and the lockup latches,
  which the scan shift simulation of the final netlist covers instead.
- The merged clock gate copies beyond the trace of their three inputs. Their
  latches are taken to agree with their originals from power-up until the
  clock first goes low.
- Glitches on clocks and resets, which the job does not look for.
- The agreement of the RTL copy in ``build/flow/synth/rtl`` with ``rtl/``,
  which the job does not check. The 31 files were equal for this run.
- The DEF and GDS against the netlist, which is left to the sign-off's LVS.
