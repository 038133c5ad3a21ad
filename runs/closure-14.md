# Closure run 14: timing mends of the closure run 13 failing groups

Closure run 13 routed the committed seed 27 of ba35996 at 111.46 MHz on
`core_clk`. Its worst group was the control unit's core-side register
reply (`status_gated` into `core_reply_rdata`, -0.639 ns), and the others
were in the z histograms, the hit memories, the query path into the hit
memories, the preprocessors' multiplier inputs and, on seed 18, an
engine's copy follower. This round mends those paths in RTL and routes
two netlists side by side with `make pnr` (static placer, router1, no
regions, no allow-fail option), each from a `git archive` checkout.

## Changes

Every changed unit keeps its ports cycle for cycle. Each unit was timed
out of context at 160 MHz before and after, and the changed hit memory,
preprocessor, formatter, z histograms and engine were run in lock step
against the previous RTL on random inputs (Verilator or Icarus, 200,000
to 2,000,000 cycles a unit, planted differences caught). Those lock-step
benches are not committed. The top-level short set passed bit for bit on
both netlists, with `tb_drift` failing as listed.

| Netlist | Commit | Change | Out of context, seeds 1 / 2 (before, after) |
|---|---|---|---|
| A | b83c0b3 | Control: the 80-word status OR tree cut into five group registers, the reply still taken three cycles after the request | not run |
| B | 7bfc6e6 | Netlist A plus the following | |
| | | Hit memory: the answer a select of flops formed beside the running minimum, query sums side by side, search bounds from port copies, scrub issue from a registered hit-write match | superlayer 8: 172.71 / 171.91, 188.04 / 178.16 MHz |
| | | Preprocessor: the answer time ORed into the multiplier operand through a one-hot pick | 194.67 / 190.37, 194.36 / 192.01 MHz |
| | | z histograms: the subtract registered in the request stage, shift and limits into `read_addr` | 171.00 / 155.42, 204.96 / 201.45 MHz |
| | | Formatter: the slot fields of the next word selected a cycle ahead | 226.24 / 224.37, 240.62 / 250.69 MHz |
| | | Engine: copy counters one select deep from `word_first`, control copies per lane (`acc_last`, 27), per three lanes (`hold_load`, 9) and per track word (`track_shift`, 3), `phase_hot` kept apart | four engines 174.34 / 188.11, 166.58 / 162.23 MHz |

The four-engine figure fell. Its worst paths after the change are the
tanh table output and multiplier products into accumulators placed far
from their multiplier row, which the change does not touch, and the
counter path it mends is not among the worst paths before or after. A
pair 8 write register in the DAQ ring was tried and left out, because
the ring's out-of-context figure fell from 171.41 to 175.25 MHz to 145.31
to 152.67 MHz on three seeds, on a path the change did not touch.

Synthesis of netlist A: 35,920 LUT4, 8,094 CCU2C, 53,280 flip-flops
(35,986, 8,092 and 53,152 at ba35996). Netlist B: 36,253 LUT4, 8,319
CCU2C, 53,899 flip-flops. Both pass `make check-marker`.

## Seeds

HPWL after strict legalisation, the placer's `core_clk` estimate, and
router1 arcs left after a given routing time (about 271,000 arcs in all).
Seeds were stopped after placement for a high wire length (above about
935,000 on netlist A and about 1,000,000 on netlist B, whose placements
lay higher) or in the router for the slowest progress, as in closure run
13, to give the cores to the others. Seeds 17 to 25 of netlist B started
late and were stopped once they could not finish in the round.

Netlist A

| Seed | Estimate after placement | HPWL after strict legalisation | Marker to `core`, placer | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 8,000 s | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 64.18 MHz | 780,617 | 0.89 / 0.89 ns | 246,627 | 246,994 |  |  |  | stopped in the router, 247,200 arcs left after 2,200 s |
| 2 | 69.20 MHz | 738,911 | 0.89 / 0.89 ns | 238,242 | 218,154 |  |  |  | stopped in the router, 217,777 arcs left after 2,568 s |
| 3 | 70.41 MHz | 1,026,672 | 1.01 / 1.26 ns |  |  |  |  |  | stopped after placement, HPWL 1,026,672 |
| 4 | 61.08 MHz | 831,275 | 0.89 / 1.01 ns | 190,305 | 175,974 |  |  |  | stopped in the router, 178,094 arcs left after 3,396 s |
| 5 | 81.86 MHz | 903,215 | 0.89 / 1.01 ns | 186,352 | 186,863 |  |  |  | stopped in the router, 186,354 arcs left after 2,239 s |
| 6 | 48.28 MHz | 889,841 | 0.89 / 0.89 ns | 221,150 | 128,027 | 68,737 | 45,630 | 32,514 | routed, `core_clk` 74.06 MHz |
| 7 | 77.57 MHz | 906,527 | 1.39 / 1.01 ns | 229,309 | 209,700 |  |  |  | stopped in the router, 208,319 arcs left after 2,143 s |
| 8 | 73.76 MHz | 774,492 | 2.07 / 0.89 ns | 151,959 | 86,460 | 9,584 |  |  | routed, `core_clk` 105.40 MHz |
| 9 | - | 982,761 | - |  |  |  |  |  | stopped after placement, HPWL 982,761 |
| 10 | - | 936,902 | - |  |  |  |  |  | stopped after placement, HPWL 936,902 |
| 11 | - | 982,024 | - |  |  |  |  |  | stopped after placement, HPWL 982,024 |
| 12 | - | 941,284 | - |  |  |  |  |  | stopped after placement, HPWL 941,284 |
| 13 | - | 1,039,127 | - |  |  |  |  |  | stopped after placement, HPWL 1,039,127 |
| 14 | 69.00 MHz | 944,744 | 0.89 / 1.39 ns |  |  |  |  |  | stopped after placement, HPWL 944,744 |

Netlist B

| Seed | Estimate after placement | HPWL after strict legalisation | Marker to `core`, placer | 1,000 s | 2,000 s | 4,000 s | 6,000 s | 8,000 s | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 58.78 MHz | 949,071 | 0.89 / 0.89 ns | 206,869 | 187,703 |  |  |  | stopped in the router, 161,781 arcs left after 2,931 s |
| 2 | - | 1,018,598 | - |  |  |  |  |  | stopped after placement, HPWL 1,018,598 |
| 3 | - | 1,031,579 | - |  |  |  |  |  | stopped after placement, HPWL 1,031,579 |
| 4 | 60.83 MHz | 951,877 | 0.89 / 1.51 ns | 159,822 | 111,681 | 45,385 | 23,552 | 24,468 | stopped in the router, 24,122 arcs left after 8,605 s, held between 23,500 and 24,500 since 6,000 s |
| 5 | 61.76 MHz | 968,776 | 1.39 / 1.01 ns | 250,643 |  |  |  |  | stopped in the router, 224,809 arcs left after 1,503 s |
| 6 | 67.65 MHz | 893,133 | 0.89 / 0.89 ns | 227,903 |  |  |  |  | stopped in the router, 210,896 arcs left after 1,420 s |
| 7 | - | 1,040,218 | - |  |  |  |  |  | stopped after placement, HPWL 1,040,218 |
| 8 | 72.73 MHz | 999,342 | 0.89 / 0.89 ns |  |  |  |  |  | stopped after placement, HPWL 999,342 |
| 9 | 62.47 MHz | 968,548 | 0.89 / 0.89 ns | 203,708 | 192,374 |  |  |  | stopped in the router, 192,527 arcs left after 2,980 s |
| 10 | 73.56 MHz | 868,876 | 1.39 / 1.26 ns | 169,205 | 131,816 | 108,694 |  |  | stopped in the router, 102,013 arcs left after 5,084 s |
| 11 | - | 1,017,171 | - |  |  |  |  |  | stopped after placement, HPWL 1,017,171 |
| 12 | 70.68 MHz | 969,354 | 0.89 / 0.89 ns | 268,683 |  |  |  |  | stopped in the router, 263,839 arcs left after 1,813 s |
| 13 | 77.85 MHz | 964,170 | 1.01 / 0.89 ns | 221,302 | 200,270 |  |  |  | stopped in the router, 197,169 arcs left after 2,135 s |
| 14 | 61.28 MHz | 1,018,294 | 0.89 / 0.89 ns |  |  |  |  |  | stopped in the router, HPWL 1,018,294, 243,810 arcs left after 173 s |
| 15 | 66.33 MHz | 1,031,831 | 1.45 / 1.63 ns |  |  |  |  |  | stopped in the router, HPWL 1,031,831, 254,392 arcs left after 256 s |
| 16 | 73.56 MHz | 985,820 | 0.89 / 0.89 ns | 138,588 | 95,819 | 62,193 | 26,517 | 10,326 | stopped when the round ended, 2,365 arcs left after 10,810 s |
| 17 | 68.57 MHz | 979,173 | 0.89 / 1.01 ns |  |  |  |  |  | stopped in the router, 240,532 arcs left after 513 s, started too late for the round |
| 18 | 61.74 MHz | 982,943 | 0.89 / 0.89 ns |  |  |  |  |  | stopped in the router, 257,747 arcs left after 543 s, started too late for the round |
| 19 | 64.72 MHz | 984,568 | 0.89 / 0.89 ns |  |  |  |  |  | stopped in the router, 244,569 arcs left after 486 s, started too late for the round |
| 20 | 75.67 MHz | 923,507 | 1.70 / 1.63 ns | 202,825 | 182,321 |  |  |  | stopped in the router, 178,137 arcs left after 3,569 s |
| 21 | - | 1,019,680 | - |  |  |  |  |  | stopped after placement, HPWL 1,019,680 |
| 22 | 73.28 MHz | 937,747 | 0.89 / 0.89 ns | 164,922 | 128,410 | 89,188 | 64,249 |  | stopped when the round ended, 43,832 arcs left after 7,205 s |
| 23 | - | 1,001,210 | - |  |  |  |  |  | stopped after placement, HPWL 1,001,210 |
| 24 | - | 1,017,507 | - |  |  |  |  |  | stopped after placement, HPWL 1,017,507 |
| 25 | - | - | - |  |  |  |  |  | stopped during placement, started too late for the round |

## Routed figures

From `make pnr-record` and `flow/sdf_timing.py` (`make hold`, with
`--failing`) on the two seeds of netlist A that routed. No seed of
netlist B finished routing in the round.

| Figure | A, seed 8 | A, seed 6 |
|---|---|---|
| `core_clk` (target 120 MHz) | 105.40 MHz | 74.06 MHz |
| Worst setup slack, failing endpoints | -1.155 ns, 15 | -5.170 ns, 333 |
| `ctrl_clk` (50 MHz) | 91.79 MHz | 81.86 MHz |
| `eth_tx_clk` (125 MHz) | 116.25 MHz, missed | 147.06 MHz |
| `rgmii_rxc` (125 MHz) | 226.71 MHz | 256.81 MHz |
| `marker_clk`, `marker_late_clk` (60 MHz) | 1154.73, 1154.73 MHz | 968.99, 1154.73 MHz |
| Worst hold slack (ns), violations | 0.317, 0 | 0.317, 0 |
| Crossing paths classed, outside their bound | 1,039, 0 | 1,039, 0 |
| Divider phase sample, early / late marker (bound 2.234 ns) | 1.569 / 0.914 ns | 0.913 / 0.908 ns |
| Router1 time | 4,725 s | 15,767 s |

The check's setup slack matched nextpnr's on every clock of both seeds.

    ERROR: Max frequency for clock                '$glbnet$core_clk': 105.40 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock              '$glbnet$eth_tx_clk': 116.25 MHz (FAIL at 125.00 MHz)
    | core_clk | hit memories | preprocessor 3 | 8 | -1.155 |
    | eth_tx_clk | card | Ethernet | 1 | -0.602 |
    | core_clk | hit memories | hit memories | 1 | -0.388 |
    | core_clk | card | links | 6 | -0.168 |

The failing groups of seed 8 are a hit memory's `answer_time` into the
multiplier A inputs of preprocessor 3 (8 endpoints, -1.155 ns), a hit
memory's `run_drift` into `answer_pos` (-0.388 ns, mended in netlist B)
and superlayer 7's link reset copy into the receiver's `format_errors`
enables (-0.168 ns). Seed 6 is a poor placement. Its 333 failing
endpoints are led by the superlayer receivers' link reset into their
error and unclean counters (163 endpoints, -5.170 ns, one receiver spread
over the die), the weight loader's block RAMs into `core_block_held`
(-2.280 ns), the hit memories' search and scrub paths, and engine 3's
products into their accumulators. Neither seed has the register reply
among its failing endpoints.

## Findings

- The control unit's register reply is not among the failing endpoints
  of either routed seed of netlist A.
- The superlayer receivers' link reset copy into their `format_errors`,
  `crc_errors` and `unclean_count` enables fails on both routed seeds
  (-0.168 ns on seed 8, -5.170 ns on seed 6). The reset reaches those
  enables through the frame checks, so the path runs from the reset copy
  through the receiver's logic wherever the placer spreads it.
- The worst group of netlist A seed 8 is a hit memory's `answer_time` into
  the multiplier A inputs of preprocessor 3 (8 endpoints, -1.155 ns). The
  last slot of a preprocessor takes its answer time straight off the
  answer bus into the multiplier's input register, from hit memories all
  over the die. The route from the pick logic to the multiplier took 4.76
  ns, because the preprocessor's MULT18X18D was placed 93 columns from it
  (113 of the 156 multipliers are used, 108 of them by the engines).
  Netlist B takes one logic level off this path, which does not answer a
  route of that length. A mend needs the answer a cycle earlier from the
  hit memory, or a register in front of the multiplier with the slot
  schedule moved by a cycle.
- The same seed misses `eth_tx_clk` (116.25 MHz), on the fan-out of
  `eth_tx_reset` into the transmit counters' resets (4 cells, -0.602 ns).
  `eth_tx_clk` met on every routed seed of ba35996.
- The wire length after legalisation did not predict the router here.
  Seeds 1 and 2 of netlist A had the lowest wire lengths of both rounds
  (780,617 and 738,911) and were among the slowest in the router, and the
  placements of netlist B lay 50,000 to 100,000 above those of netlist A.

## Not run

- No seed of netlist B, the netlist of HEAD, routed in the time of the
  round, so there is no routed `core_clk` figure, hold check or crossing
  table of it, and the issue of a committed seed at or above the 115.51 MHz
  of 1def314 is not answered. Seeds 16 and 22 were stopped when the round
  ended with 2,365 and 43,832 arcs left after 10,810 and 7,205 s.
- The seed rule and the bitstream: no seed of either netlist meets
  `core_clk`, so `make bit` refuses to pack.
- The hit memory's `answer_valid` into the preprocessors' `answer_missing`
  (-0.032 ns in closure run 13) keeps the reset in its path, because a
  registered `answer_valid` needs the query reset a cycle earlier, which
  only the core top level has. The DAQ ring's pair memory input
  (-0.014 ns) is not mended.
- A per-tile driver for nextpnr's constant nets was not tried.
