# Place and route of the card with the whole datapath

With the track path, engines, output stage and formatter integrated
(commit 0e2ed52) Verilator refuses the card, because the hit memory
answers 11 cycles after a query and the preprocessor accepts at most 10.
To see what the whole datapath takes on the device, we ran a scratch copy
of 0e2ed52 in which `zt_core` passes `HITMEM_LATENCY(10)` to the
preprocessors. The answers then reach them one cycle late, so the run says
nothing about function, only about size and timing.

    sed -i 's/.HITMEM_LATENCY(zt_hitmem_pkg::HITMEM_LATENCY)/.HITMEM_LATENCY(10)/' rtl/zt_core.sv
    make synth BUILD_DIR=<copy>/build
    make pnr SEED=1 BUILD_DIR=<copy>/build
    python3 flow/timing_report.py --record <copy>/build/top/seed1/report.json <copy>/build/top/seed1/pnr.log

Synthesis took 7 min 01 s and 1.0 GB. Place and route took 49 min 24 s and
1.6 GB, most of it in the router. nextpnr stopped on `core_clk`:

    ERROR: Max frequency for clock        '$glbnet$core_clk': 64.41 MHz (FAIL at 120.00 MHz)
    Info:     Total LUT4s:     30233/83640    36%
    Info: 	          MULT18X18D:     117/    156    75%

## Clocks

| Clock | Constraint (MHz) | Achieved (MHz) | Slack (ns) |
|---|---|---|---|
| `core_clk` | 120 | 64.41 | -7.192 |
| `ctrl_clk` | 50 | 256.94 | 16.108 |
| `eth_tx_clk` | 125 | 1271 | 7.213 |
| `marker_clk` | 60 | 1155 | 15.800 |
| `rgmii_rxc` | 125 | 1406 | 7.289 |

The worst `core_clk` path, 15.53 ns over 39 steps, runs from the grid phase
register (`u_core.u_grid.grid_phase`) into the formatter's CRC-16 register
(`u_core.u_formatter.crc`), where the 64-bit CRC step and the phase decode
share one cycle. It belongs to the formatter. Hold was not analysed.

## Utilization

| Resource | Used | Available | Plan |
|---|---|---|---|
| LUT4 (logic, carry, RAM) | 30,233 | 83,640 | 47,600 |
| FF | 37,222 | 83,640 | |
| DP16KD | 114 | 208 | 161 |
| MULT18X18D | 117 | 156 | 113 |
| Distributed RAM slices | 83 | 10,455 | |
| PLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF | 2, 2, 1, 1 | 4, 10, 2, 4 | |

The register port is tied off until the Ethernet unit exists, and the
DAQ snapshot and Ethernet are not built, so the LUT and EBR figures leave
them out. The multiplier count is four above the plan's 113 and was not
traced to its units in this run.

## Result

| | Second run (a22524a) | This run (0e2ed52, scratch) |
|---|---|---|
| Units | links, grid | links, grid, hit memories, track path, engines, output stage, formatter |
| `core_clk` | 111.01 MHz | 64.41 MHz |
| LUT4, FF | 6,580, 2,931 | 30,233, 37,222 |
| DP16KD, MULT18X18D | 0, 0 | 114, 117 |
| Place and route time | 1 min 36 s | 49 min 24 s |

Only seed 1 was run. Hold, the bitstream and the committed netlist (which
does not elaborate) were not checked.
