# Ethernet unit out of context

Command: `tests/unit/ethernet/ooc.sh 1`, then `tests/unit/ethernet/ooc.sh <seed> --reuse` for seeds 2
to 4 on the same netlist, two at a time (Yosys 0.69 `read_slang`, `synth_ecp5`, then `nextpnr-ecp5
--85k --package CABGA381 --speed 8 --out-of-context --placer static` with
`tests/unit/ethernet/ooc.sdc`). The RTL is that of commit dd59864. The top is the wrapper
`zt_ethernet_ooc` in `tests/unit/ethernet/ooc_top.sv`, which sets `FABRIC_DDR` so that fabric flops
stand in for the IDDRX1F and ODDRX1F, and keeps the `mdio` line inside so that Yosys can turn its
tristate into logic. nextpnr places neither I/O registers nor tristates without pins. The targets are
166.7 MHz for `eth_rx` and `eth_tx` (a third above 125 MHz), 67.1 MHz for `ctrl` and 160 MHz for
`core`. In the fabric-DDR netlist `eth_tx` is reported under the name of the forwarded clock,
`rgmii_txc`.

## Result

| Seed | `eth_tx` | `eth_rx` | `ctrl` | `core` |
|---|---|---|---|---|
| 1 | 169.0 MHz (5.92 ns) | 267.9 MHz | 209.2 MHz | 284.0 MHz |
| 2 | 159.5 MHz (6.27 ns) | 273.7 MHz | 224.8 MHz | 287.6 MHz |
| 3 | 167.0 MHz (5.99 ns) | 248.3 MHz | 229.0 MHz | 277.5 MHz |
| 4 | 170.1 MHz (5.88 ns) | 257.8 MHz | 230.1 MHz | 312.0 MHz |

`eth_tx` meets the 166.7 MHz target on seeds 1, 3 and 4 and misses it by 4% on seed 2, and it
passes 125 MHz on every seed with at least 1.7 ns to spare. The worst path of seed 1 runs from the
read pointer of the receive FIFO through its LUT RAM into the parser's position and decode flops,
and is about two thirds routing. The other three clocks pass with wide margins.

```
Info:     Total LUT4s:      3086/83640     3%
Info:         logic LUTs:   2238/83640     2%
Info:         carry LUTs:    620/83640     0%
Info:           RAM LUTs:    152/10455     1%
Info:          RAMW LUTs:     76/20910     0%
Info:      Total DFFs:      3343/83640     3%
Info: 	              DP16KD:       5/    208     2%
Info: Max frequency for clock 'rgmii_txc': 168.98 MHz (PASS at 166.67 MHz)
```

Every cross-domain path of seed 1 runs from a source flop straight to the first flop of a
synchronizer or to a bundle's capture flop, with no logic between them. The longest routed ones are
1.41 ns (`ctrl` to `eth_tx`, configuration bundle), 1.33 ns (`eth_tx` to `ctrl`, counter bundle),
1.21 ns (`eth_tx` to `core`), 1.18 ns (`core` to `eth_tx`), both readout FIFO pointers, and 1.00 ns
and 0.97 ns between `eth_rx` and `eth_tx` (receive FIFO pointers). The nextpnr log has no hold report, so hold is unchecked.

## How the clock got there

The first routed run reached 92 MHz. Each step below removed the worst path of the run before it and
kept every test passing (`tests/unit/ethernet/run.sh`).

| Change | `eth_tx`, seed 1 |
|---|---|
| First complete RTL | 92.5 MHz |
| Register stage between the frame byte and the transmit CRC, payload read through the EBR output register | 117.2 MHz |
| Receive FIFO word, frame verdict and reply lookup registered | 116.0 MHz |
| Header byte looked up a cycle ahead | 112.4 MHz |
| Slot buffer read through the EBR output register | 122.9 MHz |
| IPv4 and UDP lengths registered | 159.1 MHz |
| Header table index registered, receive sum addends formed before the word register | 138.9 MHz |
| Header decode without a range compare | 165.4 MHz |
| Checksum verdicts registered one stage earlier | 169.0 MHz |

The seed-1 figure moves by up to 20 MHz between netlists of similar depth, because the static
placer spreads the unit differently each time. The trend is what the changes did.

## Against the budget

| Figure | This unit | Requirements | Architecture |
|---|---|---|---|
| LUT4 | 3,086 | 2,500 | 2,500 |
| EBR | 5 | 6 | 6 |
| Multipliers | 0 | 0 | 0 |

The LUT budget is missed by 586. Three restructurings were tried against it. The header
multiplexer was first a `case` over the frame position, then a 42-byte shift register loaded at the
delimiter, and finally one byte table shared by the UDP and ARP headers with a constant remap. The
parser's range compares became a one-hot decode of the low position bits and flags, and the checksum
checks lost one adder each. Together with the pipelining these took the count from 3,431 to 3,086. Synthesized alone,
the transmitter is about 950 LUT4, the parser about 700 and the request engine about 700. The
largest single items are the two CRC-32 byte steps, the header table, the 14 counters of 16 bits
(224 carry LUTs), the LUT RAM of the four FIFOs (228) and the two request slot descriptors. Meeting
2,500 would need one of these removed, for example counters in a LUT RAM with one shared
incrementer, or slot descriptors kept in the slot buffer EBR.

## Not checked

The IDDRX1F and ODDRX1F paths are not timed, because the run uses fabric flops in their place, and
the RGMII input and output timing is not analysed by nextpnr at all (see the interface timing budget
in the Ethernet chapter). Hold is not reported.
