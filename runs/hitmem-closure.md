# Hit memory closure: block RAM pins from flops

In closure run 3 the hit memories failed `core_clk` at 58 endpoints, worst
-1.064 ns. The read word and its in-half flag went through seven LUT levels
into `ADA1` of the store, which on a 36-bit DP16KD is a byte enable of the
write port, not an address bit. The hit write had to know, in the cycle of
the write, whether a query read the same word, and the scrubber's clear had
to know the same, so the read position, both compares and the write
priority all sat in front of the pins.

We now drive every block RAM pin from a flop, except the byte enables,
which are one AND of two flops. The read address is a register per memory,
loaded with the query's first word at the accept, with the next word while
a query reads, and with the scrub address otherwise. The word after the
current one is kept in its own register (`ahead_word`), so the write port,
which is also registered, can be decided a cycle ahead against the read
that will happen beside it. The first read of a new query is not known a
cycle ahead, so a hit or scrub clear waits in the cycle a query is taken.
The hit is therefore written at `h+3` instead of `h+2`, and the visibility
rule moves by a cycle: a hit is seen when `h <= q + k - 3`, except that a
hit taken at `q - 2` is also missed by word 1 (hit memory chapter). Every
hit that a track can use is in the memory before its 2D header is
presented, so no card result changes. The scrubber marks a lane dirty as
soon as a hit for its word is pending and holds its clear while any hit for
its memory is pending, which keeps the hit's own write decision off the
scrubber's paths. Its read waits for the scrub address to stand a cycle, so
a visit can take 24 cycles and a pass `48N` (the bound was 16 and `32N`).

The first commit (0169060) met 160 MHz for superlayer 8 but cost 245 LUT4
there. Most of that was not the new logic. Yosys maps for depth, and once
the pin paths were short it spent area on the search to match, so the
count moved by up to 180 LUT4 with changes that did not touch the search.
We kept the forms that cost least: the ahead word is taken from the same
sum as the first word, the duplicate check and the answer stage keep their
original code, and `query_ready` registers the holdoff's zero test. An
intermediate form (d4a4261) took the ahead word as the first word plus one.
It met 160 MHz for superlayer 8, but all nine placed showed that the
increment after the modular sum failed in superlayers 0, 1, 3 and 5
(145.50 to 154.46 MHz, `query_offset` to `ahead_word`), so df4b414 forms
both words side by side.

## Figures

`SUPERLAYER=s SEED=n tests/unit/hitmem/ooc.sh` (ports registered in the
run's top level), 160 MHz, static placer. LUT4 is nextpnr's total, with
both halves of every CCU2C, and LUT sites are its `TRELLIS_COMB` count,
which also holds the distributed RAM.

Superlayer 8:

| | 49cece3 (before) | 0169060 | df4b414 (after) |
|---|---|---|---|
| Fmax, seed 1 | 168.32 MHz | 172.89 MHz | 173.64 MHz |
| Fmax, seed 2 | 175.78 MHz | 170.79 MHz | 170.53 MHz |
| LUT4 | 1,020 | 1,265 | 1,128 |
| Flip-flops | 783 | 856 | 852 |
| DP16KD | 4 | 4 | 4 |
| MULT18X18D | 0 | 0 | 0 |
| LUT levels into `ADA` / `ADB` | 6 / 1 | 1 / 0 | 1 / 0 |

All nine at seed 1:

| | 49cece3 (before) | df4b414 (after) |
|---|---|---|
| Fmax, worst of nine | 167.64 MHz (sl 6) | 165.86 MHz (sl 3) |
| Fmax, best of nine | 176.21 MHz (sl 3) | 180.80 MHz (sl 1) |
| LUT4, nine | 9,094 | 9,703 |
| LUT sites, nine | 10,496 | 11,241 |
| Flip-flops, nine | 7,050 | 7,677 |
| DP16KD, nine | 36 | 36 |

The level counts come from a walk over the synthesized netlist of seed 1
(LUT4, PFUMX and L6MUX21 count one level each, a carry chain one level
where it is entered). Registering the AND in front of the byte enables as
well cut it to none but added 137 LUT4 at superlayer 8 and fell to 167.06
and 160.08 MHz, so it was not kept.

The worst paths now are the lane pair stage of the search and the
duplicate check, both older than this change. At df4b414 superlayer 6,
seed 1:

    clk-to-q 0.40 0.40 Source u_hit_memory.read_data_TRELLIS_FF_Q_37.Q
    setup 0.00 5.73 Source u_hit_memory.g_search[1].pair_drift_TRELLIS_FF_Q_4.M
    1.98 ns logic, 3.75 ns routing

At 49cece3 superlayer 8 ended on the half check of the hit (`h1_in_half`,
5.94 ns, seed 1) and on the duplicate check (5.69 ns, seed 2). Paths above
five levels remain in the duplicate check (8), the lane pair stage (7) and
the answer stage (6). None of them feeds a block RAM pin. Closure run 3
names only the read address path for this unit, so whether any of them
was among its 58 endpoints is not known.

## Checks

`tests/unit/hitmem/run.sh` passes at df4b414 (superlayers 8, 0, 5 and 2,
and the Icarus smoke run). The testbench's model follows the new
visibility rule, its collision check ignores the last clear-pass write,
which lands in the first cycle after `clearing` falls, and its pass bound
is `48N`. The longest pass for `N = 384` was 5,533 cycles. Two planted
faults were each seen to fail it and then removed: hits not waiting in the
cycle a query is taken (write-read collisions and wrong answers), and no
dirty marking of pending hits (hits cleared by the scrubber, wrong
answers, too few races). The top-level short set passed at 0169060, at
065a798 and at df4b414 (15 passed, `tb_drift` its listed miss, each time).

## Not checked

The figures are out of context only. No full-card run has been made with
this unit, so the 58 failing endpoints of closure run 3 are not yet shown
to be gone. Seed 2 was placed for superlayers 8, 3 and 6 only (170.53, 172.15 and
173.46 MHz at df4b414). The scrub
bound of 24 cycles a visit is an argument, not a measurement of the worst
case. The LUT count grows by 609 LUT4 for nine, against a unit budget that
was already not met.
