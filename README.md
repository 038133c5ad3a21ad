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
| `rtl/` | SystemVerilog. `zt_card.sv` is the top level, `zt_core.sv` the datapath, one folder per unit, `stubs/` for the LED driver |
| `sim/ecp5/` | Behavioural models of the ECP5 primitives for simulation |
| `constraints/` | `pins.lpf` (frozen) and `timing.lpf` |
| `flow/` | Synthesis script, timing report parser, lint waivers, placement proof of the pins |
| `model/` | Bit-exact Python model and case writer |
| `tests/` | Top-level testbench (`tb/`), unit tests (`unit/`), cases (`cases/`), planted faults (`mutants.tsv`) |
| `tools/` | Checks and generators |
| `doc/` | Formats, arithmetic, structure, pins, clocks, review, unit chapters |
| `runs/` | Records of the runs that decided something |

## Build and test

The tools are Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack,
Verilator 5 and Icarus 13, all in `/usr/local/bin`, and Python 3 with NumPy.
CI is run from the top of a checkout with

    env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run

It runs the targets below in four lanes side by side (synthesis and then
packing, the flow checks with lint, the pin proof and the unit tests, the
short testbench, and the planted faults), keeps one log a step under
`build/ci/`, prints the last lines of every failed step and ends with the
line `N passed, N failed`. `make ci` runs the same targets one after
another.

| Target | What it does |
|---|---|
| `make check-flow` | Frozen pin file, pins against the device database, clock constraints against the clock plan |
| `make lint` | Verilator `-Wall` on `zt_card` with `flow/lint.vlt`, and elaboration in Icarus and Yosys |
| `make unit` | Every `tests/unit/*/run.sh` and the model's Python tests, five at a time (`make unit-<name>` runs one) |
| `make tb-short` | `tools/run_tb.py --all-short`, the short top-level testbench set |
| `make synth` | `flow/synth.ys`, netlist in `build/top/zt_card.json` |
| `make pack` | nextpnr `--pack-only`: I/O on the frozen pins and the clock primitives legalized |
| `make mutants` | The planted faults of `tests/mutants.tsv`, see below |
| `make pnr SEED=n` | Place and route, fails when any clock misses its constraint |
| `make pnr-record SEED=n` | Figures of the last run of that seed, failed or not |
| `make bit` | `pnr`, then ecppack |
| `make seeds` | `pnr` on seeds 1 to 4 (seed 1 is the committed seed) |
| `make pinproof` | Placement proof of the pin file |
| `make full` | Everything a release needs: `ci`, `seeds`, `bit` |

No target uses `--timing-allow-fail`. nextpnr uses one core, so seeds can run
side by side. Set `TMPDIR=/tmp` when running Yosys by hand.

The planted faults are drawn by `tools/mutants.py draw` from a fixed list
of operators into `tests/mutants.tsv`, which is committed before a run.
`make mutants` builds each faulty copy with `make mutant-build` (lint) and
runs `make mutant-check` on it, which is the flow checks and the unit tests
of the faulty file's unit. It first runs the same checks on the unmodified
copy and fails if they do not pass there. The short testbench is not part
of the check while it fails on the card. A row leaves the table only when
it does not build or its line is gone, and a fault shown to be equivalent
stays with the argument in its note.

The testbench takes over the host at the register port between the
Ethernet unit and the control unit. It forces the nets `reg_req_valid`,
`reg_req_write`, `reg_req_addr` and `reg_req_wdata` of `zt_card`, clocked
by `ctrl_clk`, and reads `reg_req_ready` and `reg_rsp_*`. The clock plan
describes it.

## Status

Each figure names the commit it was measured on and the record or log
that holds it.

| Item | Status | Figure or reason |
|---|---|---|
| Pin file, every port with pin and I/O standard | met | frozen in ac41e54, `check_pins` passes, placement proof routed and packed |
| Edge clocks of both sides from one PLL | met | one ECLKSYNCB a side, ECLKBRIDGECS to the right (`runs/top-pin-proof.md`) |
| Core clock phase fixed against the reference | met in simulation | both CLKDIVF phases align (`tests/unit/top`), grid phase checked against the reference tick (`tb_grid`, 5199c38) |
| All eleven links lock through the top level | met in simulation | by 82 us in the short case, both divider phases (`runs/top-link-lock.md`) |
| Ethernet unit, control unit with flash loader | integrated (05a62e8) | the testbench host replaces the Ethernet side at the register port, so no frame is sent to the card at the top level |
| DAQ snapshot ring, z histograms | open | not yet at the boundary of `zt_core`. The readout port has no writer, the DAQ status words read zero and histogram reads answer status 3 |
| Short top-level testbench | fails | all 15 cases fail at 9bded33 (`runs/ci-card.md`), and only the latency group of the two divider phases passes. No track leaves valid, and the latency differs from the stated 104 cycles |
| Latency under 1 us (119 cycles) | not met | 119.50 cycles from 2D start to result start, 119.35 pin to pin, in `tb_short` at 9bded33 |
| `core_clk` 120 MHz | not met | 64.41 MHz in the last full run (scratch copy of 0e2ed52, `runs/top-datapath-pnr.md`), before the Ethernet and control units were wired |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc`, `marker_clk` | met in that run | 257, 1271, 1406, 1155 MHz, with little logic on the Ethernet clocks then |
| Hold | not checked | nextpnr-ecp5 reports setup only |
| Four seeds | not run | seed 1 only |
| Bitstream of the card | not packed | nextpnr stops on the missed clock |
| Resources (LUT, EBR, multipliers) | open | 43,654 LUT4, 137 EBR, 121 multipliers (plan 113) with Ethernet and control but without the DAQ ring, placement of 05a62e8 |
| Coverage, netlist smoke test, rate runs | open | |
| Four-state run of the card in Icarus | fails to build | `tools/run_tb.py --icarus` forces `dut.u_registers`, which no longer exists in `zt_card` |
| Planted faults | caught | M01 and M03 caught at 9bded33. M02 (grid) was missed there by the unit tests and is caught by `tb_grid` at 5199c38 (`runs/ci-card.md`) |
| CI (`.ci/run`, empty `HOME`) | 6 passed, 3 failed at 9bded33 | 24 min 12 s. `tb-short` fails on the card, `unit` on the second divider phase's four-state check, `mutants` on M02 |

## Known issues

- No track leaves the card valid in the short testbench, so the exact
  comparison of results fails in every case but one. The cause lies in
  the datapath and is being worked on in `zt_core`.
- The latency measured in the testbench is 119.5 cycles against at most
  119 and against the 104 that the interface specification states.
- The formatter's result lanes are unknown in a four-state run after the
  link reset ends with no input, with the second divider phase
  (`tests/unit/top`, `tb_clocks clkdivf_phase=1`). The unit test fails on
  it, and the planted-fault check leaves that phase out for this reason.
- `core_clk` misses 120 MHz on the full card, see the status table.
- The DAQ readout crossing is not wired, because the ring is not yet at the
  core boundary. When it is, the ring's `readout_reset` must come from the
  write-side reset of the Ethernet unit's readout FIFO, which the unit does
  not bring out. `eth_tx_reset` can stand in for it, because the ring
  synchronizes it and the FIFO holds `readout_ready` low meanwhile.
- The Icarus four-state build of `tools/run_tb.py` still forces
  `dut.u_registers`. It must force the register port nets of `zt_card`
  (`dut`, clock `dut.ctrl_clk`) as the Verilator build does.
- Commit 37f5f75 does not lint, because its file list rule used a
  temporary name that changed between recipe lines. 9bded33 fixed it.

## Notes

The Python shim on the build machine needs `HOME`, so `.ci/run` uses the
first of `/usr/local/bin/python3` and `/usr/bin/python3` that imports NumPy.
The placement picture of a run record is made with `rsvg-convert` from the
Debian package librsvg2-bin.
