# Full-load run of the card

## Extended run with readout and a shadow load (533cb69)

The card ran `tb_fullload_daq` in Verilator at 533cb69: four tracks in every 200 ns
window for 2,000 windows at the full hit rate in quadrant 1, accepts at 30 kHz with the
readout going to the host over Ethernet, and the shadow store written from window 0 to
window 1,950 through the register port with two requests in flight. No commit was armed,
so the tracks keep the committed weights. After the last track the host read all 1,280
histogram bins, cleared them through control bit 4 and read them again, read back the
first and last 182 shadow words, and compared every readout record with the model.

    python3 tools/run_tb.py -j 1 --rates tests/cases/tb_fullload_daq.json

    TRACKS: class E 7990, F 10, M 0, - 17600, received present 8000, valid 7990
    LATENCY: 114 cycles, 2D start to result start 114.50, pin to pin 114.02 to 114.02 (950.1 ns), 0 change(s)
    HOST: 2730 shadow words written in the run from 2241.0 to 2659.4 us, 6.52 M words a second
    HISTOGRAM: 1280 bins read, 0 outside their range, 7990 counts in 1025 bins, model 7990 to 7990
    READOUT: 27 accepts in 1200.0 us from window 0 to the run stop, 22.5 kHz; 27 records, 6804 payload bytes
    READOUT: timing frame on the pins to datagram start 1.69 to 13.55 us, mean 3.87

| Figure | Card | Model | Requirement |
|---|---|---|---|
| Tracks present | 8,000 in 2,000 windows, 20.00 M/s | 8,000 | 20 M/s |
| Tracks valid and bit-exact | 7,990 | 7,990 (class E) | |
| Flagged tracks | 10 of 8,000 (0.125%), all outside the quadrant | 0.125% for this case, 0.09% in the model resolution record | |
| Latency, pin to pin | 114.02 cycles (950.1 ns) in every one of the 5,800 frames | 114 (`LATENCY`) | under 1 us, 119 cycles |
| Superlayer link load | 24.0 to 24.9 M hit slots a second a link | | 26 M/s |
| Track hits lost before the card | same streams | 47.0% (29,119 sender overflow, 9,775 second report in a window, 88 outside the half, of 82,972) | |
| Tracks missing a superlayer | same results | 92.0% | |
| z RMS of the valid tracks | bit-exact with the model | 32.52 cm fixed, 32.52 cm float | |
| Readout at 30 kHz | 27 records of 27 accepts (22.5 kHz as drawn), 5.67 MB/s | 27 full records | 7.7 MB/s at 30 kHz |
| Shadow load during the run | 2,730 words at 6.52 M words a second, read back equal | | |
| Simulation | 3,521.6 us (11,200 warm-up windows included) in 205 s of wall time | | |

The model figures come from the writer run on the same case (`link_statistics` and
the evaluation's lost-hit count, which the model resolution record gives as 47.1% on its
own seed). The lost hits are a property of the link streams, and the card's results match
the model's bit for bit, so the card's share of lost hits is the model's.

The case failed, and is a listed miss, on the same fault as every DAQ case: each of the
27 records carries a zero hit mask in its result words (28 words differ), while the rest of
every record, the DAQ and readout counters, the bins, the clear and the shadow read-back
matched (DAQ readout run record). The first try at 9f8303d ended with the host still
reading back the shadow words when the testbench finished, so 533cb69 reads them back
before it waits for the last records.

Not checked here: the records near the relock or reset (none in this case), a weight
commit of the loaded image (no arm, so the new words never reach the engines), and the
Icarus four-state run.

## Earlier run without readout (470dfc3)

The card ran `tb_fullload` in Verilator from a clean export of commit 470dfc3: four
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
