# Engine and output stage unit test

`tests/unit/engine/run.sh` generates the vectors with
`tests/unit/engine/gen_vectors.py --seed 1 --cross-check`, builds `tb_engine`
with Verilator 5.046 (`--binary --timing`) and Icarus 13 (`-g2012`), and fails
unless both print `0 failed`. The testbench loads all 20 sets through the copy
port (13,522 words) and streams 60 back-to-back tracks. It then copies a second
store image in which sets 3 and 19 are rewritten and streams 60 more tracks on
a new grid phase. A third run of 60 tracks is cut by a datapath reset in the
middle of a track, and the next track starts in the first cycle after it.
Track `t` reaches the output stage on port `t mod 4`. Every engine sum, every
z and theta and both latencies (57 and 66 cycles from `start`) are checked,
and so is the set of tracks that the reset drops. The run takes about a
minute.

At commit 8e25339:

```
cross-check with the model: 180 agree, 0 differ
verilator engine: 180 passed, 0 failed
icarus engine: 180 passed, 0 failed
```

Seeds 2, 3 and 4 also pass under Verilator (180 tracks each, expected values
cross-checked with the model). Both simulators report the reset the same
way:

```
reset in cycles 30632 to 30638 dropped 2 sums and 3 results, next start in cycle 30639
```

The expected values come from the formulas of the track arithmetic chapter,
typed into the generator. They were also recomputed with the fixed-point
network of the project model (`--cross-check`), and all 180 agree.

The vectors reach the extremes that the unit needs. Of the 5,400 hidden
nodes, 2,676 have a saturated tanh index. Of the 180 results, 16 clamp z at
32767, 8 at -32768, 20 clamp theta at 0 and 8 at 65535. Inputs include
+-65536 and the 18-bit limits -131072 and 131071. At the end, a copy word
out of order must raise `copy_error`, and the flag must have stayed low
through both ordered copies.

## The check fails on a wrong value

With `ENGINE_TEST_BAD=1` the generator flips the lowest bit of the expected z
of track 5. Both simulators caught it and the script exited with status 1:

```
ERROR track 5 z 32767 theta 0 expected 32766 0, latency 66
verilator engine: 179 passed, 1 failed
ERROR track 5 z 32767 theta 0 expected 32766 0, latency 66
icarus engine: 179 passed, 1 failed
```

The option only changes the generated file, and the default run is
unchanged.

## The reset and copy order checks fail on faulty RTL

Two faults were put into a scratch copy of the RTL, outside the repository,
and the testbench was run on it with Verilator. With the output stage's
pipeline no longer cleared by `rst`, and the copy order error never set:

```
ERROR out-of-order copy word not flagged
ERROR track 138 sum    seen, result    seen
verilator engine: 179 passed, 1 failed
```

With the copy order fault alone, both simulators reported
`180 passed, 1 failed` and the script exited with status 1. That run showed
that the first version of the script would have passed it, because it read
only the track count and a failed check outside the tracks was not counted.
The summary line now counts such checks as failures, and the script also
fails on a non-zero simulator exit status. A third fault, removing the
reset of the engine's track-valid bits, was not caught. It is equivalent,
because the phase is held at 0 during `rst` and the same bits shift in
zeros on every cycle of it.

## Not covered

No track runs while a copy writes the active banks, because the weight loader
flags those tracks and their sums are not specified. The testbench has one
engine, so four engines presenting sums 4 cycles apart were not simulated
together.
