# Testbench checker fails on bad input

The result checker of the top-level testbench was run on inputs that it must reject, to show that
a wrong word, a missing frame and a latency step each fail the run. The card was the placeholder
`tb_stub_card`, which replays a copy of the expected frames at 104 cycles after each 2D frame, and
the stimulus was the model's for `tests/cases/tb_crc.json`. Commit 15cec1e plus the `+stub_source`
plusarg of the placeholder.

    python3 tools/run_tb.py --stub tests/cases/tb_crc.json
    cd build/tb/cases/tb_crc-stub && $BIN +dir=$PWD +cycles=60192 [plusargs below]

Three faults were tried, one at a time, and each was reverted before the next. For the corrupted
expected file, bit 41 (the z field) of slot 0 in frame 0 was flipped in `expect.hex`, while the
placeholder replayed an untouched copy (`+stub_source`). For the latency step, the placeholder
sent frame 150 and every later frame one cycle late (`+stub_shift_from=150`). For the missing
frame, the placeholder replayed a copy with frame 200 removed.

| Input | Verdict | Exit | First lines of the report |
|---|---|---|---|
| clean | PASS, 300 frames, latency 104.00 | 0 | `TB VERDICT PASS frames=300 latency=104.00` |
| z bit flipped in expected frame 0 | FAIL mismatch | 1 | `MISMATCH 1: frame 0 window 0000 slot 0 class E: got cc20511ed600ff80 expected cc20531ed600ff80` |
| frames from 150 one cycle late | FAIL mismatch frame-format | 1 | `MISMATCH 1: frame 150 window 0096 latency 105.00 cycles, first frame 104.00` |
| frame 200 not sent | FAIL mismatch | 1 | `MISMATCH 1: frame 200 window 00c8 missing` |

The latency step also shows as four lane sync losses, because the placeholder leaves a one-cycle
gap in the stream. After the faults were reverted, `expect.hex` compared equal to the writer's copy
and the clean run passed again.

Not checked here: these runs used the placeholder card, not the design, so they show the checker
only. A CRC error in a received frame and an F-class slot with its valid bit set were not injected.
