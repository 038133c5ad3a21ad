# Closure run 12: the divider phase check on rising edges

In every routed run up to 1def314 the divider phase sample missed its
bound. `marker_fall`, the card's one flop on the falling `core` edge, needs
a slice of its own and was placed far from `marker_toggle` (X3/Y72 in
closure run 11, 3.699 ns against 0.497 ns), and the marker clock reached
its toggle over fabric routing from PLL A, because nextpnr promotes a clock
to a global only from five clock loads on. That fabric route took about
1.5 ns of the 2.08 ns window, so even `marker_rise`, placed beside the
toggle, missed by 0.413 ns.

ba35996 takes a second marker from PLL A CLKOS2, 6.25 ns after each
reference edge, samples both toggles on the rising `core` edge and compares
the cycles in which they change. Both marker clocks go through a DCCA. The
netlist was synthesized once and placed and routed with `make pnr` (static
placer, router1, no regions, no allow-fail option) from a `git archive`
checkout.

| Seed | Estimate after placement | HPWL after strict legalisation | Marker to `core`, early / late, placer estimate | Result |
|---|---|---|---|---|
| 1 | 72.44 MHz | 872,037 | 0.89 / 0.89 ns | still routing when the round ended, 216 arcs left after 16,838 s |
| 2 | 66.54 MHz | 966,709 | 0.89 / 1.14 ns | stopped after 10,285 s of routing, 150,030 arcs left |
| 3 | 74.68 MHz | 886,365 | 0.89 / 1.01 ns | still routing when the round ended, 34,739 arcs left after 17,019 s |
| 4 | 83.15 MHz | 922,143 | 1.39 / 1.51 ns | stopped after 10,333 s, 145,075 arcs left |
| 5 | 70.10 MHz | 999,856 | 1.63 / 0.89 ns | stopped after 9,095 s, 195,848 arcs left |
| 6 | 75.72 MHz | 905,675 | 0.89 / 0.89 ns | stopped after 9,561 s, 154,747 arcs left |
| 7 | 77.89 MHz | 914,374 | 0.89 / 0.89 ns | still routing when the round ended, 26,485 arcs left after 11,714 s |
| 8 | 62.19 MHz | 1,008,415 | 0.89 / 1.01 ns | stopped after 4,928 s, 135,769 arcs left |
| 9 | 63.55 MHz | 914,412 | 1.01 / 1.45 ns | stopped after 5,211 s, 121,860 arcs left |
| 10 | 73.00 MHz | 847,664 | 0.89 / 1.14 ns | still routing when the round ended, 108,857 arcs left after 5,361 s |
| 11 | 74.60 MHz | 910,326 | 0.89 / 1.01 ns | still routing when the round ended, 66,467 arcs left after 5,068 s |
| 12 | 77.55 MHz | 903,900 | 0.89 / 0.89 ns | still routing when the round ended, 116,661 arcs left after 4,990 s |
| 13 | 72.07 MHz | 956,364 | 0.89 / 1.57 ns | still routing when the round ended, 100,079 arcs left after 5,381 s |

Seeds 1 to 6 started together, 7 to 9 after 90 minutes, 10 to 13 after
3.4 hours, when seed 1 had stalled. Seeds 2, 4, 5, 6, 8 and 9 were stopped
when seed 1 was close to the end, to leave the machine to the seeds that
could still finish.

## Placement

Every seed legalised and went on to route, with the two DCCAs placed by
nextpnr's global promotion and both marker clocks on global networks:

    Info:     promoting clock net marker_clk to global network
    Info:     promoting clock net marker_late_clk to global network
    Info: Max delay posedge marker_clk                      -> posedge $glbnet$core_clk               : 0.89 ns
    Info: Max delay posedge marker_late_clk                 -> posedge $glbnet$core_clk               : 0.89 ns

In round 8 a DCCA on the marker clock, then still with the falling-edge
sample, had kept the static placer's legalisation from ending. This time
placement took the usual 10 to 20 minutes on every seed.

The placer's estimate of the marker to `core` path, clock-to-out included,
is 0.89 to 1.63 ns on the 13 seeds. With both clocks on global networks,
to which nextpnr's SDF gives no delay, the routed check's bound comes to
about the 2.083 ns of the window less setup, where the fabric clock route
of closure run 11 had left 0.497 ns. These are estimates, not routed
figures.

The same change without the DCCAs, with the marker clocks left on fabric
routing, was synthesized beside it and placed on seeds 1 to 3 as a fallback.
It was stopped when the DCCA netlist had legalised on four seeds, so it has
no figures.

## Routing speed

Arcs left in router1 after a given routing time (about 271,100 arcs in
all).

| Routing time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 | Seed 9 |
|---|---|---|---|---|---|---|---|---|---|
| 1,000 s | 144,512 | 236,652 | 204,212 | 205,299 | 234,155 | 214,306 | 188,485 | 185,109 | 184,193 |
| 2,000 s | 86,902 | 214,739 | 160,324 | 189,970 | 225,451 | 196,918 | 149,222 | 163,180 | 158,859 |
| 4,000 s | 44,699 | 191,494 | 116,242 | 171,359 | 216,889 | 183,577 | 104,843 | 142,429 | 130,888 |
| 6,000 s | 45,070 | 176,509 | 94,324 | 165,488 | 209,372 | 170,917 | 73,384 | | |
| 8,000 s | 4,715 | 162,911 | 78,146 | 153,031 | 201,346 | 159,809 | 48,373 | | |
| 10,000 s | 585 | 150,181 | 65,519 | 146,467 | | | | | |

Seed 1 had the smallest wire length of the first six after legalisation,
as in rounds 10 and 11, and cleared arcs fastest. It held near 45,000 arcs
from 3,000 to 6,000 s, then fell to 585 at 10,000 s, and from there it
swung between about 190 and 380 arcs, with batches of 1,000 iterations
taking up to 1,123 s. It still had 216 arcs left after 16,838 s, when the
round ended. Seeds 3 and 7 held near 45,000 arcs as seed 1 had, and were
at 34,739 and 26,485 when the round ended:

    Info:     876000 |   330624     530739 |  465   531 |       218|     119.33   10435.88|
    Info:     880000 |   332777     532577 |  577   419 |       220|    1123.19   12930.83|
    Info:     884000 |   334875     534478 |  498   502 |       297|      39.04   13997.88|

## Not run

- No seed of ba35996 finished routing in the round, so
  there is no routed `core_clk` figure, no hold or crossing table and no
  routed delay of the two marker samples for the new check. The last routed
  figures are those of 1def314 (closure run 11).
- `make bit` was not run, and the seed rule of the sign-off is not met.

## Next attempt

- Route ba35996 again from the start of a round, with at most six seeds on
  the machine. Seeds 1, 3 and 7 all held near 45,000 arcs for an hour or
  more, so the congestion there is common to the placements and worth
  finding (which tiles the remaining arcs fight over) before more seeds
  are spent.
- Once a seed routes: `make hold` for the two marker samples against their
  bounds, every clock, and the seed rule.
