.. ============================================================================
.. early_detect.rst
.. Detection enabled before the memory load
.. ============================================================================

=========================================================
Run record: detection enabled before the memory load
=========================================================

1 Order
=======

The four-state bring-up has a run ``early_detect`` in which the host enables
detection and the keyer before it writes the memories and gives no second
core reset. After the power-up resets and the clear, it writes the
configuration with ``CONTROL`` 0x5 (``detect_en`` and ``keyer_en``), then
``coef_ram`` (64 words), ``cal_ram`` (256 words) and ``code_ram`` (3 words)
at the ring's specified period of 50 ns, which takes 1.37 ms, with samples
flowing. In the four-state simulator that run ends with no retune within
100 us of a tone, and the four-state check reports it without judging it.

The same order was run in the two-state chip bench as a new test,
``+test=early_detect``, which ``design.json`` does not list. It takes the
configuration and memory images of the model's case ``chip/latency``, writes
``CONTROL`` first and loads the three memories at 50 ns while the case plays
over and over (72 plays, each with its tone). It then plays the case once
more from the frame after the load and checks the model's two retunes (word
0x55F at frame 32 within 160 core cycles, reload 0x5DC at frame 41), the
descriptor (its onset offset by the frames since the power-up), one reply
keyed as the code gives it, and no sticky bit. Two plusargs change the run:

* ``+rewrite_control``: after the load the host writes ``CONTROL`` 0 and then
  the configuration again, ``CONTROL`` last, as the integration notes
  (section 4) now ask of a host that enabled the keyer too early.
* ``+plant_cal_word``: a planted fault that writes the complement of the
  ``cal_ram`` word of bin 21, fraction 4, after the load, so the first
  retune carries a wrong word.

``make early-detect`` (``scripts/early_detect.sh``) runs the test in the
early order and with ``+rewrite_control`` on the RTL in the simulator, in two
states from zero and from random starts 1 to 8, on the RTL in Verilator from
zero and from random starts 1 to 4, and on the final netlist of release 1.0
(``flow/final/racon_top.v`` of the release build, SHA-256 ``89fb2b8b...``)
in Verilator from the same starts. The netlist takes the standard cells as
logic from their Liberty functions with no delay, as ``make bist-fault``
builds it. The planted fault runs with ``+rewrite_control`` from zero on the
RTL and on the netlist and must fail on the retune word. Every run is one
thread, and the logs are in ``build/checks/early_detect/``.

2 Results
=========

A run passes with ``BENCH PASS``. A failed run of the early order is a miss
of the chip, not of the bench. The table lists every start.

=========================  ==========  ===============  ==========================================
Design and simulator       Start       Early order      Recovery (``+rewrite_control``)
=========================  ==========  ===============  ==========================================
RTL, simulator two-state   zero        PASS             PASS
RTL, simulator two-state   1           FAIL             PASS
RTL, simulator two-state   2           FAIL             PASS
RTL, simulator two-state   3           PASS             PASS
RTL, simulator two-state   4           FAIL             PASS
RTL, simulator two-state   5           PASS             PASS
RTL, simulator two-state   6           FAIL             PASS
RTL, simulator two-state   7           FAIL             PASS
RTL, simulator two-state   8           FAIL             PASS
RTL, Verilator             zero        PASS             PASS
RTL, Verilator             1           FAIL             PASS
RTL, Verilator             2           FAIL             PASS
RTL, Verilator             3           FAIL             PASS
RTL, Verilator             4           PASS             PASS
Netlist, Verilator         zero        PASS             PASS
Netlist, Verilator         1           FAIL             PASS
Netlist, Verilator         2           FAIL             PASS
Netlist, Verilator         3           FAIL             PASS
Netlist, Verilator         4           FAIL             PASS
=========================  ==========  ===============  ==========================================

A start number seeds each simulator's own random fill, so the same number
gives a different state in the simulator, in Verilator and on the netlist.
Every failed run of the early order failed the same way, with the keyer
still in a reply that began during the load:

.. code-block:: text

   rtl/sim/early/2    BENCH FAIL early_detect.retune: no load in the case, T/R 1,
                      last risen at 34343.3 ns at 1445072.3 ns
   rtl/sim/early/8    BENCH FAIL early_detect.retune: no load in the case, T/R 1,
                      last risen at 1150766.5 ns at 1445072.3 ns

The planted word failed on the RTL and on the netlist:

.. code-block:: text

   rtl/sim/planted/zero  BENCH FAIL early_detect.retune[0]: tune at frame 32:
                         expected word 55f (bin 21 frac 4) actual aa0 at 1472372.3 ns
   netlist/planted/zero  BENCH FAIL early_detect.retune[0]: tune at frame 32:
                         expected word 55f (bin 21 frac 4) actual aa0 at 1472372.3 ns

The target ends as below. Each RTL run in the simulator took about a second,
each in Verilator 3 s and each on the netlist 10 s, after builds of 5 and
8 minutes on one thread.

.. code-block:: text

   early-detect: FAIL, no retune in the early order: rtl/sim/early/1 rtl/sim/early/2
     rtl/sim/early/4 rtl/sim/early/6 rtl/sim/early/7 rtl/sim/early/8
     rtl/verilator/early/1 rtl/verilator/early/2 rtl/verilator/early/3
     netlist/early/1 netlist/early/2 netlist/early/3 netlist/early/4; every
     recovery run passed and the planted word was caught

The new test adds one task and one case item to the bench, and the twelve
runs of ``design.json`` do not reach them. In the four-state simulator the
logs of the twelve runs (seed 1) were byte for byte those of the bench before
the change. In Verilator, with the RTL build of ``make early-detect``, all
twelve passed with the check counts and end times of the four-state record
(145 checks in ``ring``, 109 in ``resets``), a retune latency of 99.4 cycles,
the virus start at 594,840.3 ns and 50.00 MS/s.

The sign-off's own bench, run with ``--only design,bench`` on one core,
passed with the changed bench (14 and 17 items, the bench in 328 s) and
gave the same figures:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 328 s
   figures: bench_retune_latency_cycles=99.4 bench_virus_start_ns=5.9484e+05 bench_throughput_msps=50

3 Cause
=======

From a random start ``coef_ram``, ``cal_ram`` and ``code_ram`` hold random
words until the host writes them. Detection on those coefficients accepted
an interrogation within the first frames after ``CONTROL`` was written, the
synthesizer was loaded with a random word and the keyer began a reply. The
keyer plays ``code_ram`` from ``CODE_START`` and takes elements until one
has the last-element bit (bit 14). Its pointer runs on through all 256
words, an element lasts up to 16,383 units of 16 core cycles (1.87 ms), and
only a cleared ``keyer_en``, BIST or a core reset ends a reply early. A ring
write to ``code_ram`` does not. While the reply runs the keyer is not idle,
so no interrogation retunes. A scratch copy of the bench that waited for
``synth_tr`` to fall after the load gave these reply times (RTL, simulator
two-state):

=====  ========================  ============  ============  ===============
Start  Load before the reply     T/R rose      T/R fell      Reply length
=====  ========================  ============  ============  ===============
zero   0x000 at 31.5 us          38.2 us       1,421.0 us    1.38 ms
1      0xBEA at 33.1 us          34.7 us       650.4 us      0.62 ms
1      0x5DC at 1,304.4 us       1,304.4 us    1,920.4 us    0.62 ms
2      0x8DB at 33.1 us          34.3 us       4,532.6 us    4.50 ms
=====  ========================  ============  ============  ===============

From start 1 the last of three replies took its words from the loaded ``cal_ram`` and
its elements from the still unloaded ``code_ram``, and it ran past the
case's tone at about 1,433 us. From zero every ``code_ram`` word is 0, which
has no last element, so the reply ran until the three code words were
written and then ended on the loaded last element, before the case's tone. That is why the zero starts pass. In every reply
``synth_pa_en`` was high throughout, so the chip transmitted on a word that
no host had chosen.

The RTL was read and not changed. The relevant lines of ``reply_keyer``
are the abort (``abort = ~cfg_keyer_en | bist_hold``), the element take
(``take_element`` in ``PLAY`` when ``counter`` reaches 1 and the element is
not the last) and the pointer (``code_pointer <= code_addr + 1``, modulo 256).

4 The four-state run
====================

In four states the keyer never leaves ``IDLE``, and the miss has another
cause. A scratch copy of the four-state bench printed the keyer state on
every change and the memories at the end of ``early_detect``:

.. code-block:: text

   FOUR-STATE coefficients, calibration and 3 code words written at 1393579.1 ns
   FOUR-STATE tone at bin 21 (-7.8125 MHz) at 1396139.1 ns
   FOUR-STATE FAIL no retune within 100 us of the tone at 1498052.9 ns
   end: keyer state 000 (IDLE), no change after the resets
   end: state_ram[21] 000Xxxxx   hist_ram[21] 0000001c

The floor sum ``S`` of every bin (``state_ram`` bits 16:0) stays unknown.
The frames before the load ran on unknown coefficients, so their levels and
the sums made from them were unknown. The sum is never rewritten whole: each
frame writes ``S - h + m``, and an unknown ``S`` stays unknown whatever ``h``
and ``m`` are. Only the clear after a core reset writes it to 0, and the run
has no second reset. The history words become known again after eight
frames, but the sums do not. With ``S`` unknown the floor test is unknown,
and the RTL's ``if (candidate_pass)`` takes an unknown condition as false,
so no candidate run forms and nothing retunes. In two states the sum always
equals the sum of the eight history words, so it is right again eight frames
after the load. The four-state outcome is therefore the simulator's handling
of unknowns, and it hides the keyer's reply of section 3, because an unknown
floor never lets an interrogation through.

5 Resolution
============

The chip does not retune reliably in the early order: six of eight random
starts on the RTL in the simulator, three of four in Verilator and
four of four on the netlist gave no retune on the case. The order is a
rule for the host now, and the design change is an open item:

* The interface specification has a new section 3.3, power-up and bring-up:
  the memories are written before ``CONTROL`` sets ``detect_en`` and
  ``keyer_en``, ``keyer_en`` stays 0 until they are written after power-up
  and after BIST, and a host that set it too early writes ``CONTROL`` with
  ``keyer_en`` 0 after the load and then ``CONTROL`` again.
* The integration notes carry the rule and the recovery into their bring-up
  sequence (section 4), and list the keyer's unbounded reply as an open item
  for a later ECO (section 10). The released RTL stays as it is.

The recovery passed from every start on the RTL and on the netlist. It needs
no core reset, because the floor sums follow the history (section 4).

6 Open
======

* ``make early-detect`` ends with ``FAIL`` while the early order misses,
  and the misses are listed by start. It is not part of ``make signoff``.
* The netlist and the Verilator runs used starts 1 to 4 only, and no run
  carried cell delays.
* The test plays one case. Other codes, start delays and lock behaviour in
  the early order were not run.
* The two-state simulator on the netlist was too slow to use (page on the
  team tools, section 7), so the netlist ran in Verilator alone.
* The load after BIST, with ``keyer_en`` left at 1, was reasoned and not
  run. BIST ends any reply, but its zeros in ``code_ram`` hold no last
  element, so a reply started during the reload would run until the code is
  written, as from the zero starts.
