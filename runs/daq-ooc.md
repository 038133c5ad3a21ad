# DAQ snapshot ring and z histograms out of context

Command: `tests/unit/daq/ooc.sh 1` (Yosys 0.69 `read_slang`, `synth_ecp5`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` with
`tests/unit/daq/ooc.sdc`), and nextpnr alone on the same netlists with seeds 2 to 4, two at a
time. The ring is the RTL of commit 5e04dff and the histograms that of commit f81ab91 (the ring
is the same in both). Targets are 160 MHz for `core` (`clk` of the ring, `core_clk` of
the histograms) and 67 MHz for `ctrl`, a third above the card clocks. As in the control unit, the
clocks are constrained in SDC because the LPF reader wants a pin for every port.

## Result

| Seed | Ring `clk` | Histograms `core_clk` | Histograms `ctrl_clk` |
|---|---|---|---|
| 1 | 161.21 MHz | 200.24 MHz | 108.60 MHz |
| 2 | 178.86 MHz | 200.40 MHz | 108.10 MHz |
| 3 | 177.34 MHz | not run | not run |
| 4 | 179.02 MHz | not run | not run |

```
zt_daq_ring, seed 1
Info:     Total LUT4s:      2072/83640     2%
Info:         logic LUTs:   1536/83640     1%
Info:         carry LUTs:    266/83640     0%
Info:           RAM LUTs:    180/10455     1%
Info:          RAMW LUTs:     90/20910     0%
Info:      Total DFFs:      1676/83640     2%
Info: 	              DP16KD:      10/    208     4%
Info: Max frequency for clock 'clk': 161.21 MHz (PASS at 160.00 MHz)

zt_z_histograms, seed 1
Info:     Total LUT4s:       431/83640     0%
Info:      Total DFFs:       191/83640     0%
Info: 	              DP16KD:       4/    208     1%
```

The worst ring path of seed 1 runs from the staging flags through the takeover into the history
ownership flops (6.20 ns, 4.89 ns of it routing). The worst histogram `core` path is the saturating increment from the held word into the EBR
write data (4.99 ns), and the worst `ctrl` path runs from the EBR read port (4.26 ns clock to
output) through the comparison of the two reads into the enable of the reply register (9.21 ns
against 14.9 ns). No path between `core`
and `ctrl` is reported for the histograms, because the two domains meet only inside the EBR.
The nextpnr log has no hold report, so hold is unchecked.

## Against the budget

| Figure | Ring | Budget of the DAQ unit | Histograms | Share left in the register block's plan |
|---|---|---|---|---|
| LUT4 | 2,072 | 2,500 | 431 | none, the register block alone is over (control record) |
| EBR | 10 | 16 | 4 | 4 |

The histograms' figures add to the register block's line of the plan, which its own record shows
1,112 LUTs over before them. Counted against the DAQ unit instead, ring and histograms take
2,503 LUTs and 14 EBRs, 3 LUTs over the unit's 2,500.

## Before and after

| Step | Ring Fmax, seed 1 | LUT4 (`TRELLIS_COMB`) |
|---|---|---|
| Slot check in one cycle, flags per slot | 78.9 MHz | 2,823 |
| Check over three states, completion from the history, ring-wide clear on a schedule error | 158.6 MHz | 2,201 |
| Register behind the buffer EBR, registered schedule error, no same-cycle takeover term | 161.2 MHz (seeds 2 to 4: 177 to 179 MHz) | 2,172 (2,072 LUT4 in the utilisation summary) |

Between the second and third rows, seeds 2 to 4 of the second netlist failed at 158.3 to
160.0 MHz on two paths: the input count through the mismatch into the clear of all 64 valid
flags, and the takeover through the ownership of the history into the result write. Both are
gone in the third row.
