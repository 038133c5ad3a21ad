# Closure run 3: scratch copy of 5199c38 with registered phase offsets

Runs 1 and 2 report only the worst path of each clock, and both times it was
the grid phase decode of the track path. To see what lies behind it, we ran
a scratch export of commit 5199c38 in which the preprocessor registers its
`step` and every `since()` offset from the next phase, and the formatter
registers `frame_cycle` the same way. The scratch edits are in
`rtl/track/zt_preprocessor.sv` and `rtl/track/zt_formatter.sv` of the export
only. They shift no schedule while the grid runs free, but they were not
simulated, so this run says nothing about function.

    git archive 5199c38 | tar -x -C build/closure/s5199c38   # then the two scratch edits
    make synth BUILD_DIR=<export>/out
    nextpnr-ecp5 <the pnr target's options> --seed 1 --sdf <export>/out/top/seed1/zt_card.sdf

The SDF output was added so that every endpoint could be timed, not only the
worst one. A short script in the build folder reads it, propagates the
latest arrival from every `core_clk` launch and lists the failing
endpoints. It gives the same worst path as nextpnr (-4.569 ns, 12.90 ns).
Synthesis took 7 min 48 s and place and route 69 min 09 s at a machine load
of about 17.

    ERROR: Max frequency for clock                '$glbnet$core_clk': 77.51 MHz (FAIL at 120.00 MHz)

| Clock | Target (MHz) | Run 2 (b6b406e) | This run |
|---|---|---|---|
| `core_clk` | 120 | 68.42 | 77.51 |
| `ctrl_clk` | 50 | 102.59 | 111.10 |
| `eth_tx_clk` | 125 | 153.00 | 147.12 |
| `rgmii_rxc` | 125 | 255.89 | 262.12 |

No hold violation was reported.

## Failing endpoints

Of 86,284 `core_clk` endpoints, 1,431 fail. By unit:

| Launch and capture | Endpoints | Worst slack (ns) | Owner |
|---|---|---|---|
| track copy, inside | 379 | -4.569 | track path |
| formatter, inside | 318 | -1.868 | track path |
| superlayer receivers, inside (eight of nine) | 122 | -2.444 | link |
| grid phase into the query mux, trk_rx and hit memories | about 240 | -1.578 | track path decodes |
| 2D receiver, inside | 16 | -1.836 | link |
| datapath reset into the engines | 245 | -1.301 | card reset tree |
| hit memories, inside | 58 | -1.064 | hit memory |
| engines, inside and between engines | 29 | -0.786 | engine |
| link reset into the superlayer receivers | 20 | -0.724 | card reset tree |
| marker sample into the grid | 2 | -1.068 | link |

The worst path now runs inside the track copy, from `stage_set` through the
modulo of the superlayer index (`mod_sl`) and five LUT levels into
`param_data`, with 8.95 of its 12.90 ns in routing.

The superlayer receivers fail in two places. The lane's slip search runs
from `history` through `found_slip`, `seen_offset` and `window_open` into
the reset of `tap_good` (ten levels, 10.49 ns in `g_sl[0]`), and the CRC
verdict runs from `crc` through a seven-level `good` tree into the enable of
`unclean_count` (10.69 ns in `g_sl[1]`). Out of context these were 180 MHz.
In the card the logic spreads over more tiles and each level costs about
0.6 ns of routing instead of 0.3 ns.

The hit memory fails on the read address. `read_word` and `read_in_half`
feed seven LUT levels into the EBR address `ADA1` (9.20 ns). The engine
failures are the datapath reset arriving after 4.7 ns of routing at the
`out_valid` logic, and the copy followers, which synthesis merges into one
for the four engines because their inputs are the same.

## What it decided

The track path's phase offsets are worth 9 MHz (68.42 to 77.51), and the
next limits are spread over five units. No edit here went into the
committed RTL. The link, hit memory and engine paths above are the work for
the next round in those units. The track, reset tree and grid-phase decodes
are for their owners, as listed in the closing report.

## Not checked

Function of the scratch edits, other seeds, and the paths of the DAQ ring,
which the card at this commit does not instantiate.
