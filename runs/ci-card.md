# CI on the wired card

This is the first CI run with the Ethernet unit and `zt_control` in the
card and with the steps in parallel lanes. It ran on a clean export of
commit 9bded33, made into a fresh Git checkout, with an empty
environment:

    git archive 9bded33 | tar -x -C <export>
    env -i PATH=$PATH HOME=$(mktemp -d) CI=true bash .ci/run

The machine was shared and its load average stood between 11 and 24, so
the times are those of a busy host.

    -- tb-short: FAIL (644 s, exit 2)
    -- unit: FAIL (1344 s, exit 2)
    -- mutants: FAIL (1452 s, exit 2)
    CI took 1452 s
    6 passed, 3 failed

| Step | Verdict | Time |
|---|---|---|
| tools | pass | |
| check-flow, lint, pinproof | pass | 1 s, 22 s, 26 s |
| synth | pass | 844 s |
| pack | pass | 16 s |
| unit | fail | 1,344 s |
| tb-short | fail | 644 s |
| mutants | fail | 1,452 s |

## What failed

`unit` failed only on `tests/unit/top`, where the four-state start-up
check finds the result lanes unknown with the second divider phase. The
other eight unit scripts and the model's Python tests passed.

    tb_clocks clkdivf_phase=1: 40 passed, 1 failed
    FAIL result lanes and LEDs known at 3458.195 ns

`tb-short` failed all 15 cases on exact result words, because no track
left the card valid, and on the stated latency of 104 cycles. The
latency group of the two divider phases passed at 119.50 cycles. The
testbench host ran through the new force point at the register port and
loaded the weights in every case. `tb_link_reset` also failed on host
replies and a 1,342-cycle gap after the reset, as before the wiring.

    FAIL tb_short: FAIL mismatch latency-stated; measured 119.35 to 119.35 cycles pin to pin, stated 104; class E 381, F 0, M 0, - 419, received present 381, valid 0

`mutants` failed because M02 was missed. It turns the count of the grid's
candidate phase from `==` into `!=` (`rtl/link/zt_grid.sv` line 68), so
the candidate sticks at 0 a cycle after the header and the grid is set
without regard to the reference tick or the centring offset. The link
testbench compares the grid only with itself across link resets, and the
card testbench, which would see it, fails anyway. The fault is not
equivalent.

## Fix

We added `tb_grid` to `tests/unit/top` (5199c38). It drives `zt_grid` with
a reference tick on every second cycle and a timing header every window,
for each slip, both tick parities and centring offsets of 0, 7, 22, 25,
50 and 95 bits, and checks the phase after each header against the grid
chapter's rule, the margin and that no phase or reference error is
counted. A fault in the grid file now also runs the top tests. The
planted-fault run of M02 alone on 5199c38:

    M00 unmodified design: passes the checks
    M02 rtl/link/zt_grid.sv:68 eq-to-ne: caught
        FAIL C 0 slip 0 parity 0: phase 15 after the header, expected 1 at 283.356 ns

| Fault | 9bded33 | 5199c38 |
|---|---|---|
| M01 `zt_registers.sv` 459, stuck-zero | caught (control tests) | not rerun |
| M02 `zt_grid.sv` 68, eq-to-ne | missed | caught (`tb_grid`) |
| M03 `timing.lpf` 4, `eclk_left` to 192 MHz | caught (`check_clocks`) | not rerun |

In this run every fault still ran all unit tests. From 39a710e on, a fault
runs only the tests of its own unit, and the baseline the union of those,
which took most of the 1,452 s out of the planted-fault step.

## Not checked

The short testbench is not a check of the planted faults while it fails on
the card, so an RTL fault that only the whole card would show is not
caught. The four-state start-up check of the second divider phase is left
out of the fault check for the same reason.

## Run on 5d6e76d, the card with the DAQ ring

With the ring in `zt_core` and wired in the card (1d0f3b2), per-unit
fault checks (39a710e) and a lighter load on the host, CI on a clean export
of 5d6e76d took 531 s:

    -- synth: pass (518 s)
    -- unit: FAIL (377 s, exit 2)
    -- tb-short: FAIL (348 s, exit 2)
    -- mutants: FAIL (103 s, exit 2)
    6 passed, 3 failed

The longest unit script was the control unit's (377 s), then Ethernet
(280 s), track (207 s) and hit memory (193 s). The short set passed 13 of
16 runs at 116.50 cycles. `tb_relock` and `tb_drift` mismatched on result
words and `tb_link_reset` failed as before. The result lanes of the card
are now unknown at start-up in both divider phases, so `unit` failed on
the top tests.

M01 had left the table, because the control unit's commit removed its
line. M04, drawn to replace it in `zt_core.sv`, made a status word one bit
too wide and failed lint, so it did not build and was not kept. M05 was
drawn in the DAQ ring (`if (stage2_first)` inverted at line 583).

| Fault | Verdict at 5d6e76d | Caught by |
|---|---|---|
| M02 grid candidate count | caught | `tb_grid` |
| M03 `eclk_left` at 192 MHz | caught | `check_clocks` |
| M05 DAQ ring frame flags | caught | `tb_daq_ring`, frame flags 000 where 001 or 100 was expected |
| baseline | failed | the result-lane check of `tb_clocks` |

The baseline failure voids the verdicts, and the step failed as it should.
From 086d5fa the fault check leaves the result-lane check out (by the
plusarg `+skip_result_lanes`) while keeping the other 40 checks of both
divider phases, and from 6b90ecf an RTL fault also runs the short card
case, which passes on the card now.

## Run on 5c38487

The same command on a clean export of 5c38487 took 617 s and ended with
7 passed, 2 failed. The planted-fault step passed for the first time:

    M00 unmodified design: passes the checks
    M03 constraints/timing.lpf:4 frequency-down: caught
    M02 rtl/link/zt_grid.sv:68 eq-to-ne: caught
    M05 rtl/daq/zt_daq_ring.sv:583 invert-if: caught
    mutants: 4 passed, 0 failed

`unit` still fails on the result-lane check of `tb_clocks` in both divider
phases, and `tb-short` on `tb_relock`, `tb_drift` and `tb_link_reset`.
In `tb_link_reset` the host also reports weight status `0x2` right after
an arm in the run, where armed and not fired was expected.

| Step | 5d6e76d | 5c38487 |
|---|---|---|
| synth | pass, 518 s | pass, 604 s |
| unit | fail, 377 s | fail, 463 s |
| tb-short | fail, 13 of 16, 348 s | fail, 13 of 16, 416 s |
| mutants | fail on the baseline, 103 s | pass, 264 s |
| CI | 6 passed, 3 failed, 531 s | 7 passed, 2 failed, 617 s |

## Run on 1e39f61 and the new fault M07

CI on a clean export of 1e39f61 took 849 s and ended with 6 passed, 3
failed. The short set passed 14 of 16 runs (`tb_relock` now passes), and
`unit` failed as before on the result-lane check. The planted-fault step
failed because M02's line was gone: the grid now forms its candidates a
cycle ahead (c7bfc67). M02 left the table. M06, drawn in its place, tied
a DAQ ring pipeline valid to zero, which left a signal unused and failed
lint, so it did not build and was not kept. M07 was drawn in the link
receiver (`&&` to `||` in the tap step of `zt_link_rx.sv` line 202). The
planted-fault step alone on 560a99b took 298 s:

    M03 constraints/timing.lpf:4 frequency-down: caught
    M05 rtl/daq/zt_daq_ring.sv:583 invert-if: caught
    M07 rtl/link/zt_link_rx.sv:202 and-to-or: caught
        FAIL lock
        FAIL cycle 20009: links not up
    M00 unmodified design: passes the checks
    mutants: 4 passed, 0 failed

## Run on 560a99b

CI on a clean export of 560a99b, with M03, M05 and M07 in the table,
took 554 s and ended with 7 passed, 2 failed. `unit` failed only on the
result-lane check of the top tests, and `tb-short` passed 15 of 16 runs,
all at 116.50 cycles, with `tb_drift` failing on mismatches. The
planted-fault step passed (216 s). The longest unit script was the
control unit's (451 s).
