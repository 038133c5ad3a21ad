Event-window grid
=================

The grid (``zt_grid``) is a free-running counter in ``core``.
``grid_phase`` runs from 0 to 23, one event window of 200 ns, and
``grid_window`` counts windows. Every datapath unit runs its schedule
from ``grid_phase``, and the 2D and timing frames are presented at fixed
phases of it, so the card's latency is fixed once the grid is. The grid
must therefore come up at the same phase, to the cycle, after every
power-up and every link reset.

What the grid needs from the top level
---------------------------------------

A 60 MHz reference period is exactly two ``core`` cycles, so a window
holds 12 reference periods. The grid places phase 0 on the first
``core`` cycle of a reference period. It needs one signal for that:

``ref_tick``, in ``core``: high in exactly one of every two consecutive
cycles, always the first ``core`` cycle after a rising edge of the 60 MHz
reference, in the same relation after every power-up, PLL relock and
link reset.

We suggest the top level makes it as follows. PLL A gives a third output
at 60 MHz, phase-aligned with ``CLKOP`` and shifted by a quarter of its
period so that its edges fall midway between ``core`` edges. A flop on
that clock toggles every period and is sampled twice in ``core``, and
``ref_tick`` is the XOR of the two samples. This holds only if ``core``
itself always starts with the same edge of the reference. The ECLKSYNCB
and CLKDIVF start-up must therefore be released from a flop on the same
60 MHz clock after PLL lock, so that the first divided edge is the same
every time. The path from the 60 MHz flop to ``core`` is timed as a
related-clock path.

Choosing the phase
------------------

The timing link carries one frame per window, and its sync field arrives
at a bit time that is fixed to the reference up to the choice of tap and
slip in a relock, a bit or two. The grid uses it only to choose which of
the 12 reference periods holds phase 0.

When the timing lane is locked, its header strobe comes with the bit
slip ``b`` (0 to 3) of the first sync bit within its nibble. We count in
bits from the start of the strobe cycle, so the sync field is at bit
``b``, and reference periods start every 8 bits at the ``ref_tick``
cycles. With the programmed centring offset ``C`` (0 to 95 bits), phase 0
goes to the first reference-period start at or after bit ``b - C``, which
may lie in the past. The grid keeps this candidate phase running and,
at the first timing frame whose CRC passes after a link reset, loads it
into ``grid_phase`` and asserts ``grid_set``. Later frames only check
it. A frame whose candidate differs from ``grid_phase`` is counted as a
phase error and shown in ``phase_mismatch``.

The grid reports the margin ``(C - 4*grid_phase - b) mod 96`` at every
header, in bits. It is between 0 and 7 while the choice holds, and the
choice is best centred at 3 or 4. From 3 or 4, the sync field can arrive
up to 3 bits earlier or 4 bits later and the grid still lands on the
same cycle. To centre it, read the margin and add ``4 - margin`` to
``C``, and apply it with the next link reset. Adding 8 to ``C`` moves
phase 0 one reference period (two cycles) earlier against the timing
frame.

For example, with ``C = 22`` in the unit testbench the margin is 4. A
link reset with the timing lane shifted by one bit either way reports a
margin of 3 or 5 and the same grid phase, and a shift of 5 bits moves the
grid by two cycles.

Window numbers
--------------

``grid_window`` increments at every wrap of ``grid_phase``. After a link
reset the first timing frame that passes and is presented (at phase 19)
loads its window number, and ``grid_numbered`` rises. From the next
window on, ``grid_window`` holds for the whole window. A passed timing frame with the
counter-reset command makes the next window 0. Later frames whose number
differs from ``grid_window`` are counted as window errors and do not
change it.

Phase copies in the units
-------------------------

Every unit that runs a schedule from the grid (timing, 2D and superlayer
receivers, track slots, preprocessors, query mux, formatter and DAQ ring)
takes its phase from a ``zt_phase_follow`` of its own in ``zt_core``, not
from ``grid_phase`` itself. The follower passes ``grid_phase`` through
``COPY_STAGES`` (2) replica flops and adds the delay back in its output
register, which holds ``(p + 3) mod 24`` for a delayed value ``p``. While
the grid runs free the copy therefore equals ``grid_phase`` in every cycle,
and every schedule, the 2D presentation phase and the latency are exactly
those of a card without copies. For example, when ``grid_phase`` is 22 the
follower's second stage holds 20, and the output register takes 23 at the
next edge, which is the grid's next value.

When the grid loads a new phase at ``grid_set`` the copies follow three
cycles later. That happens only at the first passed timing frame after a
link reset. The datapath reset is released together with the link reset,
so when the 2D link locks before the timing link, tracks are in flight
while the grid jumps, and for three cycles the grid and the copies
disagree. None of those tracks can leave valid, because the link reset
also clears the weight state, and every track is flagged until a commit
has copied the weights again. That commit cannot fire before the grid is
numbered, which is after ``grid_set``. Each copy ends in a flop placed next to its unit, and the units
decode the phase from it in one or two LUT levels, so no phase decode
crosses the die.

Why it holds, and where it does not
-----------------------------------

The counter itself is not reset by the link reset. It starts at 0 when
the device is configured and then only runs. A link reset clears
``grid_set``, the error counts and the number, and the next passed timing
frame reloads the phase. When the timing lane relocks within the margin
and ``ref_tick`` keeps its relation to the reference, the reloaded value
equals the running one and nothing moves. After a power-up the reload
lands on the same cycle against the reference for the same reason, so
the latency from the pins to the result is the same in every run.

The grid can still move in these cases:

* The timing frame's bit time moves by more than the margin, from a new
  cable or a sender change, or from a relock that picks an eye more than
  3 bits early or 4 bits late. The grid then moves by two cycles at the
  next link reset, and ``phase_errors`` counts frames before that. The
  host must re-centre ``C`` after such a change.
* ``ref_tick`` comes up on the other cycle of the reference period,
  because the ``core`` start-up was not deterministic. Every result then
  leaves one cycle earlier or later. ``ref_errors`` only counts ticks on
  odd phases after the grid is set, so a tick that is wrong from the
  start is not seen by the grid.
* A timing frame with a bad sync position but a passing CRC-8 could set
  the grid. The lane must be locked and the sync field must sit at the
  frame boundary, which makes this unlikely, but the CRC-8 alone passes
  one in 256 corrupted frames.

While ``grid_set`` is low after a link reset the counter runs on
unchecked, and the load at ``grid_set`` may move it once. The top level
can hold the datapath in reset until ``grid_set``.

Ports
-----

=====================  =====  ===  ========================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ========================================
``clk``                1      in   ``core``
``rst``                1      in   Link reset
``ref_tick``           1      in   From the top level, see above
``centre``             7      in   ``C``, bits
``tim_header``         1      in   From ``zt_timing_rx`` (``header``)
``tim_slip``           2      in   From ``zt_timing_rx`` (``header_slip``)
``tim_locked``         1      in   From ``zt_timing_rx`` (``link_locked``)
``tim_verdict``        1      in   From ``zt_timing_rx`` (``verdict``)
``tim_good``           1      in   From ``zt_timing_rx`` (``verdict_good``)
``tim_present``        1      in   From ``zt_timing_rx``
``tim_window``         16     in   From ``zt_timing_rx``
``tim_counter_reset``  1      in   From ``zt_timing_rx``
``grid_phase``         5      out  0 to 23
``grid_window``        16     out  Window number
``grid_set``           1      out  Phase loaded since the last link reset
``grid_numbered``      1      out  Number loaded since the last link reset
``margin``             7      out  Status, bits
``phase_mismatch``     1      out  Status, last check failed
``phase_errors``       16     out  Status
``window_errors``      16     out  Status
``ref_errors``         8      out  Status
=====================  =====  ===  ========================================

Registers
---------

Configuration words (read-write):

==========  =======  =====  ===================================================
Address     Bits     Reset  Meaning
==========  =======  =====  ===================================================
``0x0200``  [6:0]    0      Centring offset ``C``, bits, 0 to 95
``0x0204``  [5:0]    0      Timing buffer delay ``L``, 15 to 37
``0x0204``  [10:8]   0      Timing slot margin ``W``
``0x0204``  [21:16]  0      Timing slot centre ``T``, as an age at phase 19
``0x0208``  [0]      0      Rescan the timing link on a rising edge
==========  =======  =====  ===================================================

The register block holds these words at zero from configuration, and the
host sets them from the status words at commissioning. The written values
are kept through every reset, so ``C`` is still in place when the grid
reloads its phase after a link reset that the host did not start.

Status words (read-only):

==========  =======  =========================================================
Address     Bits     Meaning
==========  =======  =========================================================
``0x0280``  [0]      Timing link locked
            [1]      Grid set
            [2]      Grid numbered
            [3]      Phase mismatch at the last frame
            [4]      Run active
            [5]      Datapath reset requested by the timing link
            [7:6]    Timing lane slip
            [14:8]   Timing lane tap
            [21:15]  Timing lane eye width
            [28:22]  Margin, bits
``0x0284``  [15:0]   Timing CRC errors
            [31:16]  Phase errors
``0x0288``  [15:0]   Timing frames outside their slot
            [31:16]  Windows without a timing frame while locked
``0x028C``  [15:0]   ``grid_window``
            [20:16]  ``grid_phase`` when sampled
            [29:24]  Timing arrival age at phase 19
``0x0290``  [15:0]   Window errors
            [23:16]  Reference tick errors
            [31:24]  Timing link lock losses
==========  =======  =========================================================

Tests
-----

The unit testbench checks that the grid phase against the testbench
cycle count is the same after three link resets, with the timing lane
shifted by -1, 0 and +1 bit and the counter forced to a random value
before each (as a power-up would leave it), and that a 5-bit shift moves
it. The ``ref_tick`` of the testbench is an ideal one, so the start-up
sequence of the top level is not covered here.
