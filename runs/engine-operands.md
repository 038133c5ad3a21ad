# Engine operands: a register beside every multiplier

The SDF check of closure run 8 (1cd86d5, seed 2, links and formatter
regions, 97.53 MHz) put ten endpoints of engine 3 among the failing ones.
Five were operand paths into lane 19, a far lane, and five the multiplier
output of lane 3 into its accumulator. The four of engine 2 are in its
copy follower and are not touched here.

    core_clk -0.385  u_engine.x_delay[0]_TRELLIS_FF_Q_15          -> gen_lane[19].mult.mult/A14
    core_clk -0.320  u_engine.operand_bias_replica_TRELLIS_FF_Q    -> gen_lane[19].mult.mult/A9
    core_clk -0.151  u_engine.gen_lane[3].mult.mult                -> gen_lane[3].acc_TRELLIS_FF_Q_21/M
    core_clk -0.110  u_engine.operand_hidden_replica_TRELLIS_FF_Q  -> gen_lane[19].mult.mult/A7

One multiplexer per position drove the A inputs of lanes m, m + 9 and
m + 18, which sit in three DSP rows, and lanes 18 to 23 had a second one
behind it. A flop, one to three LUTs and a route across rows shared one
cycle. The four-engine out-of-context run at 49c6863 shows the same path
as its worst (seed 1):

    clk-to-q 0.40  Source gen_engine[0].engine.operand_bias_replica_TRELLIS_FF_Q.Q
    routing  2.41  Net gen_engine[0].engine.extra_operand[98] (81,60) -> (114,58)
    setup    0.04  5.89 Source gen_engine[0].engine.gen_lane[18].mult.mult.A8

## Fix (3c4a363)

Every lane now has its own operand register, `operand_replica`, in front
of the multiplier's input register, so the only path into an A input is a
flop and one route. The register loads a cycle before the old multiplexer
output did, from per-lane select copies (`take_bias_replica`,
`take_chain_replica`, `take_extra_replica`) registered from phase c + 1
for slot c, and from a copy of the input stream per lane group. A first
version kept both chains and chose among five sources a lane, which cost
1,089 LUT4 an engine (4,496 against 3,407, 5,442 flip-flops, 195.85 and
194.86 MHz at seeds 1 and 2, not committed). The version we kept feeds
`x[m]` and `x[9 + m]` from the input chain into the tail of the operand
chain behind the three activations, so a lane chooses only between the
stream and the chain head, and 65536 loads through the register's
synchronous set and reset. The latency is still 55 cycles.

The selects assume a rotating phase, so in the cycle after a reset cycle or
an off-grid start one operand follows the old phase. That is slot 22 of the
window before the new track, whose product the accumulator clear before
the bias slot drops (engine chapter, Reset).

The accumulator path was left alone. Its sum must be in `acc_sum` in the
cycle after the last product, so a split carry chain would cost a cycle,
and a fabric register in place of the multiplier's output register would
put the multiplier's own delay on a path that nextpnr does not time. This
last point is reasoned from the pipeline register case and was not tried.

## Results

`tests/unit/engine/ooc.sh`, 160 MHz, static placer, router1. One engine:

| Figure | 49c6863 | 3c4a363 |
|---|---|---|
| LUT4 (with CCU2C halves) | 3,407 | 3,761 |
| Flip-flops | 4,764 | 5,325 |
| DP16KD | 15 | 15 |
| MULT18X18D | 27 | 27 |
| Fmax, seed 1 | 190.01 MHz | 190.48 MHz |
| Fmax, seed 2 | 190.59 MHz | 186.50 MHz |
| Place and route, seeds 1 and 2 | 109 s, 97 s, one after the other | 108 s, 100 s, side by side |

All four one-engine runs end on the tanh table read into `value_q`
(4.26 ns EBR clock-to-output). Four engines on one copy broadcast
(`zt_engine_quad_ooc`), the 49c6863 netlist synthesized by the same
script from an archive of that commit:

| Figure | 49c6863 | 3c4a363 |
|---|---|---|
| LUT4 | 13,575 | 14,836 |
| Flip-flops | 19,056 | 21,300 |
| Fmax, seed 1 | 169.78 MHz | 156.54 MHz (FAIL) |
| Fmax, seed 2 | 126.71 MHz (FAIL) | 167.90 MHz |
| Worst path, seed 1 | operand select to lane 18, A8 | lane 12 product to `acc_sum`, 3.82 ns net |
| Worst path, seed 2 | operand select to lane 20, A3, 7.89 ns | tanh table to `value_q` |
| Latest arrival at an A input, seed 2: median, 90%, worst | 4.77, 6.14, 7.85 ns | 1.76, 2.63, 3.91 ns |
| Place and route, seeds 1 and 2 | 558 s, 1,096 s | 766 s, 847 s |

The quad failure at seed 1 is the accumulator path, not an operand: the
placer put an `acc_sum` flop of lane 12 at (94,32), 86 columns from its
multiplier at (8,34), next to the adder tree that reads it.

    clk-to-q 0.58  Source gen_engine[2].engine.gen_lane[12].mult.mult.P12
    routing  3.82  6.39 Net gen_engine[2].engine.gen_lane[12].acc_next[9] (9,35) -> (94,32)
    setup    0.00  6.39 Source gen_engine[2].engine.acc_sum[0]_TRELLIS_FF_Q_205.M

The seed 2 runs were repeated by hand with `--detailed-timing-report`
(same options as `ooc.sh`), and the arrival times above are over all 1,944
multiplier A inputs of the four engines. Before the change the shared
multiplexers put the median A input 4.77 ns into the 6.25 ns cycle, and at
seed 2 the worst operand path took 7.89 ns with 3.08 ns on its last net:

    clk-to-q 0.40  Source gen_engine[3].engine.operand_bias_replica_TRELLIS_FF_Q.Q
    routing  2.46  Net gen_engine[3].engine.operand_bias_replica[0] (69,73) -> (103,60)
    routing  1.22  Net gen_engine[3].engine.operand[111] (103,60) -> (87,59)
    routing  3.08  7.85 Net gen_engine[3].engine.extra_operand[57] (87,59) -> (27,58)

After it the latest A input arrives at 3.91 ns (engine 0, lane 5), behind
a flop and one net. The placer does not always put an operand register
beside its multiplier when the path has slack.

`tests/unit/engine/run.sh` passes in Verilator, Icarus and Icarus with the
DP16KD model (180 tracks each, 180 agree with the model). A planted fault
(the operand chain tail taking `input_chain[m][1]`) made the Verilator run
fail with 170 of 180 tracks wrong, and was removed. The top-level short set
(`tools/run_tb.py --all-short -j 3`) gave 24 passed, 0 failed, with
`tb_drift` failing as listed.

## Not checked

The full card was not placed or routed with this change, so its effect on
the card's `core_clk` is not known. Hold was not checked. The accumulator
flop placement seen at quad seed 1 is not addressed.

## Start copies (83eec1d)

The routed card of closure run 10 had 11 failing endpoints from a
preprocessor's `eng_start` flop into the lanes' operand selects
(-0.337 ns), because `start` feeds `phase_hot_next` and through it more
than a hundred engine flops across the three multiplier rows. The
preprocessor now makes seven copies of the start flop from one D, and the
engine takes six of them, one for each lane group of the operand selects,
one for the phase and control registers, one for the weight address and
one for the input chains. Every copy is a register of its own, because a
vector register of them was merged into one flop.

| Figure | b0473e5 | 83eec1d |
|---|---|---|
| One engine out of context, seed 1 | 190.48 MHz | 197.01 MHz |
| Same, seed 2 | 186.50 MHz | 188.93 MHz |
| Engine LUT4 / flip-flops out of context | 3,761 / 5,325 | 3,752 / 5,327 |
| Flops reached from one start flop in engine 1 (card synthesis) | 134 | 18 to 39 a copy |

In the out-of-context run `start` is a port, so the changed path is not
timed there, and the worst paths of all four runs end on the tanh table
read. A Yosys equivalence check of the old engine against the new one with
the six bits tied together proved all 9,880 equivalence cells, and failed
with 60 unproven on a planted fault (the reset term removed from one lane
group's phase). It ran in a scratch folder and is not committed. Engine
unit tests pass in all three simulators (180 tracks each), and the short
set gave 24 passed with `tb_drift` failing as listed. Nothing checks that
the copies stay equal on the card except the card testbench, since the
unit testbench ties all six to one signal.
