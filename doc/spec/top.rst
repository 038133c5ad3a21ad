Top level and core integration
==============================

``zt_card`` holds the I/O primitives, the two PLLs, the edge clocks, the
core clock divider with its phase alignment, the reset synchronizers, the
datapath ``zt_core``, the Ethernet unit ``zt_ethernet`` and the control
unit ``zt_control``, which contains the register block, the register
crossing, the weight loader and the flash loader. The DAQ words cross
between ``ctrl`` and ``core`` in two ``zt_sync_bundle`` instances, and the
LEDs are driven by ``zt_leds`` in the control unit. The clock plan gives the clocks and
resets, the pin and bank plan the pins. This chapter gives what a tester of
the whole card needs on top of those.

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
formatter's ``tx_clock`` nibble, ``1010`` in every ``core`` cycle, also through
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
block holds every configuration word at zero from configuration until the
host writes it, not at the reset values those chapters give, and keeps the
written value through every reset. A test therefore writes the words once
after configuration, before it expects frames, and need not write them
again after a link reset.

The hit memory and track path words are placed by the integration.

====================  ====================================================
Status word           Content
====================  ====================================================
Hit memory ``s``      ``[31:16]`` duplicate hits, ``[15:0]`` writes
(``0x0480 + 4s``)
``0x04A4-0x04BC``     Out-of-half hits, ``clearing`` (registered),
                      query and hit early flags, as the hit memory
                      chapter lays them out
Track 0 to 4          Result frames sent, present tracks, valid tracks,
(``0x04C0``)          frames sent in datapath reset, present-bit mismatches
Track 5               ``[31:16]`` window of the last frame, ``[11]``
                      renumbered 2D frame, ``[10]`` query dropped,
                      ``[9:6]`` answer missing by slot, ``[5:2]`` engine
                      copy error by slot, ``[1:0]`` zero
Track 6 to 13         Flag counters of the formatter, 32 bits each
Track 14 and 15       ``count_renumbered`` and ``count_schedule``, counted
                      in ``zt_core`` as in ``zt_track_path``
====================  ====================================================

The output stage has no copy error output, so ``0x04D4`` bit 1 is driven
0. The bit layout of the track words is given in the result chapter.

Datapath
--------

Each 2D frame fills the four track slots (``zt_track_slots``), which the
link reset clears. Slot ``k`` feeds preprocessor ``k`` and engine ``k``.
The preprocessors query the nine hit memories through ``zt_query_mux``,
and every preprocessor sees every memory's answer. The engines feed the
shared output stage, and the formatter builds each result word in the
cycle the output stage presents it, at grid phase ``RESULT_PHASE + 4k``
(4, 8, 12 and 16). The preprocessors, hit memories, query mux, engines,
output stage and DAQ ring take the datapath reset, the receivers, grid,
track slots, copy decoder, formatter and histograms the link reset, and the
formatter also sees the datapath reset to flag the frames it sends
meanwhile.

No unit takes a reset or the grid phase straight from its source. Each
unit has its own ``zt_replica`` copy, two flops deep, of every reset it
uses, and its own ``zt_phase_follow`` copy of ``grid_phase``, so that the
placer can put these flops next to the unit. The reset copies release two
cycles after the synchronizer, all in the same cycle. The phase copies
equal ``grid_phase`` in every cycle while the grid runs free (grid
chapter), so the schedule below is that of a card without copies. The
crossings into ``core`` in ``zt_card`` take ``zt_reset_copy`` instead,
which asserts at once, without a clock edge, and releases in the same
cycle as the unit copies (reset chapter).

``zt_core`` derives the schedule from the hit memory latency and the unit
latencies, counted in cycles from phase 0 of the window whose 2D header is
shown:

==============================  =====  =======================================
Event                           Cycle  Derivation
==============================  =====  =======================================
Record of slot 0 at step 0      9      ``TRACK_PHASE``
``x[0]`` of slot 0              36     ``INPUT_CYCLE = 9 + BACK_STEP + 3``,
                                       ``BACK_STEP = 24``
Output stage result of slot 0   100    ``RESULT_CYCLE = INPUT_CYCLE + 55 + 9``
First header nibble in          99     ``HEADER_CYCLE = RESULT_CYCLE - 1``
``tx_data``
Window check of the timing      44     phase 20 of the next window
link
==============================  =====  =======================================

The DAQ ring takes ``INPUT_CYCLE`` and ``RESULT_CYCLE`` as its parameters,
and the formatter takes ``PINS_TO_GRID = LATENCY - 2 - HEADER_CYCLE``,
which is 13.

The z histograms count the words that the formatter sends (``sent_word``),
so a track is counted exactly when it leaves valid, with every flag that
the formatter joins late (unclean links, the timing window check) taken
into account.

DAQ and histogram ports
-----------------------

These ports reach the ``zt_card`` boundary. Inputs have defaults that keep
the ring's readout and the histogram read port idle when they are left
open.

=====================  =======  ===  ========  =================================================
Port                   Width    Dir  Domain    Meaning
=====================  =======  ===  ========  =================================================
``daq_config``         8 x 32   in   ``core``  DAQ block words ``0x0500`` to ``0x051C``, word 0
                                               bit 0 clears the histograms, word 1 holds
                                               ``z_low`` and ``width_log2``
``daq_status``         8 x 32   out  ``core``  Status words ``0x0580`` to ``0x059C`` (DAQ
                                               chapter), word 5 from the histograms
``readout_valid``      1        out  ``core``  Write port of the readout crossing
``readout_ready``      1        in   ``core``  Write port of the readout crossing, default 0
``readout_data``       32       out  ``core``  Readout word
``readout_last``       1        out  ``core``  Last word of a record
``readout_reset``      1        in   async     Write-side reset of the crossing, from
                                               ``zt_ethernet``, default 1
``ctrl_clk``           1        in             ``ctrl`` clock of the histogram read port
``ctrl_reset``         1        in   ``ctrl``  Default 1
``hist_read_valid``    1        in   ``ctrl``  Histogram read request, default 0
``hist_read_addr``     11       in   ``ctrl``  ``64 * sector + bin``
``hist_read_data``     32       out  ``ctrl``  Count
``hist_read_done``     1        out  ``ctrl``  The read is answered
``hist_clear``         1        in   ``core``  Clear request of control bit 4, a rising
                                               edge clears the histograms, default 0
=====================  =======  ===  ========  =================================================

The readout crossing itself, a ``zt_async_fifo`` towards ``eth_tx``, sits
in the Ethernet unit. Its ``core`` half must take the datapath reset, as the
DAQ chapter requires.

Latency
-------

The latency table and the measured figures are in the sizes chapter.
``LATENCY`` in the shared package is 114. With this configuration the
testbench's cases run at a 2D arrival age of 4, with the first 2D header
nibble at the IDDRX2F output 13 cycles before phase 0 (``A = 13``), and
``tb_late_2d`` at age 3:

==========  =============  =================================================
Address     Value          Word
==========  =============  =================================================
``0x0108``  ``0x4020E``    2D buffer delay 14, slot margin 2, slot centre 4
``0x0200``  65             Grid centring offset, bits (margin 3 or 4)
``0x0204``  ``0x1A021A``   Timing buffer delay 26, slot margin 2, slot
                           centre 26
==========  =============  =================================================

The 2D arrival age in the link status word (``0x01A4`` bits [19:14]) is
the receiver's own figure ``A - 9``, which the host compares with the slot
centre directly.

No four-state run of a card case in Icarus has been made since the
formatter's frame count was registered. The Icarus build elaborates again
at e441ddf, with the forced register port in place of the PHY model,
because Icarus has no DPI-C for the host bridge (verification chapter).
