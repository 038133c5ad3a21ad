# Closure run 5: router1 against router2 on one placement of 775b5e2

Runs 3 and 4 never finished routing, so before changing the card again we
placed the card at 775b5e2 (same RTL as 3b588c3) once and routed that one
placement with each router. The placement used the options of the `pnr`
target, `--no-route` and `--write`. Both routes read the written netlist
with `--no-pack --no-place`; the router is taken from the netlist's
settings, so the router2 copy had its `router` setting edited first (our
first router2 attempt silently ran router1 for that reason).

    nextpnr-ecp5 <pnr options> --seed 1 --no-route --timing-allow-fail --write placed.json
    nextpnr-ecp5 <device and LPF> --json placed.json --no-pack --no-place --router router1 --timing-allow-fail --report router1.json --sdf router1.sdf
    nextpnr-ecp5 <device and LPF> --json placed_r2.json --no-pack --no-place --router router2 --threads 4 --timing-allow-fail ...

`--timing-allow-fail` was used only so that the diagnostic runs write their
outputs; no figure here is a sign-off figure. On reload the clock
constraints bind to `core_clk` and not to the global net
`$glbnet$core_clk`, so the routers ran with the default 12 MHz target on the
global clocks and were not timing-driven. The placement was.

| Step | Time | Result |
|---|---|---|
| Synthesis | 529 s | 50,272 TRELLIS_COMB, 51,490 TRELLIS_FF, 151 DP16KD, 113 MULT18X18D (placer figures) |
| Placement (static) | 1,061 s | estimate `core_clk` 45.40 MHz |
| router1 | 4,271 s | routed, `core_clk` 66.07 MHz, `ctrl_clk` 102.82, `eth_tx_clk` 144.82, `rgmii_rxc` 238.61 |
| router2, 4 threads | stopped after about 25 min | overused wires 48,914, 32,928, 24,426, 19,629, 16,652 at iterations 2 to 6, then 13,557, 13,491, 13,587 and 14,537 at 8, 9, 10 and 12 |

Router2 stopped converging at about 13,500 overused wires, and a second
router2 run on the placement of bc6825d did the same (13,446 at iteration
10). Router1 took 71 minutes but finished. We keep router1 in the `pnr`
target.

## Where the congestion is

A third router2 run wrote its congestion heatmaps (`--router2-heatmap`).
At iteration 5 the overuse summed by the unit that owns each net was:

| Unit | Overuse | Nets |
|---|---|---|
| Hit memories | 6,471 | 3,643 |
| Engines 0 to 3 | 17,731 | 9,533 |
| Nets between units (query and answer buses, status words) | 3,546 | 1,443 |
| Preprocessors | 3,054 | 1,414 |
| Links | 2,673 | 1,746 |
| Control | 1,727 | 1,207 |
| Ethernet | 1,443 | 875 |

Inside the engines the worst nets were the accumulator sums, the weight
read registers, the products and operands, and a few control nets of very
high fanout (`step_q`, 809 over 16 nets, and `phase_hot`, 356 over 28).
Between units, the query time and centre buses of the four preprocessors
and their copies to the nine hit memories led. The overuse sits in the
middle of the die, from X32 to X120 and Y32 to Y72.

The worst routed `core_clk` path ran from the formatter's `count_next`
through phase decodes that synthesis had merged across the four
preprocessors into the timing receiver's `crc_errors` (15.14 ns, 11.5 ns
of it routing), which is the shared grid-phase decode that bc6825d
removes.

## Not checked

Hold and the crossings of this run (the SDF was written), and router2 with
timing-driven settings.
