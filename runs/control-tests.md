# Control unit tests

Command: `tests/unit/control/run.sh` (Verilator 5.046 lint with `-Wall`, Icarus 13 compile with
`-g2012`, Verilator `--binary --timing` runs with seeds 1, 2 and 3, Python CRC reference after each
`tb_control` run, and one Icarus run of each testbench, which passes in four-state simulation and
takes about 30 s for `tb_control`). Icarus prints "sorry: constant selects in always_* processes are
not fully supported" for the read select of `zt_registers`, which only widens the sensitivity of
that process. The lines below are from seed 1 at commit 284b7fb. Seeds 2 and 3 pass as well,
with the longest core-word reply at 12 and 13 cycles.

```
words received: fifo a-b 6114, fifo b-a 6136, bundle a-b 3351, bundle b-a 2749
pulses sent 3536, seen 3401
PASS tb_cdc
core requests are taken 5 ctrl cycles after a link reset ends, at most
weight state known after 4 ctrl cycles or less
longest reply in ctrl cycles: card 1, core words 13, shadow store 4, weight commands 14
62091 copy words checked, 4 complete copies, 2 cut
PASS tb_control
PASS crc_reference: 21 CRC values match
```

The 62,091 checked copy words are four complete copies of 13,522 words and the words of the two
copies that were cut by a link reset and by a datapath reset. The third cut test (a `ctrl` reset
during a copy) lets the copy run to the end, as the reset chapter specifies.

## Faults planted once

Both faults were made in a copy of the tree under `build/control/fault` and never committed.

| Fault | Check that caught it | Result |
|---|---|---|
| Read half of the FIFO not reset by the write side (`read_side_reset = read_reset`) | `tb_cdc` | 1,299 errors, first `b-side delivery while a side is in reset`, then `crossing 0: 2757 written before the reset at 2763` |
| Drain of 119 cycles instead of 120 | `tb_control` copy monitor | 62,091 errors, first `copy word 0 at cycle 119 after the commit, expected 120` |

The FIFO fault also fails the lint step (`write_reset_at_read` unused), so the run was repeated with
lint skipped to see the simulation check fail on its own. After reverting both, the suite passes as
above.

## Found and fixed while writing the tests

- A `ctrl` reset left the register crossing reporting `core` in reset for two cycles, because its
  synchronizer reset to 1, so the first `core` access after a `ctrl` reset was answered 3. The
  synchronizer now resets to 0. A request sent before it shows a real `core` reset waits in the
  forward bundle, which is held in reset too, and is answered 3 when the reset is seen.
- A configuration write cut by a `ctrl` reset may already have reached `core`. The testbench reads
  such a word back and accepts either the old or the new value, as the reset chapter specifies.
- The read-back copy of the configuration words first used the wrong address bits for the block
  number, and the read-back checks of the grid block failed. Fixed before the commit.

## Not covered

- The Ethernet side of the host crossing, the flash fallback and the histogram readout are not
  built, so their reset behaviour is specified but not tested.
- The synchronizer attributes are not checked after place and route, and no check looks at the
  routed delay between synchronizer stages.
- The metastability hazard at reset assertion named in the reset chapter is argued, not simulated.
- Line coverage was not measured.
