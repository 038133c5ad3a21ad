# Units after the port defect fixes, out of context

The six fixes of 5f154f5 to 1def314 touch the track slots, the
preprocessor, the Ethernet receive parser, the DAQ ring and the weight
loader. Each changed unit was placed and routed alone with its own
`ooc.sh`, seed 1, against the usual targets a third above the card clocks
(160 MHz for `core`, 166.67 MHz for `eth_tx`, 67.11 MHz for `ctrl`).

| Unit | Script | Clock | 1def314, seed 1 |
|---|---|---|---|
| DAQ ring | `tests/unit/daq/ooc.sh 1 zt_daq_ring` | `core` | 180.96 MHz |
| Preprocessor | `tests/unit/track/ooc.sh` | `core` | 194.67 MHz |
| Formatter and transmitter | `tests/unit/track/ooc.sh` | `core` | 226.24 MHz |
| Track path | `tests/unit/track/ooc.sh` | `core` | 169.66 MHz |
| Control | `tests/unit/control/ooc.sh 1` | `core`, `ctrl` | 168.66 MHz, 108.41 MHz |
| Ethernet | `tests/unit/ethernet/ooc.sh 1` | `eth_tx` | 160.54 MHz, fails 166.67 |

The Ethernet unit was run on seeds 2 to 4 as well, and on the commit before
the fixes (b675fb2) for comparison:

| Seed | b675fb2 `eth_tx` | 1def314 `eth_tx` |
|---|---|---|
| 1 | 174.16 MHz | 160.54 MHz |
| 2 | 165.04 MHz | 167.64 MHz |
| 3 | 163.77 MHz | 161.47 MHz |
| 4 | 155.23 MHz | 153.63 MHz |

Both commits miss 166.67 MHz on three of four seeds and pass 125 MHz with
at least 1.4 ns to spare. The worst path at 1def314 (seeds 1 and 4) runs
from the request side of the receive parser into the transmit header
lookup and the sent-frame counter, not through the checksum logic that the
IPv4 options fix widened:

    ERROR: Max frequency for clock 'rgmii_txc': 153.63 MHz (FAIL at 166.67 MHz)

The `ctrl` figure of the control unit is below the 148.46 MHz of its
earlier record (`runs/control-ooc.md`, commit 8150213), with many changes
in between. Its worst path runs from the flash loader's claim through the
weight loader's set decode and arm check into an expected-CRC flop, and it
still passes 67.11 MHz by a wide margin. Seeds other than 1 were not run
for the DAQ ring, the track units and the control unit.
