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
