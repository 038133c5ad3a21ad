# Engine routing: fewer flops and shorter control nets

Router2 on the full card stalled near 13,500 overused wires, and summed by
unit its congestion heatmap put the four engines first (closure run 5).
Inside an engine the worst nets were the accumulator sums, the weight
registers between the block RAMs and the multipliers, the products and
operands, and two control nets of very high fanout (`step_q` and
`phase_hot`). An engine held 5,996 flip-flops, and the four engines held
almost half of the card's flops, the fullest resource of the device.

## What changed

We counted the flops of one synthesized engine by signal
(`tests/unit/engine/ff_groups.py`) and removed the groups that only copy a
value another register could hold:

- The 504 fabric weight registers. The weight memories are now DP16KD
  instances with the output register on (`REGMODE` `OUTREG`), which keeps
  the two-cycle read and takes the 4.26 ns EBR clock-to-output off the
  fabric path (d79e97e).
- The hidden-sum holding register keeps a 13-bit code instead of 28 bits:
  sign, a flag for sums outside [-2^18, 2^18), bits 17 to 8 and a flag for
  a zero low byte. tanh only needs `min(|a| >> 8, 1023)` and the sign. The
  code was compared with the formula in Python for every `a` in
  [-2^20, 2^20) and at the 28-bit limits, with no mismatch (27af9b8).
- The 270 fabric operand registers. The operand multiplexers drive the
  MULT18X18D input registers directly, and the stream, chain shifts and
  selects run one cycle later, which costs one more 18-bit input delay
  (85a0ad8).

The control decodes that drove several hundred flops each got registered
copies named `*_replica`: the holding-register load and accumulator clear
per lane group, the chain shifts per position, the operand selects per
three positions, the pick step per port and half, and the output load
(27af9b8, d79e97e). The four-engine run of 85a0ad8 then showed one more:
the bias operand select drove 162 multiplexer inputs from one flop and
was its worst router2 path (2.00 ns on that net), so it and the two
output-slot selects of lanes 18 to 23 got copies too (ee3ca45).
`ooc.sh` now applies the same `keep` on `*_replica` flops as
`flow/synth.ys`, so the copies survive out-of-context synthesis.

The hit memory was counted the same way and not changed (see below).

## Results

One engine out of context, `tests/unit/engine/ooc.sh zt_engine SEED`,
static placer, 160 MHz target. The router1 Fmax is the unit's timing
figure. The router2 runs (`OOC_ROUTER2=1`) give the congestion figures.
Their Fmax is lower than router1's on both commits, because router2 left
long detours on single nets (at 85a0ad8, seed 1, the worst path had
2.81 ns on one net into the output adder).

| Figure | d5409ef | 85a0ad8 |
|---|---|---|
| LUT4 (with CCU2C halves) | 3,530 | 3,430 |
| Flip-flops | 5,996 | 4,764 |
| DP16KD | 15 | 15 |
| MULT18X18D | 27 | 27 |
| Fmax router1, seed 1 | 186.57 MHz | 190.48 MHz |
| Fmax router1, seed 2 | 185.56 MHz | 193.01 MHz |
| Router2 overuse at iterations 1, 3, 5, 10, seed 1 | 7,781, 1,830, 657, 75 | 7,800, 2,041, 640, 80 |
| Router2 overuse at iterations 1, 3, 5, 10, seed 2 | 8,022, 2,222, 706, 96 | 7,906, 2,039, 719, 66 |
| Router2 iterations and routed wires, seed 1 | 22, 97,085 | 43, 88,836 |
| Router2 iterations and routed wires, seed 2 | 19, 99,109 | 21, 88,709 |
| Router2 Fmax, seeds 1 and 2 | 143.39, 144.43 MHz | 142.13, 137.65 MHz |

At ee3ca45, with the copies of the bias select, one engine has 3,407
LUT4 and 4,764 flip-flops and reaches 190.01 and 190.59 MHz with router1
at seeds 1 and 2:

    Info: Max frequency for clock 'clk': 190.01 MHz (PASS at 160.00 MHz)

Four engines on one copy broadcast (`zt_engine_quad_ooc`), router2,
seed 1:

| Figure | d5409ef | d79e97e | 85a0ad8 | ee3ca45 |
|---|---|---|---|---|
| LUT4 | 14,123 | 13,703 | 13,563 | 13,575 |
| Flip-flops | 23,984 | 20,064 | 19,056 | 19,056 |
| Overuse at iterations 1, 3, 5, 10 | 35,695, 10,295, 4,040, 1,022 | 35,313, 9,313, 3,756, 774 | 33,637, 9,523, 4,088, 843 | 31,925, 9,479, 4,034, 813 |
| Iterations, routed wires | 39, 417,106 | 41, 386,711 | 57, 373,585 | 38, 359,729 |
| Place and route time | 721 s | 613 s | 455 s | 439 s |
| Router2 Fmax | 120.22 MHz | 102.01 MHz | 107.14 MHz | 119.88 MHz |

The fifth heatmap of the four-engine runs, summed by signal
(`tests/unit/engine/route_summary.py`), shows where the overuse moved:

| Signal | d5409ef overuse (nets) | d79e97e overuse (nets) |
|---|---|---|
| `acc_sum` | 1,656 (982) | 1,459 (861) |
| `acc_next` | 995 (599) | 854 (522) |
| `operand` | 712 (284) | 644 (311) |
| `weight` (EBR to fabric) | 608 (517) | gone |
| `weight_q` (to the multipliers) | 516 (343) | 1,213 (668) |
| `product` | 542 (429) | 648 (477) |
| `sum` (holding register) | 661 (568) | 227 (182) |
| `pick` | 134 (98) | 335 (206) |
| `step_q`, `step_replica` | 208 (12) | 19 (2) |
| `phase_hot` | 33 (15) | 22 (9) |
| Total | 8,178 (5,328) | 7,622 (4,830) |

At ee3ca45 the four engines took 39% less place and route time and 14%
fewer routed wires than at d5409ef, in 38 router2 iterations against 39.
The overuse was 11% lower at the first iteration, about equal at the
fifth and 20% lower at the tenth. Their worst router2 path now runs
from a copy of the bias select through a bus multiplexer that nextpnr
placed 3 ns of routing away from its multiplier row. Each bus multiplexer
feeds three multipliers in three DSP rows, so it cannot sit close to all
of them.

The weight nets now run straight from the EBR output pins to the
multiplier rows, and their overuse nearly doubled, while the fabric hop
and its nets are gone. In the first heatmap the weight nets of d79e97e
carry 27,843 overuse against 13,784 for both weight groups of d5409ef.
At d79e97e and 85a0ad8 routed wires fell by 7% to 10%, but the overuse
per iteration moved by less than 10%, and one engine at seed 1
took 43 iterations to clear its last few wires against 22 before. The
EBR-to-multiplier crossing between rows is still the main source. The worst router2 paths
of the four-engine runs were long detours on control nets
(`phase_hot[0]` into the holding-register enable at d5409ef, 7.92 ns of
routing, and `operand_shared_replica` into the extra operand at d79e97e,
8.12 ns).

## Checks

The engine unit test passes in Verilator and Icarus at 85a0ad8 and
ee3ca45 (180 tracks), and its new third run, Icarus with `SYNTHESIS` and
a DP16KD model, passes at d79e97e, 85a0ad8 and ee3ca45. With `REGMODE_A` planted as `NOREG` that run
failed 178 of 180 tracks, and it passed again with the fault removed.
`route_summary.py` and `ff_groups.py` were each fed a bad input (a log
without router2 lines, a heatmap row that does not parse, a netlist
without flops) and failed on each. `make lint` passes at d79e97e and 85a0ad8.

The top-level short set (`tools/run_tb.py -j 2 --all-short`, 13 to 14
minutes on the shared machine) gave 15 passed and 1 failed at each of
27af9b8, d79e97e, 85a0ad8 and ee3ca45. `tb_drift` failed as its listed
known miss, and `tb_smoke` failed on its LED check:

    FAIL tb_smoke: FAIL host; class E 1968, F 3, M 0, - 2029, received present 1971, valid 1968
    HOST ERROR: LEDs 1110 after the bring-up, expected 1111 at 2292.2 us

`tb_smoke` fails with the same lines, at the same 2292.2 us, on d5409ef
without any of these changes, so the failure predates this work. The
LED that is off is the clock LED (bit 0), which `zt_leds` darkens for two
of every 32 beat counts even while the clocks are good. A sample taken in
that gap would explain it, but we did not trace it further. Its track
classes and latency are identical there and here. Every other case passed with 114.50
cycles from the 2D frame start to the result, as before.

## Hit memory

Superlayer 8 out of context (d5409ef) has 852 flip-flops, 200 of them in
the port registers of the run's top level. Of the unit's own 652, the
largest group is the fabric copy of the block RAM read data (132). Yosys
maps each hit memory to DP16KD in the 36-bit mode, and we did not
establish which port's output register and clock enable act on the read
data in that mode, so the copy stays. The candidate bounds are staged
three times because queries 6 cycles apart overlap in the search. No hit
memory RTL was changed, and its LUT levels were not worked on.

## Not checked

The card was synthesized (`make synth`) at d5409ef and 85a0ad8 but not
placed or routed with these changes:

| Card synthesis | d5409ef | 85a0ad8 |
|---|---|---|
| TRELLIS_FF | 53,320 | 48,392 |
| LUT4 | 30,016 | 29,895 |
| CCU2C | 7,444 | 7,375 |
| DP16KD (with output register) | 151 (0) | 151 (56) |
| MULT18X18D | 113 | 113 |

Hold is not analysed in any of these runs. The DP16KD output register
mode rests on the primitive's documented `REGMODE` parameter and on our
own model of it, and no netlist simulation of the card was run.
