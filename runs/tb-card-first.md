# First top-level testbench runs on the card

These runs put the whole card, with the primitive models, through the short set and the full-load
case for the first time with result frames coming out. They were run from a clean export of
commit 8e25339 (testbench as of 3b1fbd3), two cases at a time:

    git archive 8e25339 | tar -x -C build/tb/export && cd build/tb/export
    python3 tools/run_tb.py --all-short
    python3 tools/run_tb.py -j 1 --rates tests/cases/tb_fullload.json

## Commissioning

With the reset values of the link and grid chapters (centre 22, 2D delay 30) every frame left
143.5 cycles after its 2D frame and every track carried the late flag, and the card reported a
grid margin of 0 bits. We then ran the commissioning mode once
(`--plusarg=+commission tests/cases/tb_short.json`, commit 4c99bcb). It read the margin at
centre 22, moved the centre to 25, reset the links and then read:

    COMMISSION: margin 4 bits with centre 25, 2D arrival age 23, timing arrival age 9

We took centre 25 and 2D delay 23 into the configuration table. The timing age of 9 is below the
lowest delay the grid chapter allows (15), so the timing delay stays at 15. In the runs below the
card reports a 2D arrival age of 2 with the delay at 23. The link chapter only lets a frame be
shown with an age of 11 to 34 at that delay, so either the status field or the frame choice does
not follow the chapter. Delays of 12 (below the allowed range) and 35 were tried on `tb_short` in scratch copies. 35
moved the frames a window later (143.5 cycles) and 12 changed nothing, and every track stayed
flagged in both.

## Results

| Case | Verdict | Frames compared | Latency, 2D start to result | Pin to pin |
|---|---|---|---|---|
| tb_short | fail, mismatch | 200 of 200 | 119.50 | 119.35 |
| tb_crc | fail, mismatch | 300 of 300 | 119.50 | 118.96 |
| tb_down_from_reset | pass | 200 of 200 | 119.50 | 118.47 |
| tb_relock | fail, mismatch | 950 of 950 | 119.50 | 118.65 |
| tb_link_reset | fail, mismatch, frame format, host, time-out | 154 of 400 | 119.50 before the reset | up to 1342.64 |
| tb_datapath_reset | fail, mismatch | 200 of 200 | 119.50 | 119.14 |
| tb_drift | fail, mismatch | 400 of 400 | 119.50 | 119.02 to 119.26 |
| tb_late_2d | fail, mismatch | 450 of 450 | 119.50 | 118.93 |
| tb_shadow_busy | fail, mismatch | 120 of 120 | 119.50 | 119.45 |
| tb_commit_stop | fail, mismatch | 700 of 700 | 119.50 | 118.48 |
| tb_reset_arm | fail, mismatch | 100 of 100 | 119.50 | 119.22 |
| tb_timing_datapath_reset | fail, mismatch | 200 of 200 | 119.50 | 118.54 |
| tb_timing_loss | fail, mismatch | 450 of 450 | 119.50 | 119.12 |
| tb_clkdiv_phase, phase 0 | fail, mismatch | 60 of 60 | 119.50 | 119.34 |
| tb_clkdiv_phase, phase 1 | fail, mismatch | 60 of 60 | 119.50 | 119.34 |
| tb_fullload | fail, mismatch | 2000 of 2000 | 119.50 | 119.28 |

The short set took 5 min 40 s of wall time. 1 passed and 15 failed. The latency group of the two
divider phases was not judged, because `run_tb.py` then took the latency only from passing runs
(fixed in d19aecd). Both phases measured 119.50 cycles.

No track left the card valid. Every result word that should have been exact carried flags 2, 5
and 7 (2D frame outside its slot, timing not locked or window mismatch, event time missing), for
example frame 0 of `tb_short`:

    MISMATCH 1: frame 0 window 0000 slot 0 class E: got 41f7a2d6c6a40000 expected c02ba6fa7c00fe80

So the checks of valid tracks, and every scenario that depends on them, show nothing yet.
`tb_down_from_reset` passes only because all its tracks are class F. Frames themselves were
sound: header window numbers, frame CRCs, slot layout and the empty-slot rule held in every case
except after the link reset, and the latency was the same in every frame of every case.

The link reset case shows three faults of its own. The frame after the reset had a bad CRC, the
result lanes lost their sync four times, and the following 253 frames carried window numbers that
were not the 2D headers' numbers. The commit armed in the first free cycle after the reset fired
at once while the run was active (`weight status 00000002 0 us after an arm in a run`), which is
the failing case of review finding DR-14.

Two frames before the first track window had bad CRCs (33.6 us and 35.0 us, windows 0098 and
f2f8), while the links were still locking. They are counted apart and do not fail a run.

## Latency

The latency is 119.50 cycles from the 2D frame start and 118.47 to 119.45 from the first 2D bit on
the pins, below 120 (1 us) by 5 to 13 ns. The shared package states 104 (`LATENCY`), and the
result chapter's own table adds up to 124. The check against the stated figure was added after
these runs (64d0403). At d19aecd it fails on this card:

    python3 tools/run_tb.py tests/cases/tb_clkdiv_phase.json --plusarg=+clkdivf_phase=0
    LATENCY: measured 119.34 to 119.34 cycles pin to pin, stated 104
    FAIL tb_clkdiv_phase +clkdivf_phase=0: FAIL mismatch latency-stated; ...

## Full load

`tb_fullload` carried 8,000 tracks in 2,000 windows (20.00 M tracks/s present, none valid) with
the superlayer streams at 24.6 to 25.4 M hit slots/s a link. Verilator simulated 1,101.6 us in
65 s.

## Four-state run

One case ran in Icarus at d19aecd, which forces the register block's request inputs instead of
those of `u_host` (see the test plan):

    python3 tools/run_tb.py -j 1 --icarus tests/cases/tb_clkdiv_phase.json

It simulated 714.8 us in 1,572 s and failed with 2,292 unknown result-lane samples while frames
were compared. The unknown bits sit in the flag, hit mask and id fields of present slots, some of
them high impedance, and once in the valid bit:

    MISMATCH 1: frame 1 window 0001 slot 0 class E: got 41f7a2d6c6XXzzZ0 expected c8279ad52c007fa0
    MISMATCH 5: frame 2 window 0002 slot 0 class E: got X1e33eb842XXzzZ0 expected e3fcc6992200ffc0

Verilator shows these bits as 0 or 1, so the two-state runs above do not reveal them. The latency
was the same as in Verilator (119.50 cycles).

## Not checked

Valid tracks against the model, the unclean spans, the commit at run stop and the drift case are
unchecked until tracks leave valid. Only the one case above ran in Icarus.
