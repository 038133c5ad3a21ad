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

The table gives the tiles that hold the middle 80% of each unit's cells on
seed 27 of ba35996 in closure run 13 (111.46 MHz, no regions), the last
committed seed that routed, from ``tools/placement_picture.py --spread``. The committed
picture, one colour a unit, is of the same run (``runs/closure-13.png``).
The best routed figure of the card, 115.51 MHz, is of the netlist before
the divider check changed (1def314, seed 1, closure run 11).

==========================  ==============  ============  ==========
Unit                        Cells           X             Y
==========================  ==============  ============  ==========
Link receivers              21,573          4 to 50       9 to 90
Hit memories                15,708          26 to 85      31 to 86
Track slots, copy, mux      3,011           63 to 124     36 to 72
Preprocessors, each         1,250 to 1,421  81 to 122     28 to 59
Engine 0                    9,134           87 to 120     49 to 88
Engine 1                    9,134           33 to 72      42 to 76
Engine 2                    9,130           54 to 101     53 to 90
Engine 3                    9,131           67 to 104     23 to 47
Output stage and formatter  3,449           28 to 119     20 to 66
DAQ ring and histograms     4,684           67 to 122     8 to 25
Control                     9,755           12 to 71      5 to 43
Ethernet                    6,236           57 to 118     2 to 16
==========================  ==============  ============  ==========

The placer keeps the links at the left, Ethernet, the DAQ ring and the
control unit at the top and the preprocessors together at the right, but
it spreads every unit to an even density, and where the hit memories and
engines land differs from seed to seed. The link receivers reach down the
whole left side, and the output stage and formatter lie across the whole
width, far from their pins on bank 2. In run 10 the worst paths ran from
the link receivers at the left to the preprocessors at the right. In run
11, after a85d308 registered ``link_clean`` in the receivers, they were
local to the z histograms, an engine and one hit memory and its receiver.
In run 13 the control unit's register reply into ``core_reply_rdata``
fails on seeds 15, 16 and 27 and is the worst path of seeds 15 and 27;
the other failing endpoints are spread over the hit memories, the
formatter and the preprocessors.

Router1's time goes to the middle of the die. A router2 congestion map of
one ba35996 placement (closure run 13) put 57% of the overuse on the
engines' nets, with the two constant nets of nextpnr's packer and the
engines' wide control nets (``phase_hot``, ``track_shift_replica``,
``hold_load_replica``) as the worst single nets: an engine's multipliers
lie in more than one multiplier row, so each of these nets spans most of
the die.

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
