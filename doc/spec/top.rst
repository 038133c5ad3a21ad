Top level and core integration
==============================

``zt_card`` holds the I/O primitives, the two PLLs, the edge clocks, the
core clock divider with its phase alignment, the reset synchronizers, the
datapath ``zt_core``, the register block ``zt_registers`` and the stubs of
the units not built yet. The clock plan gives the clocks and resets, the
pin and bank plan the pins. This chapter gives what a tester of the whole
card needs on top of those.

Lanes
-----

Every input lane passes a DELAYF and an IDDRX2F on ``eclk_left`` and
``core_clk``. The four bits of one ``core`` cycle form a nibble whose bit 3
is the earliest bit on the pin (IDDRX2F ``Q0``). Every output lane takes a
nibble whose bit 3 leaves first (ODDRX2F ``D0``).

===========  ==================  ==========================================
Lane         Pin port            Nibble in ``zt_core``
===========  ==================  ==========================================
0 to 17      ``sl_rx[17:0]``     ``sl_nibble[4*i+3 : 4*i]``, superlayer
                                 ``s`` owns lanes ``2s`` and ``2s+1``
18 to 21     ``trk_rx[3:0]``     ``trk_nibble[4*k+3 : 4*k]``
22           ``tim_rx``          ``tim_nibble``
===========  ==================  ==========================================

The delay controls ``delay_loadn``, ``delay_move`` and ``delay_direction``
and the flag ``delay_cflag`` use the same lane numbers. The formatter
packs the result lanes with lane 0 on top, so ``res_tx[k]`` takes
``res_nibble[15-4k : 12-4k]``. The forwarded clock ``res_clk`` sends the
formatter's ``tx_clock`` nibble, ``1010`` in every ``core`` cycle outside
the link reset, a 240 MHz clock with a rising edge on every edge-clock
rising edge.

Start-up
--------

After PLL A locks, the alignment logic needs one 64-cycle check, plus one
slip and a second check when the divider started late, before it sets
``core_aligned``. The link and datapath resets are held until then. In
simulation with the primitive models this is 2.9 us after time zero, or
3.5 us with ``+clkdivf_phase=1``. A register request that reaches ``core``
earlier is answered with status 3 (aborted), as the register block
specifies.

Configuration and status words
------------------------------

``zt_core`` takes the link and grid configuration words and forms their
status words exactly as the link and grid chapters list them. The register
block resets every configuration word to zero, not to the reset values
those chapters give, so a test writes the words before it expects frames.

The hit memory and track path words are placed by the integration.

====================  ====================================================
Status word           Content
====================  ====================================================
Hit memory ``s``      ``[31:16]`` duplicate hits, ``[15:0]`` writes
(``0x0480 + 4s``)
Track 0 to 4          Result frames sent, present tracks, valid tracks,
(``0x04C0``)          frames sent in datapath reset, present-bit mismatches
Track 5               ``[31:16]`` window of the last frame, ``[11]``
                      renumbered 2D frame, ``[10]`` query dropped,
                      ``[9:6]`` answer missing by slot, ``[5:2]`` engine
                      copy error by slot, ``[1]`` output stage copy error
Track 6 to 13         Flag counters of the formatter, 32 bits each
====================  ====================================================

Datapath
--------

Each 2D frame fills the four track slots (``zt_track_slots``), which the
link reset clears. Slot ``k`` feeds preprocessor ``k`` and engine ``k``.
The preprocessors query the nine hit memories through ``zt_query_mux``,
and every preprocessor sees every memory's answer. The engines feed the
shared output stage, whose z, theta and side information are held in a
result word from ``out_valid`` until the next result. The formatter takes
slot ``k``'s word at grid phase ``RESULT_PHASE + 4k``, with
``RESULT_PHASE`` set in ``zt_core``. The preprocessors, hit memories,
engines, output stage and copy decoder take the datapath reset, the track
slots and formatter the link reset, and the formatter also sees the
datapath reset to flag the frames it sends meanwhile.

Latency
-------

In the short case (``tests/cases/tb_short.json``), run on a scratch copy
of commit 97fbd9b with this integration and the hit memory latency forced
to 10 (see below), the preprocessors
start their engines at grid phases 12, 16, 20 and 0 for slots 0 to 3, one
window after their 2D frame, and the output stage presents slot ``k`` at
phase ``9 + 4k`` four windows after it. The formatter, built for the
planned latency of 104 cycles, sends the header of a window's frame three
windows and 22 cycles after its grid phase 0, so the frames carry the
results of the window before. The testbench measured 143.5 cycles from
the 2D frame to the result frame on the pins, against at most 119. The
2D latency buffer alone takes 42 cycles from the pins to grid phase 0 at
the default delay of 30, where the plan gave 8.

The hit memory gives its answer ``HITMEM_LATENCY`` = 11 cycles after a
query, and the preprocessor accepts 2 to 10. ``zt_core`` passes the hit
memory's value. Verilator stops at the preprocessor's check of it, so
lint fails until the two units agree, while Yosys (``read_slang``) and
Icarus elaborate the card without reporting it. The formatter's outputs are unknown in a four-state run
after the link reset ends with no input, which ``tests/unit/top`` reports.
