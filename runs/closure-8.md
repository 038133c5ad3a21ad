# Closure run 8: constant-D flops, the copy word, and the marker sample

Run 7 left 163 failing `core_clk` endpoints at 1cd86d5 seed 1. Reading its
placement with `tools/flop_detours.py` showed that the worst of them were not
deep logic. The link flags whose D is a constant (`candidate`, `started`,
`probed`, `reached`, `armed`) sat up to 226 tiles from their own LUTs. nextpnr
feeds every constant D from one `$PACKER_VCC` or `$PACKER_GND` driver routed
across the die, and the static placer left 93 such flops more than 20 tiles
off the way between source and load. `flow/ff_constants.v` now gives each of
the 303 constant-D flops its own LUT in its slice (4424d50).

The same commit registers the weight loader's copy word on entry to each
hit memory's `max_drift` and to the track copy (72 and 6 endpoints in run 7).
The copy ends 18 cycles before `weights_ready` rises, so the extra cycle is
free; the hit memory and track chapters give the new cycle counts. In
006e240 the quadrant constants of the hit memories carry a `replica`
attribute, because memories of the same size had been sharing one copy
across the die (42 endpoints, hit memory 0 reading its addresses from
memory 3).

All runs used the options of the `pnr` target (static placer, router1, no
allow-fail option) unless stated, with `--sdf` and `--write`.

| Run | Netlist | Result |
|---|---|---|
| Seed 1 with the links and formatter regions | 1cd86d5 | estimate 62.96 MHz, stopped in the router after 8,368 s with 148,199 arcs left |
| Seed 2 with the same regions | 1cd86d5 | estimate 68.11 MHz, routed in 13,304 s, `core_clk` 97.53 MHz, the best so far |
| Seed 1, HeAP placer | 1cd86d5 | estimate 53.62 MHz (static placer 56.24 MHz in run 7), stopped in the router to free a core |
| Seeds 1 and 2 with a region for the three marker flops | 4424d50 | strict legalisation did not end in 50 minutes, stopped |
| Seed 1 with only the marker region | 1cd86d5 | same, stopped after 10 minutes in legalisation |
| Seed 1 with the marker flops bound to fixed places | 006e240 | same, stopped |
| Seed 1 | 4424d50 | routed in 6,029 s, figures below |
| Seeds 1 and 2 | 03878d9 | estimates 67.82 and 73.22 MHz, stopped in the router after 6,815 and 6,623 s with 116,562 and 137,154 arcs left |
| Seed 1 with the marker clock on a DCCA | 68fd4f5 | strict legalisation did not end in 15 minutes, stopped, change reverted |
| Seeds 1 and 2 | hb9e9431 | estimates 58.47 and 65.84 MHz, both stopped in the router (seed 2 with 178,497 arcs left after 2,400 s) |
| Seeds 1 and 2 with the links and formatter regions, placement only | 591b55c | strict legalisation did not end in 16 minutes, stopped |

    ERROR: Max frequency for clock                '$glbnet$core_clk': 84.69 MHz (FAIL at 120.00 MHz)
    Info: Max frequency for clock                '$glbnet$ctrl_clk': 102.69 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock              '$glbnet$eth_tx_clk': 149.14 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 236.41 MHz (PASS at 125.00 MHz)

| Figure | Run 7, 1cd86d5 seed 1 | 1cd86d5 seed 2, regions | 4424d50 seed 1 |
|---|---|---|---|
| `core_clk` estimate after placement | 56.24 MHz | 68.11 MHz | 55.67 MHz |
| Routed `core_clk` (target 120 MHz) | 87.26 MHz | 97.53 MHz | 84.69 MHz |
| `ctrl_clk`, `eth_tx_clk`, `rgmii_rxc` | 107.24, 157.13, 232.77 MHz | 98.18, 158.76, 254.13 MHz | 102.69, 149.14, 236.41 MHz |
| Failing `core_clk` endpoints (SDF check) | 163 | 131 | 287 |
| Divider phase sample, path against bound | 1.598 / 0.845 ns | 0.967 / 1.416 ns, met | 2.746 / 0.948 ns |
| Worst hold slack, violations | 0.317 ns, 0 | 0.317 ns, 0 | 0.359 ns, 0 |
| Flops more than 20 tiles off their way, fed by a constant | 93 | 92 | 0 |
| Router time | 4,527 s | 13,304 s | 6,029 s |
| TRELLIS_COMB / flip-flops (placer) | 53,354 / 49,323 | 53,354 / 49,323 | 54,485 / 49,761 |
| DP16KD / MULT18X18D | 151 / 113 | 151 / 113 | 151 / 113 |

The regions run is the best routed figure of the card so far. It has the
netlist of run 7, without this round's fixes, and its failing endpoints are
the ones those fixes address: a constant-D `candidate` flag of a 2D lane
(14 endpoints, -1.920 ns, 9.50 ns of routing), the copy word into the hit
memories and the track copy (50, -1.201 ns) and a few reset copies (8).
We then put the regions into the flow and placed 591b55c, the netlist of
this round's last RTL, with them on seeds 1 and 2 (`--no-route`). Both
stayed in the strict legalisation for 16 minutes and were stopped, so the
regions came out of the flow again. The link receivers of 591b55c are
about 2,000 LUT4 larger after the lane wrap, which may leave the links
region too full; this was not checked.

On 4424d50 without regions the constant-D flops and the copy word left the
failing list, but the routed figure did not move, because this seed placed
no better than run 7 (55.67 against 56.24 MHz estimated) and the next paths
in line are as long. Its failing endpoints, grouped by `sdf_timing.py
--failing`:

| Launch unit | Capture unit | Endpoints | Worst slack (ns) |
|---|---|---|---|
| card | links | 40 | -3.475 |
| card | hit memories | 81 | -1.149 |
| hit memories | hit memories | 75 | -1.261 |
| card | DAQ and histograms | 41 | -0.898 |
| engines 2 and 3 | the same engine | 15 | -0.785 |
| links, hit memories, control | preprocessors | 15 | -0.808 |

The worst path starts at a superlayer's `hitmem_reset` copy in `zt_core`,
runs into the hit memory's combinational `clearing` (reset OR clear pass),
whose LUT was placed at (89,75), and back to the superlayer receiver's
`armed` reset at (27,64), with 10.59 of 11.81 ns in routing. The "card"
groups are the reset copies of `zt_replica`, which sit in `zt_core` and
reach every unit of their superlayer.

The routed crossing check first failed on this run with three unknown
crossings: the techmap had put `flow/ff_constants.v` into the source
attribute of the reset synchronizers' first flops. It now drops the flow's
techmap files as it drops those of Yosys (713cec5). The divider phase sample
missed its bound again on 4424d50, 2.746 ns against 0.948 ns, and met it in
the regions run, 0.967 ns against 1.416 ns, so it depends on where the
placer puts three flops. Every way we tried to place them next to PLL A or
to give the marker a global buffer left the static placer's legalisation
running without end.

Routing was slower than in run 7 for every netlist after 4424d50. The
03878d9 seeds, with the best estimates of any run so far, had cleared
about half of their arcs after 110 minutes, with up to six runs, the
testbench sets and other simulations on the machine, and were stopped when
the round ended.

## Next attempt

- The receivers now hold their unclean counters on the hit memory's clear
  pass flop instead of the combinational `clearing`, in exactly the same
  cycles (0583f0a), and each hit memory takes three reset copies, for the
  scrubber, the hit path and the query path, so that one `hitmem_reset`
  flop no longer drives the whole memory (124d62e). Both pass the hit
  memory unit test and are not yet placed and routed. The remaining reset
  copies of `zt_core` (the DAQ ring, 41 endpoints) want the same split.
- Find a region set that legalises on the current netlist (a wider links
  region, or the regions of 1cd86d5 with the link receivers' new size
  measured), then route it on two seeds with at most three runs on the
  machine, so that router1 gets through its congestion in the time of a
  round (the regions run took 3.7 hours to route beside five others).
- Divider phase sample: set the marker's CLKOS phase so that the sample
  sits in the middle of its window for the measured fabric clock delay, or
  find why the legaliser does not end with those three flops constrained.

## Not checked

No run of this round met `core_clk`, so no bitstream was packed. The
commits after 4424d50 (quadrant replicas, the lane wrap of the link
receivers, the Ethernet parser fix, the sign-off checks) were placed but
not routed. The lane wrap adds about 2,000 LUT4 to the link receivers
(hb9e9431: 50,775 TRELLIS_COMB on the card in synthesis, `tools/unit_resources.py`).
The picture `closure-8.png` (replaced by `closure-10.png` of closure run 10) showed the routed placement of the regions run,
1cd86d5 seed 2, one colour a unit, and replaced run 7's.
