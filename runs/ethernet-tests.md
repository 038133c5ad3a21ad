# Ethernet unit tests

Command: `tests/unit/ethernet/run.sh`, run in full at commit cbb0a72 and again at commit bf591ac
with the same results. It lints the unit (Verilator 5.046
`-Wall`), elaborates it with Yosys `read_slang`, runs `tb_ethernet` in Icarus 13 with seed 1 and in
Verilator `--binary --timing` with seeds 1 to 3, and fails unless each run prints `PASS`. The
testbench puts the register block (`zt_registers`) behind the register port and drives the RGMII
pins through its own PHY model, so every check below is made on frames at the pins.

## Result

Every run passed (`exit 0`). Lines from the Verilator run with seed 1:

```
2068204000: weight loading, 13359 writes in 1989.0 us, 6.72 M writes a second
2125300000: ctrl reset, 131 operations done and 52 aborted
PASS tb_ethernet
PASS tb_ethernet in Icarus
```

| Run | Result | Weight loading | `ctrl` reset, done and aborted |
|---|---|---|---|
| Icarus, seed 1 | PASS | 6.72 M writes/s | 131 and 52 |
| Verilator, seeds 1, 2, 3 | PASS | 6.72 M writes/s | 131 and 52 |

The seed changes only the write data and the IPv4 identification of the test frames, not their
timing, so the figures repeat exactly across seeds.

The weight loading figure is the time from the start of the first of 73 requests of 183 shadow
writes to the end of the last reply, with the next request sent as soon as the reply before the
previous one has arrived, so two requests are in flight. It is far above the 1 M writes a second
that the 13,522-word store needs to load in well under a second.

## Planted fault

The IPv4 header checksum check was disabled in a copy of the parser
(`assign ip_sum_ok = 1'b1;` in place of the comparison), and the testbench was built with the copy
in place of `rtl/ethernet/zt_eth_receive.sv`, seed 1, Verilator. It failed as it should:

```
ERROR: no reply to a faulty frame at 20780000
ERROR: IP checksum error counter at 20780000
ERROR: request 517 operation 0: got ... 0000dead0001, expected 00 0 0014 12345678
ERROR: request 1282 operation 0: got ... 0000dead0001, expected 00 0 0014 12345678
FAIL tb_ethernet, 4 errors
```

The frame with the bad checksum was taken and its write to the scratch register was carried out,
which the later reads show. The repository file was never changed, so nothing had to be reverted.

## Problems met on the way

The first runs failed in the testbench itself. The readout writer changed its word right after the
clock edge, and Verilator's scheduling let the FIFO see the new word at that edge, so the first
word of each record was lost. The writer now drives on the falling edge. The address used for "no
such register" was moved from `0x0600` to `0x2000`, because the register block is gaining the
Ethernet words at `0x0600`.

## Not checked

- Frames shorter than 64 or longer than 1,518 bytes, IPv4 options, and requests with a length that
  is not `4 + 8n`. The parser drops them, but no test sends one.
- A third request while both slots are full, and the slot counter.
- Two hosts, and a readout datagram waiting behind a register reply.
- The RGMII pin timing and the IDDRX1F and ODDRX1F in the device. The testbench uses the project's
  own behavioural models, whose figures are assumed.
- The MDIO master against a real PHY's turnaround timing, and the 10.5 ms PHY reset time (the
  testbench shortens it to 64 cycles).
- Line coverage was not measured.
