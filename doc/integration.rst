.. ============================================================================
.. integration.rst
.. Pads, clocks, resets and test access for integrators
.. ============================================================================

=================================
Faience-Racon integration notes
=================================

1 Overview
==========

Faience-Racon is a flat IHP SG13G2 die of 3,570.00 by 1,803.06 um with a
65-pad ring, ten SRAMs and about 36,000 logic cells. It takes complex
baseband from a 12-bit ADC, retunes an external synthesizer to each accepted
radar interrogation and keys a Morse reply. Configuration, status, memory
access and memory BIST go through a serial register ring. The port functions,
register map and detection rules are defined in the interface specification.
These notes add what the layout and the sign-off fix for the board: bond
pads, loads and budgets, clocks, reset, test modes and the detection
behaviour that a radar user may not expect.

Every layout figure below is taken from the closing layout, run 10 of the
flow of commit ``86d2d04``, which passed the whole sign-off (SIGNOFF PASS,
recorded in the run record of the sign-off of the closing layout). Timing was
signed off at three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C), with the pad library at 3.0, 3.3 and 3.6 V.

2 Pads
======

2.1 Pad list
------------

The table below lists every pad in bond order with its centre on the die.

.. include:: pad_table.rst

Every input uses ``sg13g2_IOPadIn``. The synthesizer outputs and
``synth_clk`` use the 16 mA output pad, ``ring_dout`` and ``scan_out`` the
4 mA pad. No pad is bidirectional.

2.2 Supply pads
---------------

The core supply has six ``VDD`` and six ``VSS`` pads, one pair on the south,
east and west edges and three pairs on the north edge. The pad ring supply
has two ``IOVDD`` and two ``IOVSS`` pads, one pair on the south edge and one
on the north edge. The static IR analysis of section 8 treats every core
supply pad as an ideal source, so all twelve must be bonded for its figures
to hold.

3 Board interface
=================

3.1 Loads and pin budgets
-------------------------

The sign-off assumes a 10 pF board load on every output, as the interface
specification requires in section 2, and a 0.5 ns transition on every input.
The 10 pF lies above the output pads' own maximum capacitance and transition
limits in the kit's pad library. The sign-off accepts this as a listed
exception, because the pads' delay tables cover the load. The budgets at the
pins are given below. An input delay is the time after the clock edge at
the pin within which the board's data settle (maximum) and before which they
do not change (minimum). An output delay is the external setup (maximum) and
hold (minimum) time.

==========================================  ==========  ===============  =======  =======  =====
Pins                                        Mode        Clock            Max, ns  Min, ns  Load
==========================================  ==========  ===============  =======  =======  =====
``adc_iq``, ``adc_data[11:0]``              func, bist  ``adc_clk``      4.5      1.0      --
``ring_din``, ``ring_latch``                func, bist  ``ring_clk``     20.0     0.0      --
``ring_dout``                               func, bist  ``ring_clk``     25.0     0.0      10 pF
``synth_word[11:0]``, ``synth_load``,       func, bist  ``synth_clk``    6.4      0.0      10 pF
``synth_key``, ``synth_tr``,
``synth_pa_en``
``synth_clk``                               func, bist  --               --       --       10 pF
``scan_in[3:0]``, ``scan_en``               shift       ``core_clk``     20.0     0.0      --
``scan_out[3:0]``                           shift       ``core_clk``     20.0     0.0      10 pF
``ring_dout``                               shift       ``core_clk``     25.0     0.0      10 pF
``synth_*``                                 shift       ``core_clk``     6.4      0.0      10 pF
==========================================  ==========  ===============  =======  =======  =====

The synthesizer outputs are timed against ``synth_clk`` at its own pin, so
the synthesizer samples them on the rising edge of ``synth_clk`` that follows
their launch (interface specification, section 6.11). The closing layout met
every budget with a worst setup slack of +0.494 ns (slow corner) and a worst
hold slack of +0.124 ns (fast corner) over all modes.

3.2 Clocks
----------

The three input clocks are asynchronous to each other (interface
specification, section 3.1). The table gives each clock, its source and the
period that the sign-off constrains.

=============  =========  ===================================  =============  ===========
Clock          Pin        Source                               func, bist     shift
=============  =========  ===================================  =============  ===========
``core_clk``   input      Board                                7.1428 ns,     50 ns,
                                                               140 MHz        20 MHz
``adc_clk``    input      ADC (forwarded clock)                10 ns,         core_clk
                                                               100 MHz        (test mux)
``ring_clk``   input      Ring host                            50 ns,         core_clk
                                                               20 MHz         (test mux)
``synth_clk``  output     ``core_clk`` divided by two          14.2856 ns,    core_clk
                          (``core_half_clk``)                  70 MHz         (test mux)
=============  =========  ===================================  =============  ===========

Each clock is constrained with 0.2 ns of setup and 0.05 ns of hold
uncertainty, and with 5% on-chip variation on cell and net delays. With
``test_mode`` high, test multiplexers feed ``core_clk`` to the capture, ring
and half-rate domains, and the ``adc_clk`` and ``ring_clk`` pins are not
used. The detector also sets a lower bound on ``core_clk`` against
``adc_clk`` (section 9.5).

3.3 Timing models
-----------------

``make views`` writes a Liberty model of the chip for each corner (hand-off
views document, section 2). The models hold underated delays, so board or
system timing must apply the chip's variation of 0.95 early and 1.05 late to
their delay arcs. ``synth_clk`` must be defined as a clock divided by two
from ``core_clk`` at the model's ``synth_clk`` pin, whose arc gives its
latency. The model launches the synthesizer outputs from ``core_clk``, while
the chip launches them on the ``core_clk`` edges that raise ``synth_clk``,
so the constraints must move the setup launch back by one core period:

.. code-block:: tcl

   create_generated_clock -name synth_clk -source [get_ports core_clk] \
     -divide_by 2 [get_ports synth_clk]
   set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks synth_clk]
   set_multicycle_path 1 -hold  -start -from [get_clocks core_clk] -to [get_clocks synth_clk]

With these, no port check of the models is optimistic against the chip's
flat timing with sign-off's parasitics by more than 0.005 ps, and none is
pessimistic by more than 0.40 ns (hand-off views document, section 2.2).
The synthesizer outputs carry the largest pessimism, because the model
cannot remove the variation on the clock path that they share with
``synth_clk``.

The SPEF files handed off with the models are sign-off's extraction of the
final layout at each corner, and the models were written from them. In
that extraction the 49 nets that join a signal port to its pad cell carry
no parasitics, so the board's load and input slew act on the pad directly.

4 Power-up and reset
====================

The specification gives no order for the core and pad ring supplies. Each
reset pin is asserted asynchronously and released through a two-stage
synchronizer in every domain that it resets, so a domain acts first on the
third rising edge of its clock after the pin rises (interface specification,
section 3.2). In release 1.2 the core and half-rate domains sample
``core_rst_n`` when it falls too, through a third register, and enter reset
at the third rising edge of ``core_clk`` after the pin falls. They act first
on the fourth rising edge after the pin rises. The table gives the minimum
low time and the state after release.

==============  ===========  =======================  ===============================================
Reset           Min. low     Domains                  After release
==============  ===========  =======================  ===============================================
``core_rst_n``  250 ns       core, capture,           The core writes 0 to the delay-line, history
                             half-rate                and state memories (256 core cycles) and
                                                      holds detection off for ``2*TAPS + 7`` frames
                                                      (15 frames, 4.8 us at four taps), with
                                                      ``STATUS.holdoff`` high. The ring then sends
                                                      its configuration again.
``ring_rst_n``  250 ns       ring                     The ring takes ``ring_din`` from the third
                                                      rising edge of ``ring_clk``. It sends its
                                                      default configuration, in which
                                                      ``detect_en`` and ``keyer_en`` are 0, so
                                                      detection and the keyer stay off until
                                                      ``CONTROL`` is written.
==============  ===========  =======================  ===============================================

The memories keep their contents through either reset, and ``coef_ram``,
``cal_ram`` and ``code_ram`` are never cleared by the chip except by BIST. In
release 1.2 every memory input changes only after a ``core_clk`` edge, also
when a reset is asserted, every memory enable is low from the edge at which
the core enters reset, and the core enters reset only at those edges, so the
clocks must run while the resets are low. Releases 1.0 and 1.1 do not hold the
memory inputs at a core reset (section 10). A start-up sequence that follows
the specification is:

#. Apply the supplies with ``test_mode``, ``scan_en`` and ``scan_in[3:0]``
   low and both resets low, and start the three clocks.
#. Hold both resets low for at least 250 ns, then release them.
#. Read ``ID`` (0x52414301) over the ring to check the chain.
#. If wanted, run memory BIST (section 7) and check ``BIST_RESULT``. BIST
   leaves every memory at zero, so it comes before the memory loads.
#. Write ``coef_ram``, ``cal_ram`` and ``code_ram`` through the memory
   windows (interface specification, section 4.4).
#. Write the configuration registers, ``CONTROL`` last with ``detect_en``
   and ``keyer_en``. Detection starts once ``STATUS.holdoff`` is low.

The order of the last two steps is a rule of the interface specification
(section 3.3): ``keyer_en`` must stay 0 until the three memories hold their
images, after power-up and again after BIST. A reply that detection starts on
unloaded coefficients plays unloaded ``code_ram`` words with the amplifier
enabled and blocks every retune until it ends. In releases 1.0 and 1.1 it ends
only at a code element with the last-element bit. With ``CONTROL`` written
before the memories and no further reset, the chip did not retune on a later
interrogation from six of eight random power-up states on the RTL (run record
of detection enabled before the memory load). In release 1.2 a reply ends at
its last element or at the transmit time-out, whichever comes first, whatever
``code_ram`` holds, so its elements play for at most 140,000 core cycles
(1 ms), and ``STATUS.tx_timeout`` is set when the time-out ends it (interface
specification, section 6.10). The order stays a rule, because a wrong order
still keys unloaded code and blocks retunes for up to that time. A host that
has enabled the keyer too early writes ``CONTROL`` with ``keyer_en`` at 0
after the memory load, which ends the reply at once, and then writes
``CONTROL`` again. No core reset is needed.

5 Operating modes and static pins
=================================

The chip has four timing modes. ``bist`` and ``bist_switch`` are not set by
pins: ``bist`` is the functional pin state while a test launched over the
ring runs, and ``bist_switch`` the same state while a launch or the end of a
test switches the memory BIST enables. The table gives the pin values that
the sign-off holds in each mode.

========================================  ==========  =====================  ==========  ===========
Pin                                       func        shift                  bist        bist_switch
========================================  ==========  =====================  ==========  ===========
``test_mode``                             0           1                      0           0
``scan_en``                               0           1 to shift, 0 to       0           0
                                                      capture
``scan_in[3:0]``                          0           Chain data             0           0
``core_rst_n``                            Functional  1                      Functional  Functional
``ring_rst_n``                            Functional  1                      Functional  Functional
``adc_iq``, ``adc_data[11:0]``,           Functional  0                      Functional  Functional
``ring_din``, ``ring_latch``,
``synth_lock``
``core_clk``                              140 MHz     20 MHz at most         140 MHz     140 MHz
Memory BIST enables (internal)            0           --                     1           Free
========================================  ==========  =====================  ==========  ===========

In func, bist and bist_switch the scan outputs are gated off by ``test_mode``. In shift
the functional outputs toggle on every shift edge.

6 Scan chains
=============

The chip has four scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.
With ``test_mode`` high every domain takes its clock from ``core_clk`` and
its reset from ``core_rst_n``. The chains shift while ``scan_en`` is high on
the rising edge of ``core_clk``. The lengths in the table were traced on the
final netlist of run 10 by the trace step of the project's scan shift check.
All 8,433 flip-flops of the netlist lie on a chain, and no chain inverts.

=====  ===============  ================  ===========  ==============
Chain  Input            Output            Flip-flops   Lockup latches
=====  ===============  ================  ===========  ==============
0      ``scan_in[0]``   ``scan_out[0]``   2,109        0
1      ``scan_in[1]``   ``scan_out[1]``   2,108        0
2      ``scan_in[2]``   ``scan_out[2]``   2,108        0
3      ``scan_in[3]``   ``scan_out[3]``   2,108        3
=====  ===============  ================  ===========  ==============

A full load takes 2,109 shift cycles, 105.45 us at 20 MHz. The chip is
delivered without test patterns.

7 Memory BIST over the ring
===========================

BIST runs March C- on all ten memories in parallel at the core clock and
takes about 2,600 core cycles, 18.6 us at 140 MHz (interface specification,
section 7). It is launched and read through the register ring. A ring frame
is ``{write, address[7:0], data[31:0]}``, 41 bits sent most significant bit
first and executed by one more ``ring_clk`` edge with ``ring_latch`` high, so
one frame takes 42 ring cycles (2.1 us at 20 MHz). The answer to a frame
leaves on ``ring_dout`` during the shifts of the next frame (interface
specification, section 4.1). The frames that run a test are given below.

====  ================================  =============  ==============================================
Step  Frame                             41-bit value   Purpose
====  ================================  =============  ==============================================
1     Read ``STATUS`` (0x10)            0x01000000000  Bit 0 (``core_reset``) must be 0, or the
                                                       launch is refused and sets ``mem_refused``
2     Write 1 to ``BIST_CONTROL``       0x11800000001  Launch. A launch during a test is ignored.
      (0x18)
3     Read ``STATUS`` (0x10), repeated  0x01000000000  Bit 2 ``bist_busy`` while the test runs, bit
                                                       3 ``bist_done`` once it has finished
4     Read ``BIST_RESULT`` (0x11)       0x01100000000  0 when every memory passed
====  ================================  =============  ==============================================

A ``STATUS`` value read over the ring is at most 16 ring cycles old. In
``BIST_RESULT``, bit 24 is set on any fail, bits 10:0 carry one fail bit per
memory, bits 15:12 the index of the first failing memory and bits 23:16 its
address. The memory indices are 0 to 4 for ``dl_ram_0`` to ``dl_ram_4``
(only 0 to 3 are present at four taps), 5 ``coef_ram``, 6 ``hist_ram``,
7 ``state_ram``, 8 ``log_ram``, 9 ``cal_ram`` and 10 ``code_ram``. During
the test detection stops, any reply ends and ring memory requests wait. At
the end every memory holds zeros, and the core runs the clear and hold-off
of section 4, so ``coef_ram``, ``cal_ram`` and ``code_ram`` must be written
again. The sign-off's gate-level ``bist`` run passed on the final netlist,
all ten memories launched and read back over the ring. No run has yet made
a memory fail (section 10).

8 Power and IR drop
===================

The sign-off measured power on the final layout with the activity of the
bench's ``test=virus`` run (full-scale noise, every bin qualifying, one
descriptor and continuous keying every frame), counted from 594,840 ns over
70.2 us, in func at the typical corner. Glitch power is left out, because
the activity comes from a run without cell delays. The split is given below.

================================  ============
Part                              Power, mW
================================  ============
Sequential cells                  47.47
Memories                          34.62
Clock network                     22.46
Combinational cells               10.76
Pads                              9.04
Total                             124.36
================================  ============

Of the total, 95.79 mW is internal, 28.56 mW switching and 0.014 mW leakage.
The static IR drop at that power, with all six ``VDD`` and six ``VSS`` pads
as ideal sources and the pads' own current left out, is 0.84% of VDD
(10.1 mV) and 0.62% on VSS (7.4 mV), both at a clock buffer near
(1636, 1230) um, against the sign-off limit of 1.6%. ``IOVDD`` and ``IOVSS``
feed no logic and were not analysed.

9 Detection behaviour
=====================

The rules below follow from the interface specification and were seen with
the reference model. The model cases are run by the project's detection
cases script with the default thresholds (K 32, F 160, widths 3 to 16) and
four taps.

9.1 Radars in adjacent bins
---------------------------

Adjacent active bins form one group, and a group gives one descriptor when
all of its bins have closed, at its strongest bin (interface specification,
section 6.7). A bin that closes while a neighbour in its group stays open is
absorbed without a descriptor, unless in release 1.1 it closes at the
maximum width (section 9.2). Two radars one bin apart (1.5625 MHz) are
therefore logged as one interrogation. In the model, two pulses at bins 10
and 11 gave one descriptor, and the same pulses two or three bins apart gave
two.

9.2 Pulses at the maximum width
-------------------------------

A bin that reaches the maximum width of ``WIDTH_LIMITS`` closes while it
still qualifies. If an adjacent bin is still active in that frame, the group
does not close.

In release 1.0 the closing bin is then absorbed and the descriptor of the
long pulse is lost. The beacon neither logs nor answers it.

In release 1.1 such a group gives one run in that frame, at the strongest of
its bins that closed at the maximum width (interface specification,
section 6.7). The run passes the same width test as any other. It is logged
when accepted, and answered when it holds the tuned bin. A radar that
arrives while the keyer answers the first is logged and not answered, as in
release 1.0. A group that closes still gives a single run, and a frame still
has at most 16 runs, so one long pulse is never logged twice in one frame.

The model's self-check (``make model-check``) runs two 20-frame radars at
bins 10 and 11, starting ten frames apart, with a maximum width of 16. The
table gives the accepted runs of each release.

=======  ==================================  ===================================
Release  First radar, bin 10                 Second radar, bin 11
=======  ==================================  ===================================
1.0      Absorbed in frame 47, no            Width 16 in frame 59, answered, as
         descriptor                          the tuned interrogation moved to it
1.1      Width 16 in frame 47, answered      Width 16 in frame 59, logged and
         after a reload                      not answered
=======  ==================================  ===================================

With the radars six frames apart the detection cases script logged one
descriptor in adjacent bins and two when three bins apart, at both
releases. That loss has another cause. The onset of the first radar, and then the
first frames of the second, which held only part of its pulse, raised the
noise floor of bin 11, so the second radar never qualified.

9.3 First load and reload
-------------------------

The retune is chosen in the first frame in which a pulse qualifies, from
that frame's bin and fraction. That frame often holds only part of the
pulse, so the first word can be one bin off. At acceptance the word of the
pulse's strongest frame is looked up, and if it differs it is loaded again
before ``synth_pa_en`` rises (interface specification, section 6.8). The
reply therefore goes out on the right word, but a second ``synth_load``
follows the first. The retune latency of the interface specification,
section 9 (160 core cycles at most, 99.4 measured on the bench) is measured
to the first load. In the model, 34 of 60 eight-frame pulses at random
frequency and start gave a first load one bin away from the final word, and
none was further off.

9.4 Logged widths
-----------------

The polyphase filter reads ``32 * TAPS`` samples (eight frames at four
taps), so a bin stays above threshold for some frames after a pulse has
ended, and the logged width and onset include them. In the model a pulse was
logged 1 to 5 frames longer than it was, more for stronger pulses. A
one-frame pulse was logged as 2 frames at an amplitude of 200 LSB, as 4
frames at 500 and 1,000 LSB and as 6 frames at 2,000 LSB, and longer pulses
gained the same. ``WIDTH_LIMITS`` must be set with this in mind.

9.5 Frame spacing
-----------------

A frame is 16 samples, 320 ns at 50 MS/s, or 44.8 core cycles at 140 MHz.
The detector writes the state of each bin in its second pass and must do so
before the next frame reads that bin, which needs at least 40 core cycles
between frames. The detector's unit testbench passed with frames 40.0 core
cycles apart and failed its write-before-read assertion at 39.0. The core
clock must therefore run at no less than 2.5 times the sample rate, which is
125 MHz with a 100 MHz ``adc_clk`` (50 MS/s).

10 Known open items
===================

The items below were open at hand-off.

* The memory BIST enable check (run record of the memory BIST enable
  relation, section 6) is not carried by the sign-off's own bench and
  gate-level runs. One zero-delay, two-state run of the final netlist
  carried it through the BIST run (run record of BIST on the final
  netlist).
* Six mutants of the design survive the sign-off's bench (run record of
  tests for surviving mutants, sections 3 and 5). Four cannot change any
  pin. Two change only the result of a failing test. The
  sign-off's bench cannot make a memory fail, because the kit's memory
  models never fail. The own memory-fault runs fail one bit of
  ``code_ram`` or ``dl_ram_0`` and read the failure in ``BIST_RESULT`` on
  the RTL and on the final netlist, and they catch both mutants, but the
  sign-off's mutation check does not run them.
* The chip bench passes under the four-state simulator on the RTL and on
  the final netlist, after three faults of the bench were fixed (run record
  of the chip bench in four-state simulation). Those runs used one start,
  and no check covers the design before its first reset.
* The timing models are pessimistic by up to 0.39 ns on the synthesizer
  outputs and by up to 5 ps on ``ring_dout``, whose cause was not traced
  (hand-off views document, section 2.2). They were held against flat
  timing with sign-off's parasitics in the layout tool's timer, not
  against sign-off's own timing reports. The SPEF files are sign-off's,
  and nothing outside sign-off holds their content.
* In releases 1.0 and 1.1 a reply runs until a ``code_ram`` element with the
  last-element bit and has no other bound, and a ring write to ``code_ram``
  does not end it (run record of detection enabled before the memory load).
  The host therefore keeps ``keyer_en`` at 0 until the memories are loaded
  (section 4). Release 1.2 fixes the bound in its RTL with a transmit time-out
  of 140,000 core cycles, independent of the ``code_ram`` contents. The
  time-out ends the reply as clearing ``keyer_en`` does and sets
  ``STATUS.tx_timeout``, and a ring write to ``code_ram`` still does not end a
  reply (interface specification, section 6.10). The bring-up order stays a
  rule in every release.
* In the timed reset run of release 1.0, ``coef_ram`` is accessed at the first
  core clock edge after ``core_rst_n`` falls while its address pins still
  move, at the slow and the fast corner (run record of the timed gate-level
  runs of release 1.0). The memory keeps its contents through a core reset, so
  a coefficient word can be lost when a core reset is asserted in release 1.0
  or 1.1. The design review (section 6) finds the same hazard for a
  ``cal_ram``, ``code_ram`` or ``log_ram`` access that is pending at the
  reset, which that run did not target. For releases 1.0 and 1.1 the host
  should therefore reload ``coef_ram`` after every core reset, as it reloads
  ``cal_ram`` and ``code_ram`` after BIST, and reload ``cal_ram`` and
  ``code_ram`` too after a core reset that may have met a ring access to them.
  Release 1.2 samples ``core_rst_n`` when it falls, so the core registers
  clear after a ``core_clk`` edge, and takes every memory enable low at that
  edge through a timed path (interface specification, sections 3.2 and
  3.2.1). Its timed reset runs at the slow and fast corners, with an access
  of each kept memory and a ring window write pending at a reset, kept every
  word and made no timing-check message on any memory (run record of the
  timed gate-level runs of release 1.2). The workaround is therefore
  withdrawn for release 1.2 and stands for releases 1.0 and 1.1. A first
  1.2 layout without the early enables had overwritten a kept ``coef_ram``
  word at the slow corner (run record of the timed gate-level runs of the
  first release 1.2 layout, section 6.3).
* Release 1.1 is signed off by the sign-off command (run record of release
  1.1). The project's floorplan check passes, 45 of 45 items, on the ECO
  layout, whose utilization of 55.996% stands 126 um2 of cells under the 56%
  ceiling that the check applies to the plan's 52% at RTL freeze. The ECO
  moved or resized none of the release's cells, and the outline and pins are
  unchanged. Its views are built and held as those of release 1.0. Release 1.2
  needs more area than that margin, so on its ECO layout the check holds the
  figures that the design review gives in section 6 (F5) in place of the
  ceiling.
* The design is larger than the requirement's estimate of about 31,000
  cells: 36,800 synthesized cells, 19% over (35,698 logic cells without
  buffers and ties, 15% over), at four taps (run record of sizing by taps).
