# Full-load run of the card

The card ran the full-load case in Verilator from a clean export of commit 470dfc3: four
tracks in every 200 ns window for 2,000 windows, every superlayer link with full
background, each result frame checked bit for bit against the model.

    git archive 470dfc3 | tar -x -C <export> && cd <export>
    python3 tools/run_tb.py -j 1 --rates tests/cases/tb_fullload.json

The verdict line:

    PASS tb_fullload: PASS frames=2000 latency=116.50; class E 7994, F 6, M 0, - 0,
    received present 8000, valid 7994; 116 cycles, 2D start to result start 116.50,
    pin to pin 116.28 to 116.28 (969.0 ns), 0 change(s); 82 s; hit slots 24.6 to 25.4 M/s
    a link; tracks 20.00 M/s present, 19.98 M/s valid; simulated 1101.6 us in 82 s

| Figure | Value | Requirement |
|---|---|---|
| Tracks present | 8,000 in 2,000 windows, 20.00 M/s | 20 M/s |
| Tracks valid and bit-exact | 7,994 (the 6 class F tracks lie outside the quadrant and left flagged) | |
| Latency, pin to pin | 116.28 cycles (969.0 ns) in every frame | under 1 us, 119 cycles |
| Latency, 2D frame start to result frame start | 116.50 cycles, equal to the stated 116 plus the half cycle of the lane sampling | |
| Superlayer link load | 24.6 to 25.4 M hit slots a second a link | 26 M/s |
| Simulation | 1,101.6 us in 82 s of wall time | |

The superlayer load is measured over the compared windows, where the writer's queues start
empty, so it stays a little below the 26.0 M slots a second that a frame can carry. A run
that holds every slot full from its first window was not made.

Not checked here: phase wander (the `tb_drift` case, a listed miss), the Icarus four-state run
of this case, and the model's resolution at this occupancy (28 cm at four tracks a window,
in the model's resolution record).
