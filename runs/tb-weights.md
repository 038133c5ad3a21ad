# Weight loads during a run, and a corrupted set refused

Two top-level cases load a weight set through Ethernet while tracks flow and commit it at the
run stop. Before this work the card took any store the host wrote: the weight registers carried
no CRC, and the set CRCs were formed only as the words were broadcast in the copy, so a set
corrupted on its way ran valid for a whole run before the host could see it. We added the set
check of the control chapter. The host writes the CRC it expects for a set (`0x0310 + 4n`), then
the set from its first word, and the loader forms the CRC over the writes. A host arm is refused
with status 1 until all 21 sets match. The check adds no time to a load, and the bring-up of
every case grew only by the request that writes the 21 expected CRCs (weights ready at 2,161.8
against 2,156.2 us).

A whole store takes about 2 ms through Ethernet, and a case must end inside the 21-bit hit time
(4.19 ms) after a bring-up of 2.2 ms, so the cases load one set. `weights_set3.hex` is the
trained image with set 3 perturbed (`ztrig.store --perturb 2 --only-set 3`). Set 3 is the
sector that the most tracks use, about 7% of them.

## Control unit out of context

`tests/unit/control/ooc.sh 1`, then nextpnr alone on its netlist with seeds 2 and 3, targets
160 MHz `core` and 67.11 MHz `ctrl`. The first version of the check moved the placement, and
paths in `core` that it does not touch missed 160 MHz: the loader's CRC read into its reply, then
the read and write of the configuration copy in `zt_registers`. We took the loader's `core`
reply a cycle later with the CRC memory read into a flop, wrote the configuration copy from the
registered word select a cycle after the request, and read it over the three cycles before the
reply. The copy keeps its LUT RAM by attribute, because with a registered read Yosys moved it
into a DP16KD, whose output delay made that path worse.

| Run | Logic LUT4 | FF | EBR | `core` Fmax | `ctrl` Fmax |
|---|---|---|---|---|---|
| main before the check (1a0ec49 counts; Fmax of the control wiring record at b8fb94a, seeds 1 and 2) | 3,388 | 7,214 | 14 | 174.73, 162.26 MHz | 147.30, 141.76 MHz |
| set check, seed 1 | 3,947 | 7,321 | 14 | 156.27 MHz, fail | 129.37 MHz |
| loader reply taken a cycle later, seed 1 | 3,995 | 7,361 | 14 | 178.60 MHz | 125.47 MHz |
| compact set-start decode, seed 1 | 3,879 | 7,361 | 14 | 158.05 MHz, fail | 114.51 MHz |
| configuration read index registered, copy in an EBR, seeds 1 and 2 | 3,831 | 7,400 | 15 | 170.94, 155.16 MHz (fail) | 115.49, 117.50 MHz |
| copy kept in LUT RAM, seeds 1 to 3 (f983225) | 3,854 | 7,367 | 14 | 164.07, 152.65 (fail), 170.07 MHz | 115.73, 113.95, 113.06 MHz |
| copy written from the registered select, seed 1 | 3,858 | 7,367 | 14 | 148.99 MHz, fail | 105.81 MHz |
| and read over three cycles, merged with main, seeds 1 to 3 (775cbf6) | 3,918 | 7,400 | 14 | 167.81, 167.00, 163.91 MHz | 106.16, 101.31, 103.02 MHz |

Main at 775cbf6 without the check counts 3,368 logic LUT4 and 7,214 flops, so the check costs
550 LUT4 and 186 flops, most of it in the pass logic (about 350 LUT4 in the loader alone). The
control unit was already above the requirements' estimate of 3,000 LUT for its row.

```
Info:         logic LUTs:   3918/83640     4%
Info:      Total DFFs:      7400/83640     8%
Info: 	              DP16KD:      14/    208     6%
Info: Max frequency for clock 'ctrl_clk': 106.16 MHz (PASS at 67.11 MHz)
Info: Max frequency for clock 'core_clk': 167.81 MHz (PASS at 160.00 MHz)
```

The whole card still synthesizes and packs with the check (`make lint`, `make synth` and `make
pack` pass at a794171, Yosys counting 32,060 LUT4, 151 DP16KD and 113 MULT18X18D). It was not
placed and routed.

## Top-level cases

`python3 tools/run_tb.py --all-short -j 3` at bca70e4 (the RTL of 775cbf6) passed in 12 min 46 s:

```
PASS tb_weight_switch: PASS frames=2000 latency=114.50; class E 5690, F 2262, M 48, - 0,
received present 8000, valid 5721; 113 cycles, 2D start to result start 114.50, pin to pin
113.65 to 113.65 (947.1 ns), 0 change(s); 95 s
PASS tb_weight_corrupt: PASS frames=2300 latency=114.50; class E 6887, F 2265, M 48, - 0,
received present 9200, valid 6918; 113 cycles, 2D start to result start 114.50, pin to pin
113.66 to 113.66 (947.1 ns), 0 change(s); 86 s
3 known misses, each failed as listed in known_misses.tsv
18 passed, 0 failed
```

The host side of `tb_weight_switch` in that run:

```
HOST: sets [3] written by window 593.0
HOST: commit held for 21 reads until window 1105.7
HOST: commit seen fired 2.9 us after the run stop
HOST: weights ready 115.9 us after the run stop, window 1679.7
HOST: after the copy: all 21 CRCs as expected
```

and of `tb_weight_corrupt`, where the corrupt set is refused at window 785.5 and the good one is
written again by window 1,368.5 before the arm of window 1,400.

| Case | Before the check | With the check |
|---|---|---|
| `tb_weight_switch` | PASS on the RTL of 1a0ec49, 63 s run alone | PASS, 95 s in the set |
| `tb_weight_corrupt` | not run, that card answers the expected CRC writes with status 2. With only the refusal removed the corrupt set runs (below) | PASS, 86 s in the set |

Each new check was seen to fail once:

- `tb_control` with the CRC compare of the check removed in a copy: `word 671 flipped: checked
  sets 001fffff, expected 1ffffe`.
- `tb_weight_corrupt` on a copy of the RTL with the refusal removed: `write 0x0308 answered
  done, expected busy`, and after the run stop `MISMATCH 1: frame 2118 window 0846 slot 2 class
  E: got c64a64716200ffd0 expected c64a64719200ffd0`, because the corrupt set ran.
- `tb_weight_switch` with the host writing the old set 3 and its own CRC in place of the new
  one, so that the card commits the old weights: `MISMATCH 1: frame 1689 window 0699 slot 1
  class E: got c6184cb64c00ffa8 expected c617e4b74600ffa8`, `after the copy: CRC 0x038C reads
  0x5E985B16, expected 0x8C46912A`, and the read-back of word 2,016 failing. The scenario was
  restored after the run.

## Not checked

The weight cases ran in Verilator only, with the Ethernet host, not in Icarus and not with the
forced register port. The forced-port host now writes the expected CRCs too. With it `tb_short`
passes in Verilator at 5669109 (63 s), and its Icarus build compiles but was not run. A whole store written during a run, a write out of order and a shadow
read in the middle of a set are checked in `tb_control` alone, and no case arms after a
fallback load from the flash. The control unit tests took 12 min 9 s at bca70e4 against 5.5 min
before, because the Icarus run of `tb_control` now writes the whole store four times. Hold is not
reported by nextpnr out of context, and the full card was not placed and routed with the check.
The two weight cases take 86 to 104 s in the short set on a loaded machine, at the edge of the
90 s that a short-set case may take.
