# Neural z-vertex trigger card

This is the FPGA image of one quadrant of the first-level z-vertex trigger of
a collider drift chamber. It runs on an LFE5U-85F, speed grade 8, CABGA381
(nextpnr-ecp5 `--85k --package CABGA381 --speed 8`), with a frozen board
pinout. For every 2D-finder track the card picks a sector, finds the fastest
hit of each of the nine superlayers in that sector's window, scales 18
inputs and runs an 18-30-2 tanh network in fixed point. z and theta leave on
the result link a fixed number of cycles after the track record arrived, in
track order and tagged with the event-window number. The method follows "A
z-Vertex Trigger for Belle II" (IEEE Trans. Nucl. Sci.).

All links are LVDS at 480 Mb/s a pair with 1:4 gearing on a 240 MHz edge
clock and a 120 MHz `core` clock, locked to a 60 MHz reference. Control and
readout use Gigabit Ethernet over RGMII.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog. `zt_card.sv` is the top level, `zt_core.sv` the datapath, one folder per unit, `stubs/` for units not built yet |
| `sim/ecp5/` | Behavioural models of the ECP5 primitives for simulation |
| `constraints/` | `pins.lpf` (frozen) and `timing.lpf` |
| `flow/` | Synthesis script, timing report parser, lint waivers, placement proof of the pins |
| `model/` | Bit-exact Python model and case writer |
| `tests/` | Top-level testbench (`tb/`), unit tests (`unit/`), cases (`cases/`) |
| `tools/` | Checks and generators |
| `doc/` | Formats, arithmetic, structure, pins, clocks, review, unit chapters |
| `runs/` | Records of the runs that decided something |

## Build and test

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack,
Verilator 5 and Icarus 13, all in `/usr/local/bin`, and Python 3 with NumPy.

    make ci

runs the CI set: the flow checks (frozen pin file, pins against the device
database, clock constraints against the clock plan), lint in Verilator and
Icarus, every `tests/unit/*/run.sh`, the placement proof of the pins, the
short top-level testbench runs, synthesis, packing and the planted faults. `.ci/run` runs the same targets
one at a time from an empty environment and ends with a line
`N passed, N failed`.

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` on `zt_card` with `flow/lint.vlt`, and Icarus elaboration |
| `make synth` | `flow/synth.ys`, netlist in `build/top/zt_card.json` |
| `make pack` | nextpnr `--pack-only`: I/O on the frozen pins and the clock primitives legalized |
| `make pnr SEED=n` | place and route, fails when any clock misses its constraint |
| `make pnr-record SEED=n` | figures of the last run of that seed, failed or not |
| `make bit` | `pnr`, then ecppack |
| `make seeds` | `pnr` on seeds 1 to 4 (seed 1 is the committed seed) |
| `make pinproof` | placement proof of the pin file |
| `make full` | everything a release needs: `ci`, `seeds`, `bit` |

No target uses `--timing-allow-fail`. nextpnr uses one core, so seeds can run
side by side. Set `TMPDIR=/tmp` when running Yosys by hand.

The host side of the register port is the instance `u_host` in `zt_card`
until the Ethernet unit exists. A testbench drives its outputs
`reg_req_valid`, `reg_req_write`, `reg_req_addr` and `reg_req_wdata` with
`force`, clocked by `u_host.clk` (`ctrl_clk`), and reads `reg_req_ready` and
`reg_rsp_*`. The clock plan describes it.

## Status

Place-and-route figures come from commit a22524a (`runs/top-second-pnr.md`), the
simulation figures from commit 57b77b6 (`runs/top-link-lock.md`).

| Item | Status | Figure or reason |
|---|---|---|
| Pin file, every port with pin and I/O standard | met | frozen in ac41e54, `check_pins` passes, placement proof routed and packed |
| Edge clocks of both sides from one PLL | met | one ECLKSYNCB a side, ECLKBRIDGECS to the right (`runs/top-pin-proof.md`) |
| Core clock phase fixed against the reference | met in simulation | both CLKDIVF phases align (`tests/unit/top`), grid at the same phase in both |
| All eleven links lock through the top level | met in simulation | by 82 us in the short case, both divider phases |
| Link receivers, grid | integrated | link unit |
| Hit memories, track slots, preprocessors, query slots, engines, output stage, formatter | integrated (0e2ed52), fails lint | the hit memory answers after 11 cycles and the preprocessor accepts 2 to 10 (`doc/spec/top.rst`) |
| Result frames at the pins | flowing in a scratch run | with the latency forced to 10: 381 present tracks received, frames carry the previous window's results |
| Latency under 1 us (119 cycles) | not met | 143.5 cycles pin to pin in the scratch run, the 2D latency buffer takes 42 of them |
| DAQ snapshot, Ethernet, flash controller, LED driver | open | stubs drive safe levels |
| Registers and weight loader | integrated | host port tied off in synthesis |
| `core_clk` 120 MHz | not met | 64.41 MHz with the whole datapath (scratch run of 0e2ed52, `runs/top-datapath-pnr.md`), worst path grid phase to formatter CRC; 111.01 MHz with links only (a22524a) |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc`, `marker_clk` | met | 318, 1271, 1412, 1155 MHz (little logic yet) |
| Hold | not checked | nextpnr-ecp5 reports setup only |
| Four seeds | not run | |
| Bitstream of the card | not packed | nextpnr stops on the missed clock |
| Top-level testbench | fails | not run on the committed integration; latency and window offset in the scratch run |
| Coverage, netlist smoke test, four-state run, rate runs | open | |
| Planted faults in CI | open | `tests/mutants.tsv` not committed yet, so `make mutants` fails |
| CI (`.ci/run`, empty `HOME`) | 6 passed, 2 failed at 5a05b5c | 12 min 23 s; `tb-short` failed without the formatter, `mutants` without its table. From 0e2ed52 on, `lint` also fails, on the preprocessor's check of the hit memory latency, which Verilator reports and Yosys and Icarus pass over |
| Resources (LUT, EBR, multipliers) | open | 30,233 LUT4, 114 EBR, 117 multipliers (plan 113) without DAQ and Ethernet, scratch run of 0e2ed52 |

## Notes

The Python shim on the build machine needs `HOME`, so `.ci/run` uses the
first of `/usr/local/bin/python3` and `/usr/bin/python3` that imports NumPy.
The placement picture of a run record is made with `rsvg-convert` from the
Debian package librsvg2-bin.
