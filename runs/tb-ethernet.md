# Top-level testbench through Ethernet

Until cecf6fd the testbench host forced the register port nets between the Ethernet unit and the
control unit, so no Ethernet frame was ever checked at the card's pins. The host now runs in Python
on `ztcard` and reaches the card through a PHY model on the RGMII pins, with an MDIO model and the
flash model on their pins (verification chapter).

## Cause and fix of the longer runs

The forced host wrote a shadow word every two `ctrl` cycles and had the weights ready at 661 us, well
inside the 3,500 warm-up windows (700 us). Through Ethernet the load runs at the card's own rate.
With two requests of 182 shadow writes in flight the host wrote the 13,522 words by 2,038 us, 6.68 M
words a second against the Ethernet chapter's bound of 7.1 M, and the copy ended at 2,156 us. We
raised every case's warm-up to 11,200 windows (window 0 at 2,241 us, 85 us of margin).

That tripled the simulated time of a case. A profile of the old binary on `tb_short` showed most of
the time in Verilator's trigger evaluation and coroutine scheduling, which scales with the number of
distinct event times. The link sources scheduled every bit of 23 lanes at their own phases, although
only 9% of the bits of a superlayer stream differ from the bit before. The sources now schedule only
the bits that change, which cut `tb_smoke` from 115 s to 55 s. Building the model with `-O2` instead
of Verilator's `-Os` gave 60 s and was dropped.

    HOST: register port up at 6.0 us
    HOST: 13522 shadow words written by 2038.1 us, 6.68 M words a second
    HOST: weights ready at 2156.2 us (stream cycle 258624)
    Verilator: $finish at 2ms; walltime 68.430 s; speed 36.009 us/s

| Short set, `-j 3`, Verilator | Forced port, 3,500 windows | Ethernet, 11,200 windows |
|---|---|---|
| Commit | 49cece3 (`tb_short` only) | 48f2b96 |
| Result | `tb_short` passes | 16 passed, `tb_drift` its listed miss |
| Simulated time of `tb_short` | 742.8 us | 2,282.8 us |
| Run time of `tb_short` | 36 s | 68 s |
| Run time of a case | | 61 to 76 s |
| Wall time of the set, build included | | 7 min 17 s (9 min 2 s at cecf6fd, 7 min 48 s at aa8cbae) |

`tb_fullload` with `--rates` passed through Ethernet at d09e00f: 2,000 windows, 8,000 tracks,
7,994 valid and bit-exact, 20.00 M tracks a second, 116.28 cycles pin to pin in every frame, and
2,641.6 us simulated in 130 s.

## Planted faults

Each was seen to fail and then removed or left unset: a flipped bit in the FCS of the 60th frame
from the real card (`tb_shadow_busy`, "frame from the card at 1556.2 us: bad FCS"), a flash image
left out of the flash model (`tb_smoke`, "flash reads ffff...ff, image holds 0001...1f"), wrong
expected values for the PHY control read-back and the LEDs (`tb_smoke`, both reported), and on
the placeholder card a wrong read-back of `0x0108`, a wrong FCS on its 40th frame, and result
frames one cycle late from frame 50.

## Not checked

The Icarus build was only elaborated, not run. The `commission` scenario was not run. The LEDs are
checked once in `tb_smoke` and their record is not checked, and no case loads a whole weight image
from the flash. The access after a
reset is the next operation of the clearing request, about 7 `ctrl` cycles after the clearing write,
not the first cycle after the reset ends.
