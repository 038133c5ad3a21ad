Neural z-vertex trigger card
============================

The card serves one azimuthal quadrant of the first-level trigger of a
collider drift chamber. For every track that the 2D finder reports, it picks
one of 20 sectors from the track's curvature and azimuth, finds the fastest
hit in each of the nine superlayers inside that sector's 16-segment window,
scales a drift time and a position per superlayer into 18 network inputs,
and runs a fixed-point network of 30 tanh hidden nodes and two outputs.
The outputs are scaled to the sector's range and leave as z and theta on the
result link. The method follows "A z-Vertex Trigger for Belle II" (IEEE
Trans. Nucl. Sci.).

The image runs on an LFE5U-85F, speed grade 8, in the CABGA381 package, with
a frozen pinout. Nine superlayer links, the 2D-finder link and the timing
link arrive as LVDS at 480 Mb/s a pair on the left side, and the result link
leaves on the right, so the data crosses the die once. All of them run on
one 120 MHz ``core`` clock locked to the experiment's 60 MHz reference. An
event window is 200 ns, or 24 ``core`` cycles, and holds up to four tracks,
so each of the four engines takes one track every window and the card
handles 20 million tracks a second. Every result leaves a fixed number of
cycles after its track record arrived, below 1 us, in track order and
tagged with the window number.

Each of the 20 weight sets has an active bank in the datapath and a shadow
bank in the control unit. The host loads shadow banks over Gigabit Ethernet
during a run, and a commit copies them to the active banks at the next run
stop while every track is flagged. After power-up the card loads fallback
weights from the configuration flash. The DAQ snapshot ring keeps the last
64 windows and sends one readout record over Ethernet for every accept of
the timing link.

When a link loses alignment, it scans its delay taps again and relocks
without reconfiguring the device, and every track that could have used its
data is flagged invalid rather than sent stale.

Chapters
--------

The chapters below are in reading order. The first group describes the card
as a tester or a user of the hand-off sees it, the second the fixed contracts
between the units, the third the units themselves, and the last the host
software.

Card

1. Interface specification (``interface.rst``): every port with its pin and
   domain, every register, the host protocol, what happens where requests
   meet, and what each reset does at the ports.
2. Sizes and margins (``sizes.rst``): rates, buffer depths, resources,
   clock margins and the latency table, each with its source.
3. Pins and banks (``pins.rst``): the frozen pin file and its checks.
4. Floorplan (``floorplan.rst``): where the units are placed and the
   placement regions of the flow.
5. Clocks and resets (``clocks.rst``): the clock plan, the core clock phase
   and the top-level crossings.
6. Clock crossings (``crossings.rst``): every crossing of the card with its
   bound and reset rule.
7. External interface timing (``external_timing.rst``): a budget for every
   external interface.
8. Design review (``design_review.rst``): the review findings, the changes
   made since, and the tests that cover them.

Contracts

9. Link frames and records (``formats.rst``).
10. Track arithmetic (``arithmetic.rst``).
11. Design structure (``structure.rst``).

Units

12. Top level and core integration (``spec/top.rst``).
13. Resets and clock crossings (``spec/resets.rst``).
14. Link receivers (``spec/links.rst``).
15. Event-window grid (``spec/grid.rst``).
16. Superlayer hit memory (``spec/hitmem.rst``).
17. Track path (``spec/track.rst``).
18. Network engine and output stage (``spec/engine.rst``).
19. Result frame and fixed latency (``spec/result.rst``).
20. DAQ snapshot ring and z histograms (``spec/daq.rst``).
21. Ethernet unit (``spec/ethernet.rst``).
22. Control unit (``spec/control.rst``).
23. Bit-exact model and test cases (``spec/model.rst``).
24. Top-level verification (``spec/verification.rst``).

Host

25. Host software (``host.rst``): the Python package and command line that
    run the card over Ethernet.

The run records in ``runs/`` hold the tool figures that these chapters quote.
