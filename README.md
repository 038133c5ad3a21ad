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
| `flow/` | Synthesis script, timing report parser, routed hold and crossing check (`sdf_timing.py`), floorplan table, lint waivers, placement proof of the pins |
| `model/` | Bit-exact Python model and case writer (`ztrig`) |
| `host/` | Host software of the card (`ztcard`): register protocol over UDP, weight loading, readout, histograms, MDIO, command line |
| `tests/` | Top-level testbench (`tb/`), unit tests (`unit/`), cases (`cases/`), planted faults (`mutants.tsv`) |
| `tools/` | Checks, generators, the top-level testbench runner, the placement picture and the unit resource table |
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
| `make tb-long` | `tools/run_tb.py --all-long`, the long cases of a release |
| `make synth` | `flow/synth.ys`, netlist in `build/top/zt_card.json` |
| `make pack` | nextpnr `--pack-only`: I/O on the frozen pins and the clock primitives legalized |
| `make mutants` | The planted faults of `tests/mutants.tsv`, see below |
| `make pnr SEED=n` | Place and route, fails when any clock misses its constraint |
| `make pnr-record SEED=n` | Figures of the last run of that seed, failed or not |
| `make bit` | `pnr` unless a run of the same netlist met timing, then ecppack |
| `make seeds` | `pnr` on seeds 1 to 4 (seed 1 is the committed seed) |
| `make pinproof` | Placement proof of the pin file |
| `make hold SEED=n` | Hold, setup cross-check and every clock crossing from the routed SDF of that seed (`flow/sdf_timing.py`) |
| `make full` | Everything a release needs: `ci`, `tb-long`, `seeds`, `hold`, `bit` |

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

The top-level testbench reaches the card only through its pins. The link
streams come from the model, a behavioural RGMII PHY with its own drifting
125 MHz oscillator carries every register access as Ethernet frames, and an
MDIO PHY model, a SPI flash model and an LED recorder sit on their pins. The
host runs in Python on the host package `ztcard` over a DPI-C bridge, so
every case exercises the host software (verification chapter). The forced
register port survives only as the debug option `--debug-force-port`, which
no listed case uses. `make tb-long` runs the long set that a release adds,
with the same known-miss rule as the short set.

## Status

Each figure names the commit it was measured on and the record that holds
it.

| Item | Status | Figure or reason |
|---|---|---|
| Pin file, every port with pin and I/O standard | met | frozen in ac41e54, `check_pins` passes, placement proof routed and packed (`runs/top-pin-proof.md`) |
| Edge clocks of both sides from one PLL | met | one ECLKSYNCB a side, ECLKBRIDGECS to the right (`runs/top-pin-proof.md`) |
| Core clock phase fixed against the reference | met in simulation | both CLKDIVF phases give the same grid and latency (`tb_clkdiv_phase`, `tb_grid`) |
| Main path end to end against the model, through the card's pins only | met in simulation | short set at dc24750: 22 runs passed bit for bit, 0 failed, with `tb_drift` and `tb_drift_slow` failing as listed (`build/ci/tb-short.log` of the CI run) |
| 20 M tracks/s at fixed latency, with readout and a shadow load | met in simulation | `tb_fullload_daq` at 533cb69: 2,000 windows, 8,000 tracks (20.00 M/s), 7,990 valid and bit-exact, 114.02 cycles pin to pin in all 5,800 frames, 27 of 27 readout records, 2,730 shadow words loaded during the run (`runs/tb-fullload.md`); the same case passes with every record compared at adc09de (long set, 8 passed, `tb_eth_rx_cut` and `tb_review_reply_store` failing as listed) |
| Latency under 1 us (119 cycles) | met in simulation | 114 cycles (`LATENCY`, derived in the sizes chapter), 113.47 to 114.48 pin to pin over the short set at dc24750, 950.1 ns at full load |
| Fixed-point z within 5% of float | met | ratio 1.000 in all 20 sectors, z 13.19 cm, theta 9.40 degrees on 100,000 held-out tracks at 45e378e (`runs/model-resolution.md`) |
| Host software | met | `ztcard` package and command line, 89 unit tests over the loopback address, 82 planted faults caught (`doc/host.rst`); every top-level case runs on it |
| Ethernet, DAQ records, z histograms, counter reset | met in simulation | `tb_daq`, `tb_counter_reset` (short set), `tb_daq_burst`, `tb_counter_reset_lost`, `tb_fullload_daq`, `tb_slow_readout` (long set) compare every record and all 1,280 bins with the model (`runs/tb-daq.md`) |
| Weight load during a run, corrupted set refused | met in simulation | `tb_weight_switch` switches exactly at the run boundary, bit-exact before and after, with the 21 set CRCs checked; `tb_weight_corrupt` is refused by the set check of the weight loader (design change D-11) and the old weights stay exact, at bca70e4 (`runs/tb-weights.md`) |
| Flash fallback, MDIO, LEDs, resets of each domain, host-side errors | met in simulation except one fault | `tb_host_errors`, `tb_eth_resets` (short set), `tb_flash`, `tb_flash_bad_crc`, `tb_led_blink` pass; `tb_eth_rx_cut` fails as listed (`runs/tb-card-units.md`) |
| Drifting clocks | partly met | the RGMII PHY model drifts in every case; the lanes track a wander up to 62 ppm (2D, timing) and 25 ppm (superlayer) in the link unit tests, but `tb_drift` asks 115 to 284 ppm and stays a listed miss (`runs/link-drift.md`) |
| `core_clk` 120 MHz | not met | best routed 87.26 MHz at 1cd86d5 seed 1, 163 failing endpoints (`runs/closure-7.md`); 65.72 MHz at 89173ae seed 2 (`runs/closure-6.md`); 66.07 MHz at 775b5e2 (`runs/closure-5.md`) |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc`, `marker_clk` | met at 1cd86d5 | 107.24, 157.13, 232.77 and 1155 MHz, seed 1 (`runs/closure-7.md`) |
| Hold and routed crossing delays | hold met, one crossing bound missed | `make hold` (`flow/sdf_timing.py`, seen to fail on planted violations in `tests/unit/flow`) on 1cd86d5 seed 1: no hold violation in any clock, worst 0.317 ns; every crossing classed and within its bound except the divider phase sample, 1.598 ns against 0.845 ns (`runs/closure-7.md`), as in run 6 |
| Four seeds, bitstream | not run | seed 1 of 1cd86d5 routed, seed 2 and a region run did not finish in the round; no seed meets `core_clk`, so `make bit` refuses to pack |
| Resources | met for the card | 45,220 `TRELLIS_COMB`, 53,288 flip-flops, 151 DP16KD and 113 MULT18X18D in synthesis at 89173ae; 47,933 `TRELLIS_COMB` (0.7% above the about 47,600 of the requirements), 49,565 flip-flops, 151 DP16KD and 113 MULT18X18D at e92373a, each unit beside the requirements' estimate in the sizes chapter |
| Independent review of the redesign | done | five findings R3-1 to R3-5 (review table); R3-1, R3-2, R3-4 and R3-5 fixed, R3-3 answered by a host rule with its case kept as a listed miss |
| Four-state run of a card case, netlist smoke test, line coverage | not run | `run_tb.py --icarus tests/cases/tb_short.json` (forced register port, because Icarus has no DPI-C) builds, but `vvp` stops with a segmentation fault while compiling the system tasks at adc09de, so no four-state card case has run; `tb_clocks` (`tests/unit/top`, in CI) runs the whole card in Icarus through start-up in both divider phases and checks that the flash, RGMII, PHY management, result lane and LED outputs are known. No netlist simulation and no coverage measurement were made |
| Planted faults | caught | M03 (clock constraint), M05 and M08 (DAQ ring), baseline green; rows that lost their line or did not build left the table, and two shown equivalent stayed until their lines went (`tests/mutants.tsv`, git history) |
| CI (`.ci/run`, empty `HOME`) | passes at d3fcc9a | 8 passed, 0 failed in 650 s on a clean clone, short set 22 runs passed with `tb_drift` and `tb_drift_slow` failing as listed (565 s at dc24750); the commit after it changes only this row |

## Known issues

- `core_clk` misses 120 MHz on the full card. The best routed figure is
  87.26 MHz at 1cd86d5 seed 1 (`runs/closure-7.md`), after every unit got
  its own phase and reset copies, the phase decodes, slip search, CRC
  compare, hit memory addresses and copy followers were registered, and
  the engines shed 5,000 flip-flops. The failing endpoints fell from 3,715
  (775b5e2) to 163. The worst paths are now a lane register of the link
  receivers whose clear crosses its spread tiles (10 ns of routing), the
  weight loader's `copy_word` into the hit memories and the track copy,
  and a few paths inside engines 2 and 3. The next attempt is listed in
  the record. Only one seed of that netlist routed, and the commits after
  it were not placed and routed.
- The card routes slowly and only with router1. Router2 stalls near 13,500
  overused wires, and the congestion sits in the engines (block RAM rows to
  multiplier rows), the hit memories and the query buses (`runs/closure-5.md`).
- `tb_drift` fails and is listed: the lanes follow a wander of at most half
  a tap a frame, four to eleven times slower than the case asks, and they
  do not wrap at the ends of the tap range (links chapter). `tb_drift_slow`
  wanders at 15 ppm, inside that rate, and still loses frames (498 of 795
  tracks present); it is listed too, and its cause was not traced.
- The divider phase sample from `marker_clk` into `core` misses its routed
  crossing bound in runs 6 and 7 (1.598 ns against 0.845 ns at 1cd86d5).
- The Icarus four-state run of a card case stops with a segmentation fault
  in `vvp`, and no netlist simulation or line coverage was made.
- `tb_eth_rx_cut` fails and is listed: after an `eth_rx` reset cuts a frame,
  the next good request is dropped and counted as a UDP checksum error,
  where the Ethernet chapter says a cut frame is dropped without a count.
- `tb_review_reply_store` fails and is listed in the long set: with two requests
  in flight and one reply lost, a third request evicts the lost reply and
  its retransmission runs again. The Ethernet chapter now requires a host
  to retransmit before it sends a new request, and the host package keeps
  one request in flight.
- The card uses 113 multipliers against the requirements' 112, because of
  the shared output stage of the design review (DR-01).
- The DAQ ring counts 10 schedule errors before window 0 in every case,
  which the DAQ chapter says never happens; the cause is not known.
- The `ctrl` reset alone is not tested at the top level (on the card it
  comes only with PLL B, which also resets both Ethernet domains), and the
  reset sweeps run without tracks.
- The model's absolute z resolution is 13.19 cm for single tracks, set by
  whole-segment stereo positions, 28.3 cm at four tracks a window and
  25.7 cm at full background. An input with the crossing fraction gave
  about 20% better z in a probe and needs a change of the track arithmetic.
- The VCCIO of banks 6 and 7 is not set by nextpnr, and whether the
  on-chip LVDS termination needs it was not checked (`runs/top-pin-proof.md`).
- The routed check reads global clock delays as 0 ps from nextpnr's SDF,
  so clock skew does not enter the hold figures (crossings chapter).

## Notes

The Python shim on the build machine needs `HOME`, so `.ci/run` uses the
first of `/usr/local/bin/python3` and `/usr/bin/python3` that imports NumPy.
The placement picture of a run record is made with `rsvg-convert` from the
Debian package librsvg2-bin.
