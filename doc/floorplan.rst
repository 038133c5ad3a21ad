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
moves every enable and synchronous reset that drives no other flip-flop
into the D logic (``flow/lonely_controls.py``, then Yosys's ``dffunmap``),
before the flip-flops are mapped. On the card that is 533 enables and 325
resets. The LUT4 count did not rise (33,831 against 33,988), because ABC
finds the spare LUT input, and the link receivers went to 545 enable and
303 reset nets. Placed with the static placer on seed 1 without regions,
the placement estimate of ``core_clk`` rose from 68.41 MHz (2c8d82a) to
83.10 MHz (49c6863, which adds only the DAQ ring's reset copies). The
estimates of two seeds of one netlist differ by more than that (72.07 and
58.89 MHz at 31156d4), so this one pair does not measure the pass, and no
routed run compares the two netlists (closure run 9). The pass stays in the
flow because it costs no LUT and removes slices that hold one flip-flop.

Where the units land
--------------------

The table gives the tiles that hold the middle 80% of each unit's cells in
the best routed placement so far, closure run 7 (commit 1cd86d5, seed 1,
87.26 MHz), which had no regions. The committed picture, one colour a
unit, is of closure run 8 with the regions (1cd86d5, seed 2, 97.53 MHz),
and the table was not measured on it (``runs/closure-8.png``).

==========================  ======  ============  ==========
Unit                        Cells   X             Y
==========================  ======  ============  ==========
Link receivers              18,059  4 to 43       12 to 87
Hit memories                15,218  43 to 81      30 to 87
Track slots, copy, mux      2,914   65 to 123     47 to 76
Preprocessors, each         1,320   76 to 123     29 to 62
Engine 0                    8,236   75 to 105     24 to 49
Engine 1                    8,230   19 to 53      35 to 63
Engine 2                    8,240   53 to 116     54 to 77
Engine 3                    8,241   55 to 109     54 to 89
Output stage and formatter  3,485   35 to 122     19 to 54
DAQ ring and histograms     4,469   60 to 115     11 to 25
Control                     8,326   12 to 60      6 to 51
Ethernet                    6,152   58 to 95      3 to 18
==========================  ======  ============  ==========

The placer keeps the links at the left, the hit memories next to them,
Ethernet and the DAQ ring at the top and the preprocessors together at the
right, but it spreads every unit to an even density of 70%. The link
receivers therefore reach down the whole left side, and the output stage
and formatter lie across the middle, far from their pins on bank 2. The
worst paths of runs 6 and 7 come from this spread.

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

A third kind of constraint, a small region or fixed places next to PLL A
for the three flops of the divider phase sample, kept the static placer's
strict legalisation from ending, and so did a DCCA for the marker clock.
None of them is in the flow.
