# Register block and weight loader out of context

Command: `tests/unit/control/ooc.sh 1` (Yosys 0.69 `read_slang`, `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` with
`tests/unit/control/ooc.sdc`), and nextpnr alone on the same netlist with `--seed 2` and `--seed 3`,
run side by side. The netlist is that of the RTL at commit 284b7fb. The top is `zt_registers`, which
holds the weight loader. Targets are 160 MHz for `core` and 67 MHz for `ctrl`, a third above the
card clocks.

The LPF reader of nextpnr asks for a pin on every port even with `--out-of-context`, so both
clocks are constrained in SDC (`create_clock` on `ctrl_clk` and `core_clk`).

## Result

| Seed | `core` Fmax | `ctrl` Fmax | core to ctrl | ctrl to core |
|---|---|---|---|---|
| 1 | 164.72 MHz | 118.01 MHz | 1.39 ns | 1.20 ns |
| 2 | 173.31 MHz | 115.57 MHz | 1.18 ns | 1.57 ns |
| 3 | 168.61 MHz | 121.27 MHz | 1.13 ns | 1.23 ns |

The two right columns are the longest routed cross-domain paths. Every one runs from a holding
register of a bundle to the capture flop in the other domain, with no logic on the way, which is
what the crossing rules ask for. The worst `core` path of seed 1 ends in the set CRC counters
(6.07 ns), and the worst `ctrl` path runs from a shadow store EBR through the read select into the
reply logic (8.47 ns). The nextpnr log has no hold report, so hold is unchecked.

```
Info:     Total LUT4s:      4112/83640     4%
Info:         logic LUTs:   3658/83640     4%
Info:         carry LUTs:    214/83640     0%
Info:           RAM LUTs:    160/10455     1%
Info:          RAMW LUTs:     80/20910     0%
Info:      Total DFFs:      2955/83640     3%
Info: 	              DP16KD:      14/    208     6%
Info: Max frequency for clock 'ctrl_clk': 118.01 MHz (PASS at 67.11 MHz)
Info: Max frequency for clock 'core_clk': 164.72 MHz (PASS at 160.00 MHz)
```

## Against the budget

| Figure | This block | Requirements (registers, loader, histograms) | Architecture |
|---|---|---|---|
| LUT4 | 4,112 | 3,000 | 3,000 |
| EBR | 14 | 4 | 18 |
| Multipliers | 0 | 0 | 0 |

The LUT budget is missed by 1,112 LUTs before the histograms are added, and the EBR figure of the
requirements is missed by 10 because the shadow store alone needs 14 EBRs. The architecture's 18
EBRs leave 4 for the histograms.

The cause of the LUT overrun is the read path of the 80 status words (2,560 bits) that the design
structure chapter gives the core units. With every status word tied to zero (Yosys only, top
`zt_registers_tied` in `tests/unit/control/ooc_tied.sv`, same synthesis command) the block maps to
1,464 logic LUTs against 3,658, so the status read path costs about 2,200 LUTs, close to one LUT for
each status bit. In the card the status bits that a unit does not drive are constants and drop out,
so the figure above is an upper bound. Meeting 3,000 with histograms needs fewer or narrower status
words, which is a change to the design structure chapter.

## Steps

| Run | Change | LUT4 (logic) | FF | `core` Fmax | `ctrl` Fmax |
|---|---|---|---|---|---|
| a | first synthesis, wide LUTs, LPF | 7,368 | 3,094 | not placed, LPF error | |
| b | `-nowidelut`, SDC | 4,418 | 2,444 | 128.37 MHz, fail | 125.82 MHz |
| c | flop behind every shadow store EBR | 4,686 | 2,705 | 125.57 MHz, fail | 106.02 MHz |
| d | reply taken a cycle later, CRC pipelined | 5,215 | 2,971 | 165.56 MHz | 120.61 MHz |
| e | configuration read back from LUT RAM | 3,658 | 2,955 | 164.72 MHz | 118.01 MHz |

Wide-LUT mapping built the register read mux from four LUT4s per 4:1 mux, so run b maps without it
(an AND-OR form of the mux was tried too and gave 4,695 LUTs). In run b the critical path ran from
the EBR output, with its 4.26 ns clock-to-output delay, through the 14-way block select into the
broadcast register. Run c puts a flop behind every EBR, and its critical path moved to the set CRC,
where the choice of the initial value sat in front of the XOR tree. Run d loads the initial value at
the end of each set and writes the finished CRC a cycle later, and it registers the status words
before the final select. Run e keeps a LUT RAM copy of the configuration words for read-back and
saves the 48-word read mux.

## Not checked

- Hold timing, which the nextpnr log does not report.
- The netlist carries `async_reg` on all 22 synchronizer chains, but nextpnr does not act on it and
  nothing checks that their flops are placed close together. The routed delays above are the only
  evidence.
- The block was timed alone. The whole card takes back part of the margin.
