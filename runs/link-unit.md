# Link receive unit tests

The testbench drives bit-level lanes into one superlayer receiver (superlayer 3, quadrant 1), the
2D and timing receivers and the grid. Each lane is sampled at 2,083 ps a bit with 25 ps DELAYF
taps, and samples within 150 ps of a bit edge are random. Frames carry hits, track records and
timing commands made from a hash of the frame number, so every checker can recompute what was
sent. Command, at 1bee48b:

    tests/unit/link/run.sh

It lints the four top modules with Verilator `-Wall`, builds the testbench with Verilator
`--binary --timing` and Icarus `-g2012`, runs ten scenarios in Verilator and the `crc` scenario
in Icarus. All eleven pass:

| Scenario | What it does | Key figures at the end |
|---|---|---|
| `lock` | Random lane phases and up to 6 bits of skew, 20,000 cycles | no CRC, slot or phase errors, 2D latency and grid unchanged |
| `crc` | One bad frame on each link | exactly one CRC error on each, failed 2D frame tagged previous + 1 |
| `drift` | Superlayer lane 0 and 2D lane 1 drift by 0.1 ps a cycle | superlayer link lost lock twice, 2D link at least once, both relocked, no wrong hit or word passed |
| `lane_lost` | Superlayer lane 1 and 2D lane 2 send noise in mid-run | one loss counted, link unclean meanwhile, clean again, 2D latency unchanged |
| `link_down` | Superlayer lane 0 and the timing lane dead from reset | no lock, never clean, no hit, no 2D window passes the timing check |
| `late` | 2D lanes 5 cycles later in mid-run | late frames flagged, arrival age 5 below its slot centre, words still shown at the same phase |
| `unclean` | Datapath reset, `clearing`, a bad frame | counter held, reloaded, down by one a window only after a passed frame |
| `grid` | Three link resets, timing lane shifted -1, 0, +1 bit, counter forced to a random value | grid phase unchanged (margins 5, 4, 3), a 5-bit shift moves it by 2 cycles |
| `skew` | 2D lane 3 seven cycles late, then eight | locks at seven, refused with a skew error at eight |
| `fast` | 2D buffer at its shortest setting (`L` 16, `T` 7, `A` 16) | every window passes, same window as the timing frame, arrival age 7 |

## Checks seen to fail

Two faults were planted by hand, run, and reverted:

| Fault | Result |
|---|---|
| `zt_sl_rx` reads out a frame whatever its verdict (`verdict && good` made `verdict`) | `crc` fails: `hit from failed frame 250` |
| `zt_trk_rx` tags a failed 2D frame with the previous number (no + 1) | `crc` fails: `failed 2D frame not tagged with the previous number plus one` |

## Faults the tests found

* The 2D verdict was lost when the CRC ended in the cycle of the frame choice (`late`).
* The lane scan never looked at the cycle before the frame start, so a relock one bit earlier saw a
  10-tap eye and never locked (`grid`).
* The first deskew paired frame starts across a frame boundary and kept that pairing; only Icarus
  showed it, because its random lane phases differed (`crc` in Icarus).
* A lane exactly seven cycles late was refused at the last cycle of its group (`skew`).

## Not covered

The ECP5 primitive models of the top level are not used yet; the testbench has its own lane and
DELAYF model, with `LOADN` to tap 0 and one tap a `MOVE` edge. `ref_tick` is ideal, so the top
level's start-up sequence is untested here. Latencies from the pins in the specification were
derived from the RTL and are not measured by a checker. Only one superlayer receiver is
instantiated, and only seed 1 is run.
