# Closure run 11: the port defect fixes laid out

The six fixes of 5f154f5 to 1def314 (window numbering through the start-up
link reset, the set of an empty track slot, the IPv4 header sum over IHL
words, the DAQ lost flag and timing flag, the flash-verified store) change
the RTL of five units, so the card was synthesized and laid out again at
1def314. The netlist also holds the four commits after b0473e5 that round
10 had not routed (a85d308, 83eec1d, 84b434f, 5b229f8). Seeds 1 to 6 ran
side by side from `make pnr`, with the static placer, router1, no regions
and no allow-fail option, on a checkout made with `git archive`.

| Seed | Estimate after placement | HPWL after strict legalisation | Result |
|---|---|---|---|
| 1 | 79.81 MHz | 790,564 | routed in 5,048 s, `core_clk` 115.51 MHz |
| 2 | 69.90 MHz | 925,079 | routed in 13,561 s, `core_clk` 103.67 MHz |
| 3 | 70.47 MHz | 1,001,864 | stopped in the router after 11,447 s with 134,743 arcs left |
| 4 | 74.60 MHz | 950,009 | stopped in the router after 11,698 s with 97,832 arcs left |
| 5 | 74.23 MHz | 884,836 | routed in 15,440 s, `core_clk` 114.57 MHz |
| 6 | 69.74 MHz | 914,857 | stopped in the router after 12,246 s with 102,264 arcs left |

## Routing speed

Arcs left in router1 after a given routing time (about 271,200 arcs in all).
All six seeds ran together from the start.

| Routing time | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 |
|---|---|---|---|---|---|---|
| 1,000 s | 203,931 | 203,116 | 203,091 | 205,150 | 191,526 | 197,007 |
| 2,000 s | 107,388 | 158,120 | 182,806 | 178,586 | 160,873 | 171,479 |
| 4,000 s | 25,043 | 79,651 | 162,845 | 149,626 | 120,694 | 142,782 |
| 6,000 s | | 52,647 | 152,957 | 124,827 | 80,674 | 125,126 |
| 8,000 s | | 25,200 | 143,464 | 108,678 | 56,391 | 113,876 |

Seed 1 also had the smallest wire length after strict legalisation, as the
routed seed of round 10 had.

## Routed figures

From `flow/timing_report.py --record` and `flow/sdf_timing.py` on seed 1,
against the best routed run of round 10 (`runs/closure-10.md`):

| Figure | b0473e5 seed 2 | 1def314 seed 1 |
|---|---|---|
| `core_clk` estimate after placement | 77.48 MHz | 79.81 MHz |
| Routed `core_clk` (target 120 MHz) | 109.34 MHz | 115.51 MHz |
| `ctrl_clk` (50 MHz) | 97.28 MHz | 85.38 MHz |
| `eth_tx_clk` (125 MHz) | 144.18 MHz | 133.53 MHz |
| `rgmii_rxc` (125 MHz) | 193.69 MHz | 204.62 MHz |
| `marker_clk` (60 MHz) | 1154.73 MHz | 968.99 MHz |
| Failing `core_clk` endpoints (SDF check) | 22 | 8 |
| Divider phase sample, worst path against bound | 3.810 / 1.177 ns | 3.699 / 0.497 ns |
| Worst hold slack, violations | 0.317 ns, 0 | 0.317 ns, 0 |
| Router time | 9,335 s | 5,048 s |
| TRELLIS_COMB / flip-flops (placer) | 59,260 / 52,956 | 59,709 / 53,151 |
| DP16KD / MULT18X18D | 151 / 113 | 151 / 113 |

    ERROR: Max frequency for clock                '$glbnet$core_clk': 115.51 MHz (FAIL at 120.00 MHz)
    core_clk worst setup: -0.324 ns, u_core.u_z_histograms.request_addr_..._TRELLIS_FF_Q/Q -> u_core.u_z_histograms.request_addr_TRELLIS_FF_Q/M, 14 pins
    core_clk worst hold: 0.317 ns, u_core.g_slot[3].u_preprocessor.f1_sl_TRELLIS_FF_Q_1/Q -> u_core.g_slot[3].u_preprocessor.window_mem.0.0/ADB4, 2 pins
    sdf_timing: divider phase sample marker_toggle_TRELLIS_FF_Q/Q -> marker_fall_TRELLIS_FF_Q/M: 3.699 ns against 0.497 ns
    sdf_timing: divider phase sample marker_toggle_TRELLIS_FF_Q/Q -> marker_rise_TRELLIS_FF_Q/M: 0.910 ns against 0.497 ns

The 8 failing endpoints fall in three groups, none of them among the five
of round 10:

| Launch | Capture | Endpoints | Worst slack (ns) | Path |
|---|---|---|---|---|
| z histograms | z histograms | 6 | -0.324 | bin of the track's z (offset, shift and clamp, a carry chain and a wide select) into `request_addr` |
| hit memory 5 | link receiver 5 | 1 | -0.168 | `clear_active` into the unclean counter's `armed` |
| engine 2 | engine 2 | 1 | -0.145 | `word_first_replica` of the copy follower into `region` |

The three groups that a85d308, 83eec1d and 84b434f answered at their
source (unclean count into the preprocessors, engine start into the lanes,
`quadrant` into the hit memory decode) are gone from the list. The z
histograms and the copy follower have not changed since round 10. The hit
memory path ends in the unclean counter of the receiver, whose next value
a85d308 now also feeds into `link_clean`. The hit
memory's `answer_ready` into `answer_missing` and its `h2_addr` compare,
which were left open, do not fail in this placement.

`runs/closure-11.png` was the placement of seed 1, one colour a unit (in
the tree from 79e2620 until closure run 13's picture replaced it).

## Crossings and hold

`make hold` classes all 1,039 crossing paths. Every class is within its
bound except the divider phase sample, where now both samples exceed it.
The bound is the 2.083 ns of the marker offset plus the early clock
insertion at the capture flop less the late insertion at `marker_toggle`,
and the core clock reached the marker flops later in this placement, which
leaves 0.497 ns. `marker_rise` sits at X10/Y16 beside `marker_toggle`
(X10/Y15) and misses by 0.413 ns. `marker_fall`, the one falling-edge flop
of the card, was again placed far away (X3/Y72) and misses by 3.202 ns.
The planned fix, a second PLL A output half a `core` period after the
marker sampled on the rising edge, is still not done. No hold violation
was found on any clock (worst 0.317 ns on `core_clk`).

## Not run

- `core_clk` misses 120 MHz, so `make bit` was not run and the seed rule of
  the sign-off is not met.
- Seeds 2 and 5 routed with `ctrl_clk`, `eth_tx_clk` and `rgmii_rxc` met
  (88.95, 144.97, 211.64 MHz and 86.30, 152.81, 220.85 MHz), but
  `flow/timing_report.py --record`, `make hold` and the crossing table were
  run on seed 1 only.
- Seeds 3, 4 and 6 were stopped in the router to end the round.
