# Track path out of context

The preprocessor and the formatter were each synthesized alone with
`synth_ecp5` and placed and routed with `nextpnr-ecp5 --85k --package
CABGA381 --speed 8 --out-of-context --freq 160 --placer static`, as in
`tests/unit/track/ooc.sh`. The whole track path (slots, copy decoder, four
preprocessors, query mux) was synthesized for its resource count only.
Neither unit met 160 MHz at first. Both do now, on seeds 1 and 2 for the
formatter and seeds 1 to 3 for the preprocessor.

## Causes and fixes

The first preprocessor run stopped at 115.9 MHz on `phi * M[s]`, four
chained adds behind a superlayer decode. We split it over two cycles and
then found the centre stage doing a subtract and an add in one cycle, so
we gave it a stage of its own. That costs no latency because the slot 3
answer now goes straight from the hit-memory bus into the multiplier. The
next paths all started at block RAM outputs (`default_mem` at 118.5 MHz,
then the drift-scale read into the multiplier at 154.9 MHz). The EBR
clock-to-output of 4.1 ns leaves too little of a 6.25 ns cycle, so the
default word and the drift scale are now read a cycle early and
registered. The drift scale got its own memory for that, which brings
the preprocessor to three EBRs. The clamp after the drift product was
also reworked to act on the top product bits, without a carry chain.
Seed 3 of ooc8 then failed at 156.4 MHz on the card-local centre, whose
segment count and first segment were decoded from the superlayer in the
same cycle. Both are now registered a stage ahead.

The formatter sat at 111 to 159 MHz on its CRC. The bit-serial `crc16`
loop, unrolled over 64 or 48 bits, came out of ABC eight to ten LUT levels
deep. Pipelining it helped little until the steps were written as parity
functions with masks computed at elaboration. Yosys then builds balanced
XOR trees and the worst path went to 5.6 ns.

Report lines, final runs:

```
zt_preprocessor seed 1: Info: Max frequency for clock 'clk': 177.68 MHz (PASS at 160.00 MHz)
zt_preprocessor seed 2: Info: Max frequency for clock 'clk': 177.75 MHz (PASS at 160.00 MHz)
zt_preprocessor seed 3: Info: Max frequency for clock 'clk': 175.13 MHz (PASS at 160.00 MHz)
zt_formatter    seed 1: Info: Max frequency for clock 'clk': 179.21 MHz (PASS at 160.00 MHz)
zt_formatter    seed 2: Info: Max frequency for clock 'clk': 163.51 MHz (PASS at 160.00 MHz)
zt_preprocessor: DP16KD 3/208, MULT18X18D 1/156, TRELLIS_FF 763, TRELLIS_COMB 1095
zt_formatter:    DP16KD 0/208, MULT18X18D 0/156, TRELLIS_FF 1151, TRELLIS_COMB 1119
```

## Before and after

| Run | Commit | Preprocessor | Formatter |
|---|---|---|---|
| ooc | 66dc2f5 | 115.9 MHz | 111.4 MHz |
| ooc2 | 44a3627 | 118.5 MHz | 159.4 MHz |
| ooc3 | 9f52888 | 151.1 MHz | 109.1 MHz |
| ooc4 | e21223a | 172.1 MHz | 148.7 MHz |
| ooc5 | 2da0b77 | 154.9 MHz | 148.7 MHz |
| ooc6 | 1bc5484 | 167.7 MHz | 125.7 MHz |
| ooc7 | f40d22a | | 126.9, 130.9 MHz (seeds 1, 2) |
| ooc8 | ea351df | 175.4, 156.4 MHz (seeds 2, 3, RTL of 1bc5484) | 179.2, 163.5 MHz (seeds 1, 2) |
| ooc9 | 2925cff | 177.7, 177.8, 175.1 MHz (seeds 1 to 3) | |

The formatter logic has not changed since ea351df (4c62da6 only gives two
inputs default values), so its ooc8 figures stand for the final commit.
The run in ooc5 was slower than ooc4 although the preprocessor only moved
the crossing constants from LUT RAM into flip-flops. The static placer moves a few hundred picoseconds between
runs, so a margin of 5% is not much.

## Resources

| Block | LUTs (TRELLIS_COMB) | FFs | EBR | Multipliers | Budget |
|---|---|---|---|---|---|
| One preprocessor | 1,095 | 763 | 3 | 1 | |
| Track path, four preprocessors, synthesis at 1bc5484 | 3,970 LUT4 + 450 CCU2C + 44 DPR16X4 | 3,633 | 12 | 4 | 10,000 LUTs, 12 EBR, 4 multipliers |
| Formatter | 1,119 | 1,151 | 0 | 0 | 1,500 with the transmitter and output stage |

The track path takes about 5,000 LUTs with the carry cells counted twice,
half its budget, and exactly its 12 EBRs and 4 multipliers. The formatter
alone takes 1,119 of the 1,500 LUTs that the requirements give to the
formatter, the transmitter and the output stage together. The output
stage's own record gives it about 1,000, so the shared budget is missed by
roughly 600 LUTs. About 420 of the formatter's LUTs are its thirteen 32-bit
status counters, eight of them flag counters that the core already wires
to registers. Dropping or narrowing those would be the first cut, but it
does not close the gap alone.

## Not done

The whole track path was not placed and routed, only synthesized. The
preprocessor timing was run with `SLOT = 0` and `HITMEM_LATENCY = 8`. The
other slots only add the query wait registers, and latency 10 moves the
back pipeline by two steps without new logic, but neither was timed.
