Floorplan
=========

The card is placed by nextpnr's static placer without region constraints
in the committed flow. The input links enter on the left banks (6 and 7), the result link
leaves on bank 2 at the upper right, and Ethernet and the LEDs sit on the
top banks, so the data flows from left to right across the die. The
multipliers lie in three rows (Y10, Y34 and Y58) and the block RAMs in four
(Y22, Y46, Y70 and Y82), each row across the whole width. An engine needs 27
multipliers and 15 block RAMs, so it spans more than one row, and the four
engines together take 108 of the 156 multipliers. Tiles run from X2 to X124
and Y2 to Y93, with Y0 at the top.

Control sets
------------

The eight flip-flops of a logic tile share one clock and one local reset
net, and the two of a slice also share their clock enable. At 2c8d82a
the link receivers alone had 905 clock-enable and 511 reset nets for 7,789
flip-flops, and 500 of their enable and reset pairs drove a single
flip-flop, which then held a slice by itself. ``flow/synth.py`` therefore
moves control signals into the D logic (``flow/lonely_controls.py``, then
Yosys's ``dffunmap``) before the flip-flops are mapped:

* every clock enable that drives no other flip-flop (31156d4);
* every synchronous reset that drives fewer than eight flip-flops, the
  flops of one logic tile (b0473e5). A reset net of two to seven flops
  otherwise keeps the rest of its tile empty or filled with flops of the
  same net. Before b0473e5 only resets of a single flop moved.

Asynchronous resets stay resets. On the card at b0473e5 that is 533
enables on 533 nets and 1,509 resets on 647 nets, against 533 enables and
321 resets at b76ba93, which had only the single-flop rule. The second rule
costs 292 LUT4 (35,557 against 35,265) and 296 ``TRELLIS_COMB`` (52,365
against 52,069), most of them in the link receivers.

The single-flop rule alone was not measured on timing: its one placement
pair differed by about as much as two seeds of one netlist (closure run 9).
The reset rule was compared in closure run 10 on two seeds of each
netlist, with the same flow otherwise. Router1 cleared about 150,000 and
210,000 of the 269,000 arcs in its first 4,000 s with the rule, against
about 81,000 and 79,000 without it, and seed 2 with the rule routed in
9,335 s at 109.34 MHz, the best figure of the card so far. Strict
legalisation added 217,000 to 283,000 to the wire length of the placer's
solution on four seeds with the rule, against 302,000 and 335,000 on the
two seeds without it.

Where the units land
--------------------

The table gives the tiles that hold the middle 80% of each unit's cells in
the best routed placement so far, closure run 11 (1def314, seed 1,
115.51 MHz, no regions), from ``tools/placement_picture.py --spread``. The
committed picture, one colour a unit, is of the same run
(``runs/closure-11.png``).

==========================  ==============  ============  ==========
Unit                        Cells           X             Y
==========================  ==============  ============  ==========
Link receivers              21,644          4 to 44       8 to 88
Hit memories                15,717          40 to 104     64 to 91
Track slots, copy, mux      3,023           75 to 123     71 to 92
Preprocessors, each         1,268 to 1,474  83 to 120     57 to 91
Engine 0                    9,129           80 to 115     13 to 47
Engine 1                    9,129           61 to 99      41 to 66
Engine 2                    9,141           23 to 74      44 to 64
Engine 3                    9,143           45 to 72      15 to 42
Output stage and formatter  3,466           24 to 123     8 to 57
DAQ ring and histograms     4,722           35 to 122     16 to 64
Control                     9,561           12 to 91      5 to 48
Ethernet                    6,218           26 to 122     3 to 19
==========================  ==============  ============  ==========

The placer keeps the links at the left, the hit memories below the middle,
Ethernet and the DAQ ring at the top and the preprocessors together at the
lower right, but it spreads every unit to an even density. The link
receivers therefore reach down the whole left side, and the output stage
and formatter lie across the whole width, far from their pins on bank 2.
In run 10 the worst paths ran from the link receivers at the left to the
preprocessors at the right. In run 11, after a85d308 registered
``link_clean`` in the receivers, they are local to the z histograms, an
engine and one hit memory and its receiver.

Regions
-------

``flow/floorplan.py`` holds one row per unit: the pattern of its instance
names, its colour in the pictures and an optional rectangle. When nextpnr
runs it with ``--pre-place``, every cell of a unit with a rectangle is
constrained to it. The same table colours the pictures of
``tools/placement_picture.py``.

Two sets of rectangles were tried. Four engine bands over the three
multiplier rows (X30 to X124, Y2 to Y66), with each preprocessor below its
engine and the links at the left, left the static placer stuck at 10%
overlap after 85 minutes, because the bands hold the engines at about the
placer's own target density with no room to move. A lighter set, the links
in X2 to X40 and the output stage and formatter in X84 to X124, Y2 to Y60,
raised the placement estimate of the same netlist and seed from 56.24 to
62.96 MHz in closure run 7. In closure run 8 seed 2 of the same netlist
with these regions routed at 97.53 MHz, against 87.26 MHz for the best run
without them, and the divider phase sample met its bound there. Seed 1 with
the regions did not finish routing in the round (148,199 arcs left after
8,368 s). On 591b55c, whose link receivers are about 2,000 LUT4 larger
after the lane wrap, the same regions kept the strict legalisation of both
seeds from ending (stopped after 16 minutes), so the regions are not in the
committed flow. In closure run 9 the links region widened to X2 to X50
legalised on 2c8d82a seed 2 in 11 minutes (estimate 74.23 MHz), but on
49c6863 neither that set nor the round 8 set had legalised after 35 and
25 minutes. The static placer solves without the regions and then
legalises each cell by a random search around its solved place that skips
tiles outside the region, so a region whose tiles are taken by other
control sets can keep a cell searching for a long time. Legalisation
without regions took 5 to 22 minutes on the same netlists.

Fewer reset nets did not cure this. On b0473e5 seed 2 with the links in
X2 to X50 and the output stage and formatter as before, the static placer
was still in strict legalisation after 30 minutes, where the same seed
without regions had legalised and gone on to route. The HeAP placer with
the same regions stopped at a carry cell after its default 10,000 tries,
and with the try limit off (``--placer-heap-cell-placement-timeout 0``) its
first legalisation had not ended after 57 minutes (closure run 10). For
the static placer the cause is the one above. For HeAP, whose solver does
see the regions, we have not found it, beyond the random search around the
cell's place that both legalisers share.

A third kind of constraint, a small region or fixed places next to PLL A
for the three flops of the divider phase sample, kept the static placer's
strict legalisation from ending, so neither is in the flow. The divider
check now samples on rising edges only, and with both marker clocks on
DCCAs every seed of ba35996 legalised in the usual time (closure run 12).
