# Short set with the DAQ ring in the core, and the unclean spans of the model

The first integration record left `tb_relock` failing on one word. This record runs the short set
on the tree with the DAQ ring and histograms inside `zt_core` (59e31a9), then widens the model's
`M` spans for superlayer failures and runs the cases that have them again.

## The relock miss

In `tb_relock` superlayer 5 sends garbage from the first cycle of window 40. The frame in flight
fails its CRC and reloads the unclean counter within a few cycles, and window 38 slot 3, which
samples `link_clean` of superlayer 5 at cycle 45 after phase 0 (58 cycles after its 2D frame
started on the pins), was flagged:

    MISMATCH 1: frame 38 window 0026 slot 3 class E: got 47e613324a01dfd8 expected c7e613324a00dfd8

The model chapter states that a track samples `link_clean` between 40 and 104 cycles after its 2D
frame starts on the pins, so a failure that begins at the start of window `a` can reach tracks of
windows `a - 4` to `a`. Its span table and `classify.py` started the `M` span at `a - 1` for a link
that goes down and at `w - 1` for a failed frame, which that sampling rule does not support. We
followed the sampling rule: the `M` span now starts at `a - 4` for a superlayer link that goes
down, and at `we - 4` for a superlayer CRC error whose frame ends in window `we`. The failed frame
is the first that starts in or after window `w`, so it can end up to five windows later, and then
the new span starts after `w - 1`, because tracks before `we - 4` sample `link_clean` before the
reload. In `tb_crc` that turned four `M` tracks into `E`, and they matched. The
model's unit test of the CRC span follows, a new test covers the link-down span, and both fail on
the old rule. The model chapter's span table and sampling range say the same now. Since the latency cut the card
samples at 30 to 64 cycles, which starts 10 cycles before the chapter's range. The `F` spans
still hold, because a failed frame reloads the counter at most a few cycles after the end of
window `we`, long before the first sample of window `we + 1`.

## Short set

`python3 tools/run_tb.py --all-short` on clean exports (`git archive`) of 59e31a9, which has the
DAQ ring and histograms in the core, and of 26e683e, which adds the model rule above and runs the
card with its DAQ readout and histogram ports connected (1d0f3b2):

| Case | 59e31a9 | 26e683e |
|---|---|---|
| tb_short | pass, 116.35 | pass, 116.35 |
| tb_crc | pass | pass (`E` 169, `M` 31) |
| tb_relock | fail, 1 word | pass |
| tb_down_from_reset | pass | pass |
| tb_link_reset | fail | fail |
| tb_datapath_reset | pass | pass |
| tb_drift | fail | fail |
| tb_late_2d | pass | pass |
| tb_shadow_busy | pass | pass |
| tb_commit_stop | pass | pass |
| tb_reset_arm | pass | pass |
| tb_timing_datapath_reset | pass | pass |
| tb_timing_loss | pass | pass |
| tb_clkdiv_phase, phases 0 and 1 | pass, 116.50 both | pass, 116.50 both |
| Total | 13 passed, 3 failed | 14 passed, 2 failed |

    PASS tb_relock: PASS frames=950 latency=116.50; class E 147, F 36, M 1669, - 1948, received present 1852, valid 1055; 115 cycles, 2D start to result start 116.50, pin to pin 115.65 to 115.65 (963.8 ns), 0 change(s); 44 s
    14 passed, 2 failed

The pin-to-pin figures did not change (115.47 to 116.45 cycles, 116.50 from the 2D frame start).

The two misses stay in the set:

- `tb_link_reset`: the commit armed after the reset fires at once in a run (`HOST ERROR: weight
  status 00000002 0 us after an arm in a run`, review finding DR-14, control unit). The formatter
  sits on the link reset as the result chapter specifies, so the result lanes send nothing for the
  two windows and lose sync (4 sync losses, 1 frame CRC and 1 layout error), and the 2D receiver
  numbers its windows from `0xFFFF` until the 2D link has relocked, so 49 frames are extra, 52
  missing, and one of them matched 1339.64 cycles late, which fails both latency checks.
- `tb_drift`: the 2D and timing links lose lock under the wander and show no frame in most
  windows (9 present tracks received against 773 `E`), as the link chapter's open points expect,
  while the model marks the tracks `E`.

## Timing

`SEED=2 tests/unit/track/ooc.sh` on the RTL of 59e31a9 gave 181.88 MHz for the preprocessor and
162.47 MHz for the formatter at its defaults, both above the 160 MHz target, which completes the
second seed of the first record's table.

## Not checked

The four-state run, the full-load case and a full-size place and route were not run.
