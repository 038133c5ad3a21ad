# Control unit tests

Command: `tests/unit/control/run.sh` (Verilator 5.046 lint of `zt_control` and `zt_async_fifo` with
`-Wall`, Icarus 13 compile with `-g2012` and one four-state run of each testbench, Verilator
`--binary --timing` runs with seeds 1, 2 and 3, Python CRC reference after each `tb_control` run).
The lines below are from seed 1 at commit 8150213. Seeds 2 and 3 pass as well, and the whole
script takes 5.5 minutes.

```
PASS tb_cdc in Icarus
PASS tb_control in Icarus
PASS tb_flash in Icarus
words received: fifo a-b 6114, fifo b-a 6136, bundle a-b 3351, bundle b-a 2749
PASS tb_cdc
core requests are taken 5 ctrl cycles after a link reset ends, at most
weight state known after 4 ctrl cycles or less
longest reply in ctrl cycles: card 2, core words 13, shadow store 4, weight commands 14
62091 copy words checked, 4 complete copies, 2 cut
PASS tb_control
PASS crc_reference: 21 CRC values match
fallback load took about 797800 ctrl cycles
54088 copy words checked, 4 complete copies, 1 flash programs, 2 erases
PASS tb_flash
```

`tb_flash` is new. It drives `zt_control` with an SPI flash model written for this test and
covers the fallback load of a good image (result 1, commit, every copy word, the 21 set CRCs), a
`ctrl` reset with the weights ready (result 2), host erase, read, program and status commands, a
corrupt word (result 4) and a bad header (result 3) with no commit, a `ctrl` reset after 4,000
words with accesses in the first cycle after it, a `core` link reset after 6,000 words, a `ctrl`
reset in the middle of a host erase, and an absent flash (result 7). `tb_control` now also covers
the DAQ and Ethernet blocks, the flash block request path, the histogram window against a
histogram stand-in and the histogram clear.

## Icarus run of the flash test

A complete `tb_flash` run loads the 40,578-byte image five times, about 80 ms of simulated time.
Verilator takes 37 s for it. The first Icarus run was stopped after more than 7 minutes without an
end in sight, so the Icarus run now uses `+quick`: the image header is made bad so that the
fallback ends at once, and the host commands and the absent flash follow, with a check that no
control output is unknown at the end. It takes 17 s. The image load itself is therefore checked
in two-state simulation only.

## Faults planted once

The faults were made in a copy of `rtl/` under `build/control/fault` and never committed. Each
testbench was built from the copy with Verilator and run with seed 1.

| Fault | Check that caught it | Result |
|---|---|---|
| Fallback arms the commit without comparing the image CRC | `tb_flash` | 7 errors, first `corrupt word: fallback result 1, expected 4`, then `corrupt image committed` |
| Histogram address taken from address bits [13:3] instead of [12:2] | `tb_control` | 40 errors, first `read 53fc: 027fb1a5, expected 04ffb1a5` |
| Read half of the FIFO not reset by the write side | `tb_cdc` | 1,299 errors (earlier run, at commit 284b7fb) |
| Drain of 119 cycles instead of 120 | `tb_control` copy monitor | 62,091 errors (earlier run, at commit 284b7fb) |

The first two were run on the RTL of commit 2da42c4 and again on commit 8150213, with the same
error counts.

## Found and fixed while writing the tests

- The DAQ and Ethernet blocks were told apart by address bit 8, which is set in `0x05xx`, so the
  two blocks swapped. Bit 9 is used now.
- The page buffer of the flash loader had a read port for the host and one for the shifter and
  took 64 LUT RAM cells. It now has one address, and host buffer accesses during a command are
  refused with status 1.
- `hist_clear` and the two Ethernet reset requests were decoded from their counters after the
  last flop, so a decode glitch could reach the synchronizer or the reset input of another
  domain. The out-of-context timing report showed two LUTs in front of the clear synchronizer.
  All three are flops now, with the same timing as before.

## Not covered

- The Ethernet side of the host crossing is tested in the Ethernet unit, not here.
- The histogram unit itself is replaced by a stand-in, and `hist_clear` is checked only for its
  length in `ctrl`, not in `core`.
- The flash model answers at once on the clock edges. The SPI timing budget at the pins is
  assumed (see the control chapter) and not checked.
- The metastability hazard at reset assertion named in the reset chapter is argued, not simulated.
- Line coverage was not measured.
