# DAQ readout, z histograms and counter reset on the card

We ran the five DAQ cases of the top-level testbench in Verilator at 9f8303d, with
the host reading every readout datagram and every histogram bin through the card's
own Ethernet port. The result frames, their window numbers and the latency passed
in all five. The histograms, both clears, the DAQ and readout counters and the grid's
window-error count passed as well. Every case still fails, on one field: each full
readout record carries a zero hit mask in its four result words.

    python3 tools/run_tb.py -j 2 tests/cases/tb_daq.json tests/cases/tb_counter_reset.json
    python3 tools/run_tb.py -j 2 tests/cases/tb_daq_burst.json tests/cases/tb_counter_reset_lost.json

## Cause

The DAQ chapter gives the record's result word as the output stage's word, hit mask
included, and the model's `expect_daq.txt` follows it. In the RTL the preprocessor
leaves `eng_side.hit_mask` at zero and hands the mask to the formatter alone on
`late_hit_mask`, because the mask is known only after `x[0]`. The DAQ ring takes
`stage_side` from the output stage and so writes zero. The result link carries the
right mask, which is why `expect.hex` matches. The host tells this apart from other
faults by matching the records a second time with the hit-mask bits of body words
13, 15, 17 and 19 left out:

    HOST ERROR: accept 0 (window 0064, full) against record 0 of window 0064: full: body word 13
      0x34000000, expected 0x3400FF80 under mask 0xFFFFFFFF
    HOST ERROR: the records match the model when the hit masks of their result words are left out
    READOUT: 9 result words differ from the model in the hit mask, 9 of them read 0

The fix belongs in the RTL (carry the late hit mask to the ring beside the result, or
take the result word from the formatter). Note that the late unclean flag has the same
path, so a record's valid bit and flags can also differ from the result link for a
track that only the late flag marks. No case here has such a track with a compared
field. The five cases are listed in `tests/known_misses.tsv` until the ring is fixed.

## Results

| Case | Set | Records (full, overflow, na) | Histogram bins | Other checks | Wall time |
|---|---|---|---|---|---|
| `tb_daq` | short | 24 of 24 accepts (24, 0, 0) | 1,125 counts, all 1,280 in range | clear through `0x0500` | 75 s |
| `tb_counter_reset` | short | 11 of 11 (10, 0, 1) | 422 counts, all in range | clear through control bit 4, window errors 0 | 71 s |
| `tb_daq_burst` | long | 28 of 36 (24, 2, 2), 8 lost | 1,200 counts, all in range | clear through `0x0500` | 97 s |
| `tb_counter_reset_lost` | long | 3 of 6 (3, 0, 0), 3 absent | 559 counts, model 210 to 842 | window errors grow 108 in 108.5 windows | 102 s |

The wall times were taken with two or three cases side by side on a machine at a load
of about 18. Every clearing bit was seen set and fell 13.0 to 13.2 us after the request that
started the clear, against the sweep of 10.67 us, and every bin then read zero. The
DAQ ring counted 10 schedule errors before window 0 in every case and none after.

At 30 kHz (`tb_daq`, 24 accepts in 740 us, 32.4 kHz as drawn) the records took 8.2 MB/s.
A record's datagram started 1.69 to 9.73 us after its timing frame reached the pins,
2.84 us on average, and the closest two datagram starts were 3.06 us apart, one
record on the line at a time (about 327,000 records a second).

In `tb_daq_burst` the first burst of 8 accepts in 8 consecutive windows (the longest
burst of the DAQ chapter's assumed rule) gave 8 full records. For the second burst of
24, the host kept two replies of 183 reads in flight from 20 us before the burst to
60 us after it. Over the whole case the card sent 24 full records, 2 overflow headers
and 2 not-available headers (both counted as spoiled by a takeover during the copy),
and lost 8 accepts, each inside what `expect_daq.txt` allows. The delay from the timing
frame to the datagram reached 99 us.

In `tb_counter_reset` the result frames restart at window 0 after the reset of window
60, and the records of accepts that name windows from before the reset matched. In
`tb_counter_reset_lost` the reset is lost with the timing lane, the results still restart
from the 2D headers, and the grid counts a window error for every timing frame after
the relock (108 in 108.5 windows of 200 ns between two reads), as the model chapter says.

## Checks seen failing

In a copy of 9f8303d we planted four faults and ran `tb_counter_reset`: 1,000 added to
the expected count of bin 0, bit 0 of the first 2D body word of the first record
flipped in `expect_daq.txt`, the clear through control bit 4 written as 0, and the
window-error rule inverted. The case failed on each with its own message
(`histogram sector 0 bin 0 reads 0, expected 1000 to 1000`, `body word 0 0xF620F620,
expected 0xF620F621`, `clearing bit never seen set within 40 us` and 332 bins not zero,
`window errors grew by 0 in 108.5 windows after a lost counter reset`).

## Short set

At 2cf2148, with main merged in at 7d180fd, `python3 tools/run_tb.py -j 2 --all-short`
gave 15 passed and 1 failed in about 15 minutes, build included, with `tb_drift`, `tb_daq`
and `tb_counter_reset` failing as listed. The failure is `tb_smoke`, which expects all four
LEDs lit at 2,292 us and reads `1110`. By the control chapter LED 0 is dark in ticks 0 and 1
of every beat, the first 84 ms after the `ctrl` reset, so that check cannot hold this early.
Nothing in this work touches the LEDs or that scenario. `tb_daq` took 91 s and
`tb_counter_reset` 82 s in that run.

## Not checked

An overflow header can only be allowed at the pins, never required, because the drain
depends on the Ethernet side. It appeared in `tb_daq_burst` but no case forces it. The
ten schedule errors at start-up were read, not explained. The records of accepts near
the start-up, resets and the timing relock are compared only by header, as the model
gives. The Icarus four-state run of these cases was not made.

## Hit mask and late flags from the formatter

The ring now takes each result word from the formatter's `sent_word`, one cycle after the
output stage presents the result, instead of building it from `stage_side`. That word is
the one that leaves on the result link, so the record gets the late hit mask, the late
unclean flag and the window's CRC, slot and timing flags exactly as the link has them. The
window and phase check still uses the output stage's side information at the old cycle. A
result that passes that check but has no sent word in the next cycle counts as a schedule
error. The lower half is now written two cycles after the ownership check, which for a
result at phase 19 (the unit test's schedule, not the card's) is the takeover cycle, so a
takeover of the slot in that cycle drops it. The first version gave the two halves
addresses that differed only in the low bit, and Yosys merged them into one 64-bit write
port and used two EBRs for the results. A single write port with the half as its low
address bit brought that back to one.

The unit testbench now gives the formatter's word a hit mask of its own and, for one track
in eight, an unclean flag that the output stage's word lacks, and it plants one missing
sent word. We ran it by hand in Icarus (seed 1) against the ring of 7a7e50d, with the old
ports wired to the output stage, and it failed with 630 errors, such as

    FAIL 20717000: window 00c0 body word 15: b4205dc8, expected b42039c8

With the fix, `tests/unit/daq/run.sh` passes (lint, Icarus, Verilator seeds 1 to 3). The
five DAQ cases pass at e859e9c. The host lines of `tb_daq`:

    READOUT: 24 accepts expected, 24 records received: full 24, overflow 0, na 0, lost 0, absent 0
    HISTOGRAM: 1280 bins read, 0 outside their range, 1125 counts in 621 bins, model 1125 to 1125
    HOST: DAQ schedule errors before window 0: 10

| Item | Before, 7a7e50d | After, e859e9c |
|---|---|---|
| `tb_daq`, `tb_counter_reset` (short) | listed misses (zero hit mask at 9f8303d), not rerun here | pass |
| `tb_daq_burst`, `tb_counter_reset_lost`, `tb_fullload_daq` (long) | listed misses (zero hit mask at 9f8303d), not rerun here | pass, `--all-long` 3 passed |
| `tb_fullload_daq` records | not compared | 27 of 27 full, 7,990 histogram counts as the model |
| Short set, `run_tb.py -j 3 --all-short` | not run here | 18 passed, `tb_drift` its listed miss, 10 min |
| Ring out of context, seed 1 / seed 2 | 161.21 / 178.86 MHz | 174.03 / 176.06 MHz |
| Ring LUT4 / flip-flops / DP16KD | 2,072 / 1,676 / 10 | 2,054 / 1,681 / 10 |

The "before" figures out of context come from our own run of the 7a7e50d ring with the same
script settings and agree with the out-of-context record. The first version of the fix
(29dd004) passed the five cases too, but it counted a second schedule error for a result
that had already failed the window check, and the host read 14 errors before window 0
instead of 10. e859e9c counts such a result once, and the ten start-up errors are back.

The planted fault in the ring still sits on line 583, because the edits above it keep the
line count. `tools/mutants.py run --ids M05 --jobs 1` at 6e5750c passed the unmodified
design and caught M05 (`window 018f: frame flags 000, expected 100`). M03 and M07 were not
run.

Not checked: seeds 3 and 4 out of context, the Icarus four-state run of these cases, and
synthesis or place and route of the full card with the new ring. No
top-level case has a track that only the late unclean flag marks with a compared field, so
that path is covered by the unit test alone. The ten start-up schedule errors remain
unexplained.
