# Closure run 6: the card with per-unit phase and reset copies

This round removed the causes that runs 2 to 5 named. Every unit takes its
grid phase from its own `zt_phase_follow` and its resets from `zt_replica`
copies (bc6825d), the track path registers its phase decodes and gives each
preprocessor its own parameter copy (2957aec to 35d9a46, 6d1551e), the link
receivers register the slip search, the CRC compare and the 2D timing check
(9c8bcdf), the hit memory drives every block RAM pin from a flop (0169060),
and each engine keeps its own copy follower (5bb2107). None of them moved a
schedule, and the engine gave back two cycles (LATENCY 114, 8944f48). Each
changed unit meets 160 MHz out of context (track, link, engine, hit memory
and DAQ records).

All runs used the options of the `pnr` target (static placer, router1, no
allow-fail option) unless stated, with `--sdf` and `--write` so that
`flow/sdf_timing.py` could time every endpoint.

| Run | Netlist | Result |
|---|---|---|
| Seed 1 | 89173ae | stopped in the router after 57 min, 159,211 arcs left (machine load about 20) |
| Seed 2 | 89173ae | routed in 6,908 s, `core_clk` 65.72 MHz, all other clocks met |
| Seed 1 with engine bands (`floorplan_try1.py`) | 89173ae | the static placer did not legalise, overlap stuck at 9.4% (COMB) and 10.0% (FF) after 529 iterations, stopped after 85 min |
| Seeds 1 and 2 | 7a7e50d | estimates 36.64 and 38.33 MHz after placement, stopped in the router to free cores |
| Seeds 1 and 2, and seed 1 with the links and formatter regions | 1cd86d5 | see the end of this record |

    ERROR: Max frequency for clock                '$glbnet$core_clk': 65.72 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock                '$glbnet$ctrl_clk': 107.89 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock              '$glbnet$eth_tx_clk': 160.59 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 245.52 MHz (PASS at 125.00 MHz)

| Figure | Run 5, 775b5e2 (router1, not timing-driven) | This run, 89173ae seed 2 |
|---|---|---|
| `core_clk` (target 120 MHz) | 66.07 MHz | 65.72 MHz |
| `ctrl_clk` (50) | 102.82 MHz | 107.89 MHz |
| `eth_tx_clk` (125) | 144.82 MHz | 160.59 MHz |
| `rgmii_rxc` (125) | 238.61 MHz | 245.52 MHz |
| Failing `core_clk` endpoints | 3,715 (SDF check) | 622 |
| Worst hold slack | 0.359 ns, none failing | 0.317 ns, none failing |
| TRELLIS_COMB / flip-flops (placer) | 50,272 / 51,490 | 50,863 / 53,288 |
| DP16KD / MULT18X18D | 151 / 113 | 151 / 113 |

The failing endpoints fell from 3,715 to 622, but the worst path did not
move. `make hold`'s check (`sdf_timing.py --failing`) groups them by the
units of both ends:

| Launch unit | Capture unit | Endpoints | Worst slack (ns) |
|---|---|---|---|
| links | links | 107 | -6.883 |
| control | hit memories | 72 | -4.057 |
| zt_core copies | links | 42 | -4.013 |
| engine 3 | engine 3 | 40 | -2.652 |
| zt_core copies | hit memories | 86 | -2.077 |
| hit memories | hit memories | 97 | -2.077 |
| zt_core copies | DAQ ring | 75 | -1.865 |
| output stage and formatter | output stage and formatter | 58 | -1.682 |

The worst path is two LUTs inside one lane of superlayer receiver 4, from
`candidate` through `acquired` and `take` back into the enable of
`candidate`, with 14.15 of its 15.22 ns in routing. The picture shows why:
the link receivers (blue) are spread along the whole left half of the die
and through the hit memories, so the enable of one lane's 32-bit register
crosses the die. The second group is the weight loader's `copy_word`
driving the hit memories' `max_drift` tables straight from the control
unit. The third is the datapath reset copies of `zt_core` reaching their
units through about 4 ns of routing, because a copy sits where its many
loads pull it, not next to the unit.

The routed crossing check passed every class except one: the divider phase
sample from `marker_clk` into `core` took 2.022 ns against the 1.181 ns its
bound allows (crossings chapter). In run 5 it had a margin of 0.359 ns.

## What the next attempt changes

- Links and formatter in regions: the links in X2 to X40 and the output
  stage and formatter in X84 to X124, Y2 to Y60 (`floorplan_lite.py` of the
  1cd86d5 run). The engine bands of `floorplan_try1.py` were too tight for
  the static placer.
- One registered copy of `copy_word` per hit memory, as the engines have.
- The lane's `take` enable registered a cycle ahead, and the datapath reset
  copies one stage deeper with the last stage inside each unit.
- The divider phase sample placed next to its IOLOGIC, or its bound derived
  again from the pin delays.
- The engine routing work of 1cd86d5 (5,000 fewer flip-flops, four engines
  routing 39% faster out of context) is in the next netlist.

## Not checked

Seed 1 of 89173ae never finished routing, so only one seed of this netlist
has figures, and no bitstream was packed. The placement picture of this
run was replaced by the one of closure run 7, which shows the same spread.
