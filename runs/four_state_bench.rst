.. ============================================================================
.. four_state_bench.rst
.. Chip bench failures under four-state simulation
.. ============================================================================

===================================================
Run record: the chip bench in four-state simulation
===================================================

1 Runs
======

The chip bench (``tb/bench.f``, the twelve runs of ``design.json``) passes in
Verilator, which starts every register at a known value. It was run here in
the four-state simulator that ``SIM_COMMAND`` names in the make include of
``tools/``, through ``scripts/run_bench.sh``, with 4 threads and seed 1, on
the RTL of commit ``80ce75b``. Every register, memory word and undriven net
starts unknown in that simulator. The final routed netlist of the layout
(SHA-256 ``89fb2b8b...``) was run with the same bench in the same simulator,
with the kit's standard cell models and their specify blocks in force (zero
delays, timing checks on), the memory models with ``FUNCTIONAL`` defined and
the bench's pad models. The command lines are given in section 7 of the
page on the team tools.

Three classes of failure were found. None of them is a fault of the RTL, and
no RTL was changed. Each was fixed in the bench, as the next table shows.

=====  ==========================  =====================================  =====  =========================
Class  Seen as                     Cause                                  Kind   Fix
=====  ==========================  =====================================  =====  =========================
A      366 assertion reports in    Assertions on before the design's      bench  Assertions held off until
       each RTL run, all before    first reset                                   the first core reset
       0.2 us
B      ``ring.log_ram.read_only``  Check compares an unwritten, unknown   bench  Known pattern written
       passes on unknown data      word with itself                              when the word is unknown
C      ``synth_word changed ...    Port sampled in the time step of the   bench  Port sampled with a
       without a load`` on the     launching edge in a zero-delay run            clocking block
       netlist at 299.8 us
=====  ==========================  =====================================  =====  =========================

No unknown value was seen to reach a pin after the first reset, in any run,
and no case of X pessimism was found.

2 Assertions before the first reset
===================================

2.1 Failure
-----------

Every one of the twelve RTL runs ended with ``BENCH PASS`` and the same
checks as in Verilator, but the runner marked all twelve as failed on
assertion reports. Each run reported 13 of the 15 assertion instances below
on every core edge from the first one at 4.571 ns to 197.4 ns (28 edges), and
the two of ``reply_keyer`` at the first edge only, 366 reports in all, and
none later. The ``virus`` run, whose power-up starts one ring cycle later,
reported 32 edges to 226.0 ns (418 reports). The time stamps
are printed in the simulator's 1 ps ticks, so that "4571" is 4.571 ns and not
4.6 us as first noted.

==================  =====================================================  =========
Module              Assertions                                             Instances
==================  =====================================================  =========
``bin_detector``    ``state_written_before_read``, ``state_ports_apart``,  4
                    ``hist_ports_apart``, ``pass2_apart``
``sram_2p``         ``same_address_read_write``                            6
``descriptor_log``  ``queue_never_full``, ``word_returns_on_time``         2
``reply_keyer``     ``retune_only_when_idle``, ``element_ready_in_time``   2 (first
                                                                           edge only)
``synth_port``      ``loads_apart``                                        1
==================  =====================================================  =========

2.2 Cause
---------

The bench's power-up holds ``core_rst_n`` high for the first 201 ns, four
ring periods, and only then pulls both resets low, so that every register
with an asynchronous reset sees a falling edge. Until then no register of
the design has a defined value. The reset synchronizer passes its own
unknown output at the first core edge and a 1 from the second edge on, so
the assertions' ``disable iff (!rst_n)`` does not hold them off, and each
property is evaluated on unknown state. A scratch copy of the bench printed
the synchronized reset and two registers that the assertions read, just after
the first three core edges and the first reset (``latency`` run):

.. code-block:: text

   4.581 ns    core_rst_n 1  rst_n x  load_pending x  state_rd_en x
   11.723 ns   core_rst_n 1  rst_n 1  load_pending x  state_rd_en x
   18.865 ns   core_rst_n 1  rst_n 1  load_pending x  state_rd_en x
   201.010 ns  core_rst_n 0  rst_n 0  load_pending 0  state_rd_en 0

Verilator starts those registers at 0, which satisfies every property. From
the first reset on, no assertion reported in any run.

The assertions are correct for a design that has been reset, and the state
of the silicon before its first reset is arbitrary and specified nowhere.
This is a bench fault: the bench enabled the assertions before it had reset
the design. The synthesizer port monitor already follows this rule, since it
judges nothing before the first core reset.

2.3 Fix
-------

``racon_tb`` turns the design's assertions off at time 0 and on again at the
first assertion of ``core_rst_n``. No assertion text was changed. With the
fix, the twelve RTL runs pass in both simulators (section 5).

Each assertion was then made to fail once after the reset, in a scratch copy
of the bench that forces the assertion's inputs into a violating state at
50 us of the ``latency`` run. Every one reported at the first core edge after
the force (50,005.7 ns), and the run failed. The ``hist_ram`` and
``synth_port`` forces were repeated in Verilator, where both reported at
50,006 ns.

==========================  ==============================================================  =========
Assertion                   Forced                                                          Reported
==========================  ==============================================================  =========
state_written_before_read   ``state_rd_en`` 1, every ``write_due`` bit 1                    yes
state_ports_apart           both state ports enabled at address 3                           yes
hist_ports_apart            both history ports enabled at address 3                         yes
pass2_apart                 ``pass2_start`` and ``sequence_active`` 1                       yes
same_address_read_write     both ports at address 7, in ``hist_ram``, ``state_ram`` and     yes (3)
                            ``dl_ram[2]``
queue_never_full            ``desc_push`` and ``full`` 1                                    yes
word_returns_on_time        ``returning_valid`` 1, ``desc_word_valid`` 0                    yes
retune_only_when_idle       ``retune_req`` 1, keyer state ``LOWER_TR``                      yes
element_ready_in_time       keyer state ``PLAY``, ``counter`` 1, no last element, no        yes
                            abort, ``element_valid`` 0
loads_apart                 ``load_strobe`` and ``load_pending`` 1                          yes
==========================  ==============================================================  =========

3 Read-only check of log_ram
============================

With the assertions quiet, the four-state logs were compared line by line
with Verilator's. They differ in one check of the ``ring`` run:

.. code-block:: text

   CHECK ring.log_ram.read_only             ok   xxxxxxxxxxxxxxxx

The check reads word 0x05 of ``log_ram``, writes its complement over the ring
and expects to read the first value again. No descriptor has been logged at
that point of the run, and the clear after reset covers the delay-line,
history and state memories only, so the word is unknown. Its complement is
unknown too. The bench therefore drove unknown bits onto ``ring_din``, and
the comparison of two unknown words passed whether the write reached the
memory or not. The design is not at fault, because a ``log_ram`` word that no
descriptor has written has no defined value. The check was blind in four
states.

The bench now writes a fixed pattern (0xA5A50FF05A5AF00F) when the word read
is unknown, and the complement as before when it is known. A write that got
through then leaves a known word, which differs from the unknown one. To
show this, a scratch copy of the RTL was made that lets the ring write
``log_ram`` (the select test taken out of the write request in ``reg_ring``,
the window's write enable connected in ``racon_core``). The former check
passed it, and the fixed one failed:

.. code-block:: text

   BENCH FAIL ring.log_ram.read_only: expected xxxxxxxxxxxxxxxx actual a5a50ff05a5af00f at 855708.7 ns

4 Synthesizer port on the final netlist
=======================================

4.1 Failure
-----------

The ``bist`` run on the final netlist stopped in the bench's port monitor:

.. code-block:: text

   BENCH FAIL synth port: synth_word changed from 55f to 5dc without a load at 299840.0 ns

The same netlist passed the run with the cell models' specify blocks switched
off, and with the cells taken as logic from their Liberty functions, as
``scripts/bist_fault.sh`` builds it.

4.2 Cause
---------

A scratch copy of the monitor printed the pins at every change around the
failure. The load of word 0x5DC was launched at the synth_clk edge of
299,825.731 ns, where the monitor still saw 0x55F with no load, as it must.
At the next edge, 299,840.015 ns, the monitor saw the new word with
``synth_load`` already low again:

.. code-block:: text

   299825.731 posedge synth_clk, monitor sees     word 55f load 0
   299825.731 same time step, later                word 5dc load 1
   299840.015 posedge synth_clk, monitor sees     word 5dc load 0   (fails)
   299840.015 same time step, pins                 synth_clk 1 word 5dc load 0

The load pulse at the pin lasted exactly one synth_clk cycle, so no glitch
reached it. The output registers (``u_core.u_synth.synth_load`` and
``synth_word``) and the ``synth_clk`` pad are driven from leaves of the same
half-rate clock tree. Each data output then passes four cells of hold
delay to its pad, and ``synth_clk`` one leaf buffer. With zero delays all of this
happens in one time step, and the order in which the simulator evaluates
the gates decides whether the monitor's ``@(posedge synth_clk)`` sees the
old or the new register values. Here it took the new, low ``synth_load``,
so the change of word that came with the load looked like a change without
one. The RTL hides this, because its registers update after the monitor has
run.

On silicon the outputs are timed against ``synth_clk`` at its own pin, and the
synthesizer samples them on the rising edge that follows the launch, with
hold met by the delay cells on the data. The run was zero-delay, so it
cannot show that timing. This is a bench fault, a sampling race in the
monitor.

4.3 Fix
-------

The monitor now takes the five outputs through a clocking block on the
rising edge of ``synth_clk``, whose default input skew samples them as they
stood before the edge, which is what a flip-flop in the synthesizer takes.
The lock model in ``follow`` mode takes ``synth_load`` the same way. On the
RTL the monitor sees the same values as before, and every check and figure
of the twelve runs is unchanged in both simulators.

To show that the check still acts, a scratch copy of the bench inverted
``synth_word[0]`` at the pin from 50 us of the ``latency`` run, with no load.
The monitor failed on the RTL and on the netlist alike:

.. code-block:: text

   BENCH FAIL synth port: synth_word changed from 000 to 001 without a load at 50012.9 ns

5 Results
=========

The RTL runs before and after the fixes are listed below. Wall times are for
one run of the four-state simulator on 4 threads. The Verilator results
are after the fixes, and its build took 340 s.

=========  ==========  =======  ===========  =========  ===========  ==========
Run        Simulated   Checks   Four-state   Reports    Four-state   Verilator
           (us)                 before       before     after (s)    after
=========  ==========  =======  ===========  =========  ===========  ==========
ring       1027.3      145      FAIL         366        PASS (1.1)   PASS
sweep      715.3       41       FAIL         366        PASS (0.8)   PASS
latency    328.7       13       FAIL         366        PASS (0.6)   PASS
virus      665.0       13       FAIL         418        PASS (0.5)   PASS
strong     374.3       15       FAIL         366        PASS (0.7)   PASS
spike      422.6       23       FAIL         366        PASS (0.7)   PASS
twoend     319.5       12       FAIL         366        PASS (0.6)   PASS
nolock     433.3       34       FAIL         366        PASS (0.6)   PASS
resets     1391.5      109      FAIL         366        PASS (1.3)   PASS
bist       1041.3      35       FAIL         366        PASS (1.1)   PASS
floor      335.3       11       FAIL         366        PASS (0.6)   PASS
margins    880.6       35       FAIL         366        PASS (0.9)   PASS
=========  ==========  =======  ===========  =========  ===========  ==========

The figures did not move: retune latency 99.4 core cycles, virus start at
594,840.3 ns and 50.00 MS/s. The sign-off's own bench, run with
``--only design,bench`` on 4 cores, passed with the fixed bench (14 and 17
items, the bench in 307 s) and gave the same figures.

The twelve runs were repeated on the final netlist, before and after the
monitor fix, as listed below. Before it, six runs stopped on the same race at
the port, each at a load between 299.2 and 303.2 us. Wall times are for one
run on 4 threads, after the fix. The ``ring`` run on the netlist shows the
unknown ``log_ram`` word of section 3 as well.

=========  ===========================================================  ========  =========
Run        Before (last bench line)                                     After     Wall (s)
=========  ===========================================================  ========  =========
ring       PASS                                                         PASS      17.1
sweep      PASS                                                         PASS      8.8
latency    FAIL, ``synth_word`` 55f to 5dc without a load, 303125.3 ns  PASS      6.5
virus      PASS                                                         PASS      8.9
strong     FAIL, ``synth_word`` d10 to cb2 without a load, 301211.3 ns  PASS      5.7
spike      FAIL, ``synth_word`` dac to 55f without a load, 299282.9 ns  PASS      7.4
twoend     FAIL, ``synth_word`` cb2 to c35 without a load, 299197.2 ns  PASS      5.1
nolock     FAIL, ``synth_word`` d10 to cb2 without a load, 301211.3 ns  PASS      7.3
resets     PASS                                                         PASS      25.7
bist       FAIL, ``synth_word`` 55f to 5dc without a load, 299840.0 ns  PASS      14.0
floor      PASS                                                         PASS      4.6
margins    PASS                                                         PASS      9.8
=========  ===========================================================  ========  =========

Each run after the fix has the same number of checks as on the RTL.

6 Random starts
===============

The twelve RTL runs were then repeated in the same simulator from random
two-state starts of the design (starts 2 to 7), on the fixed bench. Starts 2
and 3 passed. From start 4 every run reported two BIST enable changes beside
an access, on ``hist_ram`` port A and ``dl_ram_2`` port A, at 11.7 ns,
before the bench's first reset at 0.2 us:

.. code-block:: text

   BIST-ENABLE FAIL racon_tb.dut.u_core.hist_ram.u_macro.u_bist_enable_check_a:
     A_BIST_EN 0 to 1 with an access at the edge after (A_MEN 1, A_BIST_MEN 1)

The enable check armed at the first edge with the enable low and no access,
taking that for the reset state, while the design ran from its random start
with the clocks already running. This is a fault of the check. In the chip
bench (``BIST_ENABLE_CHECK`` defined) the check now arms only after the
first fall of ``core_rst_n``; in the unit BIST bench and the scan shift
simulation, which have no such reset, it arms as before. The chip bench's
own check that every port was armed still runs, so a check that never arms
fails the run. After the change starts 4 to 7 passed all twelve runs, and
``ring``, ``bist`` and ``resets`` passed in Verilator (544 enable changes in
``bist``, none beside an access, as before).

7 Open
======

* The four-state runs started from unknown values with seeds 1 to 3, and
  the random two-state starts were 2 to 7 (section 6); the netlist runs
  used seed 1 only.
* The sign-off's gate-level and mutant checks ran with the fixed bench in
  the release run (run record of release 1.0) and passed; the enable check of
  section 6 is not part of that bench.
* The netlist runs carried no delays. Timing at the synthesizer pins rests
  on the sign-off's static timing, as before.
* Nothing checks the design before its first reset now. Its behaviour there
  is not specified, so this is intended, but a fault that shows only in that
  window would not be reported.
* The runner reads the simulator's exit code for assertion failures, since
  its text search does not match the four-state simulator's report. A
  ``BENCH FAIL`` line leaves that simulator's exit code at 0, and the runner
  catches it by the text.
