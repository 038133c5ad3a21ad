# Hit memory out of context

Every run places one instance alone, superlayer 8 (N = 384, the largest) unless noted:
`SUPERLAYER=<s> SEED=<n> tests/unit/hitmem/ooc.sh`, which runs Yosys 0.69 (`read_slang`, `synth_ecp5`) and
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static
--seed <n>`. The target is 160 MHz, a third above the 120 MHz `core` clock. LUT figures are the
`TRELLIS_COMB` sites that nextpnr reports (LUT4, both halves of every CCU2C, distributed RAM).
Seed 1 unless noted, at most two runs side by side. Runs 1 to 3 were made on the working tree
before the first hit memory commit, and their logs were overwritten, so only the figures below
remain of them.

## Runs

| Run | Commit | Change | Fmax | LUT sites | FF | EBR | Time |
|---|---|---|---|---|---|---|---|
| 1 | before f047af1 | first version that compiled | 141.4 MHz, fail | 1,782 | 624 | 4 | 41 s |
| 2 | before f047af1 | clears drop only the valid bit, stale test on the top two window bits, duplicate row address from a register, upper drift bound on the minimum only | 148.4 MHz, fail | 1,466 | 630 | 4 | about 40 s |
| 3 | before f047af1 | lane pairs and a three-way running minimum instead of an all-pairs one-hot choice | 171.2 MHz | 1,240 | 664 | 4 | 43 s |
| 4 | f047af1 | clear pass walks the scrub pointer, its own counter gone | 174.8 MHz | 1,196 | 655 | 4 | 35 s |
| 5 | fbb4cd4 | `answer_valid` held low during reset (no change to the search) | 154.9 MHz, fail | 1,184 | 655 | 4 | 35 s |
| 6 | ddef9bb | running minimum with its three comparisons side by side, first-word flag from a register | 172.7 MHz (seed 1), 179.4 MHz (seed 2) | 1,192 | 655 | 4 | 35.5 s each |
| 7 | 637208a | none, superlayers 0 and 4 placed | 133.1 MHz, fail (superlayer 0), 167.4 MHz (superlayer 4) | 1,060 / 1,119 | 658 / 653 | 4 | 35 s |
| 8 | 2a6b083 | half checks on the segment and the centre, first-word flag registered | 164.2 MHz (superlayer 0), 176.7 MHz (8), then 151.4 MHz, fail (superlayer 1) | 1,176 / 1,233 / 1,128 | 663 | 4 | 31 to 33 s |
| 9 | 4cdf303 | collision checks on the read registers | all nine pass, 163.5 to 184.3 MHz | 1,121 to 1,216 | 657 to 665 | 4 | 31 to 35 s |
| 10 | 83bd6b7 | query input register removed, latency 11 to 10 | all nine pass, 165.5 to 184.7 MHz, port paths not timed | 1,100 to 1,271 | 625 to 633 | 4 | 36 to 57 s |
| 11 | da56a68 | same unit, registers at every port in the run's top level | all nine pass, 167.6 to 176.2 MHz, table below | 1,102 to 1,265 | 778 to 786 with the port registers | 4 | 50 to 64 s |

## Causes and fixes

Run 1 failed on the duplicate check. The row address of the duplicate fields was a mux of the hit
and the sweep pointer, and the LUT RAM read, the generation compare, a 12-to-1 column mux and the
counter enable all sat in one cycle:

```
clk-to-q  0.40  0.40 Source h2_row_TRELLIS_FF_Q.Q
...
setup     0.00  7.07 Source status_duplicates_TRELLIS_FF_Q_5.CE
1.79 ns logic, 5.28 ns routing
```

The row address now comes from a register chosen one cycle earlier, and the duplicate flag is
registered before the counter. The same run was also far over the LUT budget. Clears wrote all
72 data bits through a mux (144 LUTs), so a clear now writes only the valid bits and the hit's own
bits elsewhere. The scrubber compared 13-bit ages in every lane, so its stale test now looks at the
top two window bits alone (the proof is in the hit memory chapter).

Run 2 still failed on the lane evaluation. Its all-pairs choice of the fastest of four lanes used
`d[i] <= d[j]` and `d[j] < d[i]` for the same pair, and Yosys built both, 12 comparators a memory.
Run 3 takes the best of each lane pair in the first stage and folds both pairs into the running
minimum in the next, which passed and cut 226 sites.

Run 5 failed in the fold, where the pair comparison fed four levels of logic into the clock
enable and reset of `run_found`:

```
clk-to-q  0.40  0.40 Source g_search[1].pair_drift_TRELLIS_FF_Q_14.Q
...
setup     0.29  6.45 Source run_found_TRELLIS_FF_Q_1.LSR
2.56 ns logic, 3.90 ns routing
```

Run 6 computes the pair comparison and both comparisons with the running minimum side by side,
with only two levels of logic after them, and takes the first-word flag from a register. The worst
paths are now the lower drift bound check into the pair choice (seed 1) and the collision check
into the block RAM write address (seed 2):

```
seed 1: clk-to-q 0.40 Source eval_low_TRELLIS_FF_Q_9.Q
        setup 0.00 5.79 Source g_search[0].pair_drift_TRELLIS_FF_Q_10.M
        2.09 ns logic, 3.70 ns routing
seed 2: clk-to-q 0.40 Source read_word_TRELLIS_FF_Q_5.Q
        setup 0.20 5.57 Source g_memory[1].store.0.1.ADA2
        1.64 ns logic, 3.94 ns routing
```

Run 7 placed the smallest superlayers for the first time. With ``N = 160`` the modular sum of the
write address fed the half check and the write enable, three carry chains in a row:

```
clk-to-q  0.40  0.40 Source write_offset_TRELLIS_FF_Q_2.Q
...
setup     0.00  7.51 Source write_pending_TRELLIS_FF_Q.CE
2.92 ns logic, 4.59 ns routing
```

Run 8 checks the half on the segment against two per-quadrant bounds, beside the sum, and does
the same for the first word of a query on the centre. A variant that also formed both sums of
every modular addition side by side gained nothing and cost 56 sites, so it was not kept. Run 8
then failed on superlayer 1, where the read address mux fed the collision checks and the byte
enables of the block RAM (6.61 ns, 2.2 ns of it the last hop). Run 9 compares the hit and scrub
addresses with the read registers directly.

Run 10 drops the unit's own register on the query inputs, since the query slot mux of the track
path already registers them, and forms the window start in the query's cycle. That takes the
latency from 11 to 10 cycles, inside the 2 to 10 that the preprocessor accepts. nextpnr does not
time paths from the ports of an out-of-context top, so run 11 places the unit under a top level
that registers every port (`tests/unit/hitmem/zt_hit_memory_ooc.sv`). The worst path of superlayer
8 then starts at a quadrant constant of the query's half check (`start_first` to `seen_set`,
5.94 ns, 1.85 ns logic, 4.09 ns routing), and the worst of the nine is superlayer 6 on the pair
choice (`read_data` to `g_search[0].pair_drift`, 5.97 ns, 1.92 ns logic, 4.04 ns routing).

A run that dropped the fabric register after the block RAM output, on a scratch copy, gave 1,211
sites and 102.8 MHz, so that register stays and costs no LUT sites.

## Run 11, all superlayers

Seed 1, commit da56a68, registers at every port. Seed 2 gave 175.8 MHz for superlayer 8 with the
same counts. Flip-flops include about 150 port registers of the run's top level. Run 10 counted
625 to 633 in the unit itself, 5,673 for nine.

| Superlayer | N | Fmax | LUT sites | FF | LUT RAM | EBR |
|---|---|---|---|---|---|---|
| 0 | 160 | 169.6 MHz | 1,127 | 784 | 5 | 4 |
| 1 | 160 | 169.0 MHz | 1,184 | 784 | 5 | 4 |
| 2 | 192 | 172.7 MHz | 1,115 | 783 | 6 | 4 |
| 3 | 224 | 176.2 MHz | 1,152 | 782 | 7 | 4 |
| 4 | 256 | 169.4 MHz | 1,102 | 778 | 8 | 4 |
| 5 | 288 | 172.1 MHz | 1,206 | 786 | 9 | 4 |
| 6 | 320 | 167.6 MHz | 1,175 | 784 | 10 | 4 |
| 7 | 352 | 172.0 MHz | 1,265 | 786 | 11 | 4 |
| 8 | 384 | 168.3 MHz | 1,170 | 783 | 12 | 4 |
| Nine | | 167.6 MHz at worst | 10,496 | | 73 | 36 |

## Before and after

| | Run 1 | Run 11 | Budget |
|---|---|---|---|
| Fmax, superlayer 8 | 141.4 MHz | 168.3 MHz | 160 MHz |
| Fmax, worst of nine | not run | 167.6 MHz | 160 MHz |
| LUT sites, superlayer 8 | 1,782 | 1,170 | 900 |
| LUT sites, nine | not run | 10,496 | 8,100 |
| EBR, nine | 36 | 36 | 36 |
| Latency | 11 | 10 | 8 in the architecture's table |

## Planted faults

Each fault was made in a copy of commit da56a68 under `build/hitmem/fault`, run with the testbench
for superlayer 8 in quadrant 1, and never committed. The same faults were also caught at ddef9bb
and 4cdf303.

| Fault | Result |
|---|---|
| Scrubber clears lanes written after its read (`scrub_mask = scrub_stale`) | fails: `query at 608976 centre 176 ...: got found 0 t 0 pos 0, expected 1 t 39 pos 8` |
| Hit write does not wait for a query read of its word | fails: `write collides with a query read` from cycle 414 |
| Tie goes to the higher lane of a pair (`<=` for `<`) | fails: `query at 4430 centre 155 ...: got found 1 t 11 pos 7, expected 1 t 11 pos 5` |
| Stale check never true | fails: `query at 120777 centre 77 ...: got found 1 t 5 pos 12, expected 1 t 42 pos 3` |
| Duplicate generation never steps | fails: `after random traffic counters: ... duplicates 5669/678` |

## Not met or not checked

The nine instances take 10,496 LUT sites against the 8,100 of the requirements' table, 30% over,
and every single instance is above 900. Yosys alone on scratch copies of commit d23053a, each without one part, counts
1,034 LUT4 equivalents for the whole unit (LUT4, two per CCU2C, four per 16x4 RAM), 811 without
the duplicate fields and 882 without the scrubber and its window count. The search takes about 430
by name of the driving nets. The search
latency of 10 cycles is 2 over the 8 of the architecture's latency table. Only the static placer
was used, seed 2 only for superlayer 8 in run 11, and timing inside the full card is not checked
here, in particular the route from the query slot mux to the unregistered query inputs. The
lowest margin is superlayer 6 at 167.6 MHz, 5% above the target.

## Quadrant on entry (84b434f)

The routed card of closure run 10 had the control unit's `quadrant`
register into the `half_end` decode of hit memory 1 among its failing
paths (-0.184 ns). The quadrant now goes through a local flop first.
Superlayer 8 out of context at 160 MHz gave 172.71 and 171.91 MHz on
seeds 1 and 2 (179.40 and 173.52 MHz at b0473e5 in the same script). The
other superlayers were not run again.

A second change, the compare of the pending hit's word with the next
query read made a cycle early, removed a -0.087 ns path inside hit
memory 3, but took superlayer 8 to 161.03 to 169.49 MHz over four seeds
and added about 1,100 LUT4 and 400 flip-flops on the card, so it was not
merged.
