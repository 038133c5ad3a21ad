# Hold and crossing check from the routed SDF

No routed log of the card had ever printed nextpnr's hold line, which nextpnr
writes only when it finds a violation, so hold was not shown. We wrote
`flow/sdf_timing.py` to check hold inside every clock and bound every
crossing from the SDF that nextpnr writes, and `make pnr` now writes that
SDF and the routed netlist beside the report. The crossings chapter
describes the method and derives the bounds.

## Unit test

`tests/unit/flow/run.sh` synthesizes and routes a two-clock design built
from the crossing library (120 and 50 MHz from one PLL, a level
synchronizer, a bundle, a FIFO, reset bridges, a block RAM, a MULT18X18D and
IOLOGIC registers), in 44 s (`make unit-flow`). At 349ebc0 the clean
design passes, and the setup slack matches nextpnr's report to the
picosecond:

    | Clock | Period (ns) | Endpoints | Worst hold (ns) | Hold violations | Worst setup (ns) | Setup violations | nextpnr setup (ns) |
    | core_clk | 8.333 | 359 | 0.359 | 0 | 0.260 | 0 | 0.260 |
    | ctrl_clk | 20.000 | 169 | 0.359 | 0 | 16.038 | 0 | 16.038 |

An earlier build of the same design and seed gave 0.741 ns for `core_clk`,
again equal to nextpnr's figure, so the fixture's placement is not always
repeatable, and the test checks no figure of it.

Every check of the script was then seen to fail on its own bad input, and
each case stays in the test: an unsynchronized flop, a LUT RAM and a block
RAM read in another clock (a planted copy of the design), a hold limit
raised to 2 ns, a minimum delay of -0.9 ns, a synchronizer input 9.5 ns
long, logic in front of a synchronizer, an SDF cut in the middle of a line
and one cut at a cell boundary, a `COND` entry, an SDF without timing
checks, one without clock-to-out arcs, a constraint file without
`ctrl_clk`, a register input whose checks were removed, a report whose
`core_clk` figure is 10% off, and a report clock that no clock walk
reaches (added at 9a10093). With the hold comparison in the script
changed to `slack < -10` the two hold cases of the test failed, and the
line was put back.

Writing the test found a real crossing in the first version of the design
itself (a parity of `ctrl` flops registered in `core`), which the check
reported as unknown.

## Card rehearsal on the placement

The baseline run of 775b5e2 placed the card in 1,061 s. Before its routers
finished we had nextpnr write an SDF of the placed design with estimated
routing (`--no-pack --no-place --no-route`, 23 s) and ran the check on it
with `out/placed.json` as the netlist. It took 62 s and 1.6 GB. The placed
netlist showed that `rgmii_rxc` reaches its DCCA as the net
`rgmii_rxc$TRELLIS_IO_IN`, which does not carry the port name that the
timing constraints use, so the clock walk now follows an input buffer to
its pad (9b001b9). With that every register found its clock and every one of the 1,022
crossing paths fell into a known class. These delays are estimates, so we
give no figures from them. On the same SDF a marker sample path lengthened
to 2.9 ns failed its 2.083 ns window, which the fixture cannot show
because it has no marker clock.

## Card, routed

The baseline's router1 run finished after about an hour and wrote
`out/router1.sdf` and `out/router1.json`. Its netlist is `out/placed.json`,
since the routers started from it with `--no-pack --no-place`. At the
commit of this record:

    python3 flow/sdf_timing.py out/router1.sdf --netlist out/placed.json \
        --constraints constraints/timing.lpf --report out/router1.json --table crossings-router1.md

It took 53 s and 1.6 GB and passed. The clock lines:

    | core_clk | 8.333 | 92832 | 0.359 | 0 | -6.803 | 3715 | -6.803 |
    | ctrl_clk | 20.000 | 7654 | 0.359 | 0 | 10.274 | 0 | 10.274 |
    | eth_tx_clk | 8.000 | 7011 | 0.359 | 0 | 1.095 | 0 | 1.095 |
    | marker_clk | 16.667 | 1 | 0.416 | 0 | 15.748 | 0 | 15.801 |
    | rgmii_rxc | 8.000 | 179 | 0.359 | 0 | 3.809 | 0 | 3.809 |

The columns are period, checked register inputs, worst hold, hold
violations, worst setup, setup violations and nextpnr's setup slack. A
first version counted every input twice, because nextpnr writes one
`SETUPHOLD` line for rising and one for falling data, and the check now
merges them. `core_clk` fails
setup, as expected for this run. All 1,022 crossing paths fell in a class
and met their bound. The crossings chapter gives the table by class, and
the least margin is the marker sample's 0.359 ns:

    | divider phase sample | marker_clk | core_clk | `marker_toggle_TRELLIS_FF_Q` | `marker_rise_TRELLIS_FF_Q/M` | 1.382 | 1.741 | 0 | ok |

The first pass of the check failed its setup cross-check on four clocks,
for example `core_clk: setup slack -6.803 ns here, 68.197 ns in nextpnr`.
The router log shows why: the constraints went to the nets in front of the
DCCAs (`constraining clock net 'core_clk' to 120.00 MHz`), but the
registers sit on the `$glbnet$` nets behind them, which nextpnr timed at
its default (`'$glbnet$core_clk': 66.07 MHz (PASS at 12.00 MHz)`). The
achieved frequencies agree with the check (8.333 ns less 1/66.07 MHz is
-6.802 ns), so the check now takes the period from the constraint file.
It also maps nextpnr's `$glbnet$rgmii_rxc$TRELLIS_IO_IN` to `rgmii_rxc`
through the clock walk (9a10093). `marker_clk` differs by 0.053 ns, the
spread of its fabric-routed clock (439 to 492 ps), which the check takes
at its maximum on launch and its minimum on capture.

| Item | Before | After, router1 of 775b5e2 |
|---|---|---|
| Hold | not shown, no hold line in any log | 0 violations, worst 0.359 ns |
| Crossings in routed delays | not yet measured | 1,022 paths, all classed, all within bound |
| Setup cross-check | none | equal to nextpnr within 1 ps, `marker_clk` 0.053 ns |

## What was not run or not checked

- router2 of the baseline had not finished when this record was written
  (iteration 12, 14,537 overused wires), so only one routed run was checked, and no seed
  of `make pnr`. `make hold` itself was not run on the card, because no
  `make pnr` of it has run with the new SDF and netlist outputs.
- Because of the 12 MHz targets above, the baseline routing was not driven
  by the card's clock frequencies. Its hold figures hold for that routing
  only.
- nextpnr gives the global clock network 0 ps, so no clock skew enters the
  hold check. The ECLKSYNCB and CLKDIVF delays in front of `core_clk`, and
  the write-to-output time inside a LUT RAM or EBR, are not in the SDF.
- The shadow store and histogram EBRs are listed but have no routed path
  to bound. Their safety rests on the commit protocol and the double read.
- A synchronizer class cannot tell independent level bits from a
  multi-bit value passed through parallel `zt_sync_bit` flops, which the
  second crossing rule forbids. Only the FIFO pointers are recognised as a
  group.
- The fixture has no marker clock and no dual-clock EBR of a listed kind,
  so those classes were seen only on the card, and the marker bound was
  seen to fail only on the placed SDF.
