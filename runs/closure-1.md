# Closure run 1: the card at 45e378e

This is the first full-size run of the card with the whole datapath and the
register block in place, from a clean export of commit 45e378e. The Ethernet
unit, flash controller and LEDs were still stubs at that commit, and the DAQ
ring is not instantiated in the card. We ran two seeds side by side:

    git archive 45e378e | tar -x -C build/closure/h45e378e
    make synth BUILD_DIR=<export>/out
    make pnr SEED=1 BUILD_DIR=<export>/out      # and SEED=2 beside it
    make pnr-record SEED=1 BUILD_DIR=<export>/out

Synthesis took 7 min 59 s. Place and route took 25 min 55 s (seed 1) and
23 min 13 s (seed 2) with 1.59 GB each, and both stopped on `core_clk`:

    ERROR: Max frequency for clock        '$glbnet$core_clk': 100.43 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock        '$glbnet$core_clk': 88.58 MHz (FAIL at 120.00 MHz)

## Clocks

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|
| `core_clk` | 120 | 100.43 (slack -1.624 ns) | 88.58 (slack -2.956 ns) |
| `ctrl_clk` | 50 | 237.64 | 277.39 |
| `eth_tx_clk` | 125 | 1282 | 1406 |
| `rgmii_rxc` | 125 | 1406 | 1271 |
| `marker_clk` | 60 | 1155 | 1155 |

The final slack histograms of both seeds show several hundred `core_clk`
endpoints below zero. Their bins are too coarse for an exact count.

## Utilization

| Resource | Used | Available |
|---|---|---|
| LUT4 (nextpnr total, carry and RAM included) | 29,921 | 83,640 |
| `TRELLIS_COMB` | 33,043 | 83,640 |
| Flip-flops | 37,189 | 83,640 |
| DP16KD | 118 | 208 |
| MULT18X18D | 117 | 156 |
| EHXPLLL | 2 | 4 |
| I/O | 52 | 365 |

## Worst paths

Both seeds fail on the same structure. The grid phase register drives the
modular phase offsets of the preprocessors (`since()` in
`rtl/track/zt_preprocessor.sv`), which are carry chains. Synthesis flattens
the card, so the same functions of `grid_phase` are built once and shared by
the four preprocessors and the formatter, and the path hops between their
placements before it reaches a far endpoint:

    seed 1, 9.96 ns, 2.77 ns logic, 7.19 ns routing
    clk-to-q  0.40  0.40 Source u_core.u_grid.grid_phase_TRELLIS_FF_Q_3.Q
       logic  0.29  2.56 Source u_core.g_slot[0].u_preprocessor.back_offset_CCU2C_S0_S1_CCU2C_S1$CCU2_COMB1.F
       logic  0.29  5.88 Source u_core.g_slot[1].u_preprocessor.front_offset_..._CCU2C_A0$CCU2_COMB1.F
     routing  1.36  8.32 Net u_core.g_slot[0].u_preprocessor.answer_offset[3] (97,29) -> (87,31)
       setup  0.00  9.96 Source u_core.g_slot[0].u_preprocessor.ans_time.0.0$DPRAM_COMB1.WD

    seed 2, 11.29 ns, 2.86 ns logic, 8.43 ns routing
    clk-to-q  0.40  0.40 Source u_core.u_grid.grid_phase_TRELLIS_FF_Q_3.Q
     routing  2.20  9.03 Net u_core.g_slot[1].u_preprocessor.front_offset[4] (95,17) -> (113,38)
       setup  0.00 11.29 Source u_core.u_formatter.next_word_TRELLIS_FF_Q_16.DI

The formatter also forms its frame cycle from `grid_phase` with a
comparison and a subtraction in the same cycle (`frame_cycle` in
`rtl/track/zt_formatter.sv`) and then selects the slot word with it. Both
units belong to the track path, whose RTL we do not edit. The fix we ask for
is to register each phase offset one cycle ahead from the next phase, as the
engine already does with its one-hot phase. Run 3 measures that fix on a
scratch copy.

## Multipliers

The 117 multipliers are four more than the plan. Each engine had one
MULT18X18D of its own (`base_current_TRELLIS_FF_Q_DI_MULT18X18D_P5`),
because synthesis mapped `9'(set_in) * 9'd24` to a multiplier. The engine's
out-of-context script synthesizes with `-nodsp` and never saw it. Commit
980d518 writes the product as shift and add, and the next synthesis has 113.

## Hold

This nextpnr (0.11.1) runs a hold analysis after routing and prints
`N Hold/min time violations` only when N is above zero. Neither log has such
a line, so no hold violation was reported. `flow/timing_report.py` still
prints "hold: not analysed", which is out of date. We did not plant a hold
violation to see the line appear, so the claim rests on the tool's source
and its strings, not on a test.

## Not checked

Seeds 3 and 4, the bitstream and the crossings' routed delays against their
bounds were not run or read.
