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
``marker``  60   PLL A CLKOS divide 8, one VCO cycle (2.08 ns) late  clock plan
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
     - An entry is cleared at most 2.29 ms after it was written and can
       match again only 4.19 ms after its window, 1.9 ms margin. A scrub
       pass takes at most 32N cycles (102 us for N = 384), 5,531 seen.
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
     - 120 cycles, longer than the card latency of 116 cycles, the
       119-cycle limit and the 66 cycles from engine start to output stage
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
``tools/unit_resources.py`` from the ``synth_ecp5`` netlist of commit
89173ae. ``TRELLIS_COMB`` counts one for every LUT4 and two for every carry
cell and distributed RAM cell, as nextpnr does. The unit of a cell is taken
from its instance path, so small glue logic in ``zt_core`` and ``zt_card``
(reset and phase copies, status wiring, LED driver) is listed as the rest of
the card.

==============================  ========  =============  ==========  ========  ======  ==========  ==========
Unit                            LUT est.  TRELLIS_COMB   Flip-flops  EBR est.  DP16KD  Mult. est.  MULT18X18D
==============================  ========  =============  ==========  ========  ======  ==========  ==========
Link receivers                  6,000     8,849          6,738       10        9       0           0
Hit memories                    8,100     8,290          6,270       18        36      0           0
Preprocessors and track path    10,000    4,019          3,332       12        12      4           4
Engines                         14,000    13,780         24,304      60        60      108         108
Output stage and formatter      1,500     1,419          2,054       2         1       0           1
DAQ ring                        2,500     1,713          1,884       16        10      0           0
Ethernet                        2,500     2,733          3,234       6         5       0           0
Registers, loader, histograms   3,000     3,995          4,883       4         18      0           0
Rest of the card                \         422            589         \         0       \           0
Card                            47,600    45,220         53,288      128       151     112         113
==============================  ========  =============  ==========  ========  ======  ==========  ==========

The card's 45,220 ``TRELLIS_COMB`` are 54% of the device's 83,640 and
below the 47,600 of the requirements, and its 151 DP16KD are 73% of 208.
The flip-flops are the fuller resource at 64%, and the engines hold almost
half of them. The hit memories use 36 EBR against the 18 of the estimate
because of the time-banked layout of the design review (DR-02), and the
register block holds the 14 EBR of the shadow store, which the estimate
did not foresee.

The requirements' headline of 112 multipliers is the sum of their table (4
preprocessors and 108 engine lanes). The shared output stage of the design
review (DR-01) adds one, so the card uses 113 of the device's 156. We keep
the external figure as the one to meet and record the extra multiplier as
a known issue.

Three full-size runs have held the datapath, none yet with the DAQ ring.

=========================  ====================  ==================  ==================
Figure                     Scratch run, 0e2ed52  Closure 1, 45e378e  Closure 2, b6b406e
=========================  ====================  ==================  ==================
Units beyond the datapath  none                  none                Ethernet, control
LUT4, nextpnr total        30,233                29,921              43,062
``TRELLIS_COMB``           not recorded          33,043              47,409
Flip-flops                 37,222                37,189              48,383
DP16KD                     114                   118                 137
MULT18X18D                 117                   117                 113
=========================  ====================  ==================  ==================

The sources are the whole-datapath place and route record and the closure
run 1 and 2 records. Closure run 2 placed 137 DP16KD, exactly the 118 of the
link, hit memory, preprocessor, engine and output stage units plus the 14 of
the shadow store and the 5 of the Ethernet unit. Its 113 multipliers are the
plan's figure, after commit 980d518 wrote the engines' set base products as
shift and add (each had taken a MULT18X18D of its own). Its 47,409
``TRELLIS_COMB`` are close to the 48,400 that the same units state out of
context. The DAQ ring and the histograms will add about 2,500 LUTs and 14
EBR (DAQ out-of-context record).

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

The whole card has not met 120 MHz. Closure run 2 of b6b406e, the first
with the register port live, reached 68.42 MHz on ``core_clk`` (seed 1,
slack -6.283 ns, more than 2,000 endpoints below zero), down from 100.43 MHz
in closure run 1. Its worst path runs from the grid phase register near the
input links through the preprocessors' shared phase offsets to the
formatter near the result link and crosses the die three times, with
11.97 ns of its 14.62 ns in routing (closure run 2 record). The fix asked of
the track path is to register each phase offset a cycle ahead. A scratch
copy of 5199c38 with those offsets registered reached 77.51 MHz, with 1,431
of 86,284 ``core_clk`` endpoints failing (closure run 3 record). Closure
run 4 at c7bfc67 was stopped during routing and gives only a placement
estimate of 51.99 MHz, with 45,686 LUT4, 151 DP16KD and 113 MULT18X18D
(closure run 4 record). In the same
run ``ctrl_clk`` reached 102.59 MHz, ``eth_tx_clk`` 153.00 MHz (met by
1.46 ns) and ``rgmii_rxc`` 255.89 MHz. nextpnr 0.11.1 printed no hold
violation line in closure runs 1 and 2, and no hold violation has been
planted to show that the line appears.

Latency
-------

The limit is under 1 us, and 120 ``core`` cycles are exactly 1 us, so the
latency from the first 2D header bit on the pins to the first result header
bit on the pins is at most 119 cycles. The plan column is the architecture's
table, and the card column what the result chapter gives for the card today.

==========================================================  ====  ====  ==============
Stage                                                       Plan  Card  Chapter
==========================================================  ====  ====  ==============
Pins to 2D header presented at phase 0                      8     13    measured
Header to slot 0 record presented (two words)               8     8     link frames
Track slots register                                        1     1     track
Preprocessor, record to ``x[0]``                            25    27    track
(of which hit memory, query to answer)                      (8)   (10)  hit memory
Engine, ``start`` to output sums                            52    55    engine
Output stage, sums to result                                7     9     engine
Formatter, result to first nibble in ``tx_data``            5     3     result
ODDRX2F, ``tx_data`` to pins                                2     2     assumed
Result word 1 follows the header                            -4    -4    link frames
Total                                                       104   114
==========================================================  ====  ====  ==============

Every stage from phase 0 to the pins is fixed by the RTL, 101 cycles in
all. The first row is what is left of the measured latency, and it depends
on the 2D buffer setting. With the 55-cycle engine the short set of the
top-level testbench measured 113.47 to 114.45 cycles from the first 2D
header bit on the pins and 114.50 cycles from the 2D frame start, the same
in every frame of a case and in both divider phases, at 065a798 (engine
closure record). The shared package gives ``LATENCY = 114``, which leaves
5 cycles below the limit for stages that closure may add.

With the 57-cycle engine the short set had measured 115.47 to 116.45 cycles
pin to pin and 116.50 from the 2D frame start, with the 2D arrival age at
4, two cycles above the shortest setting (result chapter, first integration
record). At the shortest setting ``tb_short`` measured 114.35 cycles, but
the lanes of ``tb_late_2d`` then missed every window. These figures come
from the first integration record, which took the
stated latency from 124 to 116 cycles (2D input 18 to 13, result register and
formatter 4 to 1). The first card runs at 8e25339 had measured 119.50 cycles
from the 2D frame start, with every result in the frame of another window
(first card runs record).
