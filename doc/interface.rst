.. ============================================================================
.. interface.rst
.. Ports, registers, arithmetic and ordering rules
.. ============================================================================

=====================================
Faience-Racon interface specification
=====================================

1 Overview
==========

Faience-Racon receives complex baseband from an external 12-bit ADC, splits it
into 32 frequency bins every 320 ns, qualifies each bin against its own noise
floor and against the strongest bin of the frame, retunes the transmit
synthesizer to the strongest new interrogation and keys a Morse reply after a
programmed delay. Configuration, status and memory access go through a
daisy-chained register ring on its own clock. Everything that the ports and
registers show is defined here, bit for bit, so that the reference model and
the testbench can be written from this document alone.

The design has one parameter, ``TAPS`` (3 to 5, default 4), the number of
taps per polyphase branch. It sets the number of delay-line memories and
filter multipliers and nothing else.

This specification describes release 1.0 and, where they differ, releases 1.1
and 1.2. Release 1.1 changes the group rule of the detector (section 6.7).
Release 1.2 keeps that detector, asserts the core reset at a clock edge
(section 3.2) and ends a reply at a fixed transmit time-out (section 6.10).

2 Ports
=======

All ports are on pads. Inputs use ``sg13g2_IOPadIn``. The synthesizer outputs
and ``synth_clk`` use ``sg13g2_IOPadOut16mA``, the other outputs
``sg13g2_IOPadOut4mA``. The table lists every signal port.

==================  ======  =====  ===========  ==============================================
Port                Dir     Width  Clock        Function
==================  ======  =====  ===========  ==============================================
``adc_clk``         in      1      (clock)      ADC forwarded clock, 100 MHz
``adc_iq``          in      1      adc_clk      High while ``adc_data`` carries the I word
``adc_data``        in      12     adc_clk      ADC word, two's complement
``core_clk``        in      1      (clock)      Core clock, 140 MHz (20 MHz in scan shift)
``core_rst_n``      in      1      async        Core and capture reset, active low
``ring_clk``        in      1      (clock)      Register ring clock, 20 MHz
``ring_rst_n``      in      1      async        Register ring reset, active low
``ring_din``        in      1      ring_clk     Ring serial input
``ring_latch``      in      1      ring_clk     Ring command strobe
``ring_dout``       out     1      ring_clk     Ring serial output
``synth_clk``       out     1      (clock)      70 MHz clock forwarded to the synthesizer
``synth_word``      out     12     synth_clk    Tuning word
``synth_load``      out     1      synth_clk    Load strobe, one ``synth_clk`` cycle
``synth_key``       out     1      synth_clk    Morse key
``synth_tr``        out     1      synth_clk    Transmit/receive switch, high to transmit
``synth_pa_en``     out     1      synth_clk    Power amplifier enable
``synth_lock``      in      1      async        Synthesizer lock detect
``test_mode``       in      1      static       Test mode, 0 in operation
``scan_en``         in      1      core_clk     Scan shift enable, 0 in operation
``scan_in``         in      4      core_clk     Scan chain inputs
``scan_out``        out     4      core_clk     Scan chain outputs
==================  ======  =====  ===========  ==============================================

The outputs are registered. The synthesizer outputs are launched by the
rising edge of the divided clock that also leaves as ``synth_clk``, so the
synthesizer samples them on the next rising edge of ``synth_clk``. Each output
drives a 10 pF board load.

3 Clocks and resets
===================

3.1 Clocks
----------

The three clock pins are asynchronous to each other. ``core_half_clk`` is
``core_clk`` divided by two in the synthesizer port and is forwarded as
``synth_clk``. With ``test_mode`` high, multiplexers feed ``core_clk`` to the
capture, ring and half-rate domains, so every flip-flop shifts from the
``core_clk`` pin.

3.2 Resets
----------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in every domain that it resets. A domain therefore leaves reset
on the second rising edge of its clock after the pin rises and acts first on
the third: the ring shift register takes ``ring_din`` from the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, and bits presented on the
first two are lost. With ``test_mode`` high every
domain takes its reset from ``core_rst_n`` directly. The minimum low time of
each pin is 250 ns, which covers five ring cycles, 25 adc cycles and 35 core
cycles.

Release 1.2 changes the assertion of ``core_rst_n`` in the core domain and in
the half-rate domain, which takes the core's reset. Their two-stage
synchronizer has no asynchronous clear and samples the pin when it falls as
well as when it rises, and a third register after it drives the domain's
reset. The core therefore enters reset at the third rising edge of
``core_clk`` after the pin falls, and every core and half-rate register is
cleared after that edge, through the reset tree. It leaves reset at the
third rising edge after the pin rises and acts first on the fourth. Every
memory enable is taken low at the entry edge by registers that sample the
synchronizer's output, one cycle ahead of the third register (section
3.2.1). The capture and ring domains keep the asynchronous assertion, and
with ``test_mode`` high the core still takes its reset from the pin
directly. The minimum low time stays 250 ns, and ``core_clk`` must run
during it, because the core enters reset only at its edges.

The table below gives what each reset does on its own.

==============  ===================  ==========================================================
Reset           Domains              Effect
==============  ===================  ==========================================================
``core_rst_n``  core, capture,       Capture registers return to their reset values when the
                half-rate            pin falls. Core and half-rate registers do so when the
                                     core enters reset, as the pin falls in releases 1.0 and
                                     1.1 and at the third rising edge of ``core_clk`` after it
                                     in release 1.2. Synthesizer outputs are then 0 and
                                     ``synth_clk`` is held low. In release 1.2 they reach
                                     those values within five core cycles of the pin at
                                     every corner: three to the entry edge, and the reset
                                     tree, the output registers and the pads, which take
                                     over one cycle at the slow corner. The ring side sees the core in reset
                                     within three ring cycles of the core entering reset,
                                     sets ``STATUS.core_reset`` and refuses memory requests.
                                     After release the core clears the delay-line, history and
                                     state memories and holds detection off for ``2*TAPS + 7``
                                     frames (section 6.4). The ring then sends its
                                     configuration again.
``ring_rst_n``  ring                 The ring shift register, the ring's configuration copy
                                     and the request bits of both handshakes return to reset.
                                     ``MEM_SELECT``, ``MEM_ADDRESS`` and ``MEM_WDATA`` take their
                                     reset values. The bridge's copy of a launched request and
                                     ``MEM_RDATA`` keep theirs, so a transfer that the core has
                                     already seen completes with stable data. A running BIST
                                     goes on. From the fifth rising edge of ``ring_clk`` after
                                     the pin rises, the ring sends its default configuration,
                                     which the core applies at the next frame boundary, so
                                     detection and the keyer stop until the ring is written
                                     again.
==============  ===================  ==========================================================

All ten memories keep every word through either reset. Of the words held when
a reset is asserted, only those of the delay-line, history and state memories
are rewritten afterwards, by the clear that follows a core reset (section
6.4). To keep the words, every input of every memory, the enable included,
must change only at a clock edge of the memory, also when a reset is asserted.
All ten memories are clocked by ``core_clk``. In release 1.2, with
``test_mode`` low, their inputs (the functional ports, the issue of the ring
window and the outputs of the BIST collars) are driven by registers of
``core_clk`` and change only after its rising edges, when a reset is
asserted as at any other time. At a core reset the clears of the entry edge
can take more than one cycle to reach them, and the enables are low for
that time (section 3.2.1).

In releases 1.0 and 1.1 ``core_rst_n`` is asserted asynchronously in the core,
and the core registers are cleared as soon as the pin falls. A memory's
address, data or enable, and the issue of the ring window, can then change
between clock edges while an access is pending, and the access at the next
edge can write a kept word with undefined data. Release 1.2 samples the core
reset for that reason.

3.2.1 Memory enables at a core reset (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core registers clear after the entry edge through the reset tree, and
at the slow corner the last of them clear after the next edge. Their
outputs drive the memories' addresses, data and write enables, and the
window's selection, so those inputs can move at any time in the first two
cycles of the reset. Each memory wrapper therefore gates its enables with a
register that samples the synchronizer's output together with the core
reset and the BIST hold, and each BIST collar gates its read and write
operations and its port enable the same way. These registers fall at the
entry edge, and the paths from them to the memory pins are timed as setup
and hold paths of ``core_clk``. Every memory enable is thus low from just
after the entry edge to the first cycle after the release, and a memory
input that moves in that time is not sampled. The first release 1.2
layout, which took the enables from the core reset alone, wrote a kept
word of ``coef_ram`` at the slow corner (run record of the timed
gate-level runs of release 1.2, section 6.3).

3.3 Power-up and bring-up
-------------------------

At power-up ``coef_ram``, ``cal_ram`` and ``code_ram`` hold arbitrary words,
and the clear after a core reset covers only the delay-line, history and
state memories. The host must bring the chip up in the order below.

#. Hold both resets low for at least 250 ns with the clocks running, then
   release them.
#. Write ``coef_ram``, ``cal_ram`` and ``code_ram`` through the memory
   windows (section 4.4).
#. Write the configuration registers, ``CONTROL`` last, and set
   ``detect_en`` and ``keyer_en`` only in that write.

``keyer_en`` must be 0 until the host has written the three memories, after
power-up and again after BIST, which leaves every memory at zero. Detection on
unloaded coefficients can accept an interrogation, and the reply then plays
unloaded ``code_ram`` words with ``synth_pa_en`` high. In release 1.2 a reply
ends at its last element or at the transmit time-out, whichever comes first,
whatever ``code_ram`` holds (section 6.10), so such a reply keys for at most
1 ms. No interrogation is answered until it ends. In releases 1.0 and 1.1 a
reply ends only at a code element with the last-element bit and a write to
``code_ram`` does not end it, so an unloaded reply plays for milliseconds or
until a last element is written. The order above stays a rule in release 1.2,
because the time-out only bounds what a wrong order costs.

A host that has set ``keyer_en`` before the memories were loaded must write
``CONTROL`` with ``keyer_en`` at 0 after the last memory word, which ends any
reply at once, and then write ``CONTROL`` again. No core reset is needed,
because the floor sums follow the history after eight frames.

The chip keeps no record of whether the memories were loaded. A core reset
alone keeps them (section 3.2), and once the ring has sent the configuration
again the chip answers with the code that ``code_ram`` holds.

4 Register ring
===============

4.1 Frame
---------

The ring is a 41-bit shift register clocked by the rising edge of
``ring_clk``. A frame is ``{write, address[7:0], data[31:0]}``, sent most
significant bit first. On an edge with ``ring_latch`` low the register
shifts one place towards its most significant end and takes ``ring_din``
into bit 0. On an edge with ``ring_latch`` high the register is executed
and ``ring_din`` is ignored. ``ring_dout`` is the register's bit 40.

Execution does the following in one ring cycle:

#. If ``write`` is 1, the register at ``address`` is written with ``data``.
#. The data field is loaded with the value of the register at ``address``,
   read after the write. Write and address bits are kept.

The answer therefore leaves on ``ring_dout`` during the 41 shifts of the next
frame, write bit first. Chips are chained from ``ring_dout`` to ``ring_din``
and share ``ring_clk`` and ``ring_latch``.

4.2 Register map
----------------

The registers are 32 bits wide. Reading an unused address returns 0, and
writing it has no effect. Bits outside a register's fields, and the
write-only (W) registers, read 0. ``MEM_RDATA_LO`` and ``MEM_RDATA_HI`` have no reset
value: they keep the last completed read through either reset and are
undefined until the first read after power-up. Configuration registers (C) are applied by the core
at the next frame boundary (section 4.3). The map is given below.

=======  ==================  ====  ==========  ==============================================
Addr     Name                Type  Reset       Fields
=======  ==================  ====  ==========  ==============================================
0x00     ``ID``              R     0x52414301  Fixed identification
0x01     ``CONTROL``         C     0           [0] ``detect_en``, [1] ``coef_bank``,
                                               [2] ``keyer_en``
0x02     ``FLOOR_K``         C     0           [7:0] floor multiplier K (section 6.5)
0x03     ``PEAK_FRACTION``   C     0           [7:0] peak fraction F (section 6.5)
0x04     ``WIDTH_LIMITS``    C     0x00001F01  [4:0] minimum width, [12:8] maximum width,
                                               in frames
0x05     ``START_DELAY``     C     0           [15:0] reply start delay, units of 16
                                               core cycles
0x06     ``LOCK_TIMEOUT``    C     0x00000100  [15:0] lock time-out, units of 16 core cycles
0x07     ``LOCK_BLANK``      C     0x00000020  [7:0] core cycles after each load during
                                               which ``synth_lock`` is ignored
0x08     ``CODE_START``      C     0           [7:0] first ``code_ram`` address of the reply
0x10     ``STATUS``          R     --          See below
0x11     ``BIST_RESULT``     R     0           [10:0] fail bit per memory, [15:12] index of
                                               the first failing memory, [23:16] its
                                               address, [24] any fail
0x12     ``LOG_STATUS``      R     0           [7:0] next ``log_ram`` write address,
                                               [31:8] descriptors logged since the last
                                               core reset
0x13     ``FRAME_COUNT``     R     0           [23:0] frames processed since the last
                                               clear (section 6.4)
0x14     ``STICKY_CLEAR``    W     0           Writing 1 to bit n clears sticky bit n
                                               of ``STATUS``
0x18     ``BIST_CONTROL``    W     0           Writing 1 to bit 0 launches memory BIST
0x20     ``MEM_SELECT``      RW    0           [1:0] 0 ``coef_ram``, 1 ``cal_ram``,
                                               2 ``code_ram``, 3 ``log_ram``
0x21     ``MEM_ADDRESS``     RW    0           [7:0] word address
0x22     ``MEM_WDATA_LO``    RW    0           Write data, bits 31:0
0x23     ``MEM_WDATA_HI``    RW    0           Write data, bits 63:32; writing it launches
                                               a memory write
0x24     ``MEM_READ``        W     0           Writing any value launches a memory read
0x25     ``MEM_RDATA_LO``    R     --          Read data, bits 31:0
0x26     ``MEM_RDATA_HI``    R     --          Read data, bits 63:32
=======  ==================  ====  ==========  ==============================================

``STATUS`` bits are listed below. Sticky bits stay set until cleared through
``STICKY_CLEAR`` or a ring reset, and are set again while their cause lasts.

===  =====================  ======  ====================================================
Bit  Name                   Kind    Meaning
===  =====================  ======  ====================================================
0    ``core_reset``         level   The core is in reset
1    ``holdoff``            level   Memory clear or eight-frame hold-off in progress
2    ``bist_busy``          level   Memory BIST is running
3    ``bist_done``          level   BIST has finished since the last launch or core
                                    reset
4    ``mem_busy``           level   A memory request is in progress
5    ``lock_timeout``       sticky  A reply was dropped because lock did not come
6    ``capture_overflow``   sticky  A sample was dropped at the capture FIFO
7    ``mem_refused``        sticky  A memory request or BIST launch was refused
                                    because the core was in reset
8    ``mem_overrun``        sticky  A memory request was launched while one was busy,
                                    and was dropped
9    ``tx_timeout``         sticky  A reply was ended by the transmit time-out
                                    (release 1.2)
===  =====================  ======  ====================================================

Bit 9 exists in release 1.2 and reads 0 in releases 1.0 and 1.1. Writing 1 to
``STICKY_CLEAR`` bit 9 clears it. The transmit time-out that sets it is fixed
(section 6.10) and has no register.

Status values are copied from the core to the ring by a handshake and are at
most 16 ring cycles old when read.

4.3 Configuration transfer
--------------------------

The ring keeps the configuration registers. After any ring write to one of
them, and after either reset is released, the ring hands a held copy of all
of them to the core through a four-phase handshake. The core takes the copy
into its shadow registers at the next frame boundary, or at once when no
frame is in flight in the filter, FFT or detector. A frame boundary is the
cycle in which a frame's first bin reaches the detector. That frame is
qualified with the new values, and the filter takes a new ``coef_bank``
from the next frame that it starts. The retune choice and second pass of
the frame before may see the old or the new values, and a ``keyer_en``
clear ends a wait or a reply when it is taken. A ring write that arrives
during a transfer starts another one after it, so the core always ends with
the last values written. While the core is in reset the transfer waits.

4.4 Memory windows
------------------

``coef_ram``, ``cal_ram``, ``code_ram`` and ``log_ram`` are reached through
``MEM_SELECT`` and ``MEM_ADDRESS``. Writing ``MEM_WDATA_HI`` launches a write
of ``{MEM_WDATA_HI, MEM_WDATA_LO}``, cut to the memory's width. Writing
``MEM_READ`` launches a read whose data appear in ``MEM_RDATA_HI`` and
``MEM_RDATA_LO``, zero-extended. ``MEM_ADDRESS`` increments by one, modulo
256, when a request completes, so a block is written with two frames a word.
``log_ram`` is read-only through the window, and a write to it is dropped
without moving ``MEM_ADDRESS`` or setting a status bit. ``coef_ram`` takes
the low six bits of ``MEM_ADDRESS``.

A request completes within 12 ring cycles of its launch while the core runs
and BIST is idle, so a host that sends frames back to back never sees
``mem_busy``. During BIST a request waits until BIST has ended. A launch while
the core is in reset is refused and sets ``mem_refused``.

5 Capture
=========

On every rising edge of ``adc_clk`` the capture logic registers ``adc_iq``
and ``adc_data``. A word with ``adc_iq`` high is an I word. The word on the
next edge, with ``adc_iq`` low, is the Q word of the same sample, and the pair
forms one complex sample ``x = I + jQ``. An I word that is followed by another
I word is dropped, and so is a Q word that does not follow an I word. Samples
pass to the core through an eight-entry FIFO with Gray-coded pointers and
two-stage synchronizers. A sample that finds the FIFO full is dropped and sets
``capture_overflow``. The nominal rate is 50 MS/s.

6 Signal processing
===================

All arithmetic below is on integers. ``>>`` is an arithmetic shift right,
which rounds towards minus infinity. ``bitrev5(j)`` reverses the five bits
of ``j``.

6.1 Delay line
--------------

Every sample is written to each of the ``TAPS`` delay-line memories at the
same address, held by an 8-bit write pointer that increments once per sample.
The memory word is ``{8'b0, Q[11:0], I[11:0]}``. Samples are counted in
frames of 16. Let ``n0`` be the index of the last sample of a frame.

6.2 Polyphase filter
--------------------

``coef_ram`` holds two banks of 32 words, selected by ``CONTROL.coef_bank``
as address bit 5. Word ``m`` of a bank holds coefficient ``c[k][m]`` in bits
``12k+11:12k`` for each tap ``k`` below ``TAPS``, as a 12-bit two's
complement number. Unused bits are ignored.

After the last sample of a frame is written, the filter computes the 32
branch outputs in the order ``m = bitrev5(j)``, ``j = 0 .. 31``, one per
cycle:

``v[m] = sum over k of c[k][m] * x[n0 - 32k - m]``  (real and imaginary
parts alike)

Each product is exact (24 bits) and the sum is exact. The FFT input is
``u[m] = v[m] >> 8`` in each part, which fits 18 bits for any coefficients.

6.3 FFT
-------

The FFT is a 32-point radix-2 decimation-in-time transform in five stages,
fed with ``y0[j] = u[bitrev5(j)]``. Stage ``s`` (1 to 5) has span
``L = 2^(s-1)`` and works on consecutive blocks of ``2L`` values of its input
stream ``y(s-1)``. For ``i = 0 .. L-1`` it forms

``t = cmul(y(s-1)[L+i], W(i*16/L))``

``ys[i] = y(s-1)[i] + t`` and ``ys[L+i] = y(s-1)[i] - t``

where ``W(k) = wr + j*wi``, ``wr = round(1024*cos(2*pi*k/32))`` and
``wi = round(-1024*sin(2*pi*k/32))``, and

``cmul(a, W).re = (a.re*wr - a.im*wi + 512) >> 10``

``cmul(a, W).im = (a.re*wi + a.im*wr + 512) >> 10``

No value is scaled or saturated. For every input that the filter can produce
(``|u| <= 81,920`` in each part) stage ``s`` output fits ``18 + s`` bits, so
the result ``X[q] = y5[q]`` fits 23 bits. For ``W(0)`` and ``W(8)`` the
products are exact, so hardware may skip those multiplications.

The last stage sends its differences first. Its output slot ``p = 0 .. 31``
therefore carries ``X[(p + 16) mod 32]``.

6.4 Bins and their frequencies
------------------------------

Everything after the FFT uses the output slot ``p`` as the bin number ``b``.
Because branch ``m`` is read at delay ``m``, bin ``b`` is centred on

``f(b) = (16 - b) * 1.5625 MHz``

so bin 0 is the band edge (+25 MHz, the same as -25 MHz), bin 16 is 0 Hz,
bin 17 is -1.5625 MHz and bin 31 is -23.4375 MHz. Bins leave one per core
cycle in this order, so spectral neighbours are consecutive and the band
edges are the only ends. Bin ``b - 1`` of bin 0 and bin ``b + 1`` of bin 31
do not exist and read as 0 wherever a neighbour is used. The oversampled
filter bank's circular shift is not applied: it only changes the sign of odd
bins on odd frames, and every later step uses magnitudes.

After a core reset, or at the end of memory BIST, the core writes 0 to every
word of the delay-line, history and state memories (256 cycles, samples that
arrive meanwhile are discarded) and restarts the frame and history counters
at 0. It then holds detection off while the delay line fills
(``2*TAPS - 1`` frames) and eight more frames fill the history, so for the
first ``2*TAPS + 7`` frames (15 at four taps). ``STATUS.holdoff`` is high
throughout.

6.5 Magnitude, noise floor and qualification
--------------------------------------------

For each bin:

``mag = max(|re|, |im|) + ((3 * min(|re|, |im|)) >> 3)``

``m = min(mag >> 6, 16383)``  (14 bits)

``hist_ram`` keeps the last eight values of ``m`` for each bin at address
``{slot[2:0], b[4:0]}``, where ``slot`` is the frame counter modulo 8. The
value read at the current slot is the oldest, ``h``. ``state_ram`` word ``b``
holds:

========  =========  ================================================
Bits      Field      Meaning
========  =========  ================================================
16:0      ``S``      Sum of the eight history values of the bin
17        ``open``   A pulse is open in the bin
22:18     ``width``  Frames of the open pulse
28:23     ``pk``     Peak code of the open pulse
31:29     ``frac``   Fraction of the pulse's strongest frame
========  =========  ================================================

A bin passes the floor test when K is 0 or ``m * 32 > S * K``, and the peak
test when ``m * 256 >= F * mmax``, where ``mmax`` is the largest ``m`` of the
frame. The strict floor test keeps a silent input from qualifying.
It qualifies (``q = 1``) when it passes both, ``detect_en`` is 1 and no
hold-off is in progress. With K and F at 0 every bin qualifies.

The peak code of ``m`` is 0 for ``m = 0``; otherwise, with ``e`` the position
of the leading one of ``m`` (0 to 13),
``pk(m) = 4*e + mant + 1`` where ``mant = (m >> (e-2)) & 3`` for ``e >= 2``
and ``mant = (m << (2-e)) & 3`` below. It never decreases as ``m`` grows.

6.6 Interpolation
-----------------

The fraction of bin ``b`` uses its neighbours ``ml = m[b-1]`` and
``mr = m[b+1]`` of the same frame:

``n = mr - ml``, ``d = ml + m[b] + mr``, ``a = |n|``

``q0 = 0`` if ``d = 0``, otherwise ``q0 = min(floor(4a / d), 3)``

``frac = 4 + q0`` if ``n >= 0``, otherwise ``4 - q0``

``frac`` runs from 1 to 7, with 4 at the bin centre. A higher ``frac`` lies
towards bin ``b + 1``, which is lower in frequency.

6.7 Pulses and acceptance
-------------------------

After the frame's last bin, each bin is updated in order, with ``q``, ``m``
and ``frac`` of this frame and its stored state. The maximum and minimum
widths are ``wmax`` and ``wmin`` from ``WIDTH_LIMITS``.

* If ``q = 1`` and the bin is not open, it opens with ``width = 1``,
  ``pk = pk(m)`` and ``frac`` of this frame.
* If ``q = 1`` and the bin is open, ``width`` increases by one (saturating at
  31). If ``pk(m)`` exceeds the stored ``pk``, both ``pk`` and ``frac`` take
  this frame's values.
* The bin closes when it was open and ``q = 0`` (the pulse has the stored
  width), or when ``q = 1`` and the new width is at least ``wmax``. A closed
  bin stores ``open``, ``width``, ``pk`` and ``frac`` as 0.
* History and floor: if ``q = 1`` and the bin does not close, the oldest
  value ``h`` is written back and ``S`` is kept, so a pulse does not raise its
  own floor. Otherwise ``m`` is written and ``S`` becomes ``S - h + m``.

A bin is active in a frame when it was open at the start of the frame or
qualifies in it. Adjacent active bins form a group, so two groups are always
apart by at least one inactive bin. A group closes when every one of its bins
closes in this frame. Its closing is then one run, placed at its bin with the
largest ``pk`` (the lowest bin on a tie), its peak bin, whose width, ``pk``
and ``frac`` (before they are cleared) the run takes. A bin closes at the
limit when it qualifies and its new width is at least ``wmax``.

Release 1.1 changes one rule, for a group that does not close, and release 1.2
follows release 1.1 in it. No other rule of this specification differs between
releases 1.0 and 1.1.

* Release 1.0. Its bins that close are absorbed without a descriptor,
  because they are the spectral spread of a pulse that goes on in a
  neighbouring bin (typically its first frames, whose window holds only a
  few samples of the pulse). A pulse that closes at the limit beside an
  active bin is therefore lost.
* Release 1.1. When some of its bins close at the limit, the group gives one
  run in this frame. The run holds exactly those bins and is placed at the
  strongest of them (largest ``pk``, the lowest bin on a tie), whose width,
  ``pk`` and ``frac`` it takes. Its bins that close because they no longer
  qualify are absorbed as in release 1.0. When none of its bins closes at the
  limit, the group gives no run.

A group that closes gives only the run above in both releases, even when
some of its bins close at the limit in the same frame. Each group therefore
gives at most one run in a frame, and a frame has at most 16 runs. A run is
accepted when ``wmin <= width <= wmax``. Every accepted run is an accepted
interrogation: it is looked up (section 6.9) and logged, in ascending bin
order.

If the tuned bin is among the absorbed bins, the tuned interrogation moves to
the group's open bin with the largest ``pk`` (the lowest on a tie), without a
retune. In release 1.1 a run of a group that does not close and that holds
the tuned bin is the tuned interrogation's acceptance (section 6.8), also
when the tuned bin is not the run's peak bin, and the tuned interrogation
does not move.

The table gives the outcome of each release where these cases meet. The
group is taken not to close unless the case says so.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Case
     - Release 1.0
     - Release 1.1
   * - The group closes in the frame in which one of its bins closes at the
       limit
     - One run at the group's peak bin.
     - The same run, and no other. A radar between two bins that close at
       the limit together is logged once.
   * - A bin closes at the limit
     - Absorbed, no run.
     - One run at that bin, with its width, ``pk`` and ``frac``.
   * - Two or more bins close at the limit in one frame
     - All absorbed, no run.
     - One run, at the one with the largest ``pk`` (the lowest bin on a
       tie).
   * - The tuned bin closes at the limit
     - Absorbed. The tuned interrogation moves to the group's strongest open
       bin without a retune.
     - The run is the tuned interrogation's acceptance. When it is accepted,
       its word is loaded again if it differs from the word on the port, and
       the reply starts. When it is rejected, the retune of section 6.8
       follows.
   * - The tuned bin closes at the limit, but another bin closing at the
       limit has a larger ``pk``
     - As above.
     - As above. The run is placed at the other bin, and its word is loaded
       again before the reply when it differs from the word on the port.
   * - The tuned bin closes without qualifying while another bin closes at
       the limit
     - Both absorbed. The tuned interrogation moves.
     - The same move. The run is logged when accepted and is not answered.
   * - Another bin closes at the limit while the tuned bin stays open
     - Absorbed. The tuned interrogation still waits.
     - The run is logged when accepted and is not answered. The tuned
       interrogation still waits.
   * - A bin that closed at the limit qualifies in the next frame, because
       its pulse goes on
     - It opens a new pulse with ``width = 1``, whose onset is that frame.
       The new pulse follows every rule above. It is a new candidate for the
       retune choice only when no bin of its candidate run was open at the
       start of the frame (section 6.8).
     - The same. A pulse longer than ``wmax`` is therefore logged in parts,
       one run for each closing at the limit, with onsets ``wmax`` frames
       apart.
   * - ``WIDTH_LIMITS`` changes while bins are open
     - The new limits apply from the next frame boundary. A bin open at a
       width of ``wmax`` or more closes at the limit as soon as it qualifies
       again, with a width above ``wmax``, and its run is rejected.
     - The same, for the run of a group that does not close too. When that
       run holds the tuned bin, the retune of section 6.8 follows, where
       release 1.0 moves the tuned interrogation.
   * - Every bin qualifies, with ``wmin = wmax = 1``
     - Every bin closes at the limit in every frame, so the 32 bins form one
       group that closes. One run and one descriptor a frame.
     - The same.
   * - A second radar arrives while the keyer is busy
     - Logged when accepted, not answered (section 6.8).
     - The same, for the run of a group that does not close too.

6.8 Retune choice
-----------------

During the frame, adjacent bins that pass the floor test (with ``detect_en``
1 and no hold-off) form candidate runs. A candidate run is new when none of
its bins was open at the start of the frame. Its peak is its largest ``m``,
the lowest bin on a tie. When the frame's last bin is out, the new run with
the largest peak is chosen, again the lowest bin on a tie. Its peak bin ``c``
retunes the synthesizer when all of the following hold:

* the keyer is idle (no tuned interrogation waits for acceptance and no reply
  is in progress),
* ``keyer_en`` is 1,
* bin ``c`` passes the peak test.

The tuning word is ``cal_ram[{c, frac(c)}][11:0]``. The keyer then waits for
the acceptance of the tuned interrogation, the run that contains ``c`` when
``c`` closes, or the bin that it moved to as section 6.7 describes. In
release 1.1 the run that a group which does not close gives at the limit is
also the acceptance when it holds the tuned bin (section 6.7).

When that run closes:

* If it is accepted and its logged tuning word differs from the word on the
  port (its strongest frame may have a different bin or fraction), the word is
  loaded again before the power amplifier is enabled. The reply then starts.
* If it is rejected, the synthesizer is retuned to the strongest accepted run
  of the same frame (largest ``pk``, then lowest bin), whose reply starts at
  once; or, if there is none, to the open bin with the largest ``pk`` (lowest
  bin on a tie), whose acceptance is then awaited; or, if no bin is open, the
  keyer returns to idle. This retune is issued within 80 core cycles of the
  last bin of the frame in which the tuned run closed.

A new interrogation that arrives while the keyer is not idle is logged when
accepted, but neither retunes nor is answered.

6.9 Lookup and descriptors
--------------------------

``cal_ram`` word ``{b[4:0], frac[2:0]}`` holds the tuning word in bits 11:0;
bits 31:12 are free. Each accepted run is looked up at its peak bin and
stored fraction and written to ``log_ram`` as one 64-bit descriptor:

=======  ====================================================================
Bits     Field
=======  ====================================================================
11:0     Tuning word
14:12    Fraction
19:15    Bin
24:20    Width, frames
30:25    Peak code
31       1 when the keyer starts a reply for this run, also one that ends
         before ``synth_tr`` rises
55:32    Onset, the frame number of the pulse's first frame, modulo 2^24: the
         closing frame minus the width, plus one when the run closed at the
         maximum width with its bin still qualifying
63:56    Sequence number, the low 8 bits of the count of descriptors logged
         before this one
=======  ====================================================================

A release 1.1 run of a group that does not close (section 6.7) is looked up
and logged in the same way. It carries the tuning word at its peak bin and
that bin's ``frac``, the bin, the width (at least ``wmax``), ``pk``, bit 31
as above, and the onset of a run that closed at the maximum width. It takes
its place among the frame's descriptors in ascending bin order.

Frame numbers count frames processed since the last clear, starting at 0
with the first frame after it. ``log_ram`` is a circular buffer written at
``LOG_STATUS[7:0]``; after 256 descriptors the oldest are overwritten. A queue
of 16 descriptors lets every run of one frame be logged, in both releases.

6.10 Keyer
----------

The keyer answers the tuned interrogation once it is accepted:

#. It waits ``START_DELAY * 16`` core cycles.
#. It raises ``synth_tr`` and waits for ``synth_lock``. ``synth_lock`` passes
   a two-stage synchronizer and is ignored for ``LOCK_BLANK`` core cycles
   after the core issues each load, so that a lock left over from the
   previous frequency cannot enable the amplifier.
#. On lock it raises ``synth_pa_en`` and sends the reply elements from
   ``code_ram``, starting at ``CODE_START``. Element word bits: [15] key
   level, [14] last element, [13:0] duration in units of 16 core cycles (0
   counts as 1). ``synth_key`` follows the key level of each element.
#. After the last element it lowers ``synth_key``, ``synth_pa_en`` and
   ``synth_tr`` in that order, one core cycle apart, and returns to idle.

If lock has not come ``LOCK_TIMEOUT * 16`` core cycles after ``synth_tr``
rose, the reply is dropped with ``synth_tr`` and ``synth_pa_en`` low,
``lock_timeout`` is set, and the keyer returns to idle, so the next
interrogation may retune. The keyer holds ``synth_tr`` for
``LOCK_TIMEOUT * 16 + 1`` core cycles, so at ``LOCK_TIMEOUT`` 0 it may not
reach the pin. Clearing ``keyer_en`` ends a reply as a lock time-out does,
without the sticky bit. It also ends a wait for an acceptance, and the run
is then logged as not answered.

A ring write to ``code_ram`` during a reply does not end it. The keyer reads
each element as the memory holds it when the element is fetched.

In release 1.2 a reply ends at its last element or at the transmit time-out,
whichever comes first, whatever ``code_ram`` holds. The time-out is fixed at
140,000 core cycles (1.000 ms at 140 MHz, 8,750 units of 16 core cycles) and
has no register. It is the longest reply that the code format is meant to
carry. The interrogating radar draws a racon reply along the range line of the
sweep that triggered it, so the reply must fit in one pulse repetition
interval of that radar. The slowest radar that the beacon serves repeats at
1 kHz, every 1 ms. A longer reply cannot be shown by the radar that triggered
it and only blocks other interrogations.

The time-out bounds the play phase of the keyer, which starts in the core
cycle in which ``synth_pa_en`` rises and the first element is taken. Without
the time-out the play phase lasts D core cycles, where D is the sum over the
reply's elements of ``max(duration, 1) * 16``, without bound when no element
from ``CODE_START`` on has the last-element bit. In release 1.2 it lasts
``min(D, 140000)`` cycles:

* With D at most 140,000 the reply completes at its last element, and no
  time-out occurs. A reply of exactly 140,000 cycles of elements completes
  normally.
* With D above 140,000 the keyer ends the reply after exactly 140,000 cycles
  of the play phase. ``synth_key`` falls, then ``synth_pa_en`` one core cycle
  later and ``synth_tr`` one core cycle after that, as when ``keyer_en`` is
  cleared. ``tx_timeout`` is set, and the keyer returns to idle, so the next
  interrogation may retune as after any reply.

``synth_pa_en`` therefore stays high in the keyer for at most 140,001 core
cycles. The synthesizer port registers it on ``core_half_clk`` (section
6.11), so at the pin it is high for an even number of core cycles, at most
140,002. A reply ends at most ``START_DELAY * 16 + LOCK_TIMEOUT * 16 + 140,000 + 3`` core
cycles after its acceptance, plus the cycles of the lookup and of the element
fetch.

6.11 Synthesizer port
---------------------

The port registers hold ``synth_word``, ``synth_load``, ``synth_key``,
``synth_tr`` and ``synth_pa_en`` and are launched by the rising edge of
``core_half_clk``. A load puts the new word on ``synth_word`` and raises
``synth_load`` for exactly one ``synth_clk`` cycle, in the same cycle.
``synth_word`` then holds until the next load. Two loads are at least two
``synth_clk`` cycles apart.

7 Memory BIST
=============

Writing 1 to ``BIST_CONTROL`` bit 0 launches the test when the core is out of
reset and no test is running; otherwise the launch is ignored (or refused,
with ``mem_refused``, in reset). The core then stops detection, ends any
reply as a ring-cleared ``keyer_en`` would, discards arriving samples, makes
no functional access in the cycle before or after a BIST enable changes, and
runs March C- on every memory in parallel at the core clock:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with
all-zero and all-one words. A collar at each memory makes and compares the
data. Memory indices in ``BIST_RESULT`` are 0 to 4 for ``dl_ram_0`` to
``dl_ram_4`` (unused with fewer taps), 5 ``coef_ram``, 6 ``hist_ram``,
7 ``state_ram``, 8 ``log_ram``, 9 ``cal_ram`` and 10 ``code_ram``. The first
failing memory is the lowest index among those that fail first in time.

At the end ``bist_done`` is set, the memories hold zeros, and the core runs
the clear and hold-off of section 6.4. The coefficient, calibration and code
memories must then be written again through the ring. The test takes about
2,600 core cycles. BIST keeps ``LOG_STATUS``; a descriptor of a frame in
flight at the launch may or may not be logged and counted.

A core reset ends a running test: ``bist_done`` stays 0, ``BIST_RESULT``
reads 0, and ``coef_ram``, ``cal_ram``, ``code_ram`` and ``log_ram`` hold
what the test had written, so the host writes the first three again.

8 Ordering and contention
=========================

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring and core on ``coef_ram``, ``cal_ram``, ``code_ram`` or
       ``log_ram`` in one cycle
     - The core goes first. The ring access takes the next free cycle, at
       most 48 core cycles later.
   * - Ring write to a ``cal_ram`` word during a lookup of that word
     - A lookup issued before the write completes reads the old word, one
       issued after reads the new one.
   * - Ring write to the active coefficient bank
     - Frames may mix old and new coefficients until the write is done.
       Write the other bank and switch ``coef_bank``, which takes effect
       at a frame boundary.
   * - Two ports of a two-port memory
     - Never on one address in one cycle. Delay-line reads lie 0 to 159
       samples behind the write pointer; history and state are written at
       most 45 cycles after they are read, always ahead of the next
       frame's read of the same bin.
   * - Several interrogations in one frame
     - All accepted runs are logged in ascending bin order. The new run
       with the largest peak retunes.
   * - An interrogation during a reply
     - Logged when accepted, never answered.
   * - A rejected tuned interrogation
     - Retune as section 6.8, within 80 core cycles of the frame's last
       bin.
   * - A ring access during a lookup
     - The lookup goes first (first row).
   * - A configuration write mid-frame
     - Applied at the next frame boundary (section 4.3).
   * - Two memory requests from the ring
     - The second is dropped while the first is busy and sets
       ``mem_overrun``.
   * - BIST launch during BIST
     - Ignored.
   * - Ring write to ``code_ram`` during a reply
     - The reply continues, and each element is read as the memory holds
       it when fetched. The reply still ends at its last element or, in
       release 1.2, at the transmit time-out.
   * - Transmit time-out during a reply
     - In release 1.2, after 140,000 core cycles of elements the reply
       ends as when ``keyer_en`` is cleared, ``tx_timeout`` is set and
       the keyer returns to idle (section 6.10). A reply of exactly
       140,000 cycles of elements completes without a time-out.
   * - Core reset during a memory access
     - In release 1.2 no access is corrupted, and every memory keeps its
       words (section 3.2). A ring request launched while the ring sees
       the core in reset is refused and sets ``mem_refused``. A request
       launched earlier completes, and if the core had not served it
       when it entered reset, it is served after the core leaves reset.
       In releases 1.0 and 1.1 the access at the first core edge after
       the pin falls can write a kept word with undefined data.

9 Throughput and latency
========================

The chip processes every sample at 50 MS/s, one frame per 16 samples, with
no gap. The retune latency is measured from the rising edge of ``adc_clk``
at which the chip registers the Q word of the last sample of the first
frame in which the interrogation passes its tests, to the rising edge of
``synth_clk`` at which the synthesizer samples ``synth_load`` high with the
new word, one ``synth_clk`` cycle after the edge that launches it. Without
contention it is at most 160 core cycles.
