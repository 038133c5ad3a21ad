# Full-size run of the wired card

This is the first place and route of the card with every unit in it: the
Ethernet unit, `zt_control` with the flash loader, and the DAQ ring and
z histograms inside `zt_core` (commit 1d0f3b2, run from a clean export of
5d6e76d). The closure runs use seeds 1 and 2 on their own snapshots, so we
took seed 3 beside our seed 1:

    git archive 5d6e76d | tar -x -C build/top/snap-5d6e76d
    make synth BUILD_DIR=<export>/build
    make pnr SEED=1 BUILD_DIR=<export>/build      # and SEED=3 beside it
    make pnr-record SEED=3 BUILD_DIR=<export>/build

Synthesis took 8 min 53 s on a loaded host. Placement took about 8 min a
seed (SA placement 505 s for seed 1 and 470 s for seed 3).

Routing of seed 3 did not finish in the time we had. We stopped it after
3,593 s in the router, when it was down to 348 overused wire uses and
spent about 100 s on every thousand iterations:

    Info:     509000 |   141818     355534 |  501   476 |       348|     115.19    3593.34|

So this record has no routed clock figures, worst paths or hold result.
The figures below come from the packer and the placer.

## Utilization

From the packer of both seeds, against the device and the plan.

| Resource | Used | Available | Plan |
|---|---|---|---|
| LUT4, nextpnr total | 45,569 | 83,640 | 47,600 |
| of which logic, carry, RAM, RAMW | 29,787, 14,090, 1,128, 564 | | |
| `TRELLIS_COMB` | 49,980 | 83,640 | |
| Flip-flops | 51,383 | 83,640 | |
| DP16KD | 151 | 208 | 161 |
| MULT18X18D | 113 | 156 | 113 |
| EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF | 2, 2, 1, 1 | 4, 10, 2, 4 | |
| I/O, IOLOGIC, SIOLOGIC | 52, 28, 11 | 365, 224, 141 | |

Against closure run 2 (b6b406e), which did not have the DAQ ring yet, the
card grew by 2,507 LUT4, 3,000 flip-flops and 14 DP16KD.

## Estimates after placement

nextpnr's estimate after placement, before routing:

| Clock | Target (MHz) | Seed 1 | Seed 3 |
|---|---|---|---|
| `core_clk` | 120 | 44.07 | 52.52 |
| `ctrl_clk` | 50 | 75.43 | 74.38 |
| `eth_tx_clk` | 125 | 137.97 | 123.32 |
| `rgmii_rxc` | 125 | 209.73 | 171.76 |
| `marker_clk` | 60 | 1739 | 1739 |

The picture of this run was replaced by the one of closure run 7, which colours each unit, then by the one of closure run 8 and that by the one of closure run 10 (`closure-10.png`). It showed the placed cells of seed 3 (made with
`make placement-png`). The logic fills the die evenly.

## Not finished or not checked

Seed 1 was stopped in the router after 1,448 s, at 184,847 overused wire
uses, and seed 3 as above, because neither would have finished in the
time left while the host carried the CI runs and the closure seeds. Seeds 2 and 4 were not run
here. The bitstream was not packed, because no run met `core_clk`. The
routed delays of the crossings were not read.
