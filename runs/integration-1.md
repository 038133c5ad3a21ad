# Valid tracks and a shorter fixed latency on the card

These runs took the top-level testbench from no valid track to bit-exact results and brought the
stated latency from 124 to 116 cycles. Every figure below comes from
`python3 tools/run_tb.py --all-short` (Verilator, two cases side by side), on a clean export of
the commit named in each column (`git archive <commit> | tar -x -C build/integration/export-<commit>`)
or, where noted, on a working copy.

## What failed and why

Every track left flagged, with flags 2, 5 and 7 (2D frame outside its slot, timing window
mismatch, event time missing), and the words that did not depend on the flags were wrong too.
There were four causes.

The testbench host never wrote the slot centres of the 2D and timing buffers, so both stayed at
0 and every frame was outside its slot. The interface chapter asks the host to write them. We
added them to the configuration words in `tools/run_tb.py`.

The formatter was built for the planned 104 cycles (`PINS_TO_GRID` 8, `LATE_STEP` 42) while the
datapath behind it took longer, so each frame carried words, hit masks and unclean flags of
other windows. A word from an empty window has an invalid event time, which is where flag 7
came from. The core now derives the formatter's parameters from the unit latencies, and the DAQ
ring takes the same figures.

The preprocessor sent the hit memory a card-local window centre, `(centre - F) mod N`, while the
hit memory takes the superlayer's own segment number and subtracts `F` itself, as the design
structure chapter defines `query_centre`. Every window was therefore read at the wrong place and
almost no hit was found. In `tb_short` the first track asked superlayer 0 for centre 35 instead
of 15 and missed its hit at segment 15:

    DBG 701258333 query sl 0 phase 17 centre 35 time 055124 clearing 0
    DBG 701341667 answer sl 0 phase 3 found 0 t 0 pos 0

The preprocessor now passes the centre unchanged (b17c4f1), and the track unit test's vectors
expect that centre.

The grid centring offset of 25 placed the 2D header 23 cycles before phase 0, where it waited in
the buffer for 12 cycles.

## Latency

The 2D receiver's CRC verdict set the floor of the input stage. It ran 16 bits a cycle and was
ready 31 cycles after the first header nibble, and the timing frame had to be checked in the same
window. We now take the CRC a word at a time (data part, then state part, 30 cycles), pick the
frame at phase 23 and read the header in that cycle, and check the window number against the
timing frame one window later, when that frame is presented anyway. The formatter joins that
late flag to the window record it still holds, like the unclean flags. On the output side the
core's result register and the formatter's capture cycle only re-timed the word, so the
formatter now builds each word in the cycle the output stage presents it.

| Stage | Before (stated) | After |
|---|---|---|
| Pins to 2D header at phase 0 | 18 | 13 |
| Header to slot 0 record, track slots register | 9 | 9 |
| Preprocessor | 27 | 27 |
| Engine, output stage | 66 | 66 |
| Result register in the core | 1 | 0 |
| Formatter to `tx_data`, ODDRX2F, header ahead of word 1 | 3 | 1 |
| Total, stated | 124 | 116 |
| Measured pin to pin, `tb_short` | 119.35 (wrong windows in every frame) | 116.35 |

At the link chapter's shortest setting (arrival age 2, centring offset 73) the card measured
114.35 cycles in `tb_short` and passed it, but `tb_late_2d`, whose lanes deskew one cycle later,
then missed every 2D window. The testbench therefore runs two cycles above it (arrival age 4,
offset 65), and `LATENCY` is 116, which leaves 3 cycles for closure.

## Short set

| Case | 778beaa | working copy, offset 73 | e3b58f4, offset 65 |
|---|---|---|---|
| tb_short | fail, no valid track | pass, 114.35 | pass, 116.35 |
| tb_crc | fail | pass | pass |
| tb_relock | fail | pass | fail, 1 word (window 38 slot 3 unclean) |
| tb_down_from_reset | fail, stated latency | pass | pass |
| tb_link_reset | fail | fail | fail |
| tb_datapath_reset | not run | pass | pass |
| tb_drift | not run | fail | fail |
| tb_late_2d | not run | fail, every window late | pass |
| tb_shadow_busy | not run | pass | pass |
| tb_commit_stop | not run | pass | pass |
| tb_reset_arm | not run | pass | pass |
| tb_timing_datapath_reset | not run | pass | pass |
| tb_timing_loss | not run | pass | pass |
| tb_clkdiv_phase, phase 0 and 1 | not run | pass, 114.50 both | pass, 116.50 both |

The first column is the committed tree at 778beaa, run in the checkout and stopped after four
cases once the cause was clear (`build/integration/base_all.log`). The middle column is a working
copy with the changes of e3b58f4 before the formatter's frame count was registered, at the
offset of 73 and 2D slot centre 2. The last column is 13 passed, 3 failed. The DAQ commit
b8cc472 changes nothing that the testbench sees, and its short set is in the second record.

Pin to pin the short set at e3b58f4 measured 115.47 (`tb_down_from_reset`) to 116.45
(`tb_shadow_busy`) cycles, with no change within a case before a reset, and 116.50 cycles from
the 2D frame start in every case:

    PASS tb_short: PASS frames=200 latency=116.50; class E 381, F 0, M 0, - 419, received present 381, valid 381; 116 cycles, 2D start to result start 116.50, pin to pin 116.35 to 116.35 (969.6 ns), 0 change(s); 44 s
    PASS latency group clkdiv: 116.50 cycles in all 2 runs

## Unit tests and timing

`tests/unit/track/run.sh` passes at e3b58f4 (three seeds of `tb_track` at hit-memory latencies 8
and 10, `tb_formatter` in Verilator and Icarus). Its vectors now expect the superlayer segment
number as the query centre, and `tb_formatter` expects the record's CRC, slot and timing flags in
every word. `tests/unit/link/run.sh` passes all ten scenarios and the Icarus run. Its 2D slot
sits 24 cycles earlier (buffer delay 16, slot centre 9), so that each timing frame is presented
in the window after its 2D frame, and the timing check is made against the number of the frame
shown before.

Out of context at 160 MHz (`SEED=n tests/unit/track/ooc_card.sh`, static placer), on the RTL of
e3b58f4, and `tests/unit/track/ooc.sh` for the preprocessor and the formatter at its defaults:

| Block | Seed 1 | Seed 2 | LUT4, FF |
|---|---|---|---|
| `zt_trk_rx` | 172.38 MHz | 182.68 MHz | 1,702, 957 |
| Formatter at the card's parameters, registered inputs, most counters left open | 198.53 MHz | 199.72 MHz | 579, 853 |
| `zt_preprocessor` (`ooc.sh`) | 180.12 MHz | not run | |
| `zt_formatter` at its defaults (`ooc.sh`) | 171.88 MHz | not run | |

The formatter's first card run reached 142.47 MHz. Its worst path ran from the grid phase through
the frame count adder and the slot select into the word register, because the word is now built
from the output stage in the cycle it appears. The frame count and its decodes are registered
from the next grid phase, which gave the figures above. The worst `zt_trk_rx` path is inside a
lane (`link.lanes[2].lane.headers`, 2.32 ns logic, 3.48 ns routing), not in the new CRC or the
frame pick. The whole card was not placed, so the 64.41 MHz of the last full-size run is not
updated here.

In a `tb_short` run with a print in a working copy, the DAQ ring counted 8 schedule errors between
33.7 and 34.3 us, while the grid was set and the first 2D frames arrived, and none after, so
`INPUT_CYCLE` 36 and `RESULT_CYCLE` 102 match the datapath.

## Checks seen to fail

Each fault below was put into a copy of the RTL, run, and the copy dropped.

| Fault | Check | Result |
|---|---|---|
| `zt_trk_rx` compares the timing frame with the new tag instead of the number shown before | `TESTS=crc tests/unit/link/run.sh` | FAIL, `timing comparison flag wrong` from cycle 3886 on |
| The formatter ignores `late_timing_valid` | `tb_formatter` in Icarus | FAIL, 19 errors |
| `zt_core` ties `late_timing_valid` low | `tb_crc` on the card | PASS, not caught |

The card testbench cannot see the late timing check. The only timing CRC error of `tb_crc` falls in
window 75, whose track is also flagged unclean by the superlayer 3 CRC error of window 70, and the
testbench only checks that an `F` word is not valid. `tb_formatter` now drives the late check with
one window in 17 failing, which is what caught the second fault.

## Still failing

- `tb_relock`: the model makes tracks `E` up to one window before superlayer 5 goes down, but
  the card samples `link_clean` 30 to 77 cycles after the 2D frame starts on the pins and the
  failed frame in flight reloads the unclean counter within that time. Window 38 slot 3 (sampled
  at cycle 58 for superlayer 5) was flagged unclean. The model's own sampling range (40 to 104
  cycles) already reaches back four windows.
- `tb_link_reset`: the commit armed after the reset fires at once (review finding DR-14, control
  unit), the result lanes lose sync during the reset, and frames renumbered from `0xFFFF` during
  the 2D relock are counted as extra and missing.
- `tb_drift`: the 2D and timing links lose lock under the wander and show no frame in most
  windows (9 present tracks received against 773), which the link chapter's open points expect.

## Not checked

The four-state run, the full-load case and a full-size place and route were not run. The DAQ ring
and histograms were not exercised by the card testbench, which has no accepts on its readout.
