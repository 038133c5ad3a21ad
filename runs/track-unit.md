# Track path unit tests

`tests/unit/track/run.sh` lints every track module with `verilator
--lint-only -Wall` (the only waiver is `UNUSEDPARAM`, for the shared
package's constants), builds both testbenches with `verilator --binary
--timing` and with `iverilog -g2012`, and runs them. `tb_track` drives the
track slots, the copy decoder, four preprocessors and the query mux from
vectors that `gen_vectors.py` writes from the track arithmetic chapter,
with stub hit memories that check every query and return drawn answers. It
runs three seeds (quadrants 1, 2 and 3) at hit-memory latencies 8 and 10.
`tb_formatter` drives the track slots and the formatter for 120 windows
with failed 2D frames, a four-window datapath reset and random result
words, and decodes the lanes.

At 4c62da6 every run passes:

```
PASS tb_track: 800 tracks, 4131 queries      (seed 1, latency 8 and 10)
PASS tb_track: 800 tracks, 4203 queries      (seed 2, latency 8 and 10)
PASS tb_track: 800 tracks, 4464 queries      (seed 3, latency 8 and 10)
PASS tb_formatter: 120 frames, 27 words flagged by reset, 19 renumbered
PASS tb_formatter ... (Icarus), PASS tb_track seed 1 (Icarus)
```

## Planted faults

Each fault below was put into a copy of the RTL of 4c62da6, both
testbenches were run on it under Icarus with seed 1 (quadrant 1), and the
copy was dropped. `tests/unit/track/plant.sh` does this, with its copies
and logs under `build/track/plant/`.

| Fault | tb_track | tb_formatter |
|---|---|---|
| Centre fold leaves a negative value unwrapped | FAIL, 22 errors | PASS |
| `link_clean` sampled two cycles before the memory takes the query | FAIL, 59 errors | PASS |
| CRC-16 feedback term `0x0001` instead of `0x0000` | PASS | FAIL, 120 errors |
| Failed 2D frame numbered previous plus two | FAIL, 88 errors | FAIL, 19 errors |

The same four faults gave the same verdicts on earlier commits (909b07c
to 1bc5484). The Icarus build of `tb_track` takes about three minutes, so
`plant.sh` runs for about fifteen.

## Fixes found by the tests

Seed 2 failed once on the window number of its first frame, because the
testbench sent idle frames with a failed CRC before the vectors, and the
slots correctly counted them up. The testbench now sends idle frames with
a passing CRC and header 0. The first formatter run failed every result
word because the testbench had put the track id at the wrong bits of the
record.

## Not covered

The vectors use random sector parameters and random answers, not tracks
from the project's model, which was not cross-checked here. The link
reset of the track slots and the datapath reset of the preprocessors are
not driven in `tb_track`, only in `tb_formatter` through the formatter's
reset flag. A sector table entry from 20 to 30 is tested, but the
contract does not say what it means (see the track path chapter).
