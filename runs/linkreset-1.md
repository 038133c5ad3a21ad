# Link reset on the card: commit in the relock, result link and window numbering

`tb_link_reset` holds the link reset for two windows at window 50 in an active run, then writes the
configuration again and arms the commit. It failed for three reasons, and each had its own cause.

## Causes and fixes

The commit fired at once. The link reset clears the timing receiver, so `run_active` read low
until the first timing frame after the reset was presented, and the weight loader took that low as
a stopped run. We now give the loader a `run_known` input, driven by the grid's numbered bit
(status `0x0280` bit 2). That bit falls with the link reset and rises in the cycle after the first
timing frame is presented, which is the frame that loads `run_active`. The commit fires only when
the run state is known and the run is stopped. `zt_registers` takes the bit from `grid_status`
word 0, so no port of `zt_control`, `zt_core` or `zt_card` changed.

The result lanes went silent. The formatter zeroed `tx_data` and `tx_clock` in the link reset, so
the receiver lost sync four times. The grid phase runs on through the reset, so the formatter now
keeps framing. The link reset only sets the reset flag (as the datapath reset does) and clears the
counters.

The windows were numbered from `0xFFFF` after the reset. `zt_track_slots` stopped taking records
in the reset and loaded the previous number with `0xFFFF`, so the frames during the reset repeated
old records, and those after it counted from 0 until the 2D link relocked. The track slots now
take a record in every window. A record taken in the link reset has no present slot and carries
the CRC and slot flags. Its number is the previous one plus one, as for a failed 2D frame. A flag
with a power-up value keeps `0xFFFF` as the previous number until the first record after
configuration. Once the 2D frames pass again, their header numbers follow on without a gap.

The model's link reset rule assumed that the host reloads the whole store and that the commit then
fires at once (3,272 windows of `F`). The testbench does not reload the store, and the commit now
waits for a known stopped run. Tracks are now `F` from `w + 3` to 567 windows after the first
stopped window from the end of the reset, and `M` after it, or `F` to the end when the run never
stops. For `tb_link_reset`, whose run never stops, the classes are the same as before.

## Top-level case

`python3 tools/run_tb.py tests/cases/tb_link_reset.json`, Verilator, before on a clean export of
e0e0e42 (`git archive`), after on the working copy with the changes above:

    before  HOST ERROR: weight status 00000002 0 us after an arm in a run, expected armed and not fired
    before  FRAMES: missing 52, extra 49, CRC errors 1, layout errors 1, sync losses 4, skew drops 0, lane skew 0 bits, unknown samples 0
    after   HOST: commit held for 48 us in a run
    after   FRAMES: missing 0, extra 0, CRC errors 0, layout errors 0, sync losses 0, skew drops 0, lane skew 0 bits, unknown samples 0
    after   PASS tb_link_reset: PASS frames=400 latency=116.50; class E 96, F 745, M 628, - 131, received present 541, valid 97; 115 cycles, 2D start to result start 116.50, pin to pin 115.64 to 115.64 (963.7 ns), 0 change(s); 45 s

| Check | Before | After |
|---|---|---|
| Frames compared | 348 of 400 | 400 of 400 |
| Missing, extra | 52, 49 | 0, 0 |
| Sync losses, CRC errors, layout errors | 4, 1, 1 | 0, 0, 0 |
| Pin to pin latency | 115.64 to 1339.64 cycles | 115.64 cycles in every frame |
| Commit armed after the reset | fired at once | held for 48 us, not fired |
| Verdict | FAIL mismatch frame-format host latency-limit latency-stated | PASS |

## Short set and unit tests

`python3 tools/run_tb.py --all-short` on a clean export of bdeaf82 (`git archive`), which holds
every change above. The first column is the second integration record at 26e683e. Only
`tb_link_reset` was run again at e0e0e42, as in the table above.

| Case | 26e683e | bdeaf82 |
|---|---|---|
| tb_short | pass, 116.35 | pass, 116.35 |
| tb_crc | pass | pass |
| tb_relock | pass | pass |
| tb_down_from_reset | pass | pass |
| tb_link_reset | fail | pass, 115.64 |
| tb_datapath_reset | pass | pass |
| tb_drift | fail | fail, 9 present tracks received against 773 `E` |
| tb_late_2d | pass | pass |
| tb_shadow_busy | pass | pass |
| tb_commit_stop | pass | pass |
| tb_reset_arm | pass | pass |
| tb_timing_datapath_reset | pass | pass |
| tb_timing_loss | pass | pass |
| tb_clkdiv_phase, phases 0 and 1 | pass, 116.50 both | pass, 116.50 both |
| Total | 14 passed, 2 failed | 15 passed, 1 failed |

`tb_drift` stays a listed miss. Its 2D and timing links lose lock under the wander, which the link
chapter does not track. The class counts that the two integration records quote (`tb_short`,
`tb_crc`, `tb_relock`) are unchanged, and the pin-to-pin figures of every case stay within the
earlier 115.47 to 116.45 cycles. A run of
the working copy before the last edit of `zt_track_slots` (the slot flag of a record taken in the
reset now comes from the same term as the record's) gave the same 15 passed and 1 failed.

On the same export `tests/unit/control/run.sh` passes (Icarus and three Verilator seeds of `tb_cdc`, `tb_control`
and `tb_flash`). `tb_control` now stands in for the numbered bit, which falls with the link reset
and rises 2,000 `core` cycles later, checks that no commit fires while it is low, and after the
copy cut by a link reset arms again and reads the weight status as armed and not fired.
`tb_flash` stands in for it with 500 cycles. `tests/unit/track/run.sh` passes, and `tb_formatter`
now holds a link reset over windows 70 and 71 and checks that the forwarded clock and the frames
run on, that those two windows are numbered as the previous plus one with every slot empty, and
that the numbering continues from the 2D headers. The model's unit tests pass (69), with a new
test of the link reset in a stopped run. `make lint` passes on the export.

## Checks seen to fail

| Fault | Check | Result |
|---|---|---|
| Loader fires without `run_known` | `tb_control`, Verilator, seed 1 | FAIL, `commit fired while the run state was unknown` (twice) and `read 030c: 00000002, expected 00000001` |
| Formatter and track slots of e0e0e42 | `tb_formatter`, Icarus | FAIL, 63 errors: forwarded clock `0000` from cycle 1744, zero words and trailers in window 66 |
| Old link reset rule of the model | `test_classify.py` | FAIL, the stopped-run test |
| The three causes together (e0e0e42) | `tb_link_reset` on the card | FAIL, as in the table above |

## Open and unchecked

- The 2D receiver keeps its own window tag, which still restarts from `0xFFFF` at a link reset.
  The result frames no longer use it, but whatever takes that tag (the DAQ records among them)
  numbers the relock windows differently from the result frames.
- The verification chapter's limits still say that the model marks every track `M` after a link
  reset. It marks them `F` (weights flag) until a stopped run and the copy allow the weights back.
- The numbering through a reset assumes that the grid keeps its phase, which the grid chapter
  gives for an unchanged timing lane. A relock that moves the grid makes a jump at the first
  passed 2D frame, which the checker would count as missing or extra frames.
- `tb_link_reset` keeps the run active, so it cannot show the commit firing once the run state
  is known in a stopped run. Only `tb_control` and `tb_flash` show that, against a stand-in for
  the numbered bit.
- The four-state card run, the full-load case and out-of-context timing of the formatter and the
  loader after this change were not run. The formatter lost the reset mux on its output
  registers, and the loader gained one input on its fire term.
