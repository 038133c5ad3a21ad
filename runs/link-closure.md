# Link receivers: logic depth for the full card

In closure run 3 the superlayer receivers failed inside the card although
they met 160 MHz alone. Two paths were named there: the lane's slip search
from `history` through `found_slip`, `seen_offset` and `window_open` into the
reset of `tap_good` (ten levels, 10.49 ns), and the CRC verdict from `crc`
through a seven-level `good` tree into the enable of `unclean_count`
(10.69 ns). The 2D receiver failed on 16 endpoints at -1.84 ns. In the card
each LUT level costs about 0.6 ns of routing against 0.3 ns alone, so we
aimed at no more than about five levels inside a receiver.

To see the depth before place and route, `tests/unit/link/levels.py` walks
a `synth_ecp5` netlist and gives the deepest LUT path into every register
(a carry chain counts as one level, `PFUMX` and `L6MUX21` as none). It runs
on the out-of-context netlist in `tests/unit/link/ooc.sh`, and with
`--within` on the card netlist of `make synth`. On the card netlist of
49cece3 it fails with the paths of run 3, which is the check seen to fail:

    FAIL zt_card: deepest 8 levels, 446 endpoints over 5, 6011 endpoints
    path into u_core.g_sl[0].u_sl_rx.link.lanes[0].lane.tap_good (LSR):
        from u_core.g_sl[0].u_sl_rx.link.lanes[0].lane.history
        LUT4 ...lane.found_slip_LUT4_Z_D_LUT4_Z_B
        ...
        LUT4 ...lane.window_open_LUT4_A_Z

Synthesis of the whole card maps these paths deeper than synthesis of one
receiver does (`tap_good` has five levels alone), which is why they passed
out of context.

## Changes

* Lane: the sync compare is registered from the incoming nibble, so `found`
  still matches `history` in every cycle and no cycle is added. The frame
  position flags are kept in their own registers. The tap result is
  registered once before `tap_good`, which `ready` still covers.
* Lane and scanner: the run compares of the eye bookkeeping (`extend`,
  `longer`) are registered. The scanner evaluates a tap one cycle after
  every lane is ready, and its close state lasts three cycles, so the last
  run and the lane centre are registered before placing starts. The range
  checks (`at_end`, `narrow`) are registered as well.
* Superlayer receiver: the CRC word is compared in the cycle it arrives,
  which is when the CRC is complete, so `good` is three inputs and the
  verdict keeps its cycle. The later bytes of a word come from a shift
  register instead of a byte select. The staging EBR has `no_rw_check`,
  because reads and writes never meet in one half while a frame is read
  out, and Yosys no longer puts collision logic behind its output.
* 2D receiver: the timing-window mismatch counter counts one cycle after
  the check, from a register. The phase decodes of the frame choice, the
  read index, the timing check and the verdict strobe are registered one
  cycle ahead. The verdict strobe `trk_check_valid` was combinational from
  the phase, so it could appear in the first cycle after a link reset when
  that cycle was phase 20. The unit test `grid` hit this once the scan
  timing moved, and the registered strobe cannot.

No output moves in steady state. The top-level short set passed bit for bit
at the final RTL (15 passed, `tb_drift` its listed miss, 116.50 cycles in
every case), and so did every link unit test.

## Results

Out of context at 160 MHz, `--placer static`, Yosys 0.69, nextpnr-ecp5 0.11,
`tests/unit/link/ooc.sh`:

| Module | 49cece3 seed 1 | 49cece3 seed 2 | This change seed 1 | This change seed 2 |
|---|---|---|---|---|
| `zt_sl_rx` | 185.80 MHz | 172.41 MHz | 192.23 MHz | 196.89 MHz |
| `zt_trk_rx` | 179.40 MHz | 178.28 MHz | 195.58 MHz | 196.04 MHz |
| `zt_timing_rx` | 198.49 MHz | 195.05 MHz | 197.90 MHz | 206.48 MHz |

Deepest LUT path into a receiver register (`levels.py`):

| Netlist | 49cece3 | This change |
|---|---|---|
| `zt_sl_rx` alone | 6 | 4 |
| `zt_trk_rx` alone | 6 | 5 |
| `zt_timing_rx` alone | 5 | 4 |
| Card, receiver endpoints over 5 levels | 446 of 6,011 | 19 of 5,319 |

The superlayer receiver is now limited by the staging EBR's own clock to
output (4.26 ns) into the slot register, with no logic between them:

    Info:   clk-to-q  4.26  4.26 Source stage.0.0.DOB3
    Info:      setup  0.00  5.20 Source slot_TRELLIS_FF_Q_7.M

The 2D and timing receivers are limited by the age compares of the frame
choice (two carry chains, about 5 ns).

## What is left and what was not checked

In the card netlist the receivers' own paths are at most six levels: the
CRC-32 byte step (`crc`, six levels in the nine superlayer receivers), the
CRC-16 word step of the 2D receiver (`crc`, `crc_data`) and the scanner's
restart. Seven levels remain on `choosing` and `timing_check` of the 2D
receiver and the enable of `tim_ok`, because synthesis builds their
`grid_phase` decodes from logic that it shares with the preprocessors'
phase decodes. These paths start at the grid, and they go away when
`zt_core` gives each receiver its own copy of the phase (`zt_phase_follow`).
The other endpoints over five levels that `--within` reports belong to the
grid and the preprocessors.

Not run: a routed card with these receivers, other seeds than 1 and 2, and
the reset replicas in `zt_core`, which are being added separately.
