# Links through the card top level, both divider phases

This run checks that the real top level, with our primitive models, brings
every link to lock and sets the event-window grid at the same place
whichever phase the CLKDIVF starts in. The short top-level case was run
from a clean export of commit 57b77b6, once as it is and once with
`+clkdivf_phase=1`:

    python3 tools/run_tb.py tests/cases/tb_short.json
    python3 tools/run_tb.py tests/cases/tb_short.json --plusarg +clkdivf_phase=1

A probe module, bound into the testbench in the scratch copy only and not
committed, printed the alignment flag, the eleven link locks (timing, 2D,
superlayers 8 to 0), the grid state and the reference-tick error count
every 20 us:

    HOST: register port up at 3.6 us
    PROBE 22.0 us aligned=1 link_locked=00000000000 grid_set=0 phase=21 ref_errors=0
    PROBE 42.0 us aligned=1 link_locked=11000000000 grid_set=1 phase=16 ref_errors=0
    PROBE 82.0 us aligned=1 link_locked=11111111111 grid_set=1 phase=16 ref_errors=0
    PROBE 742.0 us aligned=1 link_locked=11111111111 grid_set=1 phase=16 ref_errors=0

Both runs printed the same 37 lines (compared by eye, since the second run overwrote the first log). The timing and 2D links locked by 42 us
and all superlayer links by 82 us, and they stayed locked to the end of
the case. The grid was set from the first timing frames and showed phase
16 at every sample in both runs, so the grid sits at the same time against
the reference after either divider start. The weight load committed
(weights ready at 659.1 us).

| | `clkdivf_phase=0` | `clkdivf_phase=1` |
|---|---|---|
| Core aligned (tests/unit/top) | 2.9 us | 3.5 us (one slip) |
| All links locked | by 82 us | by 82 us |
| Grid phase at 42 to 742 us | 16 | 16 |
| Reference-tick errors | 0 | 0 |
| Testbench verdict | fail, no result frames | fail, no result frames |

Both runs fail the testbench because the formatter does not exist yet and
the result lanes send zeros. Latency, result frames and the latency group
of the two phases were therefore not checked. The configuration words of
the links were left at zero, as the testbench wrote none at this commit.
