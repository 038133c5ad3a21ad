# Link receivers out of context

Each receiver was synthesized alone and placed and routed out of context at 160 MHz:

    yosys -p "read_slang rtl/common/zt_pkg.sv rtl/link/zt_link_pkg.sv rtl/link/zt_lane_rx.sv \
      rtl/link/zt_link_rx.sv rtl/link/zt_sl_rx.sv rtl/link/zt_trk_rx.sv rtl/link/zt_timing_rx.sv \
      rtl/link/zt_grid.sv --top <top>; synth_ecp5 -top <top> -json build/link/ooc/<top>.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static \
      --json build/link/ooc/<top>.json

`zt_sl_rx` is superlayer 0 (its parameter default). Yosys 0.69, nextpnr-ecp5 0.11, one seed (the default).

## Timing

The first version (ef80198) routed at 112 MHz for the superlayer receiver and 66 MHz for the 2D
receiver. Its critical paths ran from the lane frame positions through the deskew arithmetic
(difference, fold into half a frame, minimum, subtraction) into the skew flag. The deskew now
counts cycles from each lane's frame start instead (d1cd478), and the scanner that all lanes of a
link share gets its restart one cycle late (5a05b5c), which took the lane lock checks off the
scanner's control path.

After that the superlayer receiver was limited by the EBR output of the staging memory, which fed
the error counters directly, and the 2D receiver by the age compare of the frame choice. Both are
registered now (111ba30), and the lane loss strobe too (4cd8ca1). The last change (1bee48b) takes
three cycles out of every link's input path for latency, and timing still holds. a85d308
registers `link_clean` from the unclean counter's next value, after the compare crossed the die
on the routed card (closure run 10); only the superlayer receiver was run again.

| Commit | `zt_sl_rx` | `zt_trk_rx` | `zt_timing_rx` | `zt_grid` |
|---|---|---|---|---|
| ef80198 | 112.1 MHz, fail | 65.6 MHz, fail | not run | not run |
| d1cd478 + 192d606 | 138.0 MHz, fail | 135.3 MHz, fail | not run | not run |
| 5a05b5c | 142.8 MHz, fail | 150.9 MHz, fail | not run | not run |
| 111ba30 | 175.8 MHz | 156.6 MHz, fail | not run | not run |
| aae997f | 178.3 MHz | 175.5 MHz | 186.0 MHz | 247.9 MHz |
| 1bee48b | 180.7 MHz | 173.0 MHz | 167.2 MHz | 247.9 MHz |
| a85d308 | 196.97 and 197.86 MHz (seeds 1, 2) | not run | not run | not run |

At 1bee48b the worst superlayer path ends at a lane's registered loss strobe (2.09 ns logic,
3.44 ns routing), the worst 2D path at the enable of the window mismatch counter (1.83 ns logic,
3.95 ns routing), and the worst timing-receiver path at a lane's header counter reset (2.86 ns
logic, 3.12 ns routing).

## Resources

`TRELLIS_COMB` is the nextpnr count of LUT4 cells, carry halves and LUT RAM cells.

| Unit at 1bee48b | Count | LUT4 | CCU2C | LUT RAM | `TRELLIS_COMB` | EBR | FF |
|---|---|---|---|---|---|---|---|
| `zt_sl_rx` | 9 | 654 | 81 | 0 | 906 | 1 | 600 |
| `zt_trk_rx` | 1 | 1,052 | 173 | 16 | 1,676 | 0 | 946 |
| `zt_timing_rx` | 1 | 387 | 103 | 10 | 763 | 0 | 473 |
| `zt_grid` | 1 | 125 | 48 | 0 | 263 | 0 | 78 |
| All receivers | | | | | 10,856 | 9 | 6,897 |

The first version used 767 LUT4 and 136 CCU2C for one superlayer receiver and a multiplier for the
quadrant bounds. Sharing the tap scanner, the new deskew, constant quadrant bounds and CRC steps
taken from the link's held word brought it to the figures above, and no multiplier is left.

The budget is 6,000 LUTs and 10 EBRs for all ten receivers. The EBR budget is met (9). The LUT
budget is not: the receivers take 10,856 `TRELLIS_COMB` cells, 81% over, or 9,556 when counting
LUT4 cells and two per carry cell alone. Most of it sits in the 25 lanes, about 180 cells each. Synthesizing a lane without its eye
bookkeeping (run and best registers, their compare and the centre adder) saved 48 LUT4 and 11
CCU2C, so that part alone is about 1,750 cells over all lanes. The CRC-32 byte step costs about 66
LUT4 in each superlayer receiver.
Further steps that were not taken for lack of time are one eye tracker per link that scans its
lanes in turn, and 8-bit status counters.

## Not checked

One seed only, and no full-device run, which will take back part of the margin. The grid and the
timing receiver were run once, at the last commit.
