# Closure run 9: reset copies, regions, control sets and engine operands

Round 8 ended with the best routed figure at 97.53 MHz (1cd86d5 seed 2,
links and formatter regions) and no routed netlist that held its fixes
(the copy word, the constant-D flops, the hit memory's reset copies and
clear pass flop). This round placed that netlist (2c8d82a) on two seeds,
looked again at why the regions had not legalised, and added four changes
before placing the card once more:

- 49c6863: the DAQ ring's four input channels take their own copy of the
  datapath reset (41 failing endpoints at 4424d50 ran from the one
  `daq_reset` flop into the channels' write enables and pair 8 memory).
- f92ad26: every engine lane registers its own multiplier operand from
  per-lane select copies, with the latency unchanged at 55 cycles
  (`runs/engine-operands.md`). The operand multiplexers shared by three
  multiplier rows were engine 3's worst paths in the regions run.
- 31156d4: `flow/synth.py` moves every enable and synchronous reset that
  drives a single flip-flop into the D logic before the flops are mapped
  (floorplan chapter, control sets).
- 814a4a5: the RGMII receive framer takes a preamble only after an idle
  cycle (`eth_rx`, not a `core` path).

All runs used the static placer, router1 and no allow-fail option, with
`--sdf` and `--write`. The 31156d4 seeds ran through `make pnr`.

| Run | Netlist | Regions | Result |
|---|---|---|---|
| A1, seed 1 | 2c8d82a | none | legalised in about 20 min, estimate 68.41 MHz; stopped in the router after 10,302 s with 103,444 arcs left, to give C1 the machine |
| A2, seed 2 | 2c8d82a | links X2-X50, formatter X84-X124 Y2-Y60 | legalised in 11 min, estimate 74.23 MHz; stopped in the router after 4,599 s with 183,812 arcs left, to give C1 and C2 the machine |
| A3, seed 1, HeAP | 2c8d82a | links X2-X40, formatter as A2 | stopped at once: "Unable to find legal placement for cell '$nextpnr_CCU2C_502$CCU2_COMB0' ... after 10001 attempts" |
| B1, seed 1 | 49c6863 with the control pass | none | estimate 83.10 MHz; stopped in the router after 895 s |
| B2, seed 2 | same | links X2-X40, formatter as A2 | still in strict legalisation after 25 min, stopped |
| B3, seed 2 | same | as A2 | still in strict legalisation after 35 min, stopped |
| C1, seed 1 | 31156d4 | none | legalised in 22 min, estimate 72.07 MHz; stopped in the router at the end of the round after 7,454 s with 88,380 arcs left |
| C2, seed 2 | 31156d4 | none | legalised in 5 min, estimate 58.89 MHz; stopped in the router after 3,183 s with 192,935 arcs left, at about 5 router iterations a second |

## Regions and the static placer

nextpnr's static placer does not see region constraints while it solves.
Its strict legalisation then takes each cell in turn, draws random tiles in
a square around the solver's position that grows by one tile every
10 (r + 1) tries, and skips every tile outside the cell's region. nextpnr's
slice check for ECP5 lets the eight flip-flops of a logic tile share only
one clock and one local reset net, and the two of a slice one clock
enable. A flip-flop whose region is already filled with tiles of other
reset nets can therefore find no legal place, and ripping up one neighbour
at a time does not free a tile while its other flops keep their reset.
We read this in the placer's and the slice check's source, and it agrees
with what we saw: legalisation took 5 to
22 minutes on the 2c8d82a and 31156d4 seeds without regions, 11 minutes
with the wider links region on 2c8d82a, and more than 25 and 35 minutes
with either region set on the 49c6863 netlist, where we stopped it. The
earlier stops after 10 to 16 minutes (round 8) were therefore not all
hangs. We think the 15-tile marker region of round 8 next to PLL A, with
three flops on three clocks, is a case where no tile can become legal.

At 2c8d82a the link receivers had 905 clock-enable and 511 reset nets for
7,789 flip-flops, and 500 of their enable and reset pairs drove a single
flip-flop. A reset net of fewer than eight flops leaves the rest of its
tile's flip-flops to flops of the same reset only. The control pass of 31156d4 takes them to 545 and 303, at no
LUT4 cost (33,831 against 33,988 on the card). It did not make the regions
legalise (B2, B3). B1 placed better than A1 on the same seed (83.10 against
68.41 MHz), but the two seeds of 31156d4 differ by more than that (72.07
and 58.89 MHz), so this round cannot tell what the pass is worth. Because
the regions did not legalise on two of three netlists, they stay out of
the committed flow.

## Routed results

No run of the round finished routing, so this round has no routed
`core_clk` figure, no hold or crossing check and no failing-endpoint list.
Router1 cleared 2 to 30 arcs a second (C1 went from 251,524 arcs at 126 s
to 88,380 at 7,454 s), which puts a whole routing of this card at three to
four hours with two or three runs on the machine. We stopped A1, A2, B1
and C2 in the router so that C1 had the machine to itself, and C1 then
needed more time than was left. The best routed figure of the card is
still 97.53 MHz (1cd86d5 seed 2 with regions, closure run 8), and the
placement picture of that run stays the committed one.

The placement estimates below are nextpnr's figures after placement, which
in rounds 7 and 8 came out 1.4 to 1.6 times lower than the routed figure.

| Figure | A1, 2c8d82a s1 | A2, 2c8d82a s2, regions | B1, 49c6863 s1, control pass | C1, 31156d4 s1 | C2, 31156d4 s2 |
|---|---|---|---|---|---|
| `core_clk` estimate (MHz) | 68.41 | 74.23 | 83.10 | 72.07 | 58.89 |
| `ctrl_clk` estimate (MHz) | 58.87 | 62.55 | 37.95 | 52.55 | 45.52 |
| `eth_tx_clk` estimate (MHz) | 133.53 | 101.34 | 125.03 | 115.13 | 107.60 |
| HPWL before and after logic legalisation | 689,383 / 910,184 | 646,389 / 863,890 | 673,743 / 860,119 | 633,036 / 923,426 | 680,205 / 947,161 |

## Resources

From `tools/unit_resources.py` on the `make synth` netlists (the sizes
chapter has the unit table at 31156d4):

| Figure | 2c8d82a | 31156d4 |
|---|---|---|
| TRELLIS_COMB (synthesis) | 50,790 | 51,937 |
| Flip-flops | 50,709 | 52,955 |
| LUT4 / CCU2C | 33,988 / 8,087 | 35,133 / 8,088 |
| DP16KD / MULT18X18D | 151 / 113 | 151 / 113 |
| TRELLIS_COMB / TRELLIS_FF placed (nextpnr) | 57,681 / 50,709 | 58,828 / 52,955 |

The engines' operand registers cost about 1,350 TRELLIS_COMB and 2,240
flip-flops on the card.

## Next attempt

- Route first. Router1 cleared 2 to 30 arcs a second on this card in every
  run of the round, so a routing takes three to four hours, longer than
  the time left in a round once the RTL changes are in. The next round
  starts by routing the netlist of its first commit on two seeds, with
  nothing else on the machine, and analyses the failing endpoints of
  that run before changing RTL.
- Reset nets. Since a logic tile takes flops of one reset net only, the
  next step of the control pass is to move every synchronous reset that
  drives fewer than eight flops into the D logic, not only the single
  ones, and to count the LUT4 it costs. This is the change we expect most
  from, because it frees flops to sit in the tiles of their own logic, but
  it has not been tried.
- Regions: HeAP's strict legalisation also draws its samples around the
  cell's current place and only narrows the radius to half the region
  (placer_heap.cc), which fits A3's failure. We do not expect regions to
  legalise reliably with either placer until the reset nets are fewer.
- The strict legalisation of the logic adds 28% to 46% to the wire length
  of the static placer's own solution (`HPWL after legalise`, 633,036 to
  923,426 on C1, 673,743 to 860,119 on B1), and placer1 then starts from
  there. Fewer control sets did not shorten it. We have not found the
  cause in the placer's source beyond the random search described above.
- The divider phase sample and the DAQ ring's reset copies wait for a
  routed run of this round's netlist.
