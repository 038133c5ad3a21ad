# Closure run 10: reset nets of fewer than eight flops

Round 9 ended without a routed result and with one untried change that we
expected most from: a logic tile's eight flip-flops take one reset net in
nextpnr's slice check, so every synchronous reset net of two to seven
flops leaves the rest of its tile to flops of that net. b0473e5 moves those
resets into the D logic as well as the single-flop ones (floorplan chapter,
control sets). This round routed the netlist before the change (b76ba93)
and after it (b0473e5) on seeds 1 and 2 side by side, from `make pnr`, with
the static placer, router1, no regions and no allow-fail option. Seeds 3
and 4 of b0473e5 followed once the b76ba93 runs were stopped.

| Run | Netlist | Result |
|---|---|---|
| A1, seed 1 | b76ba93 | estimate 70.50 MHz; stopped in the router after 4,134 s with 185,580 arcs left |
| A2, seed 2 | b76ba93 | estimate 72.66 MHz; stopped in the router after 4,020 s with 189,397 arcs left |
| B1, seed 1 | b0473e5 | estimate 67.49 MHz; stopped in the router after 10,097 s with 78,159 arcs left, clearing about 2 arcs a second |
| B2, seed 2 | b0473e5 | estimate 77.48 MHz; routed in 9,335 s, `core_clk` 109.34 MHz, the best figure of the card |
| B3, seed 3 | b0473e5 | estimate 64.52 MHz; stopped in the router after 9,429 s with 124,724 arcs left, at the end of the round |
| B4, seed 4 | b0473e5 | estimate 66.33 MHz; stopped in the router after 9,551 s with 48,603 arcs left, at the end of the round |
| R1, seed 2, regions | b0473e5 | static placer, links X2-X50, output stage and formatter X84-X124 Y2-Y60; still in strict legalisation after 30 minutes, stopped |
| R2, seed 2, regions, HeAP | b0473e5 | same regions; "Unable to find legal placement for cell '$nextpnr_CCU2C_388$CCU2_COMB0' ... after 10001 attempts" |
| R3, seed 2, regions, HeAP | b0473e5 | same with `--placer-heap-cell-placement-timeout 0`; first legalisation not ended after 57 minutes, stopped |

## Routing speed

Arcs left in router1 after a given routing time (269,000 arcs in all). The
A runs and B1, B2 ran together, four at a time; B3 and B4 started 95
minutes later beside B1 and B2.

| Routing time | A1 | A2 | B1 | B2 | B3 | B4 |
|---|---|---|---|---|---|---|
| 1,000 s | 210,056 | 213,528 | 174,996 | 205,926 | 214,755 | 171,414 |
| 2,000 s | 197,180 | 196,817 | 144,714 | 126,460 | 187,093 | 142,124 |
| 4,000 s | 186,556 | 189,397 | 119,155 | 58,781 | | |
| 8,000 s | | | 85,223 | 535 | | |
| 9,400 s | | | | 0 (routed at 9,335 s) | 124,724 | 48,603 |

Strict legalisation added 335,489 and 301,586 to the wire length of the
placer's solution on A1 and A2, and 233,440, 217,253, 283,019 and 239,185
on B1 to B4. The reset rule costs 292 LUT4. We read the faster routing as
the effect of the rule, since it held on both seeds with the same flow, but
two seeds a netlist do not rule out chance, and B1 still stalled.

## Routed figures

From `flow/timing_report.py --record` and `flow/sdf_timing.py` on B2
against the best routed runs of round 8 (`runs/closure-8.md`):

| Figure | 4424d50 seed 1 | 1cd86d5 seed 2, regions | b0473e5 seed 2 |
|---|---|---|---|
| `core_clk` estimate after placement | 55.67 MHz | 68.11 MHz | 77.48 MHz |
| Routed `core_clk` (target 120 MHz) | 84.69 MHz | 97.53 MHz | 109.34 MHz |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc` | 102.69, 149.14, 236.41 MHz | 98.18, 158.76, 254.13 MHz | 97.28, 144.18, 193.69 MHz |
| Failing `core_clk` endpoints (SDF check) | 287 | 131 | 22 |
| Divider phase sample, path against bound | 2.746 / 0.948 ns | 0.967 / 1.416 ns, met | 3.810 / 1.177 ns |
| Worst hold slack, violations | 0.359 ns, 0 | 0.317 ns, 0 | 0.317 ns, 0 |
| Router time | 6,029 s | 13,304 s | 9,335 s |
| TRELLIS_COMB / flip-flops (placer) | 54,485 / 49,761 | 53,354 / 49,323 | 59,260 / 52,956 |
| DP16KD / MULT18X18D | 151 / 113 | 151 / 113 | 151 / 113 |

    core_clk worst setup: -0.813 ns, u_core.g_sl[0].u_sl_rx.unclean_count_TRELLIS_FF_Q_3/Q -> u_core.g_slot[0].u_preprocessor.unclean_acc_TRELLIS_FF_Q/M, 16 pins
    core_clk worst hold: 0.317 ns, u_core.g_sl[0].u_hit_memory.read_addr_TRELLIS_FF_Q/Q -> u_core.g_sl[0].u_hit_memory.g_memory[0].store.0.0/ADB11, 2 pins
    sdf_timing: divider phase sample marker_toggle_TRELLIS_FF_Q/Q -> marker_fall_TRELLIS_FF_Q/M: 3.810 ns against 1.177 ns

The 22 failing endpoints fall in five groups:

| Launch | Capture | Endpoints | Worst slack (ns) | Path |
|---|---|---|---|---|
| links | preprocessors | 4 | -0.813 | `unclean_count` compared with zero in the receiver, then the nine-way `link_clean` select into `unclean_acc` |
| preprocessors 0 and 1 | engines 0 and 1 | 11 | -0.337 | `eng_start` into every lane's operand selects through `phase_hot_next` |
| control | hit memory 1 | 1 | -0.184 | `quadrant` register into the `half_end` decode |
| hit memory 2 | preprocessor 0 | 1 | -0.166 | `answer_ready` into `answer_missing` |
| hit memory 3 | hit memory 3 | 7 | -0.087 | `h2_addr` compare into `write_addr` |

The picture `closure-10.png` (replaced by `closure-11.png` of closure run
11) showed the placement of B2, one colour a unit. The receivers sit at the left and
the preprocessors at the lower right, so the first group crosses the whole
die.

## Divider phase sample

Every other crossing of B2 is classed and within its bound (1,039 rows).
The divider phase sample is not: `marker_fall`, the one flop of the card on
the falling edge of `core_clk`, was placed at X64/Y24, while
`marker_toggle` and `marker_rise` sit at X3/Y11 and X4/Y11 beside PLL A.
A logic tile takes one clock and one clock polarity, so this flop needs a
tile of its own, and the legaliser found none near its solved place. The
same cause fits the 4424d50 miss of round 8. Placing the three flops by
hand kept the static placer's legalisation from ending in round 8, so the
fix has to come from the design: sample a second PLL A output, a
half `core` period later than the marker, on the rising edge instead of
the falling one, so that no flop of the check needs an inverted clock. This
is not done.

## Not run

- No run of the round meets `core_clk`, so `make bit` was not run, and the
  seed rule of the sign-off (committed seed and one of three others) is
  not met. Seeds 1, 3 and 4 of b0473e5 have no routed figure.
- A1 and A2 were stopped to give the b0473e5 runs the machine, so b76ba93
  has no routed figure, and the comparison above rests on routing speed
  and one routed run.

## Changes after the routed netlist

These commits answer the failing groups of B2. None of them has been placed
or routed on the card, because one routing takes about 2.5 hours.

| Commit | Change | Group |
|---|---|---|
| a85d308 | `link_clean` registered from the unclean counter's next value in the receiver | links into preprocessors, 4 endpoints |
| 83eec1d | seven start flops in each preprocessor, one a lane group of the engine | `eng_start` into the lanes, 11 endpoints |
| 84b434f | `quadrant` into a local flop in each hit memory | control into hit memory, 1 endpoint |
| 5b229f8 | replica vectors split into one flop a bit before synthesis | all units |

Each keeps every output identical cycle for cycle. The short set passed
bit for bit after each (24 passed, `tb_drift` listed), and each changed
unit meets 160 MHz out of context (`runs/link-ooc.md`,
`runs/engine-operands.md`, `runs/hitmem-ooc.md`).

5b229f8 comes from a finding on the way: Yosys merged the bits of a
multi-bit flop that share one D input, so the engines' replica vectors of
one decode (`hold_load_replica`, `acc_last_replica`,
`chain_refill_replica`, `out_load_replica`) each drove all their loads from
one flop at b0473e5, in the card and in the engine's out-of-context runs
alike. The flow now splits every replica flop into one cell a bit. With all four
commits the card synthesizes to 52,588 `TRELLIS_COMB` and 53,077
flip-flops at 5b229f8, against 52,365 and 52,956 at b0473e5.

Two groups stay open: the hit memory's answer into the preprocessors'
`answer_missing` (-0.166 ns), which must fall in the first cycle of a
datapath reset and so needs a reset copy one stage earlier from the core,
and the pending-hit compare inside the hit memory (-0.087 ns), whose fix
cost about 1,100 LUT4 and was left out.

The netlist of 5b229f8 was placed without routing on seeds 1 and 2
(`--no-route`, static placer) to see that it still legalises: estimates
77.61 and 56.36 MHz, strict legalisation adding 244,035 and 269,429 to the
wire length, 741 and 791 s of placement. The seed spread is again larger
than any difference to b0473e5 (67.49 and 77.48 MHz).

## Next attempt

- Route HEAD first, at the start of the round, on two seeds side by side,
  and see which of the five groups are gone.
- The divider phase sample on the rising edge from a second marker output,
  as above.
- The remaining two groups, if they still fail after the changes above.
