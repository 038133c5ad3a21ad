# Track path closure out of context

Closure runs 2 and 3 of the card put the worst `core_clk` endpoints in the
track path. The copy decoder's path ran from `stage_set` through the set
offset and the superlayer index (`mod_sl`) into `param_data`. The
formatter, the preprocessors, the track slots and the query mux decoded
the grid phase combinationally, and the preprocessors' decodes were shared
across the die. We changed the RTL so that every phase decode is a flop and
the copy decoder is two balanced stages, and timed the units alone. No
stage was added to any schedule, so `LATENCY` stays 116.

## Method

`tests/unit/track/ooc.sh` now synthesizes three wrappers from
`tests/unit/track/ooc_track.sv` and `ooc_card.sv`, each with a register on
every input, so that the grid phase and the copy word start from a flop as
they do in the card:

| Design | Content |
|---|---|
| `ooc_preprocessor` | one preprocessor, slot 3 (answers straight off the bus), hit-memory latency 10 |
| `ooc_card_formatter` | the formatter at the card's parameters |
| `ooc_track_path` | `zt_track_path` at latency 10: track slots, copy decoder, four preprocessors, query mux |

    yosys: read_slang -v cells_bb.v ... --top <design>; proc; setattr -set keep 1 w:*_replica %ci1 t:$dff %i; synth_ecp5
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static --seed N

The script fails when a run stops or misses the frequency, or when its log
holds no frequency line. The old script put the routers in the background
and returned 0 whatever they reported. The "before" figures come from an
export of 49cece3 with the new script and wrappers copied in.

## Causes and fixes

Phase decodes. Each module now registers its decodes from a table indexed
by the grid phase that holds the decode of the next cycle. The old
preprocessor formed `step` and every offset from it by chained modulo
subtractions, four carry chains deep in front of the multiplier operands
(124.7 MHz). The query mux keeps, for every memory, the slot that is due
next and for every slot the memory, and loads the query centre and time on
the due slot alone, since the hit memory reads them only with
`mem_query_valid`. In `zt_track_path` every unit decodes its own
`zt_phase_follow` copy of the phase. With one shared phase, synthesis
merged the low bits of the four preprocessors' superlayer decodes into one
flop that drove all four.

Copy decoder. The old second stage subtracted `672 * set` from the address
and compared the result against four ranges before it picked a row buffer
(86.4 MHz in the whole track path). A set starts on a 32-word block, so the
first stage now gives the set and the two sector blocks from address bits
13 to 5, and every row index from bits 3 to 0. A first attempt put the
block split in a 512-entry table. Yosys mapped it to a thirteenth DP16KD
with 4.1 ns clock-to-output, so the decodes are written as ORs of
equalities and as masks of the low five bits, which also took the carry
chains of the range compares out. The modulo pipeline
got a registered input stage. Its offset then reaches the row buffer 14
cycles after the copy word, 4 cycles before the drift default that writes
the row. The write still leaves two cycles after its copy word. It leaves
through `COPIES` registers named `*_replica`, one per preprocessor in
`zt_track_path`. They share one 48-bit register, because Yosys 0.69
crashed (segmentation fault in `fsm_extract`) on the 2-bit target field
alone.

Preprocessor. With the decodes fixed, the limit was the multiplier, whose
operand and product registers Yosys leaves in the fabric, so the route
into the block limited the clock. It now goes through `zt_mult18` without the pipeline
register, with the same two cycles. `K[s]` is picked from its registers a
cycle ahead. The three bank memories carry `no_rw_check`, which removes the
collision bypass that synthesis put behind the EBR output. A read can meet
a write only during a copy, while every track is flagged. The K write
enable compares the low four address bits only.

Formatter. After the decodes were registered, its worst path ran from the
word logic through the 32-bit `count_valid` carry chain (5.05 ns). The
present, valid, mismatch and flag counters now add `sent_word` a cycle
after the build, and skip a word built in the link reset or under
`count_clear`.

## Results

| Design | Seed | Before, 49cece3 (MHz) | After, 35d9a46 (MHz) |
|---|---|---|---|
| `ooc_preprocessor` | 1 | 124.69 | 192.60 |
| `ooc_preprocessor` | 2 | 135.52 | 192.34 |
| `ooc_card_formatter` | 1 | 198.10 | 226.24 |
| `ooc_card_formatter` | 2 | 177.56 | 224.37 |
| `ooc_track_path` | 1 | 86.36 (FAIL) | 167.14 |
| `ooc_track_path` | 2 | 92.84 (FAIL) | 178.95 |

| Design | LUT4 before | LUT4 after | CCU2C before | CCU2C after | FF before | FF after |
|---|---|---|---|---|---|---|
| `ooc_preprocessor` | 783 | 688 | 54 | 44 | 1,106 | 1,004 |
| `ooc_card_formatter` | 540 | 640 | 31 | 25 | 860 | 863 |
| `ooc_track_path` | 3,712 | 3,599 | 407 | 289 | 3,882 | 4,513 |

The counts are Yosys cells. All designs keep their EBRs and multipliers (3 and 1,
0 and 0, 12 and 4). The track path gains 631 flip-flops, mostly because
the four preprocessors now hold their own `K[s]` registers (153 each)
where synthesis used to merge them, and from the write and phase copies.
The 72 fabric registers of each multiplier went into the MULT18X18D. The
wrapper leaves most formatter counters unconnected, so its counts cover
about half of the formatter. The preprocessor and the track path are the
same at ab1bc28, where the formatter gave 229.25 MHz on seed 1.

Limiting paths after the change:

    ooc_track_path seed 1:  window_mem DOB0 (4.26 clk-to-q) -> window_offset, 5.98 ns, 1.72 ns routing
    ooc_track_path seed 2:  copier table_addr -> drift_row CE, 5.59 ns, 4.29 ns routing
    ooc_preprocessor:       default_mem and window_mem DOB -> register, 5.19 and 5.20 ns
    ooc_card_formatter:     frame decode flop -> next_word, 4.42 and 4.46 ns

The preprocessor is now bounded by the EBR clock-to-output of 4.26 ns,
which leaves about 1 ns of route and gives 180 to 195 MHz depending on how
close the placer puts the register. Yosys always builds DP16KD with
`REGMODE NOREG`. The next step would be an instantiated DP16KD with its
output register, which we did not try.

## Checks

At 35d9a46 the unit tests pass (`tests/unit/track/run.sh`, three seeds at
hit-memory latencies 8 and 10, and Icarus), `make lint` passes, and the
short set passes, `python3 tools/run_tb.py -j 3 --all-short` with 15 passed
and `tb_drift` failing as its listed miss. The same holds at 2957aec and
ab1bc28, and after the reordered declarations that follow 35d9a46 in the
copy decoder. `make synth` of the card runs through at 35d9a46 (8 min 44 s,
29,426 LUT4, 51,321 flip-flops, 151 DP16KD, 113 MULT18X18D), with the core
still on one write copy.

A scratch export of 35d9a46 whose `zt_core` builds the copy decoder with
`COPIES` 4 and gives preprocessor `k` copy `k` passed `tb_short` and
`tb_commit_stop`. That edit is not committed, because the core is not part
of the track path.

The new `ooc.sh` was seen to fail. Run on the netlists of 35d9a46 with
`FREQ=260`, every design printed `FAIL ... misses 260 MHz` and the script
returned 1.

`tb_formatter` now checks the present, valid, mismatch and flag counters
after every frame. Run under Icarus, that check found unknown result words
in the first frame after power-up: the frame's header was built before the
history had filled, its words after, from a record that was never written.
The frame now takes the primed state with its record at the header. In
Verilator the history starts at zero, so nothing changed there.

Planted faults, each in a copy of the RTL of 35d9a46, under Icarus with
seed 1 (`ONLY="step kind slot count" tests/unit/track/plant.sh`). The
older four faults of the script were not rerun.

| Fault | tb_track | tb_formatter |
|---|---|---|
| Step decodes taken two cycles ahead instead of one | FAIL, 11408 errors | PASS |
| Drift-default mask one word late | FAIL, 800 errors | PASS |
| Query mux takes every memory's query from the neighbouring slot | FAIL, 11266 errors | PASS |
| `count_valid` adds the present bit | PASS | FAIL, 118 errors |

## Not checked

The card was not placed and routed with these changes. `zt_core` still
gives all four preprocessors one copy of the bank write and one grid
phase, so the card keeps the fan-out that `zt_track_path` removes until
the core sets `COPIES` to 4 and connects a phase copy to each unit. The
track chapter puts the copy decoder on the link reset, so that the banks
follow a copy while the datapath is held in reset, but `zt_core` connects
it to the datapath reset.

The whole track path was timed on seeds 1 and 2 only, and the
preprocessor alone only as slot 3. Whether a read-write collision during a
copy shows in a flagged track's words on hardware was not examined, since
simulation keeps the old word. The 180 MHz aim is met by the preprocessor
and the formatter on both seeds and missed by the whole track path (167.14
and 178.95 MHz).
