# DAQ snapshot ring and z histograms, unit tests

Command: `tests/unit/daq/run.sh` at commit f8fdd7d (Verilator 5.046 `-Wall` lint of both modules,
Icarus 13 `-g2012` once with seed 1, Verilator `--binary --timing` with seeds 1, 2 and 3). All
runs pass.

```
PASS tb_daq_ring in Icarus
PASS tb_z_histograms in Icarus
edges: 5 full, 8 not available, 3 spoiled
random: 177 records, 139 full, 0 overflow, 38 not available, rule breaks 0
burst: buffer level 980 words, 8 overflow headers, 0 lost
beyond the rule: 52 overflow, 8 lost
drain: a full record every 380 eth_tx cycles back to back (95 records)
totals: 265 records checked, 165 full, 60 overflow, 40 not available, 14 spoiled
status: accepts 12 full 10 unavailable 2 overflow 0 lost 0 spoiled 0 schedule 1 cut 1
PASS tb_daq_ring
counting: 29173 results, 15769 counted, 1045 bins in use, longest read 4 cycles
reads under traffic: longest 5 cycles
clear under traffic: 105 dropped by the device, 105 in the reference
8123 reads checked, longest 5 ctrl cycles
PASS tb_z_histograms
```

The lines are those of seed 1. The status line shows the counters since the last datapath reset,
with the one schedule error that the test plants at the end by a wrong window number with
`x[17]`. Seeds 2 and 3 check 278 and 263 records with the same edge, burst
and reset results. "spoiled" counts records whose slot was taken over during the copy. In the
edge test they are the accepts of ages 62, 63 and 64, as the chapter's table says.

## What was found on the way

The first timing run of the ring (seed 1) reached 78.9 MHz. The slot check read the queue head,
the tag RAM and 64 valid and complete flags in one cycle, and the slot table had seven decoded
update sources. We moved the check over three registered states, took the completion of a slot
from the window history instead of a flag per slot, and let a schedule error clear the whole ring
instead of one slot. That gave 158.6 MHz and 2,201 LUTs (from 2,823). A register behind the
buffer EBR, a registered schedule error and an elaboration check in place of the same-cycle
takeover term gave the figures of the out-of-context record.

In Icarus the first `eth_tx` reset test failed with a record of 74 words. The testbench's
Ethernet model did not drop its partial record on its own reset, only on the synchronized reset
of the crossing, which never rises for a reset of the read side alone. `zt_eth_readout` is reset
by `eth_tx_reset` itself, so the model now does the same. The ring had already dropped the rest
of the cut record.

## Planted faults

Each fault was put into a copy of the RTL of commit 5e04dff under `build/daq/fault/`, built and run with the
unchanged testbench and seed 1, and the copy was then discarded. The RTL in the repository was
not changed.

| Fault | Check that failed |
|---|---|
| Takeover during the copy no longer spoils the record (`spoiled <= 1'b0` in the monitor) | `tb_daq_ring`, 7 errors: "window 00e6: header 00e6003d, expected not available" and six more |
| Counter increment without saturation | `tb_z_histograms`, 3 errors: "saturated bin reads 00000001" |

## Not covered

- A real read collision on the dual-clock EBR. The simulation models return clean data, so the
  double read is exercised only by counts that change between two reads, and the 5 ns collision
  window that the argument needs is an assumed figure.
- The argument that every accept gets its header under the assumed rule is checked by the burst
  test (stalled readout) and by 3,000 windows of random accepts, not for every arrangement of
  accepts.
- The Ethernet side is a model of `zt_eth_readout` with assumed datagram times. The ring was not
  run against the real Ethernet unit or in the card testbench, since the integration is not done.
- Accepts are taken at phase 19 only, as the timing receiver presents them.
- After the `eth_tx` reset the Ethernet model offers to read in the first cycle, but the crossing
  itself gives its first word a few cycles later, as its rules say, so no word moves in that cycle.
- The link reset of the ring is not run on its own, because the top level asserts the datapath
  reset with it.
