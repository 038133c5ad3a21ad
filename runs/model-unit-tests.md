# Model unit tests

Command: `PYTHONPATH=model python3 -m unittest discover -s tests/unit/model` (Python 3.11, NumPy 2.4),
at commit `47a2016` and again on `0e2ed52` (64 tests), and with the source tracing of the evaluation and the
curvature sector table on `45e378e`:

```
Ran 67 tests in 2.340s
OK
```

The tests cover the CRC check values and a bitwise reference, every frame and record layout, the
track arithmetic against a scalar reading written from the track arithmetic chapter, the TANH table
against the engine's generated `rtl/engine/tanh16.hex`, the generator geometry and sender rules, the
iRPROP- gradient against finite differences, the class spans of each rule, and the writer. The writer
test decodes the written lane streams with an independent receiver that keeps its own time-banked
hit memory, and compares every `E` slot of a case with a superlayer, a 2D and a timing CRC error.

## Faults planted once

Each fault was made in a copy of the package under `build/model/fault2` (the last two under
`build/model/fault3`) and run with the committed tests. None was committed.

| Fault | Test that caught it |
|---|---|
| CRC-16 initial value `FFFE` | `test_check_values`, `test_table_matches_bitwise` |
| Output sums shifted by 11 instead of 12 | `test_against_scalar_reading`, `test_float_reference_tracks_fixed` |
| Tie rule reversed (largest position wins) | `test_tie_takes_smallest_position`, `test_against_scalar_reading` |
| Drift field of every sent hit one tick late | `test_independent_receiver` |
| Timing CRC error no longer flags its window | `test_timing_crc_flags_its_window` |
| Sender queue one hit deeper than 26 | `test_queue_overflow` |
| Source tracing without the drift-time match | `test_same_segment_other_time` |
| Edge set 19 mapped to 18 in the sector table | `test_every_set_used` |

The evaluation's 1.05 bar was also seen to fail, on a coarser `tanh16` (see the model resolution run
record). A changed line of `rtl/engine/tanh16.hex` failed `test_rtl_table` once.

## Not covered

- No expected frame has matched the card yet. A run of `tb_short` before the datapath was
  integrated (commit `eb2e920`) timed out with no result frame
  (`ALIGNMENT: grid not set 20 us before the first track window`). The run on `c930a1b`
  (`python3 tools/run_tb.py tests/cases/tb_short.json`) received all 200 frames, with the right
  window numbers, 2D ids and present bits, but every track flagged and a latency of 144 cycles:

  ```
  MISMATCH 3: frame 1 window 0001 slot 0 class E: got 41fc58e76c840020 expected c1ba013a8200bfa0
  TRACKS: class E 381, F 0, M 0, - 419, received present 381, valid 0
  LATENCY: 144 cycles, 2D start to result start 143.50, pin to pin 143.35 to 143.35, 0 change(s)
  ```

  Decoded with `ztrig.frames`, the flags of the received words are "2D frame outside its slot" and
  "event time missing", so the datapath read its 2D frames at the wrong phase. The integration was a
  few minutes old, and z and theta were not compared.
- The class spans follow the rules of the links, grid, hit memory, control and reset chapters. The
  cycle at which a track samples `link_clean` is the model's assumption (40 to 104 cycles after its
  2D frame starts), because no chapter gives it yet.
- The scalar reading in the tests and the model were written by the same hand, so a shared
  misreading of the track arithmetic chapter would pass both. The engine's own unit test checks its
  outputs against the model, which is the only independent comparison so far.
