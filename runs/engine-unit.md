# Engine and output stage unit test

`tests/unit/engine/run.sh` generates the vectors with
`tests/unit/engine/gen_vectors.py --seed 1 --cross-check`, builds `tb_engine`
with Verilator 5.046 (`--binary --timing`) and Icarus 13 (`-g2012`), and fails
unless both print `0 failed`. The testbench loads all 20 sets through the copy
port (13,522 words), streams 60 back-to-back tracks, copies a second store
image in which sets 3 and 19 are rewritten, and streams 60 more tracks on a new
grid phase. Every engine sum, every z and theta and both latencies (58 and 69
cycles from `start`) are checked. The run takes about 55 s.

At commit ea73ac5 with the working tree of this record:

```
cross-check with the model: 120 agree, 0 differ
verilator engine: 120 passed, 0 failed
icarus engine: 120 passed, 0 failed
```

The expected values come from the formulas of the track arithmetic chapter,
typed into the generator. They were also recomputed with the fixed-point
network of the project model (`--cross-check`), and all 120 agree.

The vectors reach the extremes that the brief asked for. Of the 3,600 hidden
nodes, 1,912 have a saturated tanh index (1,090 in the first phase, 822 in the
second). Of the 120 results, 14 clamp z at 32767, 6 at -32768, 18 clamp theta
at 0 and 6 at 65535. Inputs include +-65536 and the 18-bit limits -131072 and
131071.

## The check fails on a wrong value

With `ENGINE_TEST_BAD=1` the generator flips the lowest bit of the expected z
of track 5. Both simulators caught it and the script exited with status 1:

```
ERROR track 5 z 32767 theta 0 expected 32766 0, latency 69
verilator engine: 119 passed, 1 failed
ERROR track 5 z 32767 theta 0 expected 32766 0, latency 69
icarus engine: 119 passed, 1 failed
```

The option leaves the committed vectors and the default run unchanged.

## Not covered

The testbench does not assert `rst` in the middle of traffic, does not run a
track while a copy writes the active banks (the weight loader flags those
tracks, so their sums are not specified), and drives only port 0 of the
output stage. The copy order check (`copy_error`) is only seen to stay low,
and it has not yet been made to fail on an out-of-order word.
