Floorplan
=========

The card is placed by nextpnr's static placer without region constraints
today. The input links enter on the left banks (6 and 7), the result link
leaves on bank 2 at the upper right, and Ethernet and the LEDs sit on the
top banks, so the data flows from left to right across the die. The
multipliers lie in three rows (Y10, Y34 and Y58) and the block RAMs in four
(Y22, Y46, Y70 and Y82), each row across the whole width. An engine needs 27
multipliers and 15 block RAMs, so it spans more than one row, and the four
engines together take 108 of the 156 multipliers. Tiles run from X2 to X124
and Y2 to Y93, with Y0 at the top.

Where the units land
--------------------

The table gives the tiles that hold the middle 80% of each unit's cells in
the routed placement of closure run 6 (commit 89173ae, seed 2). The picture
of that run colours each unit (``runs/closure-6.png``).

==========================  ======  ============  ==========
Unit                        Cells   X             Y
==========================  ======  ============  ==========
Link receivers              15,726  3 to 37       14 to 89
Hit memories                14,961  36 to 91      41 to 74
Track slots, copy, mux      2,742   67 to 123     27 to 57
Preprocessors, each         1,160   89 to 115     26 to 52
Engine 0                    9,562   89 to 122     42 to 75
Engine 1                    9,571   62 to 114     75 to 91
Engine 2                    9,554   41 to 73      21 to 45
Engine 3                    9,565   14 to 68      57 to 86
Output stage and formatter  3,475   23 to 95      24 to 68
DAQ ring and histograms     4,466   55 to 112     11 to 24
Control                     8,543   12 to 58      7 to 48
Ethernet                    6,162   54 to 102     3 to 16
==========================  ======  ============  ==========

The placer already keeps the links at the left, Ethernet at the top and
the preprocessors together, but it spreads every unit to an even density of
70%, so the link receivers reach down the whole left side and into the hit
memories, and the output stage and formatter lie across the middle, far from
their pins. The worst paths of that run come from this spread (closure run
6).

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
runs in closure run 7. No region is set in the committed flow until a run
shows that one helps.
