.. ============================================================================
.. plan.rst
.. Chip plan: units, floorplan, clocking, power and budgets
.. ============================================================================

=======================
Faience-Racon chip plan
=======================

1 Design
========

Faience-Racon is the digital core of a frequency-agile marine radar beacon,
implemented as one flat chip in IHP SG13G2 with its own 65-pad ring. The
level is named ``racon``. Its top module ``racon_top`` holds the pads around
``racon_core``. At about 31,000 cells and ten SRAMs a hardened partition
would add abstracts and budgets without shortening any run, so there is none.
The behaviour at the ports and registers is given in the interface
specification. This document gives the structure and derives the sizes and
margins that the implementation is held to.

2 Units
=======

The units are listed below in data-flow order, with the planning estimate of
cells at four taps.

==================  ==============  =====================================================  ======================  ======
Unit                Clock           Function                                               Memories                Cells
==================  ==============  =====================================================  ======================  ======
``adc_capture``     adc_clk, core   Pad registers, I/Q pairing, Gray-pointer FIFO          --                      900
``pfb_filter``      core            Delay-line writes, one branch a cycle, 2 x TAPS        ``dl_ram_*``,           7,000
                                    real multipliers                                       ``coef_ram``
``fft32``           core            32-point radix-2 DIT single-delay-feedback FFT         --                      12,000
``bin_detector``    core            Magnitude, floor, qualification, pulses, runs,         ``hist_ram``,           4,000
                                    retune choice, interpolation                           ``state_ram``
``descriptor_log``  core            Descriptor queue and circular log                      ``log_ram``             500
``tune_lookup``     core            Bin and fraction to tuning word                        ``cal_ram``             500
``reply_keyer``     core            Start delay, T/R, lock, PA, Morse elements             ``code_ram``            700
``synth_port``      core_half_clk   Divider, output registers, lock synchronizer           --                      300
``reg_ring``        ring_clk        Shift register, registers, memory windows              --                      2,200
``cfg_bridge``      ring, core      Handshakes, configuration shadow                       --                      800
``mbist_ctrl``      core            March C- sequencing and collars                        --                      1,800
clocks, resets      all             Test clock muxes, reset synchronizers, clock gates     --                      300
==================  ==============  =====================================================  ======================  ======

``TAPS`` (3 to 5, planned 4) sets the number of delay-line memories and
filter multipliers and nothing else, so throughput stays at 50 MS/s. Each tap
adds about 1,400 cells.

3 Frame timing and throughput
=============================

A frame is 16 new complex samples, 320 ns or 44.8 core cycles at 140 MHz. The
filter needs 32 cycles for the 32 branches and the FFT takes one bin a cycle,
so each frame occupies 32 of its 44.8 cycles in every stage. The detector's
second pass over the frame (32 cycles) starts after the frame's last bin and
must write bin ``b`` before the next frame reads it, which leaves a margin of
``44.8 - 32 - (pipeline)`` cycles, about 5 cycles with the pipeline of the
interface specification.

4 Latency budget
================

The retune bound is 160 core cycles from the threshold-crossing sample at the
ADC pins to the tuning word and load at the synthesizer pins. The budget is
for the worst bin, because the retune is chosen only once the frame's last
bin is out. Every register added later for timing or routing is charged to
the last row.

=========================================================  ======
Stage                                                      Cycles
=========================================================  ======
Pads, capture, FIFO and pointer synchronizers              8
Delay-line write to first filter read                      2
Filter pipeline to first branch out                        6
FFT, all 32 inputs in, then the last bin out               72
Magnitude and threshold                                    4
Grouping, retune choice after the last bin, interpolation  10
Calibration read                                           3
Synthesizer port alignment and output register             3
Floorplan pipeline registers                               12
Total                                                      120
=========================================================  ======

The remaining 40 cycles are margin and are not spent. The measured figure is
printed by the bench run ``test=latency``.

5 Memories
==========

All ten memories are kit macros behind wrappers, listed below.

==================  ==================================  =====================================
Instance            Macro                               Use
==================  ==================================  =====================================
``dl_ram_0..3``     RM_IHPSG13_2P_256x32_c2_bm_bist     Delay line, one per tap; A writes,
                                                        B reads the tap
``coef_ram``        RM_IHPSG13_1P_64x64_c2_bm_bist      Two banks of 32 coefficient words
``hist_ram``        RM_IHPSG13_2P_256x32_c2_bm_bist     Eight frames of magnitude per bin
``state_ram``       RM_IHPSG13_2P_256x32_c2_bm_bist     Floor sum and pulse state per bin
``log_ram``         RM_IHPSG13_1P_256x64_c2_bm_bist     Circular descriptor log
``cal_ram``         RM_IHPSG13_1P_256x32_c2_bm_bist     Tuning word per bin and fraction
``code_ram``        RM_IHPSG13_1P_256x16_c2_bm_bist     Reply elements
==================  ==================================  =====================================

The read access at the slow corner is 5.2 to 5.6 ns of the 7.14 ns period.
With 0.2 ns of setup uncertainty and about 0.1 ns of register setup, a
register placed at the macro pins leaves about 1.2 ns for the clock skew
between the macro and the register and for the wire. No logic stands between
a read port and its register. The two ports of a two-port macro are never
used on one address in one cycle, ``A_DLY`` and ``B_DLY`` are tied to 1, and
neither memory enable of a port (``A_MEN``, ``A_BIST_MEN``) is high at the
clock edge before or after a change of its BIST enable, as the macro
datasheet requires in its operation tables.

6 Clocks
========

The clocks and their use are given below.

=================  ======================================  ================  ==============================
SDC name           Source                                  Period            Domain
=================  ======================================  ================  ==============================
``core_clk``       pad ``core_clk``                        7.1428 ns         Core and the ten SRAMs
                                                           (50 ns in shift)
``adc_clk``        pad ``adc_clk``                         10 ns             Capture write side
``ring_clk``       pad ``ring_clk``                        50 ns             Register ring
``core_half_clk``  divider in ``synth_port``               14.2856 ns        Synthesizer output registers
``synth_clk``      port ``synth_clk``, from                14.2856 ns        Forwarded to the synthesizer
                   ``core_half_clk``
=================  ======================================  ================  ==============================

Uncertainty is 0.2 ns for setup and 0.05 ns for hold on every clock, with 5%
on-chip variation early and late. The three pad clocks are asynchronous to
each other. Every crossing is bounded by ``set_max_delay`` to one period of
the faster clock and has no hold check. The synthesizer outputs are launched
by ``core_half_clk``, the clock that leaves as ``synth_clk``, so launch and
capture are a full 14.29 ns apart. Two 16 mA pad delays into 10 pF take about
4.1 to 4.3 ns at the slow corner, which leaves about 6.5 ns of setup margin
against the 6.4 ns output budget; hold at the pins needs about 0.75 ns of
delay on the data.

The core clock enters at the north centre. Its trunk runs south to the centre
of channel A and branches east and west. Skew over every sink (flip-flops,
clock gates and the SRAM clock pins) is held within 0.7 ns, and the SRAM clock
pins may lead the flip-flops by up to 0.3 ns to help the read paths. Every
branch keeps a fanout of 8 or less, as the kit's Liberty requires. A clock
gate drives a buffered subtree and never more than four flip-flops directly,
because eight flip-flops and their wire exceed the 150 ps clock-slew limit at
the typical corner.

Four timing modes are signed off. ``func`` holds ``test_mode``, ``scan_en``
and the BIST enable at 0. ``shift`` holds ``test_mode`` at 1 with
``core_clk`` at 50 ns and leaves ``scan_en`` free, so that both the shift
paths and the capture paths between domains are timed. ``bist`` holds the
BIST enable at 1 and times the BIST ports at 140 MHz. ``bist_switch`` is
``func`` with the BIST enables left free, so that the switch of every
enable at 140 MHz, which a BIST launch over the ring makes in operation, is
timed together with both ports of every memory. The layout flow repairs
the first three; sign-off and the own enable check time all four.

The memory Liberty has no arc on ``A_BIST_EN`` or ``B_BIST_EN``, which select
the macro clock and inputs. Each is given a data check against the clock pin
of its own port: an enable launched on a rising edge must settle 1.0 ns
before the following falling edge, 2.571 ns after the launch at 140 MHz, and
must not reach the pin before that rising edge has reached the clock pin.
It then changes only while the clock is high, and the 1.0 ns is the largest
input setup of the memories at the slow corner (0.97 ns) rounded up.
``bist_switch`` times both sides at 140 MHz, and ``scripts/check_bist_enable.tcl``
reports the slack of every enable pin at the slow and the fast corner.
``shift`` times the setup side at 50 ns. In ``func`` and ``bist`` case
analysis holds the enables, so no path reaches the check there. The rule of
section 5 that no access is made at the edge before or after an enable change
holds in ``func`` and ``bist`` operation, where the testbench checks it at
every memory port. It does not hold in scan shift and capture, where the
collar and wrapper flip-flops take arbitrary values, and the timing check does
not depend on it.

7 Floorplan
===========

7.1 Die and core
----------------

The south edge carries the ADC bus, the synthesizer port and its lock input in
the previous part's order and sets the die width. Pads are 80 x 180 um on a
ring set 140 um inside the die edge for the bond pads and the seal ring. The
south edge holds 36 pads (2,880 um), I/O fillers at the five supply-pad
junctions (about 40 um) and two 180 um corners, so the die is about
``2 x 140 + 2 x 180 + 2,880 + 40 = 3,560 um`` wide. With about 30 um between
the pads and the core, the core is about 2,860 um wide.

The core height follows from 52% utilization, counting cells, taps and
macros over the core area. The ten macros cover 0.80 mm2 at four taps. The
planning figure of about 0.75 mm2 of cells gave a core of about 1,040 um. The
first placed netlist needed more: at 1,040 um placement reached 55.5%, and at
1,100 um it reaches 52.5%, which sets the outline.

The RTL is frozen at commit ``f337352``, and the outline with it. The table
gives the frozen outline.

=====================  ========================  =================
Item                   Size (um)                 Area (um2)
=====================  ========================  =================
Die                    3,570.00 x 1,803.06       6,436,924
Core                   2,868.96 x 1,099.98       3,155,799
Macros (ten)           --                        798,885
=====================  ========================  =================

Utilization is 52.5% after detailed placement of the scan-stitched netlist,
and 55.1% in the routed layout, where the clock trees, hold buffers and
repair add about 2.6 points. A later RTL change needs a reason from a
report, a review finding or a failing test.

7.2 Regions
-----------

The macros block Metal1 to Metal4 and have every pin on their south edge.
They stand in two facing rows, so that the busiest logic sits in one channel
between them, with the data flowing west to east. The regions are listed
below.

=========================  ==================================================================
Region                     Contents
=========================  ==================================================================
Row N (north edge)         ``dl_ram_0``, ``dl_ram_1``, ``hist_ram``, ``code_ram``, pins south
Channel A (about 420 um)   Filter between the delay-line memories, FFT east of it, detector
                           between ``hist_ram`` and ``state_ram``, lookup and keyer at the
                           east end
Row M (mirrored)           ``dl_ram_2``, ``dl_ram_3``, ``state_ram``, ``cal_ram``, pins north,
                           an opening of at least 150 um at the east end
South band                 ``coef_ram`` mirrored under the ``dl_ram_2``/``dl_ram_3`` gap with
                           a 60 um register channel; capture at the south-west; ``mbist_ctrl``
                           in the middle; ``log_ram``, ``reg_ring`` and ``cfg_bridge`` in the
                           east; ``synth_port`` at the south-east
=========================  ==================================================================

Row N holds three 703 um macros and the 237 um ``code_ram`` with three 40 um
gaps, 2,466 um of the 2,860 um core. Row M holds three 703 um macros and the
417 um ``cal_ram`` with three gaps and the 150 um opening, 2,796 um. Gaps
between macros are at least 40 um and carry the north-south traffic on
Metal2 and Metal4, since Metal5 runs east-west. At five taps the fifth
delay-line memory fits neither row and stands in the south band beside
``coef_ram``, facing north, and the floorplan is reworked before the outline
is frozen.

8 Power grid
============

The core supply is 1.2 V from six VDD and six VSS pads: three pairs on the
north edge and one pair each on the east, west and south edges. The IR limit
of the requirement is 2% at 1.25 times the virus workload's power. Sign-off
measures at the workload's own power, so the limit there is
``2% / 1.25 = 1.6%``, or 19.2 mV per rail.

The grid has a TopMetal1 and TopMetal2 core ring joined to every core supply
pad, a TopMetal1 (vertical) and TopMetal2 (horizontal) mesh that is denser
over channel A, Metal5 stripes over every macro down to its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins, and Metal1 follow-pins. Where a TopMetal2
line is wider than 5 um and runs beside another for over 50 um, the two are
at least 5 um apart. The densest current is where the filter multipliers and
the FFT butterflies gather between the delay-line memories, about 700 um from
the north pads, so the mesh pitch is tightest there. A first estimate of about
81 mA at the virus load gives about 5.5 mV of drop on this grid, well inside
the limit; the sign-off figure replaces it.

9 Test
======

Full scan in four balanced chains, stitched by placement, shifts at 20 MHz
from the ``core_clk`` pad. Lockup latches join segments from different clock
trees, and no chain ends on a synchronizer's first stage. Clock gates take
``scan_en`` as their test enable. Memory BIST is launched through the ring
and runs March C- on all ten memories in parallel at 140 MHz.
