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
| `rtl/` | SystemVerilog. `zt_card.sv` is the top level, `zt_core.sv` the datapath, one folder per unit |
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
The test command is

    make ci

It runs the steps below in four lanes side by side (synthesis and then
packing, the flow checks with lint, the pin proof and the unit tests, the
short testbench, and the planted faults), keeps one log a step under
`build/ci/`, prints the last lines of every failed step and ends with the
line `N passed, N failed`. `.ci/run` checks that the tools are installed,
installs the Debian packages it needs, and calls `make ci`. It passes with
an empty `HOME`:

    env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run

A testbench case listed in `tests/known_misses.tsv` still runs in the short
set, and its failure is printed with the listed reason. It does not fail
the step, but the step fails when a listed case passes, so the list has to
follow the card.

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
of the faulty file's unit, and for an RTL fault also the `tb_short` case of
the top-level testbench. It first runs the same checks on the unmodified
copy and fails if they do not pass there. A row leaves the table only when
it does not build or its line is gone, and a fault shown to be equivalent
stays with the argument in its note.

The testbench takes over the host at the register port between the
Ethernet unit and the control unit. It forces the nets `reg_req_valid`,
`reg_req_write`, `reg_req_addr` and `reg_req_wdata` of `zt_card`, clocked
by `ctrl_clk`, and reads `reg_req_ready` and `reg_rsp_*`. The clock plan
describes it.

## Status

Each figure names the commit it was measured on and the record that holds
it. The simulation and CI figures come from commits 470dfc3 to 3b588c3,
the full-size figures from the commits named in their rows.

| Item | Status | Figure or reason |
|---|---|---|
| Pin file, every port with pin and I/O standard | met | frozen in ac41e54, `check_pins` passes, placement proof routed and packed (`runs/top-pin-proof.md`) |
| Edge clocks of both sides from one PLL | met | one ECLKSYNCB a side, ECLKBRIDGECS to the right (`runs/top-pin-proof.md`) |
| Core clock phase fixed against the reference | met in simulation | both CLKDIVF phases give the same grid and latency (`tb_clkdiv_phase`, `tb_grid`) |
| Main path end to end against the model | met in simulation | short set 15 of 16 pass bit for bit at 3b588c3, `tb_drift` a listed known miss (`build/ci/tb-short.log` of the CI run, `runs/integration-2.md`, `runs/linkreset-1.md`) |
| 20 M tracks/s at fixed latency | met in simulation | 2,000 windows, 8,000 tracks, 7,994 valid and bit-exact, 116.28 cycles pin to pin in every frame at 470dfc3 (`runs/tb-fullload.md`) |
| Latency under 1 us (119 cycles) | met in simulation | 116 cycles (`LATENCY`), 115.47 to 116.45 pin to pin over the short set, 969 ns at full load |
| Fixed-point z within 5% of float | met | ratio 1.000 in all 20 sectors, z 13.19 cm, theta 9.40 degrees on 100,000 held-out tracks at 45e378e (`runs/model-resolution.md`) |
| Ethernet, control with flash loader, DAQ ring, z histograms | integrated | unit tests pass in CI. The top-level testbench drives the register port, so no RGMII frame, DAQ record or histogram is checked at the top level |
| `core_clk` 120 MHz | not met | 68.42 MHz at b6b406e seed 1 with the register port live (`runs/closure-2.md`), 100.43 MHz at 45e378e before it (`runs/closure-1.md`). Worst paths from the grid phase through the track path's phase decodes across the die |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc`, `marker_clk` | met at b6b406e | 102.59, 153.00, 255.89 and 1155 MHz, seed 1 (`runs/closure-2.md`) |
| Hold | not shown | no hold violation line in any routed log; `flow/timing_report.py` fails on one, but no routed run has been seen to print one |
| Four seeds, bitstream | not run | seed 1 only reached the end of routing; no card bitstream packed because `core_clk` fails |
| Resources against the plan | met for the card | 45,569 LUT4, 151 DP16KD, 113 MULT18X18D at 5d6e76d (`runs/top-card-pnr.md`) against 47,600, 161 and 113 |
| Resources against the unit budgets | not met for five units | see known issues |
| Four-state start-up of the card | met at 470dfc3 | `tests/unit/top`, `tb_clocks` in Icarus, both divider phases |
| Four-state run of a card case, netlist smoke test, line coverage | not run | the Icarus build of `tools/run_tb.py --icarus` elaborates at e441ddf; a case takes about 20 minutes there |
| Planted faults | caught | M03 (clock constraint), M05 (DAQ ring), M07 (link receiver), baseline green, at 3b588c3 |
| CI (`.ci/run`, empty `HOME`) | passes at 3b588c3 | 8 passed, 0 failed in 486 s on a clean clone, with `tb_drift` run and reported as its listed miss |

## Known issues

- `core_clk` misses 120 MHz on the full card (68.42 MHz). The fixes found
  are in the closure records: register the preprocessors' and the
  formatter's phase offsets from the next grid phase, compute the track
  copy's superlayer modulo a stage ahead, register the query slot decodes,
  and give the engines and receivers their own copies of the datapath and
  link resets. The superlayer receivers' slip search and CRC compare, the
  2D receiver's timing check and the hit memory's read address also fail
  at full size although they meet 160 MHz alone.
- `tb_drift` fails and is listed in `tests/known_misses.tsv`: the lane
  receivers do not track a drifting eye, so the 2D and timing lanes lose
  lock and rescan under slow phase wander.
- Unit LUT budgets of the requirements are exceeded: link receivers 10,856
  against 6,000, hit memories 10,496 against 8,100, control 4,017 against
  3,000 (histograms counted in the DAQ unit), Ethernet 3,086 against 2,500,
  formatter with output stage about 2,100 against 1,500. DAQ ring with
  histograms is 2,503 against 2,500. The card as a whole is inside the
  plan's total.
- The latency is 116 cycles against the plan's 104, which leaves 3 cycles
  under the limit for pipeline stages added at closure.
- The model's absolute z resolution is 13.19 cm for single tracks, set by
  whole-segment stereo positions. At four tracks a window it is 28.3 cm,
  because other tracks' hits win the fastest-hit search, and 25.7 cm at
  full background. An input with the crossing fraction gave about 20%
  better z in a probe and needs a change of the track arithmetic.
- The event-window counter reset of the timing link has no top-level test,
  because the model's case schema cannot send one. Timing-link loss is
  tested.
- The scrubber race and the DAQ overflow header are tested at unit level
  only.
- Routed crossing delays and hold are not measured on a full-size run.
- The VCCIO of banks 6 and 7 is not set by nextpnr, and whether the
  on-chip LVDS termination needs it was not checked (`runs/top-pin-proof.md`).
- The design changes listed in the review table since the plan have had no
  review pass of their own.
- Commit 37f5f75 does not lint, and the card did not lint between b8cc472
  and 1d0f3b2.

## Notes

The Python shim on the build machine needs `HOME`, so `.ci/run` uses the
first of `/usr/local/bin/python3` and `/usr/bin/python3` that imports NumPy.
The placement picture of a run record is made with `rsvg-convert` from the
Debian package librsvg2-bin.
