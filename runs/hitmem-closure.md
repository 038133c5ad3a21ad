# Hit memory closure: block RAM pins from flops

In closure run 3 the hit memories failed `core_clk` at 58 endpoints, worst
-1.064 ns. The read word and its in-half flag went through seven LUT levels
into `ADA1` of the store, which on a 36-bit DP16KD is a byte enable of the
write port, not an address bit. The hit write had to know, in the cycle of
the write, whether a query read the same word, and the scrubber's clear had
to know the same, so the read position, both compares and the write
priority all sat in front of the pins.

We now drive every block RAM pin from a flop. The read address is a
register per memory, loaded with the query's first word at the accept,
with the next word while a query reads, and with the scrub address
otherwise. The word after the current one is kept in its own register
(`ahead_word`), so the write port, which is also registered, can be decided
a cycle ahead against the read that will happen beside it. The first read
of a new query is not known a cycle ahead, so a hit or scrub clear waits in
the cycle a query is taken. The hit is therefore written at `h+3` instead
of `h+2`, and the visibility rule moves by a cycle: a hit is seen when
`h <= q + k - 3`, except that a hit taken at `q - 2` is also missed by
word 1 (hit memory chapter). Every hit that a track can use is in the
memory before its 2D header is presented, so no card result changes. The
scrubber marks a lane dirty as soon as a hit for its word is pending, and
holds its clear while any hit for its memory is pending, which keeps the
hit's own write decision off the scrubber's paths. Its read waits for the
scrub address to stand a cycle, so a visit can take 20 cycles and a pass
`40N`.

Two details cost LUTs and were undone. A second modular sum for the ahead
word took about 170 LUTs, so the ahead word is the start word plus one.
A one-hot duplicate column took 66 LUTs and a level more, so the column
compare stays.

## Figures

Superlayer 8, `SEED=n tests/unit/hitmem/ooc.sh` (ports registered in the
run's top level), 160 MHz, static placer. LUT4 is nextpnr's total, with
both halves of every CCU2C.

| | 49cece3 (before) | 0169060 | d4a4261 (after) |
|---|---|---|---|
| Fmax, seed 1 | 168.32 MHz | 172.89 MHz | 167.98 MHz |
| Fmax, seed 2 | 175.78 MHz | 170.79 MHz | 176.96 MHz |
| LUT4 | 1,020 | 1,265 | 1,111 |
| Flip-flops | 783 | 856 | 845 |
| DP16KD | 4 | 4 | 4 |
| MULT18X18D | 0 | 0 | 0 |
| LUT levels into `ADA` / `ADB` | 6 / 1 | 1 / 0 | 1 / 0 |

The level counts come from a walk over the synthesized netlist of seed 1
(LUT4, PFUMX and L6MUX21 count one level each, a carry chain one level
where it is entered). The one level left in front of `ADA` is the AND of
the registered write enable and lane mask. Registering that product as
well cut it to none but added 137 LUT4 and fell to 167.06 and 160.08 MHz,
so it was not kept.

At d4a4261 seed 1 ends on the duplicate check and seed 2 on the lane pair
stage of the search, both older than this change:

    seed 1: clk-to-q 0.40 Source u_hit_memory.seen_row_TRELLIS_FF_Q_3.Q
            setup 0.00 5.95 Source u_hit_memory.duplicate_seen_TRELLIS_FF_Q.M
    seed 2: clk-to-q 0.40 Source u_hit_memory.eval_low_TRELLIS_FF_Q.Q
            setup 0.00 5.65 Source u_hit_memory.g_search[0].pair_drift_TRELLIS_FF_Q_2.M

At 49cece3 seed 1 ended on the half check of the hit (`h1_in_half`, 5.94
ns) and seed 2 on the duplicate check (5.69 ns). Paths above five levels
remain in the duplicate check (8), the lane pair stage (7) and the answer
stage (6). None of them feeds a block RAM pin. Closure run 3 names only
the read address path for this unit, so whether any of them was among its
58 endpoints is not known.

## Checks

`tests/unit/hitmem/run.sh` passes at d4a4261 (superlayers 8, 0, 5 and 2,
and the Icarus smoke run). The testbench's model follows the new
visibility rule, its collision check ignores the last clear-pass write,
which lands in the first cycle after `clearing` falls, and its pass bound
is `40N`. The longest pass for `N = 384` was 5,533 cycles. Two planted
faults were each seen to fail it and then removed: hits not waiting in the
cycle a query is taken (write-read collisions and wrong answers), and no
dirty marking of pending hits (hits cleared by the scrubber, wrong
answers, too few races). The top-level short set passed at 0169060 and at
065a798, which has this unit at d4a4261 (15 passed, `tb_drift` its listed
miss, both times).

## Not checked

The new figures are out of context only. No full-card run has been made
with this unit, so the 58 failing endpoints of closure run 3 are not yet
shown to be gone. Superlayers other than 8 were not placed. The scrub
bound of 20 cycles a visit is an argument, not a measurement of the worst
case.
