# Engine closure and latency

Closure run 3 found three kinds of failing engine endpoints on `core_clk`.
The datapath reset reached 245 of them straight from one register, with
4.7 ns of routing before the `out_valid` logic. The copy followers of the
four engines had been merged by synthesis into one, because their inputs
are the same, so one follower drove all four engines across the die. And
29 endpoints inside and between engines missed by up to 0.786 ns. Run 3
does not list those 29 one by one. Out of context the engine met 160 MHz,
and its worst path at seed 2 decoded the binary slot number from the
one-hot phase through a chain of L6MUX21 into `slot_addr` (seven levels,
4.64 of 5.98 ns in routing).

## Timing fixes (5bb2107)

Every flop of `zt_copy_follow` now ends in `_replica`, which the card's
synthesis script keeps apart. We checked the mechanism on a test module
with four instances of a follower fed by one input, synthesized with the
script's `setattr` line: 64 flip-flops with the names, 16 without. The
slot number counts beside the one-hot phase instead of being decoded from
it. The reset now reaches only `out_valid` among the output registers. The
sum, range and side registers load from the phase and the track bits,
which the reset clears a cycle later, so the ports may show a cut track's
sums for one cycle with `out_valid` low (engine chapter, Reset). This takes
the reset off about 150 flops. The lanes have no reset, so no local copy
per lane group was needed.

## Latency (8944f48)

The plan's 52 cycles count from the first MAC. From `start` the engine
took 57. Four cycles went before the first product, which the plan does
not count (set and slot registers, address register, block RAM read,
fabric weight register), and one to a fourth tree level after the output
partials. We took two out.

* The address of slot 0 is formed from `set_in` in the start cycle, and
  the address register then steps by one, jumping to the previous track's
  set for the output slots and back for the shared slots. The slot number
  and one register of the input delay go. Everything after the address
  moves a cycle earlier, so every phase decode behind it moved by one.
* Each output sum is a three-input sum of the second tree level (two pair
  sums and a register that holds the group's last lane with its three
  extra lanes). A first version added four second-level values, two carry
  chains deep, and fell to 170.53 MHz at seed 1.

The three cycles still in the front are the price of reading a weight at
this clock. The multiplier's pipeline register would be one more, but
nextpnr does not time the path inside a MULT18X18D, so we left it in.

`ENGINE_LATENCY` in `zt_core` goes from 57 to 55 (99b3870). `RESULT_CYCLE`
follows from it, 102 to 100, so the output stage presents slot `k` at
phase `4 + 4k` instead of `6 + 4k`, the formatter's header cycle is 99
(phase 3) and the DAQ ring's `RESULT_CYCLE` is 100. The testbench compares
the measured latency with `LATENCY` in the shared package, so that goes
from 116 to 114 (065a798), which keeps the formatter's `PINS_TO_GRID` at
13.

## Figures

`tests/unit/engine/ooc.sh zt_engine N`, 160 MHz, static placer. LUT4 is
nextpnr's total, with two for every CCU2C.

| | 49cece3 | 5bb2107 | 8944f48 |
|---|---|---|---|
| Latency, `start` to `out_valid` | 57 | 57 | 55 |
| Fmax, seed 1 | 188.15 MHz | 185.49 MHz | 182.38 MHz |
| Fmax, seed 2 | 167.17 MHz | 181.26 MHz | 184.60 MHz |
| LUT4 | 3,307 | 3,311 | 3,481 |
| Flip-flops | 5,952 | 5,952 | 5,996 |
| DP16KD | 15 | 15 | 15 |
| MULT18X18D | 27 | 27 | 27 |

At 5bb2107 and at 8944f48 both seeds end on a block RAM read into its
fabric register, the floor of this unit:

    8944f48 seed 1: clk-to-q 4.26 4.26 Source tanh_table.table_mem.0.0.DOB10
                    setup 0.00 5.48 Source value_q[0]_TRELLIS_FF_Q_9.M
    8944f48 seed 2: clk-to-q 4.26 4.26 Source gen_ram[2].ram.mem.0.0.DOB12
                    setup 0.00 5.42 Source weight_q[0]_TRELLIS_FF_Q_118.M

Four engines at 8944f48 take 13,924 LUT4 against the requirements' 14,000.
A version that formed the slot 0 base from a table instead of an adder
took one level off `set_in` to `addr_b_q` but cost 67 LUT4 an engine, which
would have passed the 14,000, so it was not kept. The deepest paths left (seven levels) are in the
copy placement, which runs one word a cycle and is not latency critical.

The short set of the top-level testbench passed at 0169060 with the engine
of 5bb2107 (15 passed, `tb_drift` its listed miss, 116.50 cycles from the
2D frame start). With the 55-cycle engine and `LATENCY = 114` it passed
again at 065a798 and at df4b414 (15 passed, `tb_drift` its listed miss,
about 5 minutes with `-j 3`), with 114.50 cycles from the 2D frame start in
every case and 113.47 to 114.45 cycles pin to pin.

## Not checked

No full-card run was made, so the 245 reset endpoints and the 29 engine
endpoints of closure run 3 are not yet shown to be gone. `set_in` reaches
the weight address registers through up to five LUT levels in the start
cycle, a path between the preprocessor and the engine that out-of-context
runs do not time. The output stage was not changed. Hold was not
analysed.
