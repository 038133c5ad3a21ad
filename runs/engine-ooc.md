# Engine and output stage, out of context

The engine was placed and routed alone, out of context, at the unit target of
160 MHz (a third above the 120 MHz `core` clock). Every run used
`tests/unit/engine/ooc.sh`, which runs

```
yosys: read_slang ... --top zt_engine; synth_ecp5 -nodsp [options] -top zt_engine -json netlist.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static --seed N \
  --json netlist.json --report report-N.json --log nextpnr-N.log
```

`-nodsp` is needed because Yosys otherwise maps the small constant
multiplications of the address logic to five extra MULT18X18D. Yosys does not
absorb registers into MULT18X18D (a registered 18x18 test module gave one
MULT18X18D with every `REG_*_CLK` at `NONE` and 108 fabric flip-flops), so
every lane instantiates the block through `zt_mult18` with its input, pipeline
and output registers on, and `sim/ecp5/MULT18X18D.v` models it for
simulation. Abc9 is the default mapper of `synth_ecp5` in this Yosys (a run
with `-abc9` gave a netlist identical to the default one at commit 3ec13f7),
so the only alternative tried was `-nowidelut`. It won in run F (154.6 against
147.5 MHz) and lost in runs G and H, so the final flow uses the default.

## What limited the clock, run by run

The first placed engine reached 123 MHz. Its worst path ran from the phase
counter through the read address adder into the memory address register. We
registered the slot decodes one cycle ahead of their use, which moved the
worst path to the operand multiplexer (125 MHz) and then to the copy placement
logic (135.5 MHz, run E). That logic is not latency critical, so the copy word
position was registered before placement (run F, 147.5 MHz).

Run F with `-nowidelut` showed the real floor of the lane path. The EBR output
without its own register has a clock-to-output of 4.10 ns, and with 2.33 ns of
routing to the multiplier's B input the path needs 6.47 ns:

```
Info:   clk-to-q  4.10  4.10 Source gen_ram[7].ram.mem.0.0.DOA11
Info:      setup  0.04  6.47 Source gen_lane[14].mult.mult.B11
```

Yosys does not offer the DP16KD output register, so we register the weights in
the fabric (504 flip-flops an engine) and issue each address one cycle
earlier, which keeps the latency. Run G then failed at 137 MHz on decodes of
the phase, because Yosys builds every comparison and modulo with a constant as
a carry chain. Writing the phase decodes as equalities (run H) closed the
engine at 160.6 MHz, and splitting the copy placement by nine with small tables
(run I) left the phase decode itself as the worst path:

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_11.Q
Info:      setup  0.29  5.67 Source operand_shared_TRELLIS_FF_Q.LSR
Info: 1.62 ns logic, 4.05 ns routing
Info: Max frequency for clock 'clk': 176.27 MHz (PASS at 160.00 MHz)
```

Resources came down at the same time. The first engine used 5,589 LUTs, well
over its share of 3,500. Following the copy stream by counting instead of
decoding every address with comparators, clearing the accumulators through
the flip-flops' synchronous reset instead of a multiplexer in front of the
adder, and feeding each operand bus from shift-only chains brought it to
3,302.

| Run | Commit | Change | LUT4 | FF | MHz, seed 1 | Worst path |
|---|---|---|---|---|---|---|
| A | 8ec8471 | first engine, synthesis only | 5,589 | 4,377 | not placed | |
| B | working tree | copy by counting, cleared accumulators, narrow tree | 4,117 | 5,050 | not recorded | |
| C | working tree | shift-only operand chains | 3,441 | 5,050 | 123.3 | phase to read address adder |
| D | working tree | phase as a plain register | not recorded | | 125.0 | phase to operand multiplexer |
| E | 3ec13f7 | slot decodes registered ahead | 3,251 | 5,060 | 135.5 | copy placement |
| F | 943c5a9 | copy position registered | 3,256 | 5,098 | 147.5 (`-nowidelut` 154.6) | step modulo 5 to chain enable; EBR to multiplier |
| G | 70566f0 | weights registered in the fabric | 3,262 | 5,641 | 137.2 (`-nowidelut` 129.0) | phase compares as carry chains |
| H | f5165f5 | phase decodes as equalities | 3,283 | 5,660 | 160.6 (`-nowidelut` 151.2) | copy placement arithmetic |
| I | ea73ac5 | copy placement by tables | 3,302 | 5,671 | 176.3 | phase to operand decode |
| J | 9048ad0 | output biases and range words in the engine | 3,324 | 5,952 | 178.7 | phase to set base enable |
| K | ba51f0b | output sums beside the last tree level | 3,338 | 5,952 | 182.1 (seed 2 143.3, seed 3 185.3) | seed 2: phase to set base enable, 5.34 ns of routing |
| L | 8e25339 | one-hot phase | 3,311 | 5,952 | 186.6 | EBR read data to the weight register |

LUT4 counts include two for every CCU2C, as nextpnr reports them. Place and
route took between four and five minutes while other work shared the machine
(runs C to I, not timed one by one), 117 to 139 s in runs J and K and 148 to
199 s in run L, with about 20 s for synthesis. Runs B and D were overwritten before their figures were copied,
so the table leaves them blank.

Run J moved the output biases and the range words of every set into the
engine (lanes 18 and 21 form `B2[k] << 4` as products, and the spare port 27
reads `ZC`, `ZH`, `TC` and `TH`). That cost the engine 22 LUTs and 281
flip-flops, and it took the output stage from 911 to 1,018 LUTs in the
earlier runs (40 distributed RAMs of 16 x 4 for its parameter store, plus
their read multiplexers) to 564. It also took two cycles out of the output
stage.

Run K took a cycle out of the engine by forming the output sums from the
third tree level beside the fourth, and failed at seed 2 (143.3 MHz). Its
worst path ran from the binary phase through the wide phase decode into the
enable of the set base registers, with 5.34 of its 6.98 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.98 Source base_previous_TRELLIS_FF_Q_5.CE
Info: 1.64 ns logic, 5.34 ns routing
ERROR: Max frequency for clock 'clk': 143.33 MHz (FAIL at 160.00 MHz)
```

A one-hot phase (run L) reduces every control decode to one or two LUTs,
and all three seeds then pass with the EBR read paths as the worst.

## Final figures

Engine at commit 8e25339, default synthesis:

| Seed | MHz | Worst path |
|---|---|---|
| 1 | 186.60 | EBR read data to the fabric weight register, 5.36 ns (4.26 clock-to-output) |
| 2 | 189.18 | EBR read data to the fabric weight register, 5.29 ns |
| 3 | 177.43 | tanh EBR read data to its fabric register, 5.64 ns |

Output stage at commit 8c25a8e, where the range centre is chosen a cycle before
the scaling adder: seed 1 at 195.69 MHz and seed 2 at 195.43 MHz, 36 to 38 s
of place and route each. The worst path is the tanh EBR read data to its
fabric register (5.11 ns, 4.26 of it EBR clock-to-output). Before that
change, at 9048ad0, the worst path ran from a valid bit through the centre
multiplexer and the scaling adder to `out_z` (6.07 ns, 164.74 MHz at seed 1,
190.48 MHz at seed 2).

| Resource | One engine | Four engines | Requirement for four |
|---|---|---|---|
| LUT4 (with CCU2C halves) | 3,311 | 13,244 | 14,000 |
| Flip-flops | 5,952 | 23,808 | no figure |
| EBR (DP16KD) | 15 | 60 | 60 |
| MULT18X18D | 27 | 108 | 108 |

| Resource | Output stage | Formatter row of the requirements |
|---|---|---|
| LUT4 (with CCU2C halves) | 564 | 1,500 with the formatter and transmitter |
| Flip-flops | 823 | no figure |
| EBR (DP16KD) | 1 | 2 for the formatter, 3 in the plan with this stage |
| MULT18X18D | 1 | 0 in the requirements, 1 in the plan |

The requirements give the formatter row no multiplier. The plan adds one for
this stage, and we keep it.

## What was not checked

The nextpnr logs contain no hold analysis, so hold is unchecked, and the
out-of-context runs say nothing about the full device, where the engines
share the die with the rest of the card. The weight path from the EBR to its fabric register takes
4.26 ns of the 6.25 ns period in EBR clock-to-output alone, so the EBRs and
their registers must stay close in the full placement.
