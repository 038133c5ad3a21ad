# Pin file placement proof

The pin file was frozen in commit ac41e54 after nextpnr placed, routed and packed a
throwaway top (`flow/pin_proof.sv`) that drives every port of the card through the
primitives the real top uses: DELAYF and IDDRX2F on all 23 input lanes, ODDRX2F on the
four result lanes and the forwarded clock, IDDRX1F and ODDRX1F on RGMII, both PLLs,
ECLKSYNCB, CLKDIVF, ECLKBRIDGECS and USRMCLK. `tools/check_pins.py` passed on the same
file against the Trellis database.

    yosys -p "read_slang -v <yosys share>/ecp5/cells_bb.v flow/pin_proof.sv -G TX_DIVIDER=0; synth_ecp5 ..."
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/pins.lpf \
        --lpf flow/pin_proof.lpf --placer static --seed 1 ...
    ecppack proof0.config proof0.bit

## Edge clocks

Our first attempts failed, and they decided the clock structure. Feeding the right-side
ECLKSYNCB straight from PLL A, or bridging the left ECLKSYNCB output, is refused:

    ERROR: Unable to route edge clock source 'pll_a_clkop' to pin 'u_eclk_left.ECLKI' using dedicated routing.
    ERROR: Unable to route edge clock source 'eclk_left' to pin 'g_bridge_eclk.u_bridge.CLK0' using dedicated routing.

A bridge input tied to ground fails the same way (`$PACKER_GND_NET` to `CLK1`), so `CLK1`
is left open. With PLL A CLKOP driving both the left ECLKSYNCB and an ECLKBRIDGECS, and
the bridge driving the right ECLKSYNCB, nextpnr uses dedicated routing throughout:

    Info: placed PLL 'u_pll_a' at bel 'X1/Y4/EHXPLL_UL'
    Info: Promoted 'eclk_right' to bank 2 ECLK1.
    Info: Promoted 'eclk_left' to bank 7 ECLK0.
    Info: Promoted 'eclk_left' to bank 6 ECLK0.
    Info:          ECLKBRIDGECS:       1/      2    50%

One ECLKSYNCB serves both left banks. The bridged edge clock of the plan is therefore
legal, and one CLKDIVF makes `core` for both sides. The fallback with its own CLKDIVF on
the right (`TX_DIVIDER=1`) also routes and packs.

## Results

| Variant | Result | `core` after routing |
|---|---|---|
| PLL A to both ECLKSYNCB, no bridge | refused by the edge-clock router | |
| left ECLKSYNCB output into the bridge | refused by the edge-clock router | |
| PLL A to left ECLKSYNCB and bridge, one CLKDIVF (`TX_DIVIDER=0`) | routed, packed | 149.4 MHz |
| as above, own CLKDIVF on the right (`TX_DIVIDER=1`) | routed, packed | 134.5 MHz |

Resources were 52 of 365 I/O, 28 IOLOGIC, 11 SIOLOGIC, 2 of 4 PLLs, 2 ECLKSYNCB and
1 CLKDIVF. The `core` figures describe the throwaway logic only.

## Not checked

nextpnr does not time the hand-over from SCLK to ECLK inside an ODDRX2F, so the skew
between the bridged right edge clock and `core`, which is divided from the left edge
clock, is not analysed by any tool here. nextpnr leaves the VCCIO fuses of banks 6 and 7
unset because they hold only LVDS inputs, and the LPF reader has no bank command. The
on-chip 100 ohm termination (`DIFFRESISTOR=100`) is written into the bitstream, but
whether it needs a particular bank setting was not checked against silicon.
