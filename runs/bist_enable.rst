.. ============================================================================
.. bist_enable.rst
.. Memory BIST enable relation and its timing check
.. ============================================================================

=========================================
Run record: memory BIST enable relation
=========================================

1 Relation
==========

Each memory port selects its functional or BIST pins, and its clock, with
``A_BIST_EN`` (``B_BIST_EN`` on port B of the two-port memories). The macro
datasheet, in its operation tables, allows no read, write or write-through in
the cycle before and after the enable changes, with ``A_MEN`` and
``A_BIST_MEN`` both low. The relation checked is therefore: when the enable
sampled at a rising edge of the port clock differs from the one sampled at the
edge before, neither memory enable of that port is high at either of the two
edges. Both enables count, selected or not, and an unknown level counts as
high. In the wrappers these pins are ``macro_enable`` or ``write_enable`` and
``read_enable`` (gated by ``allow``) and the collar's ``bist_write`` and
``bist_read``.

The check is ``tb/bist_enable_check.sv``, an always block with ``$error`` that
is bound by module name to the five memory macros, once per port. It runs on
the kit models in the RTL and in every netlist, where the wrappers are gone.
It arms at the first edge with the enable low and no access, which reset
gives, so power-up values are not judged. Each bound instance prints its name
at time 0 and counts itself. The chip and unit benches fail when the count or
the number of armed ports is not their number of memory ports (16 and 18),
the unit bench also when the enable changes are not the 180 of its five BIST
runs, and the scan shift bench when fewer than 16 ports are bound. With the
bind statements pointed at names that do not
exist, the unit bench printed ``enable check on 0 and armed on 0 of 18 memory
ports`` and failed.

2 Planted access
================

``make unit-bist-planted`` runs the unit BIST bench with ``+plant_access``,
which forces ``coef_ram``'s ``bist_write`` high for the first edge after its
BIST enable rises. The run passes only when the check reports exactly that
access and nothing fails before it. Both simulators reported it:

.. code-block:: text

   BIST-ENABLE FAIL bist_tb.coef_ram.g_macro.u_macro.u_bist_enable_check_a:
     A_BIST_EN 0 to 1 with an access at the edge after (A_MEN 0, A_BIST_MEN 1)
   run_bist: PASS, the planted access on coef_ram was reported

3 Runs of the check
===================

The table lists every run that carried the check. Changes and accesses are
summed over the bound ports.

=============================  ==========  =====  =======  =========  ==================================
Run                            Simulator   Ports  Changes  Beside an  Result
                                                           access
=============================  ==========  =====  =======  =========  ==================================
Unit BIST bench                Verilator   18     180      0          PASS (``make unit-bist``)
Unit BIST bench                team        18     180      0          PASS
Unit bench, planted access     Verilator   18     --       1          failure seen as expected
Unit bench, planted access     team        18     180      1          failure seen as expected
Chip bench, 12 runs, RTL       Verilator   16     2 x 32   0          12 PASS; only ``ring`` and
                                                                      ``bist`` move the enables
Same, with the BIST status     Verilator   16     32, 544  0          12 PASS (``ring``, ``bist``);
rounds of the mutant tests                                            ``mutant_tests.rst``
Chip bench ``bist``, RTL       team        16     32       0          check clean; run fails on older
                                                                      RTL assertions (section 6)
Sign-off bench, bind listed    Verilator   16     0        0          3 runs PASS, then stopped
                                                                      (section 6)
Chip bench ``bist``, netlist   team        16     0        0          BENCH FAIL at 299.8 us on the
                                                                      synthesizer port, before BIST
Scan shift, final netlist      team        16     21,402   18,602     not claimed; scan shift PASS
Shift and 4 captures, same     team        16     87,367   74,750     not claimed
=============================  ==========  =====  =======  =========  ==================================

The Verilator build of the chip bench took 1,014 s on a loaded machine and the
12 runs 12 s. The scan shift of the final netlist took 221 s with the
captures and 78 s for the crossed copy.

4 Scan shift
============

In scan shift every chain flip-flop takes arbitrary values. The chains of the
final netlist hold all ten collars' ``bist_enable``, ``bist_write`` and
``bist_read`` flip-flops and all ten wrappers' ``allow`` flip-flops, so the
enables and the memory enables toggle with the shifted bits. Of 21,402 enable
changes in the compared shift, 18,602 had an access beside them (491 of the
changes had an unknown pin, so at least 18,111 are fully known). The relation
does not hold in shift, and the shift-mode multicycle that relied on it could
not stand. The check stays claimed in ``func`` and ``bist`` operation; the
scan shift bench clears its claim and reports the tallies.

5 Constraint
============

The data check of each enable is now made against mid-cycle in every mode and
needs no exception. The enable must settle 1.0 ns before the falling edge of
its port clock. It then changes only while the clock is high, and is steady
through the low phase and at the next rising edge, where each selected input
keeps its own Liberty setup (at most 0.97 ns, on ``A_MEN`` at the slow
corner, which sets the 1.0 ns). A data check is made on the edge that
launches the data: with ``-fall_from`` the timer checks against the falling
edge half a cycle before the launch, which no path can meet without a
multicycle again. The check is therefore written from the rising edge with a
negative setup, ``-(core_period / 2 - 1.0)``, which is -2.571 ns at 140 MHz and
-24.0 ns at 50 ns.

The table compares the constraint and its results on the final layout of the
main flow run (netlist, DEF and parasitics written at 01:42 UTC, copied
unchanged). Slack is at the slow corner.

=========================================  =========================  =========================
Item                                       Before                     After
=========================================  =========================  =========================
Exception on the enables                   multicycle -setup 1,       none
                                           shift only
Required time after the launching edge     next edge less 3.571 ns    period / 2 - 1.0 ns
  at 50 ns (shift)                         46.43 ns                   24.0 ns
  at 140 MHz (func, bist)                  -3.571 ns (no multicycle   2.571 ns
                                           there); 3.571 ns intended
Worst enable slack, shift                  45.461 ns (``cal_ram``)    23.033 ns (``cal_ram``)
Timer warnings on the enables, shift       16, not a valid endpoint   0
Layout flow warnings, shift (placed)       1, no path can end at      0
                                           16 pins
Sign-off slack check                       PASS, 57 of 57 items       PASS, 57 of 57 items
Sign-off exceptions check                  PASS, 26 exceptions, 1     PASS, 25 exceptions, no
                                           multicycle noted as in     multicycle; sdc 31 of 31
                                           need of proof              and constrained 26 of 26
Excepted endpoints                         1,472                      1,456
Setup / hold slack, every mode             +0.461 / +0.124 ns         +0.461 / +0.124 ns
=========================================  =========================  =========================

The main flow wrote a new final layout at 02:59 UTC. With the new constraint
it passed the sign-off slack check with 57 of 57 items (setup +0.494 ns, hold
+0.124 ns), and its worst enable slack in shift is 23.087 ns (``cal_ram``).
The scan shift and the before runs were not repeated on it.

In ``func`` and ``bist`` the case analysis holds the enables, so no enable
path is timed there and the 140 MHz figures apply only if it is lifted. Had the enables moved at 140 MHz, the worst path (3.03 ns
arrival against a memory clock at 2.13 ns) would keep about 1.6 ns. The
layout flow's warning in shift did not fail the placed-design checks, whose
pattern does not match its wording; the placed design's shift WNS was
0.00 ns before and after. ``make ci-flow LAYOUT_THREADS=4`` with the new
constraint passed the constraint, memory and supply checks in every mode
with no timer warning, and the floorplan check with 45 of 45.

The switch at 140 MHz was later timed in a mode of its own, ``bist_switch``,
with a hold side as well (run record of the restored checks of release
1.2, section 2).

6 Not checked
=============

- The sign-off's design check refuses a bind in the bench (``bench/inside``,
  six places). The bind is therefore listed in ``tb/bench.f`` only, which
  also defines ``BIST_ENABLE_CHECK`` for the port count in the chip bench,
  and the design check passes 14 of 14. The sign-off's own bench and
  gate-level runs do not carry the check. With the bind in their file list
  for one trial run, the sign-off's RTL bench bound all 16 ports and passed
  ``latency``, ``sweep`` and ``virus``, but its gate-level builds had not
  finished after 47 minutes on four cores and the run was stopped. The own
  netlist build of ``make bist-fault`` (``bist_netlist.rst``) later carried
  the check through ``test=bist`` on the final netlist, two-state and
  zero-delay, from one start: 16 ports, 544 enable changes, none beside an
  access. A four-state run of ``test=bist`` on the final
  netlist with the team simulator bound all 16 ports, then stopped at
  299.8 us on the bench's own synthesizer port check (``synth_word changed
  from 55f to 5dc without a load``), before the BIST part. That failure was
  a sampling race in the bench's monitor, and the run record of the chip
  bench in four-state simulation (section 4) gives the fix.
  Giving the five memories a model of their own under ``[[macro]]`` that
  holds the check would put it into those runs.
- The chip bench under the team simulator fails ``bist`` on RTL assertions
  that fail without this change too (``bin_detector``, ``sram_2p``
  same-address, ``descriptor_log``, ``reply_keyer``; 366 reports in the
  run, from 4.6 ns to 0.2 us, before the first reset). The memory enable
  check itself reported nothing there. The bench now holds the assertions
  off until that reset (same record, section 2).
- The figure ``exceptions`` falls from 26 to 25, more than the 2% that the
  sign-off's record check allows against ``runs/signoff.csv``, which was not
  renewed here. The next whole run with ``--record`` renews it.
- No hold check is made on the enables. On the final layout the enable
  reaches the macro 0.9 ns after the macro clock edge that launched it.

7 Stops before the first reset
==============================

The stop of the own bench on the sign-off's mutated design from seed 2 (run
record of the tests for surviving mutants, section 6) is at 19.0 ns, not
19.0 us. The simulator prints the time of an assertion in picoseconds
(``[19000]``), and the edge is the third core clock edge, at 18.855 ns. The
chip bench holds both reset pins high for the first 201 ns and asserts them
only then, so that every synchronizer sees a falling reset. Until then the
core runs from its random start values, and the check arms at the first edge
that shows the enable low and no access, which a random start can give before
any reset.

Scratch prints at the pins of ``dl_ram_0`` and in its collar gave the first
three edges below (``B_MEN`` was 0 throughout). ``B_BIST_EN`` and
``B_BIST_MEN`` are driven by the collar's ``bist_enable`` and ``bist_read``
flip-flops (``_0674_`` and ``_0675_`` in the mutated design), and both load
from the collar's command register ``command_q`` (``_0678_``), which takes
the sequencer's ``command`` one edge later.

==========  ==================  =============  =========  ==========  ==========
Edge (ns)   Sequencer command   ``command_q``  B_BIST_EN  B_BIST_MEN  Check
==========  ==================  =============  =========  ==========  ==========
4.571       ``11111111``        ``10010100``   0          1           not armed
11.713      ``00000001``        ``11111111``   0          0           armed
18.855      ``00000001``        ``00000001``   1          1           stop
==========  ==================  =============  =========  ==========  ==========

The sequencer's command register starts at all ones, so the collar holds the
enable and read bits together and loads ``bist_enable`` and ``bist_read`` at
the same edge. After a reset the sequencer raises the enable bit four cycles
before the first operation bit, so this pair is reached only from a random
start.

.. code-block:: text

   TRACE 18.855 ns armed=1 en=1 men=0 bist_men=1 a_bist_men=1 a_men=1
     command_q=00000001 command=00000001 rst_n=1 core_rst_n=1
   [19000] %Error: bist_enable_check.sv:70: ... BIST-ENABLE FAIL
     racon_tb.dut.u_core.dl_ram[0].u_sram.u_macro.u_bist_enable_check_b:
     B_BIST_EN 0 to 1 with an access at the edge after (B_MEN 0, B_BIST_MEN 1)

The simulator draws each start value from the seed and a hash of the
register's scope and name. The mutated design names its registers by number,
the RTL by hierarchy and the netlist by cell instance, so one seed gives each
build other start values, and each build stops from other seeds. The RTL runs
of ``make bist-fault`` pass no start options, so they start from zero.

The table gives seeds 1 to 12 of the three builds, built as
``scripts/bist_fault.sh`` builds them (the RTL as the bench runner does). Each
seed ran ``test=bist`` and ``test=bistfault`` with the ``code_ram`` fault and
with the ``dl_ram_0`` fault at 0x5A, at 7.1428 ns. A seed that stops stops
all three runs at the same edge.

=====================  ============  ===========================================  =======
Build                  Seeds that    First report                                 Time
                       stop
=====================  ============  ===========================================  =======
Mutated design,        2, 12         ``dl_ram_0`` port B, 0 to 1, access at the   19.0 ns
no mutant                            edge after (2) or before (12)
RTL                    2, 8          ``cal_ram`` port A, access before (2),       19.0 ns,
                                     ``state_ram`` port A, access after (8)       12.0 ns
Final netlist          5             ``state_ram`` port B, access after           12.0 ns
=====================  ============  ===========================================  =======

Every other seed passed all three runs, with 544 to 578 enable changes in
``test=bist`` and 32 to 66 in ``test=bistfault``, none beside an access. In
RTL seed 8 the collar's random ``command_q`` (``10000101``) loaded the enable
and ``bist_write`` together at the first edge, just before the core's
synchronized reset fell from a random synchronizer start and cleared it, with
the pin still high. The failing seeds
were run again with ``+verilator+error+limit+100`` to see the rest of the run.
Every report was at 12.0 or 19.0 ns (1 to 5 ports a run), and each run then
read the expected ``BIST_RESULT`` (0x015AA400, 0x015A0001, or 0 for
``test=bist``) and ended in ``BENCH PASS``. These runs are diagnostics only,
and the stops stand as failures.

The start-up sequence of the integration notes (section 4) applies the
supplies with both resets low and starts the clocks afterwards. The reset is
asserted asynchronously, so the command registers of the sequencer and of
every collar are 0 before the first clock edge. During reset ``bist_write``
and ``bist_read`` load 0 at the first edge and ``bist_enable`` can only hold
or fall. After the release every enable change comes from the sequencer.
This rise of the enable beside an access therefore cannot follow the
documented reset. It needs the core clocked with its reset pin high from
power-up, as the bench does.

Even then it does not matter. Memory contents are undefined at power-up, the
core writes 0 to the delay-line, history and state memories after every core
reset, and ``coef_ram``, ``cal_ram`` and ``code_ram`` are written over the
ring after the reset, with BIST first where it is run. The collars' expected
read flags, failure flags and failure addresses and the sequencer's result
are reset asynchronously, so no BIST result carries anything from before the
reset.

The check armed before the first reset, which was a weakness of the bench:
5 of 36 starts stopped on power-up values and never reached BIST. The chip
bench's check now arms at the first core reset (run record of the chip bench
in four-state simulation, section 6), and the design was left unchanged.
With that bench the RTL ``test=bist`` run passed from seeds 2, 5, 8 and 12,
each with 544 enable changes and none beside an access; the netlist and the
mutated design were not run again from those seeds. Not run: starts beyond seed 12, the mutated design with a
mutant other than none from seeds 2 to 12, and the four-state simulator. The
fall of an enable in the first two reset cycles beside a power-up access,
which silicon can show in principle, is not judged because the check is not yet armed.
