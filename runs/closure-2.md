# Closure run 2: the card at b6b406e

Commit b6b406e brings the Ethernet unit and the whole control unit into the
card, with the register port live, and carries the engine's shift-and-add set
base (980d518). Configuration words that synthesis used to fold into
constants now come from registers. We ran seed 1 and seed 2 side by side:

    git archive b6b406e | tar -x -C build/closure/hb6b406e
    make synth BUILD_DIR=<export>/out
    make pnr SEED=1 BUILD_DIR=<export>/out
    make pnr-record SEED=1 BUILD_DIR=<export>/out

Synthesis took 7 min 51 s. Seed 1 took 58 min 19 s and 2.05 GB, most of it
in the router, which spent its last minutes on a few hundred congested arcs
while the machine carried a load of about 17. We stopped seed 2 during
routing to free its core, so it has no figures. Seed 1 stopped on `core_clk`:

    ERROR: Max frequency for clock                '$glbnet$core_clk': 68.42 MHz (FAIL at 120.00 MHz)

## Clocks

| Clock | Target (MHz) | Run 1, 45e378e seed 1 | This run, seed 1 |
|---|---|---|---|
| `core_clk` | 120 | 100.43 | 68.42 (slack -6.283 ns) |
| `ctrl_clk` | 50 | 237.64 | 102.59 |
| `eth_tx_clk` | 125 | 1282 (reset synchronizers only) | 153.00 (slack 1.464 ns) |
| `rgmii_rxc` | 125 | 1406 (reset synchronizers only) | 255.89 |
| `marker_clk` | 60 | 1155 | 1155 |

`eth_tx_clk` now carries the MAC and passes with 1.46 ns. That is less than
the third that the unit kept out of context (166.7 MHz), but it is met.

## Utilization

| Resource | Run 1 | This run |
|---|---|---|
| LUT4 (nextpnr total) | 29,921 | 43,062 |
| `TRELLIS_COMB` | 33,043 | 47,409 |
| Flip-flops | 37,189 | 48,383 |
| DP16KD | 118 | 137 |
| MULT18X18D | 117 | 113 |
| EHXPLLL | 2 | 2 |
| I/O | 52 | 52 |

The multiplier count is at the plan's 113 after the engine change.

## Worst path

The worst path is the same structure as in run 1, now spread across the die.
The grid phase register sits at x = 37 near the input links, the formatter at
x = 109 near the result link, and the shared phase offsets of the
preprocessors and a term of the hit memory's answer flag lie in between.
The path crosses the die three times:

    clk-to-q  0.40  0.40 Source u_core.u_grid.grid_phase_TRELLIS_FF_Q.Q
     routing  3.08  3.48 Net grid_status[112] (37,28) -> (102,28)
     routing  3.23 10.63 Net u_core.g_slot[3].u_preprocessor.front_offset[4] (105,27) -> (33,23)
     routing  3.52 14.33 Net u_core.g_slot[3].u_preprocessor.front_offset_LUT4_D_Z (33,23) -> (109,20)
       setup  0.29 14.62 Source u_core.u_formatter.next_word_TRELLIS_FF_Q_15.LSR
    2.64 ns logic, 11.97 ns routing

The slack histogram puts more than 2,000 endpoints below zero. The cause and the fix are in the
track path (see run 1). The grid phase itself leaves a register, so the
grid has nothing to add.

Making the configuration words live also exposed paths that the link unit's
out-of-context runs never timed, because there an input port has no launch
register. The grid formed its phase candidate from the centring offset
through five carry chains, and the 2D and timing receivers formed their
frame spans and slot bounds from the buffer delay, slot age and margin
words. Commit c7bfc67 registers those words first and forms the eight grid
candidates a cycle ahead. A new word takes effect one or two cycles later,
which the link unit tests accept (all ten pass, `tests/unit/link/run.sh`).
These paths were not the worst of this run, so the change is judged by
run 4.

## Hold

No `Hold/min time violations` line appears in the log.

## Not checked

Seed 2 (stopped), seeds 3 and 4, the bitstream and the crossings' routed
delays against their bounds.
