# Link receivers: eye tracking under phase wander

The top-level case `tb_drift` wanders every lane by half a bit, and its 2D
and timing lanes lost lock and rescanned, because a lane kept the tap that
the scan gave it. Half a bit (41.7 taps of 25 ps) is more than the distance
from the middle of the eye to its edge, so no fixed tap survives it.

A lane has one sampler, and the only bits that it may sample off its own tap
are the 12 bits of the sync field. The lane now moves its tap one step to
one side for two nibbles of every sync field and back, checks the sync at
the header, and steps three taps away from a side whose probe failed. The
sync nibbles are replaced by their known value in the lane output, so the
CRC never sees a probe. The links chapter describes the tracking and its
limits. The lane ports to `zt_core` are unchanged.

The unit testbench now moves a tap in the cycle in which `MOVE` rises, with
the bits of that cycle reaching the lane in the next cycle, as the DELAYF
and IDDRX2F models of the card do. Its `drift` test wanders all seven lanes
as a triangle of half a bit around the placed tap. `drift_range` keeps the
old steady drift, which now runs a tap to the end of its range.

    drift: lane 0 tap 33 to 53
    drift: sl locked 1 clean 1 crc 0 format 727 dropped 666 hits 3794 losses 0
    drift: trk locked 1 crc 0 late 0 missing 1 mismatch 0 age 9 good 2507 latency 26 changes 0
    PASS drift

| Unit test `drift`, 50,000 cycles of wander | Fixed tap (probes removed) | Tracking |
|---|---|---|
| Superlayer lock losses | 3 | 0 |
| 2D frames failed | 28 | 0 |
| Timing frames failed | 23 | 0 |
| Seeds passed at 0.24 tap a frame | | 11 of 11 |

The fixed-tap column is the planted fault: `probe_room` tied low in a copy
of `zt_lane_rx.sv`, which the test failed as it should.

Faster wander, seeds 1 to 6, 2D and timing lanes at the rate shown:

| Wander | 0.24 tap a frame (30 ppm) | 0.34 (42 ppm) | 0.48 (60 ppm) |
|---|---|---|---|
| Seeds that lost a frame | 0 | 1 | 6 |

The superlayer lanes lost no frame at 0.36 tap a frame (18 ppm) in six
seeds, and one seed of six lost one at 0.48 (24 ppm). The misses above 0.25
tap a frame come from probes in the jitter zone whose eight random bits
pass by chance, as the chapter derives.

## Probe placement in the card

The unit testbench cannot show whether the probe lands inside the sync
field on the card, because there the moves go through the card's DELAYF and
IDDRX2F models and its clock tree. To see it, we ran `tb_short` on a scratch
copy of the RTL in which every lane is placed on the last tap of its eye,
never steps away, and does not count a failed probe as a bad header. Every
probe then crosses the eye edge, in every frame. 22 of the 23 lanes
reported over 1,000 failed probes (slips 0 to 3, taps 46 to 83).

The first version of the placement took the middle two nibbles for every
slip but 0. On the card it corrupted the bit after the sync on the 2D lane
with slip 1 at tap 83, and 109 of 381 tracks came back with the CRC flag
(windows 8 to 11 of every 16, where that lane's header nibble is `10xx`).
At tap 83 the delay line holds 2,075 ps against a 2,083 ps bit, so the
sample after the step back could still see the probe delay when the bit
edge left the pin just before the step. The lane now allows one more bit of
lateness and picks the pair from its slip and its tap, and the same scratch
run passed bit for bit (381 of 381 valid). The unit testbench keeps bits that entered the delay
line before a step at their old delay, as the card's DELAYF model does.

At the top level, with commit 9c8bcdf as the base:

| `tb_drift` | Before | After |
|---|---|---|
| Tracks present of 773 expected | 9 | 160 |
| Tracks valid | 0 | 0 |

The case still fails, because its wander (115 to 284 ppm in this seed) is
four to eleven times faster than the lanes follow. It stays listed in
`tests/known_misses.tsv` with that reason. The rest of the short set passed
bit for bit with the probes running in every frame (15 passed, 116.50
cycles). Out of context at 160 MHz, seeds 1 and 2: `zt_sl_rx` 194.10 and
196.97 MHz, `zt_trk_rx` 188.68 and 193.95 MHz, `zt_timing_rx` 200.56 and
196.50 MHz, and no receiver path over five LUT levels. A first form of the
pair choice subtracted one from the tap before comparing it and fell to
145 MHz (`zt_trk_rx`, seed 1), so the choice is registered and compares the
tap with two constants.

## Not done or not checked

* No wrap at the ends of the tap range. A lane at tap 1 or 126 whose edge
  keeps coming loses lock and its link rescans (`drift_range`).
* The probe placement was checked on the card's primitive models for taps
  up to 83 only, because no lane of `tb_short` sat higher. Above that it
  was run in the unit testbench alone. On silicon it rests on the real
  DELAYF and IDDRX2F, whose timing was not measured.
* The wander in the unit test is a triangle. A wander that turns back and
  forth faster than sixteen frames was not tried.
