# Closure run 4: the card at c7bfc67, not finished

Commit c7bfc67 carries the link change of run 2 (registered register words
in front of the grid candidate, the frame spans and the slot bounds) and
everything the other units had committed by then. We started seed 1 with the
same options as the `pnr` target plus an SDF file:

    git archive c7bfc67 | tar -x -C build/closure/hc7bfc67
    make synth BUILD_DIR=<export>/out
    nextpnr-ecp5 <the pnr target's options> --seed 1 --sdf <export>/out/top/seed1/zt_card.sdf

Synthesis took 7 min 39 s. Placement finished after about 24 minutes, and
routing was still at 222,757 of its arcs when we had to stop, so this run has
no routed figures and no critical path. The post-placement estimate, which
in runs 1 to 3 came out 14 to 22 MHz below the routed figure, was:

    Info: Max frequency for clock                '$glbnet$core_clk': 51.99 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock                '$glbnet$ctrl_clk': 73.76 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock              '$glbnet$eth_tx_clk': 131.35 MHz (PASS at 125.00 MHz)

| Resource | Run 2 (b6b406e) | This run |
|---|---|---|
| LUT4 (nextpnr total) | 43,062 | 45,686 |
| Flip-flops | 48,383 | 51,482 |
| DP16KD | 137 | 151 |
| MULT18X18D | 113 | 113 |
| EHXPLLL | 2 | 2 |
| I/O | 52 | 52 |

| Estimate after placement | Run 2 | This run |
|---|---|---|
| `core_clk` | 47.86 MHz | 51.99 MHz |

The estimates are not a result, and the effect of the link change on the
routed card is unmeasured. The next full run at a commit with this change
decides it.

## The changed receivers out of context

The three link modules that c7bfc67 changed were placed alone at 160 MHz,
seed 1, with the commands of the link unit's out-of-context record. All
three keep their margin. The grid figure drops because the path from the
registered centring offset through the candidate chains is now a timed
register path, which it never was while the offset came from an input port.

| Module | 1bee48b (link record) | c7bfc67 |
|---|---|---|
| `zt_grid` | 247.9 MHz | 184.33 MHz |
| `zt_trk_rx` | 173.0 MHz | 177.15 MHz |
| `zt_timing_rx` | 167.2 MHz | 185.22 MHz |
