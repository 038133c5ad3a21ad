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
| Ethernet unit, control unit with flash loader | integrated (05a62e8) | the testbench host replaces the Ethernet side at the register port, so no frame reaches the card in the top-level testbench |
| DAQ snapshot ring, z histograms | integrated (1d0f3b2) | readout into the Ethernet unit, histogram reads from the control unit, DAQ words crossing as bundles. No top-level case reads a record or a histogram yet |
| Short top-level testbench | fails | 15 passed, 1 failed at 560a99b (`runs/ci-card.md`): `tb_drift` mismatches, with only 9 of 773 expected tracks arriving present |
| Latency under 1 us (119 cycles) | met in simulation | 116.50 cycles from 2D start to result start in every short case, 115.47 to 116.45 pin to pin, the same in both divider phases (`tb-short` at 560a99b) |
| `core_clk` 120 MHz | not met | 68.42 MHz at b6b406e seed 1 with the Ethernet and control units (`runs/closure-2.md`), worst path from the grid phase through the preprocessors' phase offsets to the formatter. With the DAQ ring too (5d6e76d), placement estimates 44.07 (seed 1) and 52.52 MHz (seed 3) before routing (`runs/top-card-pnr.md`) |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc`, `marker_clk` | met at b6b406e | 102.59, 153.00, 255.89 and 1155 MHz, seed 1 (`runs/closure-2.md`) |
| Hold | no violation reported at b6b406e | seed 1 (`runs/closure-2.md`). `flow/timing_report.py` fails on nextpnr's hold report since 4a32319. Whether nextpnr checks hold before it stops on a missed clock was not checked |
| Four seeds | not run | seed 1 at b6b406e routed (`runs/closure-2.md`). Seeds 1 and 3 of 5d6e76d were stopped in the router for time (`runs/top-card-pnr.md`) |
| Bitstream of the card | not packed | nextpnr stops on the missed clock |
| Resources (LUT, EBR, multipliers) | met against the plan | 45,569 LUT4 (nextpnr total), 151 DP16KD and 113 MULT18X18D for the whole card at 5d6e76d (`runs/top-card-pnr.md`), against 47,600, 161 and 113 in the plan |
| Coverage, netlist smoke test, rate runs | open | |
| Four-state start-up | fails | the result lanes are unknown after the link reset ends with no input, in both divider phases at 560a99b (`tests/unit/top`) |
| Four-state run of the card in Icarus | fails to build | `tools/run_tb.py --icarus` forces `dut.u_registers`, which is no longer in `zt_card` |
| Planted faults | caught | M03 (`eclk_left` constraint), M05 (DAQ ring) and M07 (link receiver) caught at 560a99b, with the baseline passing the same checks (`runs/ci-card.md`). M01 and M02 left the table when their lines went, M04 and M06 did not build |
| CI (`.ci/run`, empty `HOME`) | 7 passed, 2 failed at 560a99b | 9 min 14 s on a clean export. `unit` fails on the result-lane check of the top tests, `tb-short` on `tb_drift` |

## Known issues

- `tb_drift` fails in the short set. Only 9 of its 773 expected tracks
  arrive present while the lanes drift. The cause lies in the link or
  datapath units and is being traced there.
- The formatter's result lanes are unknown in a four-state run after the
  link reset ends with no input, in both divider phases
  (`tests/unit/top`, `tb_clocks`). The unit test fails on it, and the
  planted-fault check leaves that one check out for this reason.
- `core_clk` misses 120 MHz on the full card, see the status table.
- The DAQ ring's `readout_reset` should be the write-side reset of the
  Ethernet unit's readout FIFO, which the unit does not bring out. The card
  gives it `eth_tx_reset` instead, which the ring synchronizes (clock plan,
  register port section).
- The Icarus four-state build of `tools/run_tb.py` still forces
  `dut.u_registers`. It must force the register port nets of `zt_card`
  (`dut`, clock `dut.ctrl_clk`) as the Verilator build does.
- Commit 37f5f75 does not lint, because its file list rule used a
  temporary name that changed between recipe lines. 9bded33 fixed it. The
  card did not lint between b8cc472, which gave `zt_core` its DAQ ports,
  and 1d0f3b2, which wired them.

## Notes

The Python shim on the build machine needs `HOME`, so `.ci/run` uses the
first of `/usr/local/bin/python3` and `/usr/bin/python3` that imports NumPy.
The placement picture of a run record is made with `rsvg-convert` from the
Debian package librsvg2-bin.
