# Control unit out of context

Command: `tests/unit/control/ooc.sh 1` (Yosys 0.69 `read_slang`, `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` with
`tests/unit/control/ooc.sdc`), and nextpnr alone on the same netlist with `--seed 2` and
`--seed 3`, run side by side. The top is now `zt_control`: the register block with the weight
loader, the flash loader, the histogram forwarding and the `USRMCLK` instance. Targets are 160 MHz
for `core` and 67 MHz for `ctrl`, a third above the card clocks. The figures under Result are
from the RTL of commit 8150213.

## Result

| Seed | `core` Fmax | `ctrl` Fmax | ctrl to core | core to ctrl |
|---|---|---|---|---|
| 1 | 171.06 MHz | 148.46 MHz | 1.27 ns | 1.40 ns |
| 2 | 176.68 MHz | 161.29 MHz | 1.39 ns | 1.21 ns |
| 3 | 185.53 MHz | 162.71 MHz | 1.17 ns | 1.38 ns |

The two right columns are the longest routed cross-domain paths, each from a bundle holding
register to its capture flop with no logic between. The path from the flash clock flop to the
`USRMCLK` pad input (4.98 ns on seed 1) is reported as unconstrained, because the flash clock is
a data output of `ctrl`. The worst `core` path of seed 1 runs from a shadow store EBR output
(4.26 ns clock to output) to the flop behind it (5.85 ns in all), and the worst `ctrl` path
from a flash loader flop through the weight block request into the weight loader's request
decode (6.74 ns). Hold is not reported by nextpnr and is unchecked.

```
Info:     Total LUT4s:      4017/83640     4%
Info:         logic LUTs:   3325/83640     3%
Info:         carry LUTs:    356/83640     0%
Info:           RAM LUTs:    224/10455     2%
Info:          RAMW LUTs:    112/20910     0%
Info:      Total DFFs:      7091/83640     8%
Info: 	              DP16KD:      14/    208     6%
Info: Max frequency for clock 'ctrl_clk': 148.46 MHz (PASS at 67.11 MHz)
Info: Max frequency for clock 'core_clk': 171.06 MHz (PASS at 160.00 MHz)
```

## Before and after

| Run | Change | LUT4 (logic) | FF | `core` Fmax, seed 1 | `ctrl` Fmax, seed 1 |
|---|---|---|---|---|---|
| before | `zt_registers` alone, commit 4bf24a3 (the RTL of the earlier record) | 4,112 (3,658) | 2,955 | 164.72 MHz | 118.01 MHz |
| a | `zt_control`: flash loader, DAQ and Ethernet blocks, histogram window, status words by AND-OR, store in 2,048-word blocks (commit 2da42c4) | 5,145 (4,477) | 3,770 | 165.56 MHz | 120.18 MHz |
| b | status words through flops held clear unless read | 3,991 (3,323) | 6,844 | 156.45 MHz, fail | 116.08 MHz |
| c | store block select the same way, copy step compares a cycle early | 3,890 (3,210) | 6,972 | 152.93 MHz, fail | 162.02 MHz |
| d | commit commands act a cycle after they arrive | not kept | 6,974 | 154.04 MHz, fail (seed 2: 155.55) | 160.82 MHz |
| e | configuration word select registered | 3,908 (3,228) | 7,055 | 171.06 MHz | 141.60 MHz |
| f | reset requests and histogram clear from flops | 3,936 (3,248) | 7,058 | 155.40 MHz, fail | 140.69 MHz |
| g | data share of the set CRC formed a cycle ahead | 3,994 (3,312) | 7,091 | 177.09 MHz | 151.93 MHz |
| h | unconnected result output of the flash loader removed, commit 8150213 | 4,017 (3,325) | 7,091 | 171.06 MHz | 148.46 MHz |

Runs a and later hold more function than the first row: the flash loader alone maps to about
700 logic LUTs, and the two new blocks and the histogram forwarding to about 300. The status read
was the largest part. In run a, with every status input tied to zero (Yosys only, top
`zt_control_tied` in `tests/unit/control/ooc_tied.sv`), the unit maps to 2,144 logic LUTs
against 4,477, so reading the 96 live status words of 32 bits (80 in `core`, 16 in `ctrl`) cost
about 2,300 LUTs as an AND-OR. Run b puts every status word through a 32-bit flop whose
synchronous reset is asserted unless the word is read. The AND of the select then costs no LUT,
and only the OR tree is left, about a third of a LUT for every status bit. It costs 3,072 flops.
Run c does the same for the seven-way block select on both ports of the shadow store.

Run h changes no logic, and its 23 more LUTs come from a different mapping of the same netlist
by abc. Runs b to f moved the worst `core` path four times. In run b it was the copy step compares in
front of the step counter enable. In run c it ran through the commit logic of the weight loader
and the datapath reset into a register enable, and we took it to be the compare of the commit
command's write data in the fire logic, since the names in the netlist do not say. In run d it
was the configuration word decode driving 49 word enables, and in run f the 18-bit set CRC update
(seven LUT levels, the worst path of the earlier record as well).
Each was taken out of the cycle with one register: the compares a cycle early, commit commands
acting a cycle late (with the fire held off in the arrival cycle, so a disarm still wins), the
word select registered, and the data share of the CRC formed a cycle ahead, which is allowed
because the CRC is linear. Run f also found `hist_clear` decoded from its counter after the last
flop, two LUTs in front of its synchronizer, and the same for the two Ethernet reset requests.

## Against the budget

| Figure | This unit | Requirements (registers, loader, histograms) | Architecture |
|---|---|---|---|
| LUT4 | 4,017 | 3,000 | 3,000 |
| EBR | 14 (18 with the histograms of the DAQ unit) | 4 | 18 |
| Multipliers | 0 | 0 | 0 |

The LUT budget is missed by 1,017 LUTs, and the histogram RAM and its read logic, which sit in the
DAQ unit, come on top. The cause is the read of 3,072 live status bits. An OR over flops held
clear is close to the least a LUT4 fabric can do for it (one LUT per three bits at best, about
1,020 LUTs), and the rest of the unit maps to about 2,800 LUT4 with the status tied off (run a,
before the later savings). Meeting 3,000 needs fewer status bits, for example status words that
each unit selects itself from a word index, or narrower counters, which is a change to the design
structure chapter. In the card, status bits that a unit ties to a constant drop out, so the
figure above is an upper bound. The EBR figure of the requirements is missed by 10 because the
shadow store alone needs 14 EBRs.

## Not checked

- Hold timing, which the nextpnr log does not report.
- The `async_reg` attribute is on every synchronizer chain, but nextpnr does not act on it and
  nothing checks that their flops are placed close together. The routed delays above are the only
  evidence.
- The SPI pins are not timed: the flash clock leaves through `USRMCLK`, and the interface budget
  in the control chapter is assumed.
- The unit was timed alone. The whole card takes back part of the margin.
