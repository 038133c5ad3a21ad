# Closure run 13: the rising-edge divider check routed

Closure run 12 placed ba35996 on 13 seeds and none finished routing. This
round routed the same netlist again. The RTL, constraints and synthesis
flow are unchanged since ba35996 (the later commits touch the routed
crossing check, tests and documents), so the synthesized netlist of round
12 was reused: `make synth` found the same input digest (53c22ca7...) and
did not run Yosys. The CI run on a clean clone of 1519d98 synthesized the
same netlist byte for byte (sha256 c09ca32c...). Every seed ran from `make pnr` (static placer, router1,
no regions, no allow-fail option) on a `git archive` checkout of dba736e.

## Method

Round 12 spent up to 4.7 hours of router time on seeds that never
finished. This round placed more seeds and gave router time only to those
with the best start:

- seeds 14 to 25 started together, 26 to 31 after 35 minutes and 32 to 35
  after 80 minutes;
- after placement, seeds with a wire length above about 915,000 after
  strict legalisation were stopped (14, 19, 23, 24, 25, 30, 31, 34, 35;
  some had begun routing): in rounds 11 and 12 the seeds that cleared arcs
  fastest had the lowest wire length. Seed 27, at 910,731, was kept;
- during routing, seeds with more than about 134,000 arcs left after 1,400
  to 4,000 s were stopped (17, 20, 21, 22, 26, 29, 32).

This selects among placements of one netlist and one flow; it changes no
setting of either.

## Seeds

Wire length after strict legalisation, the placer's `core_clk` estimate
and its marker to `core` estimate (early / late marker, clock-to-out
included), and router1 arcs left after a given routing time (about
271,100 arcs in all).

| Seed | Estimate after placement | HPWL after strict legalisation | Marker to `core`, placer | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 8,000 s | Result |
|---|---|---|---|---|---|---|---|---|---|
| 14 | 71.59 MHz | 918,530 | 1.01 / 1.01 ns |  |  |  |  |  | stopped after placement |
| 15 | 77.85 MHz | 804,876 | 0.89 / 0.89 ns | 186,289 | 116,683 | 50,953 |  |  | routed in 5,835 s, `core_clk` 110.49 MHz |
| 16 | 71.03 MHz | 878,051 | 0.89 / 0.89 ns | 220,117 | 135,859 | 57,591 | 12,844 |  | routed in 7,157 s, `core_clk` 104.72 MHz |
| 17 | 73.99 MHz | 889,660 | 0.89 / 0.89 ns | 231,819 | 220,633 |  |  |  | stopped in the router, 215,366 arcs left after 2,304 s |
| 18 | 75.31 MHz | 794,110 | 0.89 / 0.89 ns | 197,180 | 178,041 | 84,982 | 19,318 | 378 | routed in 11,081 s, `core_clk` 111.15 MHz |
| 19 | - | 968,408 | - |  |  |  |  |  | stopped after placement |
| 20 | 73.00 MHz | 820,823 | 0.89 / 0.89 ns | 205,298 | 167,011 |  |  |  | stopped in the router, 134,088 arcs left after 3,962 s |
| 21 | 63.45 MHz | 884,194 | 1.51 / 1.51 ns | 202,492 |  |  |  |  | stopped in the router, 202,906 arcs left after 1,896 s |
| 22 | 74.33 MHz | 872,555 | 0.89 / 0.89 ns | 176,973 | 148,824 |  |  |  | stopped in the router, 142,918 arcs left after 2,802 s |
| 23 | 77.51 MHz | 916,289 | 0.89 / 1.45 ns |  |  |  |  |  | stopped after placement |
| 24 | 81.10 MHz | 987,180 | 1.01 / 1.14 ns |  |  |  |  |  | stopped after placement |
| 25 | 81.84 MHz | 978,663 | 1.26 / 1.26 ns |  |  |  |  |  | stopped after placement |
| 26 | 80.21 MHz | 901,490 | 0.89 / 0.89 ns | 192,367 |  |  |  |  | stopped in the router, 150,629 arcs left after 1,906 s |
| 27 | 74.64 MHz | 910,731 | 1.51 / 1.51 ns | 150,765 | 120,544 | 81,336 | 38,582 | 6,987 | routed in 9,059 s, `core_clk` 111.46 MHz |
| 28 | 79.06 MHz | 863,839 | 1.39 / 1.39 ns | 96,843 | 45,201 | 1,172 | 719 | 194 | stopped when the round ended, 140 arcs left after 20,131 s |
| 29 | 68.55 MHz | 901,714 | 0.89 / 1.01 ns | 207,859 |  |  |  |  | stopped in the router, 175,494 arcs left after 1,882 s |
| 30 | 73.02 MHz | 974,807 | 0.89 / 0.89 ns |  |  |  |  |  | stopped after placement |
| 31 | 73.96 MHz | 924,592 | 1.14 / 1.14 ns |  |  |  |  |  | stopped after placement |
| 32 | 67.46 MHz | 855,068 | 1.26 / 1.51 ns | 208,350 |  |  |  |  | stopped in the router, 193,787 arcs left after 1,439 s |
| 33 | 52.33 MHz | 861,314 | 1.26 / 1.51 ns | 179,934 | 89,136 | 18,144 |  |  | routed in 5,233 s, `core_clk` 79.54 MHz |
| 34 | 78.34 MHz | 990,626 | 0.89 / 1.39 ns |  |  |  |  |  | stopped after placement |
| 35 | 80.97 MHz | 934,315 | 1.26 / 1.01 ns |  |  |  |  |  | stopped after placement |

## Routed figures

From `make pnr-record` and `flow/sdf_timing.py` (`make hold`, with
`--failing`) on each routed seed:

| Figure | Seed 27 | Seed 18 | Seed 15 | Seed 16 | Seed 33 |
|---|---|---|---|---|---|
| `core_clk` (target 120 MHz) | 111.46 MHz | 111.15 MHz | 110.49 MHz | 104.72 MHz | 79.54 MHz |
| Worst setup slack, failing endpoints | -0.639 ns, 23 | -0.664 ns, 8 | -0.718 ns, 3 | -1.216 ns, 24 | -4.239 ns, 168 |
| `ctrl_clk` (50 MHz) | 79.62 MHz | 88.04 MHz | 85.10 MHz | 68.97 MHz | 74.31 MHz |
| `eth_tx_clk` (125 MHz) | 134.10 MHz | 136.17 MHz | 144.30 MHz | 144.80 MHz | 146.46 MHz |
| `rgmii_rxc` (125 MHz) | 236.91 MHz | 216.64 MHz | 223.96 MHz | 213.95 MHz | 225.78 MHz |
| `marker_clk`, `marker_late_clk` (60 MHz) | 1154.73 MHz | 1154.73 MHz | 1154.73 MHz | 1154.73 MHz | 1154.73 MHz |
| Worst hold slack (ns), violations | 0.317, 0 | 0.317, 0 | 0.317, 0 | 0.359, 0 | 0.317, 0 |
| Crossing paths classed, within bound, by protocol | 1,039, 1,021, 18 | 1,039, 1,021, 18 | 1,039, 1,021, 18 | 1,039, 1,021, 18 | 1,039, 1,021, 18 |
| Divider phase sample, early / late marker (bound 2.234 ns) | 1.284 / 1.243 ns | 0.775 / 0.918 ns | 0.908 / 0.908 ns | 0.937 / 0.764 ns | 1.122 / 1.163 ns |
| Router1 time | 9,059 s | 11,081 s | 5,835 s | 7,157 s | 5,233 s |

The check's setup slack matched nextpnr's for every clock on every seed.
Hold is met on every clock of every routed seed.

Seed 27 has the best `core_clk` figure of the round and is now the
committed seed of the flow (`SEED ?= 27` in the Makefile); `make seeds`
runs seeds 27, 15, 16 and 18, the committed seed and the next three by
`core_clk` figure. Seed 33 is reported here as well.

    ERROR: Max frequency for clock                '$glbnet$core_clk': 111.46 MHz (FAIL at 120.00 MHz)
    Info: Max delay posedge marker_clk                      -> posedge $glbnet$core_clk               : 1.28 ns
    Info: Max delay posedge marker_late_clk                 -> posedge $glbnet$core_clk               : 1.24 ns
    | divider phase sample | marker_clk | core_clk | 1 | 1.284 | 2.234 | 0.950 | 0 |
    | divider phase sample | marker_late_clk | core_clk | 1 | 1.243 | 2.234 | 0.991 | 0 |
    sdf_timing: PASS

The 23 failing `core_clk` endpoints of seed 27:

| Launch | Capture | Endpoints | Worst slack (ns) | Path |
|---|---|---|---|---|
| control | control | 6 | -0.639 | `status_gated` into the core-side register reply `core_reply_rdata` (10 to 12 pins) |
| formatter | z histograms | 1 | -0.491 | `sent_word` into `request_addr` (26 pins) |
| hit memories | hit memories | 5 | -0.442 | `run_drift` into `answer_pos`, `read_index` into the scrubber's enables |
| query multiplexer | hit memories | 2 | -0.362 | `mem_query_centre` into `read_addr` |
| hit memories | preprocessor 3 | 4 | -0.140 | `answer_time` into the multiplier's A inputs |
| core top level | hit memory 2 | 1 | -0.128 | the write reset copy into `h1_window` enables |
| formatter | formatter | 1 | -0.055 | `frame` into `next_word` |
| core top level, preprocessor 3 | preprocessor 1, DAQ ring | 3 | -0.032 | a query reset copy into `answer_missing`, a start copy into the pair memory |

The register reply path fails on seeds 15, 16 and 27 and is the worst
path of seeds 15 and 27. Seed 18's worst path is the engine's copy
follower (`word_first_replica` into `region_q`, -0.664 ns), one of the
three groups of closure run 11.

## Divider phase sample

With both marker clocks on global networks the path from each toggle to
its sampler is 0.764 to 1.284 ns on the five routed seeds, against a bound
of 2.234 ns (the 2.083 ns window plus the `core_clk` insertion at the
sampler less the marker's at the toggle, less setup), so both samples are
inside their bound with 0.950 ns or more to spare. The placer's estimate
(0.89 to 1.51 ns on these seeds) was within 0.35 ns of the routed figure.
In closure run 11 (1def314 seed 1) the falling-edge sample took 3.699 ns
and the rising one 0.910 ns against 0.497 ns. The hold side of the two
samples takes the 2.083 ns offset and passes on every routed seed.

## Where router1 spends its time

Seeds 1, 3 and 7 of round 12 held near 45,000 arcs for an hour or more,
with single batches of 1,000 router iterations taking up to 800 s. To see
what those arcs fight over, seed 1 was placed again (`--no-route --write`;
the same placement as in round 12, with the same wire length of 872,037
after strict legalisation) and routed with router2 for eight iterations
with its congestion heatmaps (`--router2-heatmap`, 4 threads). On reload
the clock constraints bind to the clock nets and not to the global nets,
so this router2 run was not timing-driven; it is a congestion diagnosis
only. Overuse stayed near 23,100 from iteration 6 on (23,732, 23,146,
23,132), as it had held near 13,500 in closure run 5.

Overuse at iteration 8 summed by the unit that owns each net:

| Unit | Overuse | Nets |
|---|---|---|
| Engines 0 to 3 | 27,203 | 11,235 |
| Hit memories | 6,195 | 3,293 |
| Control | 3,767 | 1,711 |
| Core top level (query and answer buses, status) | 2,663 | 1,017 |
| Superlayer receivers | 1,635 | 1,060 |
| Preprocessors | 965 | 498 |
| DAQ ring | 509 | 366 |
| Constant drivers (GND, VCC) | 237 | 2 |

By tile, the overuse lies in X48 to X95, Y40 to Y90, which holds 26,844
logic cells, most of them from engines 0, 2 and 3, six hit memories and
the query multiplexer. The nets with the most overuse were the two
constant nets and the engines' wide control nets:

| Net | Overuse (iteration 6) | Sinks | Sink span (X, Y) |
|---|---|---|---|
| `$PACKER_GND_NET` | 120 | 1,765 | X0-126, Y0-95 |
| engine 3 `phase_hot[0]` | 110 | 239 | X51-124, Y16-93 |
| `$PACKER_VCC_NET` | 104 | 1,248 | X2-126, Y0-93 |
| engine 1 `track_shift_replica` | 86 | 228 | X31-124, Y15-78 |
| engine 0 `track_shift_replica` | 80 | 228 | X49-124, Y13-74 |
| engine 2 `hold_load_replica[0]` | 46 | 117 | X48-102, Y41-61 |

Each constant net comes from one LUT that nextpnr's packer makes, and
every tied input that the packer cannot fold into a LUT or a cell setting
is routed from it: 904 MULT18X18D pins (`CLK1`, `CE0`, `CE1`, `RST0`,
`RST1`, `SIGNEDA/B`, `SOURCEA/B`), 1,402 carry cell inputs, 637 inputs of
the distributed RAMs and 70 pins of PLLs, DCCAs, the edge clock cells,
USRMCLK and IOLOGIC.
The engines' control nets reach every
multiplier of their engine, and an engine's 27 multipliers lie in more
than one of the three multiplier rows, so one flop drives a net across
most of the die.

Not tried in this round, each needing a new netlist and a routing:
a constant driver for each multiplier or tile group (as `flow/ff_constants.v`
does for flops), and one copy of each engine control net for each
multiplier row.

## Not run

- The seed rule is not met, because of `core_clk` alone: it misses 120 MHz
  on every routed seed, while every other clock, hold and every crossing
  bound are met on the committed seed, on the three others that
  `make seeds` runs and on seed 33. `make bit` refuses to pack, so there
  is no bitstream.
- Seed 28 was stopped when the round ended, after swinging between about
  130 and 1,000 arcs from 4,000 s to 20,131 s, as seed 1 of round 12 had; it has no
  routed figure.
- The router2 map was taken on one placement only (seed 1), and router2
  was not timing-driven there.
