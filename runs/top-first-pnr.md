# First place and route of the whole card

The card was synthesized and placed and routed once on the frozen pin file,
from a clean export of commit 0866c3a, with every clock constrained by
`constraints/timing.lpf`:

    make synth BUILD_DIR=<export>/build
    make pnr SEED=1 BUILD_DIR=<export>/build        # nextpnr --placer static --seed 1
    make pnr-record SEED=1 BUILD_DIR=<export>/build

At this commit the core holds the link receivers (nine superlayer, 2D and
timing), the event-window grid and the nine hit memories. Preprocessors,
engines, the output stage, the formatter and the DAQ snapshot did not exist
yet, so the result lanes send zeros. Synthesis removed the hit memories
because nothing queries them, and most of the register block because the
host port is tied off until the Ethernet unit exists. The figures below
therefore describe the links, the clocking and the resets, not the card.

Synthesis took 89 s (Yosys, one core). Place and route took 2 min 04 s
wall time and 534 MB. nextpnr stopped with an error because `core_clk`
missed its constraint:

    ERROR: Max frequency for clock        '$glbnet$core_clk': 68.01 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock        '$glbnet$ctrl_clk': 334.45 MHz (PASS at 50.00 MHz)
    Info: Promoted 'eclk_right' to bank 2 ECLK1.
    Info: Promoted 'eclk_left' to bank 7 ECLK0.
    Info: Promoted 'eclk_left' to bank 6 ECLK0.

## Clocks

| Clock | Constraint (MHz) | Achieved (MHz) | Slack (ns) |
|---|---|---|---|
| `core_clk` | 120 | 68.01 | -6.370 |
| `ctrl_clk` | 50 | 334.45 | 17.010 |
| `eth_tx_clk` | 125 | 1416 | 7.294 |
| `marker_clk` | 60 | 1155 | 15.800 |
| `rgmii_rxc` | 125 | 1416 | 7.294 |

`eth_tx_clk` and `rgmii_rxc` only clock reset synchronizers so far. The
edge clocks and `ref_clk` clock no fabric register and have no figure.
Hold is not analysed by nextpnr-ecp5. The sampling paths of the divider
phase check were routed at 0.77 ns (marker to rising core edge) and 0.94 ns
(to falling core edge), inside the 2.08 ns window, but the skew between the
two clock trees is not part of these figures.

## Worst path

The worst `core_clk` path, 14.70 ns over 67 steps, runs inside the 2D-finder
link's lane deskew: from a lane position register
(`u_core.u_trk_rx.link.lanes[0].lane.pos`) through the carry chains of the
skew comparison (`rtl/link/zt_link_rx.sv` lines 77 to 80) to the reset input
of `skew_bad`. It belongs to the link unit, which has to close it at
160 MHz out of context before the full card can meet 120 MHz.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 7,353 | 83,640 |
| FF | 2,912 | 83,640 |
| DP16KD | 0 | 208 |
| MULT18X18D | 0 | 156 |
| EHXPLLL | 2 | 4 |
| I/O | 52 | 365 |
| IOLOGIC | 28 | 224 |
| DCCA | 2 | 56 |
| ECLKSYNCB, ECLKBRIDGECS, CLKDIVF | 2, 1, 1 | 10, 2, 4 |

Of the synthesized cells, `u_core` holds 4,503 LUT4, 858 CCU2C and 2,804
FFs. The link logic was placed near the left banks and the result lanes on
the right. The picture of this run was dropped when the whole card's
placement of that run replaced it, and the closure run 7 picture replaced that one, as the closure run 8 picture replaced it and the closure run 10 picture (`runs/closure-10.png`) that one.

## Result and what was not run

| | Before | This run |
|---|---|---|
| Units in the netlist | none | links, grid, hit memories (removed, unread), registers (mostly removed) |
| `core_clk` | not run | 68.01 MHz of 120 MHz, missed |
| Other clocks | not run | met |
| Bitstream | not run | not packed, nextpnr stopped on the missed clock |

Only seed 1 was run. Hold, the three other seeds, the bitstream and any
timing of the datapath units were not checked.
