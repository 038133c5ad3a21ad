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

It runs the steps below in four lanes side by side (synthesis, packing and
the four-state run, the flow checks with lint, the pin proof and the unit
tests, the short testbench, and the planted faults), keeps one log a step under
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
| `make synth` | `flow/synth.py` (run by Yosys's Python interface), netlist in `build/top/zt_card.json` |
| `make check-marker` | The divider phase samplers on rising `core_clk` edges and both marker clocks from PLL A through a DCCA, in the synthesized netlist (`tools/check_marker.py`) |
| `make pack` | `check-marker`, then nextpnr `--pack-only`: I/O on the frozen pins and the clock primitives legalized |
| `make mutants` | The planted faults of `tests/mutants.tsv`, see below |
| `make pnr SEED=n` | Place and route, fails when any clock misses its constraint |
| `make pnr-record SEED=n` | Figures of the last run of that seed, failed or not |
| `make bit` | `pnr` unless a run of the same netlist met timing, then ecppack |
| `make seeds` | `pnr` on seeds 16, 4, 22 and 10 (seed 16 is the committed seed, the default `SEED` of every target) |
| `make pinproof` | Placement proof of the pin file |
| `make hold SEED=n` | Hold, setup cross-check and every clock crossing from the routed SDF of that seed (`flow/sdf_timing.py`) |
| `make four-state` | Icarus run of the card through reset and link lock, every output port and unit handshake checked for X or Z (`tools/four_state.py`, in CI) |
| `make coverage` | Line coverage of the RTL over the short set in Verilator, fails below 90% (`tools/coverage.py`) |
| `make netlist-smoke` | `tb_smoke` on the synthesized netlist, verdict compared with the RTL's (`tools/netlist_smoke.py`, about 75 minutes) |
| `make full` | Everything a release needs: `ci`, `tb-long`, `coverage`, `netlist-smoke`, `seeds`, `hold`, `bit` |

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
| Core clock phase fixed against the reference | met in simulation and in the routed delays | both CLKDIVF phases give the same grid and latency (`tb_clkdiv_phase`, `tb_grid`); since ba35996 the check samples two PLL A markers on the rising `core` edge, and `tests/unit/top/run.sh` aligns the card with both markers 1.5 ns early and late and with the toggles started out of step, and sees the alignment fail as it must with the markers 2.6 ns late; `make check-marker` fails on the netlist of b1b372d and passes on ba35996; both samples within their routed bound on the five routed seeds of ba35996 (hold row) |
| Main path end to end against the model, through the card's pins only | met in simulation | short set at 928a4c4: 24 runs passed bit for bit, 0 failed, with `tb_drift` failing as listed (`build/ci/tb-short.log` of the CI run) |
| 20 M tracks/s at fixed latency, with readout and a shadow load | met in simulation | `tb_fullload_daq` at 533cb69: 2,000 windows, 8,000 tracks (20.00 M/s), 7,990 valid and bit-exact, 114.02 cycles pin to pin in all 5,800 frames, 27 of 27 readout records, 2,730 shadow words loaded during the run (`runs/tb-fullload.md`); the long set at 2684d2b (the RTL of 928a4c4), with every record compared, passed 14 cases with `tb_review_reply_store` failing as listed, `tb_fullload_daq` again 7,990 of 8,000 valid at 114.02 cycles pin to pin |
| Latency under 1 us (119 cycles) | met in simulation | the 2D arrival age plus 109 to 110 cycles from the latest 2D lane, so the host must centre the grid to an age of 9 or less (sizes chapter); short set at ba35996: 113.02 to 113.81 cycles from the latest lane at age 4 (18 runs) and 112.86 at age 3 (`tb_late_2d`), 113.47 to 114.48 pin to pin as the testbench times it from the earliest lane; 950.1 ns at full load (533cb69); ages 2 and 5 to 9 not run |
| Fixed-point z within 5% of float | met | ratio 1.000 in all 20 sectors, z 13.19 cm, theta 9.40 degrees on 100,000 held-out tracks at 45e378e (`runs/model-resolution.md`) |
| Host software | met | `ztcard` package and command line, 89 unit tests over the loopback address, 82 planted faults caught (`doc/host.rst`); every top-level case runs on it |
| Ethernet, DAQ records, z histograms, counter reset | met in simulation | `tb_daq`, `tb_counter_reset`, `tb_daq_schedule` (short set), `tb_daq_burst`, `tb_counter_reset_lost`, `tb_fullload_daq`, `tb_slow_readout`, `tb_daq_lost`, `tb_daq_timing` (long set) compare every record and all 1,280 bins with the model (`runs/tb-daq.md`), and header bits 12 to 10 with the flags of the record's result words; `tb_daq_lost`, `tb_daq_timing`, `tb_daq_burst`, `tb_slow_readout` and `tb_counter_reset_lost` pass at d1cb066 and again at 1519d98 with the lost flag on the first accept taken after a loss and bit 10 from the timing link's window check; the DAQ ring counts no schedule error at start-up or after a datapath reset since 193367c (`runs/daq-schedule.md`) |
| Numbering through the start-up link reset, empty-slot set, IPv4 options, DAQ header bits 13 and 10, fallback weights after a link reset | met in simulation | fixed in 5f154f5 to 1def314, each with a test seen to fail on b675fb2: `tb_track_path` (records numbered on from the first one through every reset, empty slots fed with set 0), `tb_ethernet` (IHL 6 and 15 with the checksum right over IHL words counted as malformed, otherwise as a header checksum error), `tb_daq_ring`, `tb_daq_lost` and `tb_daq_timing` (bits 13 and 10), and the control unit's `tb_flash` (host arm taken after a link reset that follows the fallback commit) |
| Weight load during a run, corrupted set refused | met in simulation | `tb_weight_switch` switches exactly at the run boundary, bit-exact before and after, with the 21 set CRCs checked; `tb_weight_corrupt` is refused by the set check of the weight loader (design change D-11) and the old weights stay exact, at bca70e4 (`runs/tb-weights.md`) |
| Flash fallback, MDIO, LEDs, resets of each domain, host-side errors | met in simulation, `ctrl` reset alone not testable | `tb_host_errors`, `tb_eth_resets`, `tb_eth_rx_cut` (passes since a002162, `runs/ethernet-faults.md`), `tb_flash`, `tb_flash_bad_crc`, `tb_led_blink` pass, `tb_flash` and `tb_flash_bad_crc` again at d1cb066 and 1519d98; the control unit's `tb_flash` arms the fallback weights again after a link reset without a new store load; since 6e84554 the receive framer takes a preamble only after an idle cycle, so a frame cut by an `eth_rx` reset is skipped without a count (`tb_ethernet` step and `tb_rgmii_rx_reset`, each seen to fail on the old framer); the datapath, link and Ethernet resets under full load with the flagged tracks counted against the interface rules (`tb_datapath_reset_load`, `tb_link_reset_load`, `tb_eth_reset_load`, long set, `runs/tb-resets.md`); the `ctrl` reset comes only with PLL B lock, which the testbench cannot disturb alone |
| Drifting clocks | partly met | the RGMII PHY model drifts in every case; the lanes follow 30 ppm (2D, timing) and 24 ppm (superlayer) in every seed of the link unit test and wrap by one bit at the ends of the tap range; `tb_drift_slow` (15 ppm) passes since the lane wrap and the DELAYF model fix; `tb_drift` (115 to 284 ppm) stays a listed miss (`runs/link-drift.md`) |
| `core_clk` 120 MHz | not met | the current netlist (RTL of 7bfc6e6, the same at 928a4c4) has no routed seed: of 25 seeds placed in closure run 14 the committed seed 16 came furthest and had 2,365 arcs left after 10,810 s when the round ended; the intermediate netlist of b83c0b3 (the control unit's mend alone) routed seed 8 at 105.40 MHz (worst group a hit memory's `answer_time` into preprocessor 3's multiplier, -1.155 ns) and seed 6 at 74.06 MHz (`runs/closure-14.md`); before the mends, seed 27 of ba35996 routed at 111.46 MHz, 23 failing endpoints, the worst -0.639 ns in the control unit's core-side register reply; seeds 18, 15, 16 and 33 at 111.15, 110.49, 104.72 and 79.54 MHz (`runs/closure-13.md`); the best routed figure of the card is 115.51 MHz at 1def314 seed 1, the netlist before the divider check changed (`runs/closure-11.md`) |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc`, `marker_clk`, `marker_late_clk` | met on every routed seed of ba35996, `eth_tx_clk` missed on one seed of b83c0b3 | ba35996 seed 27: 79.62, 134.10, 236.91 and 1154.73 MHz; on its five routed seeds `ctrl_clk` 68.97 to 88.04, `eth_tx_clk` 134.10 to 146.46, `rgmii_rxc` 213.95 to 236.91 MHz (`runs/closure-13.md`); b83c0b3 seed 8 misses `eth_tx_clk` at 116.25 MHz (`eth_tx_reset` into the transmit counters' resets, -0.602 ns) and seed 6 meets it at 147.06 MHz (`runs/closure-14.md`); the current netlist has no routed seed |
| Hold and routed crossing delays | met on every routed seed of ba35996 | `make hold` (`flow/sdf_timing.py`, seen to fail on planted violations in `tests/unit/flow`) on seeds 27, 18, 15, 16 and 33: no hold violation (worst 0.317 ns on seed 27), 1,039 crossing paths classed on each, 1,021 within their routed bound and 18 block RAM crossings by protocol; the two divider phase samples take 1.284 and 1.243 ns on seed 27 and 0.764 to 1.163 ns on the other four, against 2.234 ns (`runs/closure-13.md`); at 1def314, before the mend, they took 3.699 and 0.910 ns against 0.497 ns (`runs/closure-11.md`); b83c0b3 seeds 8 and 6: no hold violation, all 1,039 crossing paths within their bound, divider phase samples 1.569 / 0.914 and 0.913 / 0.908 ns (`runs/closure-14.md`); the current netlist has no routed seed |
| Four seeds, bitstream | not met | the current netlist on seeds 1 to 25 (`runs/closure-14.md`): none routed, the committed seed 16 had 2,365 arcs left and seed 22 43,832 when the round ended, seeds 4 and 10 were stopped in the router with 24,122 and 102,013 left; before the mends, ba35996 routed on five seeds and met every clock but `core_clk` (`runs/closure-13.md`); no seed meets `core_clk`, so `make bit` refuses to pack |
| Resources | above the requirements' total | 52,818 `TRELLIS_COMB` (11.0% above the about 47,600 of the requirements), 53,151 flip-flops, 151 DP16KD and 113 MULT18X18D in synthesis at 1def314, each unit beside the requirements' estimate in the sizes chapter; the link receivers take 13,705 against an estimate of 6,000, and the reset rule of the synthesis flow added 296 at b0473e5 (floorplan chapter) |
| Independent review of the redesign | done | five findings R3-1 to R3-5 (review table); R3-1, R3-2, R3-4 and R3-5 fixed, R3-3 answered by a host rule with its case kept as a listed miss |
| Four-state run, netlist smoke test, line coverage | met | line coverage of the RTL over the short set 91.2% (4,050 of 4,440 lines) at 2684d2b, the RTL of 928a4c4 (`make coverage`); the four-state Icarus run saw 0 unknown of 362,556 samples at dac9345 and runs in CI; `tb_smoke` on the synthesized netlist gives the RTL's verdict at 2684d2b, the RTL and netlist of 928a4c4 (`make netlist-smoke`, 2,463 s with the build), at release only for its build time (`runs/tb-signoff.md`) |
| Planted faults | caught | M03 (clock constraint), M05 and M08 (DAQ ring), baseline green; rows that lost their line or did not build left the table, and two shown equivalent stayed until their lines went (`tests/mutants.tsv`, git history) |
| CI (`.ci/run`, empty `HOME`) | passes at 06b0576 | 9 passed, 0 failed in 675 s on a clean clone, short set 24 runs passed with `tb_drift` failing as listed, `check_marker` passing on the synthesized netlist, planted faults M03, M05 and M08 caught; at 928a4c4 the synthesis gave byte for byte the netlist that closure run 14 placed as netlist B (sha256 b757646b...); the commits after 06b0576 change only the README and run records |

## Known issues

- `core_clk` misses 120 MHz on the full card, and the current netlist has
  no routed figure. The RTL of 7bfc6e6 mends the failing groups of closure
  run 13, except the DAQ ring's pair memory input (-0.014 ns), with each
  unit's ports kept cycle for cycle: the control
  unit's status reply tree is cut into five group registers, the hit
  memory forms its answer beside the running minimum and its search
  bounds from port copies, the z histograms register the subtract, the
  formatter selects its slot fields a cycle ahead, and the engine's copy
  counters and control copies are split per lane group. Of 25 seeds
  placed, the committed seed 16 came furthest, with 2,365 arcs left when
  the round ended (`runs/closure-14.md`). The intermediate netlist of
  b83c0b3, with the control unit's mend alone, routed seed 8 at 105.40 MHz
  and seed 6 at 74.06 MHz. The register reply path is not among the
  failing endpoints of seed 8. Its worst group is a hit memory's
  `answer_time` into the multiplier of preprocessor 3 (-1.155 ns), whose
  MULT18X18D was placed 93 columns from the answer pick, and the
  superlayer receivers' link reset into their `format_errors` enables
  fails on both seeds. The last slot of a preprocessor takes its answer
  time straight off the answer bus into the multiplier's input register.
  7bfc6e6 takes a logic level off that path, which does not answer a
  route across the die. A mend needs the answer a cycle earlier from the
  hit memory. Before the mends, seed 27 of ba35996 routed at 111.46 MHz
  (`runs/closure-13.md`), and the best routed figure of the card is
  115.51 MHz at 1def314 (`runs/closure-11.md`).
- Router1 takes 1.5 hours or more on the seeds that route, and most seeds
  do not finish. In closure run 14, 2 of 14 seeds of b83c0b3 and none of
  25 seeds of the current netlist routed in the time of the round, and
  the wire length after legalisation did not predict which seeds route
  fast (the two lowest of the round were among the slowest). A router2
  congestion map of one placement of ba35996 put 57% of the overuse on
  the engines' nets, with nextpnr's two constant nets (1,765 and 1,248
  sinks across the die) and the engines' wide control nets as the worst
  single nets (`runs/closure-13.md`). The control nets are split per lane
  group since 7bfc6e6. The constant nets are not, because a per-tile
  constant driver needs a flow pass of its own.
- `eth_tx_clk` missed 125 MHz on seed 8 of b83c0b3 (116.25 MHz, the
  fan-out of `eth_tx_reset` into the transmit counters' resets), and met
  on its seed 6 and on every routed seed of ba35996.
- Regions do not legalise. The static placer does not see them while it
  solves, and with the links and formatter regions on b0473e5 its strict
  legalisation had not ended after 30 minutes. HeAP with the same regions
  gave up on a carry cell, and without its try limit had not legalised
  after 57 minutes. The regions are therefore not in the committed flow
  (floorplan chapter).
- The synthesis flow's control pass is measured only as a whole: the
  reset rule of b0473e5 sped up routing on two seeds and gave the best
  routed figure, but the single-flop enable rule of 31156d4 has no routed
  comparison of its own.
- The routed bound of the divider phase sample leaves out the ECLKSYNCB
  and CLKDIVF delays in front of `core_clk`, which are not in nextpnr's
  SDF (clock plan). The samples have 0.950 ns or more to spare on every
  routed seed (`runs/closure-13.md`). `tools/check_marker.py` looks at
  flip-flops only, not at block RAM, multiplier or DDR cells on
  `core_clk`, and the PLL model's delay plusargs of the alignment runs
  apply to every PLL instance at once.
- The units' out-of-context scripts other than the engine's run their own
  synthesis without the card flow's control pass and replica split, so
  their replica vectors of one decode end as one flop there. The engine's start copies are tied to
  one signal in the engine testbench, so only the card testbench would see
  copies that differ. Every short case uses quadrant 0, so the hit
  memory's local quadrant flop is exercised only by its unit test.
- The testbench compares its latency, timed from the earliest 2D lane,
  with `LATENCY` plus or minus one cycle. At age 4 the latest-lane figure
  reaches up to 114.0 cycles, and the drawn lane skew can add up to about
  1.75 cycles, so a case with another seed could fail on the stated latency
  while the card is right. The relation of the sizes chapter refers to the
  latest 2D lane, and when the taps make another lane the one sampled last,
  it can sit about 0.1 cycle lower. Its parts below a cycle come from our
  IDDRX2F, DELAYF and ODDRX2F models.
- `tb_drift` fails and is listed: it wanders every lane at 115 to 284 ppm,
  four to twelve times faster than the lanes follow (30 ppm on the 2D and
  timing links, 24 ppm on the superlayer links) and faster than the tap
  scan moves. One sampler per lane, a tap that moves once every two cycles
  and 12 known bits a frame set that limit (links chapter).
- A lane wraps only when its probe fails inside the range margin and
  crosses one frame later, so an edge that passes the lane's tap in that
  frame loses the frame. A lane can shift one cycle each way from where it
  locked before it loses lock.
- `tb_review_reply_store` fails and is listed in the long set: with two
  requests in flight and one reply lost, a third request evicts the lost
  reply and its retransmission runs again. The Ethernet chapter requires a
  host to send no new request until a missing reply has come, and no store
  size removes that rule because the card cannot tell which replies arrived.
- A frame whose first preamble byte arrived up to three cycles before the
  end of an `eth_rx` reset is still taken (interface chapter). That figure
  rests on the simulation model of the input DDR register, whose latency
  is assumed, so on the device the cut-off can move by a cycle.
- The Ethernet unit alone misses its out-of-context target of 166.67 MHz
  for `eth_tx` on three of four seeds, at 1def314 (153.63 to 167.64 MHz)
  as at b675fb2 before the IPv4 options fix (155.23 to 174.16 MHz), with
  the worst path from the receive parser's request side into the transmit
  header lookup (`runs/port-defects-ooc.md`). The card needs 125 MHz and
  routed `eth_tx_clk` at 133.53 MHz at 1def314 seed 1.
- The numbering test of the start-up link reset runs at the ports of
  `zt_track_path` only. The model does not follow the start-up link reset,
  and the top-level testbench skips the frames before the first window it
  expects, so no top-level case checks the numbering of those frames. The
  model also leaves the inputs of empty slots unknown in DAQ records, so
  only `tb_track_path` and `tb_track` check the set of an empty slot.
- Header bit 10 is checked at the card's pins only for timing frames with a
  CRC error (`tb_daq_timing`), because the case schema has no error kind
  for a timing frame with another number or outside its slot. The DAQ ring
  unit test covers the window check whatever its cause.
- An engine's operand selects assume a rotating phase, so in the cycle
  after a reset or an off-grid start one operand follows the old phase.
  That product falls in a slot that the accumulator clear drops (engine
  chapter). The unit test covers a reset in a track followed by a start,
  not a start off the grid with tracks in flight.
- The card uses 52,818 `TRELLIS_COMB` at 1def314, 11.0% above the
  requirements' about 47,600, and 113 multipliers against 112 because of
  the shared output stage of the design review (DR-01).
- The `ctrl` reset alone cannot be tested at the top level. It comes only
  from PLL B lock, which shares `ref_clk` with PLL A, and the testbench has
  no way to disturb one PLL alone.
- The netlist smoke test runs only `tb_smoke`, without routed delays, and
  only at release. The four-state run loads no weights and sends no
  register traffic. Coverage counts 87 lines of functions that run only at
  elaboration as missed.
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
The committed placement picture is made by `tools/placement_picture.py`,
one colour a unit. `make placement-png` renders nextpnr's own SVG instead,
with `rsvg-convert` from the Debian package librsvg2-bin.
