# Second place and route of the card, after the link deskew was pipelined

The link unit shared one tap scanner between the lanes of a link and
pipelined its deskew (commit 890c71d). We ran the whole card again from a
clean export of commit a22524a, seed 1, with the same flow and constraints
as the first run:

    make synth BUILD_DIR=<export>/build
    make pnr SEED=1 BUILD_DIR=<export>/build
    make pnr-record SEED=1 BUILD_DIR=<export>/build

Synthesis took 64 s and place and route 1 min 36 s. nextpnr again stopped
on `core_clk`:

    ERROR: Max frequency for clock        '$glbnet$core_clk': 111.01 MHz (FAIL at 120.00 MHz)

The worst path, 9.01 ns over 31 steps, still lies in the 2D-finder link's
deskew, from a lane position register
(`u_core.u_trk_rx.link.lanes[0].lane.pos`) through the `lead` comparison
carry chains (`rtl/link/zt_link_rx.sv` lines 199 to 215) to
`lead_far`. The unit has to reach 160 MHz out of context for the card to
keep its margin.

| | First run (0866c3a) | This run (a22524a) |
|---|---|---|
| `core_clk` | 68.01 MHz | 111.01 MHz |
| `core_clk` slack | -6.370 ns | -0.675 ns |
| `ctrl_clk` | 334.45 MHz | 318.17 MHz |
| LUT4 | 7,353 | 6,580 |
| FF | 2,912 | 2,931 |
| DP16KD, MULT18X18D | 0, 0 | 0, 0 |
| Place and route time | 2 min 04 s | 1 min 36 s |

The netlist still holds only the links, the grid, the alignment logic and
what is left of the register block. Hold, other seeds and the bitstream
were not checked, as in the first run.
