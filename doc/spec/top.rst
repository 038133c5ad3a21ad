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
and the flag ``delay_cflag`` use the same lane numbers. The result lanes
take ``res_nibble[k]`` for ``res_tx[k]``. The forwarded clock ``res_clk``
sends ``1010`` in every ``core`` cycle, a 240 MHz clock with a rising edge
on every edge-clock rising edge.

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

``zt_core`` takes the link and grid configuration words as follows until
the link chapter lists its own.

=============  =======  ================================================
Word           Bits     Use
=============  =======  ================================================
Link 0         [5:0]    2D latency buffer delay (``buffer_delay``)
(``0x0100``)   [10:8]   2D slot margin
               [21:16]  Timing latency buffer delay
               [26:24]  Timing slot margin
Link 1         [7:0]    Unclean counter load value
(``0x0104``)
Link 2         [10:0]   Rescan request, bit ``s`` for superlayer link
(``0x0108``)            ``s``, bit 9 for the 2D link, bit 10 for timing
Grid 0         [6:0]    Centring offset of the grid (``centre``)
(``0x0200``)
=============  =======  ================================================

All other configuration bits are unused. Every word resets to zero, which
leaves the latency buffers without a usable delay, so a test writes these
words before it expects frames.

====================  ====================================================
Status word           Content
====================  ====================================================
Link ``s`` (0 to 8)   ``[31:16]`` CRC errors, ``[15:8]`` unclean count,
                      ``[2]`` skew error, ``[1]`` clean, ``[0]`` locked
Link 9, 10            2D CRC errors and late frames, missing frames and
                      timing mismatches
Link 11, 12           Timing CRC errors and late frames, missing frames and
                      the arrival ages of both buffers
Link 13               2D lane locks and skew error, superlayer 0 format
                      errors
Link 14, 15           2D link losses and lane slips, timing link losses,
                      eye, tap and slip
Link 16 to 24         Superlayer ``s``: ``[23:16]`` link losses,
                      ``[15:2]`` lane eyes, ``[1:0]`` lane locks
Grid 0                ``[31:16]`` window, ``[7:3]`` phase, numbered, set,
                      phase mismatch
Grid 1, 2             Phase and window errors, reference errors, margin
Hit memory ``s``      ``[31:16]`` duplicate hits, ``[15:0]`` writes
====================  ====================================================
