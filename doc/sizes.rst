Sizes and margins
=================

The card's sizes all follow from the 480 Mb/s lane rate and the 200 ns
event window. A lane gives 4 bits in every 120 MHz ``core`` cycle of
8.333 ns, a window is 24 ``core`` cycles or 12 periods of the 60 MHz
reference, and four tracks arrive in every window, so the card must finish
20 million tracks a second with one track slot every 6 cycles. This
chapter derives the main figures once, compares them with the targets of
the requirements and the architecture, and names the chapter or run behind
every figure. Where a unit chapter states a figure, that chapter owns it and
this table follows it.

Clocks
------

==========  ===  ==================================================  ============
Clock       MHz  Derivation                                          Source
==========  ===  ==================================================  ============
``ref``     60   Experiment clock distribution                       requirements
``eclk``    240  PLL A, VCO 480 MHz (60 x 4 x 2), CLKOP divide 2     clock plan
``core``    120  CLKDIVF divide 2 of ``eclk``                        clock plan
``marker``  60   PLL A CLKOS and CLKOS2 divide 8, one and three VCO  clock plan
                 cycles (2.08 and 6.25 ns) late
``eth_tx``  125  PLL B, VCO 750 MHz (60 / 12 x 25 x 6), divide 6     clock plan
``ctrl``    50   PLL B CLKOS, VCO / 15                               clock plan
``eth_rx``  125  PHY receive clock                                   clock plan
==========  ===  ==================================================  ============

Link rates and frames
---------------------

Each link word is striped across the lanes of its link, 16 bits a lane, so
every link moves one word in 4 ``core`` cycles (33.3 ns) whatever its width
(link frames chapter).

===========  =====  ========  ========  ======================  ===========================
Link         Lanes  Word      Frame     Period                  Payload rate
===========  =====  ========  ========  ======================  ===========================
Superlayer   2      32 bit    15 words  60 cycles, 500 ns       13 hit slots a frame,
                                                                26.0 M hit slots/s
2D finder    4      64 bit    6 words   24 cycles, one window   4 track slots a window,
                                                                20.0 M tracks/s
Timing       1      96 bit    1 frame   24 cycles, one window   1 command frame a window
Result       4      64 bit    6 words   24 cycles, one window   4 result words a window
===========  =====  ========  ========  ======================  ===========================

A superlayer frame spends 2 of its 15 words on the header and the CRC-32,
which gives the 26 million hit slots a second of the requirements
(13 slots every 500 ns). The 2D frame fills all 384 bits of its window with
the header, the event-time word and four records, and its CRC-16 sits in the
spare bits of the last record, so the 2D link has no spare capacity (link
frames chapter). The card uses 23 input pairs and 5 output pairs, 28 LVDS
pairs in all with the reference input, as the requirements count them.

Processing rates
----------------

============================  ====================================  =====================
Figure                        Derivation                            Source
============================  ====================================  =====================
Engine time a track           24 cycles, one window for each of     architecture
                              four engines
Multiply-accumulates a track  540 + 30 + 60 + 2 = 632               arithmetic chapter
Lane slots an engine          27 lanes x 24 cycles = 648, of which  engine chapter
                              632 are busy
Preprocessor products         9 crossings + 9 drift scalings = 18   track chapter
                              on one multiplier in 24 cycles
Hit memory queries            4 a window, at most one every 6       hit memory chapter
                              cycles, 5 word reads each
Hit writes                    at most one every 4 cycles a          hit memory chapter
                              superlayer
Output stage                  8 lookups and 8 products a window,    engine chapter
                              multiplier busy 2 of 4 cycles
============================  ====================================  =====================

Buffer depths and retention
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Buffer
     - Size and derivation
     - Source
   * - Hit memory
     - 16 windows of 512 ns (8.19 us) against the 5 us first-level
       budget. Even and odd windows in two memories of 512 x 72 bits, 4
       EBR a superlayer.
     - hit memory chapter
   * - Hit memory aliasing
     - An entry is cleared at most 2.34 ms after it was written and can
       match again only 4.19 ms after its window, a margin of 1.85 ms. A
       scrub pass takes at most 48N cycles (154 us for N = 384). The
       longest pass seen for N = 384 was 5,533 cycles at df4b414.
     - hit memory chapter
   * - Unclean counter load
     - 500 ns frame + 510 ns drift window + 8,192 ns hit retention =
       9,202 ns, 46.01 windows, rounded up plus one: 48 windows (9.6 us)
     - link chapter
   * - Lane deskew
     - 8 nibbles, 7 cycles of skew (58 ns)
     - link chapter
   * - 2D frame buffers
     - Two frames, buffer delay 14 to 36 cycles, header at the IDDRX2F
       output 11 to 56 cycles before phase 0
     - link chapter
   * - Timing frame buffers
     - Two frames, buffer delay 15 to 37
     - link chapter
   * - Superlayer staging
     - Two halves of one EBR, one frame each
     - link chapter
   * - Weight copy drain
     - 120 cycles, longer than the card latency of 114 cycles, the
       119-cycle limit and the 64 cycles from engine start to output stage
       result
     - control chapter
   * - Shadow store
     - 672 words a set x 20 + 82 table words = 13,522 words of 18 bits,
       14 EBR as seven blocks of 2,048
     - arithmetic and control chapters
   * - Weight copy
     - 120 + 13,522 = 13,642 ``core`` cycles, 113.7 us
     - control chapter
   * - DAQ ring
     - 64 windows (12.8 us). Records for accepts 5 to 61 windows after
       the frame (57 windows, 11.4 us), because a record copy takes 71
       cycles.
     - DAQ chapter
   * - DAQ readout buffer
     - 1,024 words. A full record needs 62 words and leaves 8 free for
       the headers of a burst of 8 accepts, so it is started with 70
       words free. The accept queue holds 8.
     - DAQ chapter
   * - Ethernet FIFOs
     - Receive 16 x 11, operation 16 x 49, result 16 x 51, readout 16 x
       33
     - Ethernet chapter
   * - Ethernet buffers
     - Request slots 2 x 512 words, record buffer 512 words, replies of
       the last 2 requests
     - Ethernet chapter

Readout and host rates
----------------------

A record is a header and 61 body words, 248 bytes (DAQ chapter), so the
30 kHz accept rate needs 7.4 MB/s. The architecture assumed 256 bytes and
7.7 MB/s. The DAQ unit test drained one full record every 380 ``eth_tx``
cycles (3.04 us) against an Ethernet model with assumed datagram times,
82 MB/s, and the Ethernet chapter gives 79 MB/s for 64-word records, about
ten times the need. A full-length register reply can hold readout back by
12.3 us, and the DAQ readout buffer must absorb that wait (Ethernet
chapter).

The Ethernet unit test loaded 13,359 shadow words in 1,986.2 us, 6.73 M
writes a second against a target of 1 M, so the whole store loads in about
2 ms (Ethernet chapter). A fallback load from the flash takes about 16 ms at
the 25 MHz SPI clock (798,000 ``ctrl`` cycles in ``tb_flash``, control
chapter).

Resources
---------

The requirements' unit table gives estimates, not targets, and the card's
total is the figure to watch. The table below puts each unit's figures from
the synthesized card beside them, neither padded nor cut. It was made by
``tools/unit_resources.py`` from the netlist of ``make synth`` at commit
1def314. ``TRELLIS_COMB`` counts one for every LUT4 and two for every carry
cell and distributed RAM cell, as nextpnr does. The unit of a cell is taken
from its instance path, so small glue logic in ``zt_core`` and ``zt_card``
(reset and phase copies, status wiring, LED driver) is listed as the rest of
the card.

==============================  ========  =============  ==========  ========  ======  ==========  ==========
Unit                            LUT est.  TRELLIS_COMB   Flip-flops  EBR est.  DP16KD  Mult. est.  MULT18X18D
==============================  ========  =============  ==========  ========  ======  ==========  ==========
Link receivers                  6,000     13,705         7,800       10        9       0           0
Hit memories                    8,100     8,625          6,691       18        36      0           0
Preprocessors and track path    10,000    4,174          4,022       12        12      4           4
Engines                         14,000    14,774         21,600      60        60      108         108
Output stage and formatter      1,500     1,454          2,010       2         1       0           1
DAQ ring                        2,500     1,983          1,955       16        10      0           0
Ethernet                        2,500     2,714          3,309       6         5       0           0
Registers, loader, histograms   3,000     4,563          5,083       4         18      0           0
Rest of the card                \         826            681         \         0       \           0
Card                            47,600    52,818         53,151      128       151     112         113
==============================  ========  =============  ==========  ========  ======  ==========  ==========

The card's 52,818 ``TRELLIS_COMB`` are 63% of the device's 83,640 and
11.0% above the about 47,600 of the requirements, and its 151 DP16KD are 73%
of 208. Against the table of e92373a, the link receivers grew by about
2,800 with the eye tracking, the lane wrap and the reset rule of the
synthesis flow (about 400 at b0473e5, floorplan chapter), and the engines
by about 1,350 ``TRELLIS_COMB`` and 2,240 flip-flops with an operand
register beside every multiplier (engine chapter). Earlier the engines had lost 5,000
flip-flops when their weights and operands moved into the block RAM and
multiplier registers. The hit memories use 36 EBR against the 18 of the
estimate because of the time-banked layout of the design review (DR-02),
and the register block holds the 14 EBR of the shadow store, which the
estimate did not foresee.

The requirements' headline of 112 multipliers is the sum of their table (4
preprocessors and 108 engine lanes). The shared output stage of the design
review (DR-01) adds one, so the card uses 113 of the device's 156. We keep
the external figure as the one to meet and record the extra multiplier as
a known issue.

The placed figures of every full-size run are in the closure records, and
nextpnr's counts agree with the table within a few percent (closure runs 5
and 6).

Clock margins
-------------

Each unit is timed alone at 160 MHz out of context, a third above the
``core`` clock, so that the full device can take part of the margin back.
The control, DAQ and Ethernet units time ``ctrl`` at 67 MHz and the Ethernet
clocks at 166.7 MHz for the same reason.

============================  ====================  ==========================
Unit                          Fmax out of context   Source
============================  ====================  ==========================
Superlayer receiver           180.7 MHz             link record, 1bee48b
2D receiver                   173.0 MHz             link record, 1bee48b
Timing receiver               167.2 MHz             link record, 1bee48b
Grid                          247.9 MHz             link record, 1bee48b
Hit memory, worst of nine     167.6 MHz             hit memory record, run 11
Preprocessor                  167.7 MHz             track path record
Formatter                     163.5 to 179.2 MHz    track path record, ea351df
Engine                        177.4 to 189.2 MHz    engine record, 8e25339
Output stage                  195.4 to 195.7 MHz    engine record, 8c25a8e
Control unit, ``core``        171.1 to 185.5 MHz    control record, 8150213
Control unit, ``ctrl``        148.5 to 162.7 MHz    control record, 8150213
DAQ ring                      161.2 to 179.0 MHz    DAQ record, 5e04dff
Histograms, ``core``          200.2 to 200.4 MHz    DAQ record, f81ab91
Histograms, ``ctrl``          108.1 to 108.6 MHz    DAQ record, f81ab91
Ethernet, ``eth_tx``          159.5 to 170.1 MHz    Ethernet record, dd59864,
                                                    target 166.7 MHz missed on
                                                    one seed of four
Ethernet, ``eth_rx``          248.3 to 273.7 MHz    Ethernet record, dd59864
============================  ====================  ==========================

The whole card has not met 120 MHz. The committed seed of ba35996 routed
at 111.46 MHz (seed 27, closure run 13), its other routed seeds at 79.54
to 111.15 MHz, and the best routed figure of the card is 115.51 MHz at
1def314 (seed 1, closure run 11). The failing endpoints of each run are in
its record, and the floorplan chapter says where they lie. The netlist
with the timing mends of closure run 14 has no routed figure yet, and an
intermediate netlist with only the control unit's mend routed at 105.40
and 74.06 MHz on its two routed seeds. Hold comes from
the routed SDF (``make hold``, which fails on planted violations, crossings
chapter). It is met on the five routed seeds of closure run 13 and on
seed 1 of closure run 11, the one seed checked there.

Latency
-------

The limit is under 1 us, and 120 ``core`` cycles are exactly 1 us, so the
latency from the first 2D header bit on the pins to the first result header
bit on the pins is at most 119 cycles. This is the one latency table of the
specification, and the other chapters refer to it. It follows slot 0. Slot
``k`` enters 4k cycles later and leaves 4k cycles later.

Every stage from phase 0 of the grid to ``tx_data`` is fixed by the RTL. The
cycle column counts from phase 0 of the window whose 2D header is presented,
and the names are the localparams of ``zt_core``, the shared package and the
hit memory package. The first row is the only one that the setup decides.
It follows the 2D arrival age (below), and the card column gives it at age
4, the testbench's setting, timed from the latest 2D lane. The parts of the
first and last rows inside the IDDRX2F and the ODDRX2F come from our
simulation models of those primitives, whose figures are assumed. The plan
column is the architecture's table.

==========================================  ====  ==============  =====  =====================================================
Stage                                       Plan  Card            Cycle  Derivation
==========================================  ====  ==============  =====  =====================================================
Pins to 2D header presented at phase 0      8     13.4 to 14.5    0      0.4 to 1.5 to the IDDRX2F output, then ``A = age + 9``
Header to slot 0 record (two words)         8     8               8      2D frame format
Track slots register                        1     1               9      ``TRACK_PHASE``
Preprocessor, record to ``x[0]``            25    27              36     ``INPUT_CYCLE = TRACK_PHASE + BACK_STEP + 3``
(of which hit memory, query to answer)      (8)   (10)                   ``HITMEM_LATENCY``
Engine, ``start`` to output sums            52    55              91     ``ENGINE_LATENCY``
Output stage, sums to result                7     9               100    ``RESULT_CYCLE``, ``STAGE_LATENCY`` 9
Formatter, result to word 1 in ``tx_data``  5     3               103    build, gearbox and ``tx_data`` registers
Header one word ahead of result word 1      -4    -4              99     ``HEADER_CYCLE = RESULT_CYCLE - 1``
ODDRX2F, ``tx_data`` to pins                2     0.5             99.5   ODDRX2F model
Total                                       104   112.9 to 114.0         age + 108.9 to age + 110.0 (below)
==========================================  ====  ==============  =====  =====================================================

The back pipeline of the preprocessor must start on an even step, so
``BACK_STEP = 14 + HITMEM_LATENCY + HITMEM_LATENCY mod 2``, which is 24 for
the hit memory latency of 10. That is why the preprocessor takes 27 cycles
rather than 25. The engine takes three cycles more than the plan because
the plan counts from the first product, while a weight needs an address
register, the block RAM read and a fabric register before it (engine
chapter). The result words are presented at cycles ``100 + 4k``, which are
grid phases 4, 8, 12 and 16, and the formatter builds each word in the
cycle it appears, so the core has no result register of its own.

``LATENCY = 114`` in the shared package is the RTL's own count. It takes
``A`` for the whole input side and 2 cycles (``TX_PRIMITIVE_LATENCY``) for
the ODDRX2F. ``zt_core`` derives from it the formatter's
``PINS_TO_GRID = 114 - 2 - 99 = 13``, which is ``A`` at age 4, and the
formatter fails elaboration when ``LATENCY`` exceeds 119. The upper end of
114.0 cycles at age 4 leaves 5 cycles below the limit for stages that
closure may add. The 2D CRC verdict must be in by phase 19, which
needs the 2D header at the IDDRX2F at least 11 cycles before phase 0 (link
chapter). The testbench runs two cycles above the shortest setting of the
link chapter (2D arrival age 4 instead of 2), because at the shortest
setting the lanes of ``tb_late_2d``, which deskew one cycle later, missed
every 2D window (first integration record).

The top-level testbench compares the latency of every frame with
``LATENCY``. These are the measured figures:

==============================  =========  =====================  ======================  ==========================
Run                             Commit     Pins to pins (cycles)  2D start to result      Record
                                                                  start (cycles)
==============================  =========  =====================  ======================  ==========================
Short set, 24 runs              ba35996    113.47 to 114.48       114.50 in every run     below
``tb_fullload_daq``, 5,800      533cb69    114.02 in every frame  114.50                  full-load run
frames                                     (950.1 ns)
==============================  =========  =====================  ======================  ==========================

The pin-to-pin figure is timed from the earliest 2D lane (verification
chapter) and differs between cases by the lane phases, which the testbench
draws per case. The frame-start figure is the 15 cycles from the stream's
2D frame start to phase 0 at the testbench's centring, plus the 99.5 cycles
from phase 0 to the pins.

Latency and the 2D arrival age
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``A`` is the number of cycles from the first 2D header nibble at the
IDDRX2F output to phase 0 of the window in which the frame is shown (link
chapter). We count it from the ``core`` cycle in which the IDDRX2F shows
that nibble. The lane takes it into its history at the end of that cycle
and gives the aligned nibble two cycles later. The deskew line adds one
cycle and the word assembly four, which makes the header word valid 8
cycles after the IDDRX2F showed its first nibble. The buffer's age is 0 in
the next cycle, and the arrival age that the 2D receiver reports
(``0x01A4`` bits [19:14]) is therefore ``A - 9``. Because the deskew holds
every 2D lane back to the latest one (link chapter), ``A`` refers to the
latest 2D lane.

The two primitives add parts below a cycle at either end. The IDDRX2F
samples the first header bit, after its DELAYF tap, at one of the four
ECLK edges of a ``core`` cycle and shows that cycle's nibble in the next
one. From the start of the bit at the pin to the start of that next cycle
there are ``1 - u + (tau + sigma) / T`` cycles, with

* ``u`` the sampling edge, 0, 1/4, 1/2 or 3/4 of a cycle after the
  ``core_clk`` rising edge,
* ``tau`` the tap delay, 0 to 3.175 ns,
* ``sigma`` the sampling point within the bit, about half a bit (1.04 ns)
  with the tap in the middle of the eye,
* ``T`` the ``core`` cycle of 8.333 ns.

That is 0.4 to 1.5 cycles. At the output, the ODDRX2F takes ``tx_data`` a
quarter cycle after the edge that loads it and drives the first bit, with
an edge of the forwarded clock, half a cycle after that edge. The header
therefore leaves the pins 99.5 cycles after phase 0. Timed from the latest
2D lane, the latency in cycles is::

    (1 - u + (tau + sigma) / T) + (age + 9) + 99.5 = age + 109.5 + (tau + sigma) / T - u

It lies between age + 108.9 and age + 110.0, which is the arrival age plus
109 to 110 cycles. Every cycle of age adds a cycle of latency, and the
fraction is fixed for a given set of lane phases and taps. For example, a
lane whose first header bit is sampled at ``u = 1/2`` behind a tap of
1.5 ns gives age + 109.5 + 0.30 - 0.5, about age + 109.3. Timed from a lane
that leads the latest one by ``s`` cycles, the latency is ``s`` cycles
longer, as in the testbench's own figure.

The short set at ba35996 bears this out. The testbench prints the arrival
age (``ALIGNMENT`` line of the host log) and the earliest-lane figure. The
latest-lane figure is the frame-start figure of 114.50 less the latest 2D
lane's phase, which ``run_tb.py`` draws for each case and writes to the
case's ``tb_phase.txt``.

==================================  ===  ===================  ======================
Case (ba35996)                      Age  Latest 2D lane       Earliest 2D lane,
                                         (cycles)             as printed (cycles)
==================================  ===  ===================  ======================
``tb_late_2d``                      3    112.86               113.93
``tb_reset_arm``                    4    113.02               114.22
``tb_shadow_busy``                  4    113.03               114.45
``tb_weight_corrupt``               4    113.06               113.66
``tb_commit_stop``                  4    113.08               113.48
``tb_down_from_reset``              4    113.08               113.47
``tb_relock``                       4    113.10               113.65
``tb_datapath_reset``               4    113.13               114.14
``tb_timing_datapath_reset``        4    113.15               113.54
``tb_link_reset``                   4    113.16               113.64
``tb_smoke``                        4    113.22               113.97
``tb_weight_switch``                4    113.27               113.65
``tb_short``                        4    113.31               114.35
``tb_counter_reset``                4    113.32               114.28
``tb_crc``                          4    113.33               113.96
``tb_timing_loss``                  4    113.51               114.12
``tb_clkdiv_phase``, both phases    4    113.75               114.34
``tb_daq``                          4    113.81               114.34
==================================  ===  ===================  ======================

From the latest lane that is age + 109.02 to age + 109.86 over the 19 runs.
``tb_late_2d`` is at age 3 on the same grid as the others, because its
latest 2D lane lies 1.64 cycles behind the stream's frame start, so its
header is sampled one cycle later. ``tb_drift`` and ``tb_drift_slow`` wander
their lanes and are left out of the table (114.02 to 114.27 and 114.32 to
114.48 cycles from the earliest lane, at age 4). ``tb_host_errors``,
``tb_eth_resets`` and ``tb_daq_schedule`` run scenarios that do not print
the arrival age. Ages 2 and 5 to 9 were not run.

Age 9 keeps the latency within 119 cycles by this relation, at most 119.0,
and age 10 does not, as it can reach 120 cycles (1 us). The lowest age is 2,
because the CRC verdict needs ``A`` of at least 11. The fractions inside
the IDDRX2F and the ODDRX2F are those of our models and have not been
checked against the device.

The host brings the age into this range with the centring offset. Adding 8
to ``C`` moves phase 0 two cycles earlier against the timing frame (grid
chapter), which lowers the age and the latency by two cycles as long as the
2D and timing frames keep their relative timing. An age of 22, for example,
gives about 131 to 132 cycles. For a given setup the latency is fixed, and
it stays so across link resets while the grid reloads on the same cycle.
