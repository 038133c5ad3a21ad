# Register wiring, LED driver and readout reset: unit timing

We wired the registers that read zero (control bit 4, `0x04A4` to `0x04BC`, `0x04F8` and
`0x04FC`), replaced the LED stub by a driver in `ctrl` (`zt_leds`, inside `zt_control`) and
brought the readout FIFO's write-side reset out of the Ethernet unit. Each changed unit was then
placed and routed out of context with its own script (`tests/unit/control/ooc.sh`,
`tests/unit/daq/ooc.sh`, `tests/unit/ethernet/ooc.sh`) on seeds 1 and 2, before the change at
49cece3 and after it, with the targets of the scripts (`core` 160 MHz, `ctrl` 67.11 MHz,
`eth_tx` and `eth_rx` 166.67 MHz).

The control unit grew by 121 LUT4 and 122 flops with the LED driver, the two registers and the
17th status synchronizer. Its `ctrl` side kept its margin, but `core` fell from 180.60 and
176.55 MHz to 163.45 and 159.90 MHz, so seed 2 failed. The `core` logic had not changed. The
worst path on both seeds was the weight loader's set CRC loop, seven LUTs from the running CRC
through the XOR tree, the word-count compare and the restart mux back to the running CRC, which
the new placement spread further apart:

```
Info:      logic  0.18  6.14 Source u_registers.u_weight_loader.set_index_LUT4_D_Z_..._LUT4_Z_18.F
Info: 1.65 ns logic, 4.60 ns routing
ERROR: Max frequency for clock 'core_clk': 159.90 MHz (FAIL at 160.00 MHz)
```

Making `set_last` a flop that looks one word ahead took the compare out, but seed 1 alone then
gave 156.76 MHz, with the restart mux still at the end of the loop. The running CRC now restarts
through the flops' synchronous set and steps through their enable, so its input is the XOR tree
alone. That gave 174.73 and 162.26 MHz (commit b8fb94a). The control unit tests pass on it with
the 21 set CRCs matching the Python reference.

| Unit, seed | LUT4 before | LUT4 after | FF before | FF after | Clock | Before (49cece3) | After |
|---|---|---|---|---|---|---|---|
| `zt_control`, 1 | 4,000 | 4,102 | 7,091 | 7,214 | `core` / `ctrl` | 180.60 / 146.93 | 174.73 / 147.30 (b8fb94a) |
| `zt_control`, 2 | | | | | `core` / `ctrl` | 176.55 / 155.35 | 162.26 / 141.76 (b8fb94a) |
| `zt_control` without the CRC change, 1 and 2 | | 4,121 | | 7,213 | `core` | | 163.45, 159.90 fail (439484b) |
| `zt_z_histograms`, 1 | 431 | 401 | 191 | 192 | `core` / `ctrl` | 200.24 / 108.60 | 188.25 / 108.35 (f4e6ef1) |
| `zt_z_histograms`, 2 | | | | | `core` / `ctrl` | 200.40 / 108.10 | 205.38 / 104.31 (f4e6ef1) |
| `zt_daq_ring`, 1 and 2 | 2,072 | 2,072 | 1,676 | 1,676 | `clk` | 161.21, 178.86 | 161.21, 178.86 (comment only) |
| `zt_ethernet`, 1 | 3,086 | 3,081 | 3,343 | 3,359 | `eth_tx` / `eth_rx` | 168.98 / 267.88 | 170.74 / 264.27 |
| `zt_ethernet`, 2 | | | | | `eth_tx` / `eth_rx` | 159.49 fail / 273.67 | 159.13 fail / 288.02 |
| `zt_ethernet` without the length change, 1 to 4 | | 3,022 | | 3,343 | `eth_tx` | | 145.86, 154.70, 157.13, 151.49, all fail (f4e6ef1) |

The Ethernet unit's `core` and `ctrl` clocks stay above 234 MHz on every run. Bringing out
`readout_reset` only turns an existing net into an output, but Yosys mapped the unit differently
(2,174 against 2,238 LUT4 cells, 23 against 40 L6MUX21), and `eth_tx` then missed 166.67 MHz on
all four seeds. The worst path on each was in the receive parser, where the UDP length was
compared with the IPv4 total length minus 20 at the end of the frame, a 16-bit subtraction in a
carry chain ahead of the compare (6.86 ns on seed 1). The parser now forms the expected UDP
length from the total length when the header passes it, as it already did for the end of the
IPv4 packet, so only the compare is left at the end of the frame. A length off by one was seen
to make `tb_ethernet` fail (no replies), and the Ethernet unit tests pass with the change. Seed 1
then meets the target at 170.74 MHz. Seed 2 misses it at 159.13 MHz, as it did before the work
(159.49 MHz), on a path from the request engine's slot read address into the reply store
address. That path was not reworked and stays open, with the unit passing 125 MHz on every run.

Not checked: seeds 3 and 4 of the final Ethernet netlist and of the other units, hold (nextpnr does not report it), the routed delays of
the new crossings (the CRC counter bits and `core_aligned` into `ctrl`, `readout_reset` into the
ring), and any full-size run of the card.
