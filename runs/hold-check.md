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
    | core_clk | 8.333 | 718 | 0.359 | 0 | 0.260 | 0 | 0.260 |
    | ctrl_clk | 20.000 | 338 | 0.359 | 0 | 16.038 | 0 | 16.038 |

An earlier build of the same design and seed gave 0.741 ns for `core_clk`,
again equal to nextpnr's figure, so the fixture's placement is not
repeatable from run to run and the test checks no figure of it.

Every check of the script was then seen to fail on its own bad input, and
each case stays in the test: an unsynchronized flop, a LUT RAM and a block
RAM read in another clock (a planted copy of the design), a hold limit
raised to 2 ns, a minimum delay of -0.9 ns, a synchronizer input 9.5 ns
long, logic in front of a synchronizer, an SDF cut in the middle of a line
and one cut at a cell boundary, a `COND` entry, an SDF without timing
checks, one without clock-to-out arcs, a constraint file without
`ctrl_clk`, a register input whose checks were removed, and a report whose
`core_clk` figure is 10% off. With the hold comparison in the script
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
