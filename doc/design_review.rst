.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their fixes
.. ============================================================================

===========================
Faience-Racon design review
===========================

1 Scope
=======

The plan was reviewed before design work by readers who had only the
requirement and the plan, and again later against the same documents. Each
finding below was worked as a concrete case and shown to fail. The plan and
the specification were corrected, and each row names the run or check that
covers the case in this repository. Bench runs are named by their plusargs
(for example ``test=virus``), and sign-off checks by their check name.

2 First review
==============

The table lists the findings of the first review.

=====  ========  ==========================================  ==========================================  ==============================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================================
R1     critical  Synthesizer outputs launched from           Output registers run on ``core_half_clk``,  ``signoff`` slack (setup, output hold) in
                 ``core_clk`` with an enable left 0.54 ns    the clock that is forwarded, so launch      ``func`` at slow and fast on every ``synth_*``
                 between launch and the ``synth_clk``        and capture are 14.29 ns apart; hold at     output; the bench samples the port only on
                 capture, which two pad delays into 10 pF    the pins is met by delay on the data.       ``synth_clk`` rising edges.
                 cannot meet.
R2     critical  A local-maximum rule and a pulse that       Qualification is the two threshold tests    ``test=virus`` checks 32 qualifying bins, one
                 never ends at zero threshold made the       only; grouping is a later step; a pulse     descriptor and keying in every frame;
                 virus workload impossible, so power and     closes at a programmed maximum width.       ``signoff`` power and ir on that run.
                 IR would be measured on an idle detector.
R3     critical  Filter leakage from a strong tone           A bin must also reach a programmed          ``test=strong`` (one strong tone, two unequal
                 qualified a far bin first, and the          fraction of the frame's largest             tones) against the reference model.
                 synthesizer was retuned 28 MHz away.        magnitude; the strongest new run retunes
                                                             after the frame's last bin.
R4     critical  The noise-floor sum is kept in memories     After every core reset the core clears      ``test=resets`` (detection at the model's
                 that no reset clears, so a reset between    the delay-line, history and state           threshold after a core reset in mid-traffic);
                 history and sum writes left a bin deaf or   memories and holds detection off for        the four-state simulation with memories
                 firing for good.                            eight frames.                               starting unknown.
R5     critical  A one-frame spike retuned first, was        Every accepted run is looked up and         ``test=spike``, both orders of strength.
                 rejected, and the valid pulse in the same   logged; a rejected tuned run hands the
                 frame was never looked up or answered.      synthesizer to the strongest accepted or
                                                             open one within 80 core cycles.
R6     major     A radix-2^2 decimation-in-frequency FFT     Decimation-in-time single-delay-feedback    ``test=sweep`` (a tone at every bin) against
                 fed bit-reversed data spread one tone       FFT fed in bit-reversed order, advancing    the model; the FFT unit bench, bit-exact;
                 over four bins, and an FFT that advanced    every cycle.                                ``test=latency``.
                 on valid input only held half a frame.
R7     major     Bins left in natural order, so DC and       The last stage sends its differences        ``test=sweep`` at 0 Hz and -1.5625 MHz, bin
                 -1.56 MHz were 31 cycles apart and met      first; bins leave in frequency order and    and fraction against the model.
                 the next frame's state access.              only the band edges are ends.
R8     major     One log write per frame lost a              A 16-entry descriptor queue; every          ``test=twoend``, log count and order.
                 descriptor when two pulses ended in one     accepted run of a frame is logged.
                 frame.
R9     major     A lock that never came stalled the keyer    Programmed lock time-out drops the reply    ``test=nolock``, then a second interrogation
                 and blocked every later retune.             with T/R and PA off and sets a status bit.  answered.
R10    major     A ring reset just before the core           Only request and acknowledge are reset;     ``test=resets`` (each reset at every cycle
                 captured a held write cleared the held      held address, data and readback keep        offset of a ring memory write and read).
                 address and data, so a mix of values        their values.
                 reached an unnamed ``cal_ram`` entry.
R11    major     A clock gate driving eight scan             Each gate drives a buffered subtree and     ``signoff`` clocks (clock-pin slew) on the
                 flip-flops and 140 um of wire gave about    never more than four flip-flops directly.   routed layout.
                 190 ps of clock slew.
R12    minor     Supply pads abutting other pads break the   An I/O filler at every supply-pad           ``signoff`` drc on the final GDS; the
                 kit's rules.                                junction; the die grows about 40 um.        floorplan check (pad order and fillers).
R13    minor     At five taps a fifth two-port memory fits   It stands in the south band beside          The macro placement script, which places
                 neither macro row.                          ``coef_ram``; the floorplan is reworked     ``TAPS`` delay-line memories by query; the
                                                             before the outline is frozen.               floorplan check.
R14    minor     The memories' Liberty has no arc on the     Those nets are bounded in the SDC; BIST     ``signoff`` constrained and exceptions;
                 BIST enables, so their timing is            entry and exit are tested while frames      ``test=bist``.
                 unchecked.                                  flow.
=====  ========  ==========================================  ==========================================  ==============================================

3 Second review
===============

The second review's cases were read against the plan as it stood. The table
lists each case that held and what was done.

=====  ========  ==========================================  ==========================================  ==============================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================================
S1     major     A pulse starting eight samples before a     Each pulse keeps the fraction of its        ``test=nolock`` reload case and the model's
                 frame ends qualifies on a weak first        strongest frame; at acceptance the word     reload scenario; descriptor words against the
                 frame, which picks the bin and fraction,    is looked up again and, if it differs,      model in every run.
                 and the reply goes out off frequency.       loaded before the amplifier is enabled.
S2     major     Every frame's magnitude enters the          While a pulse is open and below the         ``test=floor`` (a strong pulse of six frames
                 history, so a strong pulse raises its own   maximum width, the oldest history value     at a threshold of four times the average,
                 floor and is measured too short.            is written back and the floor sum is        measured at its true width).
                                                             kept.
S3     major     Capture paths between clock domains are     The ``shift`` mode fixes only               ``signoff`` slack in ``shift`` at slow and
                 timed in no mode, so hold can fail on a     ``test_mode`` and leaves ``scan_en`` free,  fast.
                 scan capture cycle.                         so capture paths are timed at 50 ns.
S4     major     The keyer reads a lock left over from the   ``synth_lock`` is ignored for a             ``test=nolock`` lock-blank case.
                 previous frequency and enables the PA       programmed time after every load.
                 while the synthesizer is still moving.
S5     major     BIST overwrites the history and state       BIST stops detection; at its end the core   ``test=bist`` (detection after BIST at the
                 memories in mid-traffic, leaving floor      clears the memories and holds detection     model's threshold).
                 sums wrong until the next reset.            off for eight frames, and the ring
                                                             reloads the other memories.
=====  ========  ==========================================  ==========================================  ==============================================

4 Corrections of figures
========================

The two-port read access at the slow corner is 5.2 to 5.6 ns, so one register
at the macro pins leaves about 1 ns for routing and setup. A tap costs about
1,400 cells. With branch ``m`` read at delay ``m``, bin ``b`` carries
``(16 - b) x 1.5625 MHz``, which the interface specification states in its
section 6.4.

5 Release 1.1 change
====================

Release 1.1 is an engineering change of the bin detector's group stage
(interface specification, section 6.7). A group that stays open gives one
run in the frame in which some of its bins close at the maximum width, at the
strongest of them. The RTL and the bench of release 1.0 stay as released, and
the change is applied to a copy of them. The table lists the cases that the
change was reviewed against, each shown on the reference model at both
releases. Runs are those of the patched bench on the patched design, whose
sign-off bench carries them in the main list (``eco/design.json``).

=====  ========  ==========================================  ==========================================  ==============================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================================
E1     critical  A radar that reaches the maximum width      The open group gives one run for its bins   ``test=maxwidth`` (``limit_busy``, and
                 beside an active bin closes while it        closed at the limit, at the strongest of    ``limit_reopen`` for a pulse logged in parts),
                 qualifies, its group stays open, and        them, with that bin's width, ``pk`` and     which fails on the 1.0 RTL and passes on the
                 release 1.0 absorbs it: the first of two    ``frac``. A bin that still qualifies        patched one (``make eco-bench-check``).
                 adjacent radars is neither logged nor       reopens in the next frame.
                 answered, and the reply goes to the
                 second.
E2     major     The tuned bin closes at the limit in an     A run at the limit that holds the tuned     ``test=maxwidth`` (``limit_tuned``,
                 open group. Release 1.0 moves the tuned     bin is the tuned acceptance, also when      ``limit_busy``): reload before the amplifier,
                 interrogation to another bin, so the        another bin of the run is its peak. The     one reply, later radars logged and not
                 reply waits for another radar, and a        word is loaded again when it differs, and   answered.
                 radar arriving meanwhile is answered in     the contention rule of the retune choice
                 its place.                                  is unchanged.
E3     major     ``WIDTH_LIMITS`` lowered while a bin is     The width test is unchanged, so the run     ``test=maxwidth`` (``limit_lowered``), with
                 open gives a run wider than ``wmax`` at     is rejected. When it holds the tuned bin,   the register written between two frames
                 the limit. A new run could be logged        the retune of section 6.8 follows.          while the stream holds, and every load held
                 with it, or its rejection could leave                                                   to the latency bound of a tune.
                 the keyer waiting on a closed bin.
E4     major     A group that closes in the frame in which   A group that closes gives only its 1.0      ``test=floor`` (``limit_pair``, which 1.0
                 one of its bins reaches the limit could     run, so each group gives at most one run    passes too), ``test=maxwidth``
                 give two runs, logging one pulse twice;     a frame and a frame at most 16. The         (``limit_same_frame``), ``test=virus``: one
                 under the virus workload every bin closes   descriptor queue keeps 16 entries.          descriptor in every frame, throughput and
                 at the limit in every frame.                                                            power.
=====  ========  ==========================================  ==========================================  ==============================================

6 Review of the release 1.2 change
==================================

Release 1.2 is an engineering change on release 1.1. The core domain asserts
its reset at a clock edge (interface specification, section 3.2), and a reply
ends at its last element or at a fixed transmit time-out (interface
specification, section 6.10). The detector is that of release 1.1. The RTL and
the bench of release 1.1 stay as released, and the change is applied to a copy
of them after the patches of release 1.1. The table lists the cases that the
change was reviewed against and the runs that cover them. No result of those
runs is recorded here.

=====  ========  ==========================================  ==========================================  ==============================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ==============================================
F1     serious   A loaded chip that answers in service gets  No code-loaded flag. The memories keep      Chip case: a core reset alone in service, the
                 a ``core_rst_n`` pulse alone, and only the  their contents through a core reset, and    configuration sent again, then an
                 configuration is sent again, as the         the reply is bounded in time instead        interrogation answered with the kept code.
                 interface specification gives in section    (interface specification, sections 3.2 and
                 3.2. A flag that marks the code as loaded   6.10).
                 and is cleared by the reset would keep the
                 beacon silent, although ``code_ram`` kept
                 its words.
F2     serious   The host refreshes ``code_ram`` in service  A memory write never ends a reply, which    Chip case with a ``code_ram`` rewrite during a
                 while replies run. Ending a reply on every  reads each element as the memory holds it   reply, which completes.
                 ``code_ram`` write would cut real replies   when the element is fetched (interface
                 in the middle of a character.               specification, section 8).
F3     serious   A limit of 256 elements per reply still     A transmit time-out of 140,000 core         Chip cases from random ``code_ram`` and from
                 lets it run 256 x 16,383 units of 16 core   cycles, independent of ``code_ram`` and     zero ``code_ram`` after BIST, in which every
                 cycles, about 0.48 s with the amplifier     derived in the interface specification,     reply ends within the bound; the runs of the
                 on. Zero ``code_ram`` after BIST with       section 6.10. At the time-out the reply     run record of detection enabled before the
                 ``keyer_en`` left set plays for ever        ends as a cleared ``keyer_en`` ends it,     memory load, from every start.
                 without such a limit.                       and ``tx_timeout`` is set. The bring-up
                                                             order of section 3.3 stays a rule.
F4     serious   In release 1.1 a ``cal_ram``, ``code_ram``  Every input of every memory changes only    An assertion on the inputs of every memory
                 or ``log_ram`` access waits behind a        at a clock edge of the memory, also when a  macro, bound in the unit and chip benches,
                 lookup or a reply read when ``core_rst_n``  reset is asserted. Release 1.2 samples      which must fire on the 1.1 RTL; the timed
                 falls. Its enable and address are           ``core_rst_n`` when it falls as well as     reset run at slow and fast with no memory
                 combinational from registers that the       when it rises, and every memory enable      timing-check message.
                 reset clears asynchronously, so the ring    falls at the edge at which the core enters
                 window's issue rises between clock edges    reset, through a timed path from the
                 and a kept word can be written with         synchronizer (interface specification,
                 undefined data. The timed reset run of      sections 3.2 and 3.2.1).
                 release 1.0 targeted ``coef_ram`` alone.
F5     serious   Release 1.1 left 126 um2 of cells under     The ceiling stays on the layout at RTL      The project's floorplan check on the ECO
                 the 56% ceiling of the floorplan check.     freeze. On an ECO layout the check states   layout; the area table of the ECO record.
                 The fixes and a restore of the setup        what it holds instead: the utilization of
                 margin need more, and the first plan of     the whole core reported against the figure
                 the change dropped the check without        at freeze, every placement bin that the
                 saying so.                                  change touches at or below a stated
                                                             density ceiling, no global-route overflow,
                                                             and an area budget for each item of the
                                                             change in the ECO record. The check is
                                                             seen to fail on a planted dense change.
=====  ========  ==========================================  ==========================================  ==============================================

Two minor points were settled as well. A BIST collar whose outputs were
qualified by the sampled reset and the BIST enable would never run, so the
collars take the synchronizer's output alone, without the BIST enable. The
first release 1.2 layout sampled the reset without that early signal, and its
timed reset run at the slow corner showed why F4 needs it: the clears
through the reset tree reached ``coef_ram`` after the next edge, while the
memory was still enabled (run record of the timed gate-level runs of release
1.2, section 6.3). The review counted at most 15 runs in a frame that holds runs
of the release 1.1 rule, on the reading that 16 runs need 16 single bins.
The reference model's search over the bins found one more: 16 groups need
only 15 gaps, which leaves one bin for a two-bin group that stays open, so a
frame of 16 runs can hold one run of the 1.1 rule, and 15 runs is the most
with two or more. The chip cases test both frames (bench tests
``limit_groups``, cases ``limit_sixteen`` and ``limit_fifteen``).
