Link receivers
==============

The card receives eleven input links: nine superlayer links of two lanes,
the 2D-finder link of four lanes and the timing link of one lane. Every
lane arrives at 480 Mb/s and leaves its IDDRX2F as a 4-bit word per
``core`` cycle, ``{Q0, Q1, Q2, Q3}`` with ``Q0`` the earliest bit. The
link receivers turn these words into checked frames: the superlayer
receivers (``zt_sl_rx``) write hits into the hit memories, and the 2D and
timing receivers (``zt_trk_rx``, ``zt_timing_rx``) hand their frames to
the datapath at fixed phases of the event-window grid, which has its own
chapter.

All of this logic is in ``core`` and belongs to the link reset. The frame
formats and CRCs are those of the chapter on link frames.

Lane alignment
--------------

Each lane keeps the last four words (16 bits) and compares the 12-bit
sync field ``0xF62`` at all four bit offsets in every cycle. The offset
at which it matches is the bit slip (0 to 3), and the lane's aligned
4-bit output is taken from that offset. A match also starts the lane's
frame counter, which runs at the frame period (60 cycles for a
superlayer link, 24 for the 2D and timing links).

A lane is locked after three headers in a row at the frame period. A
locked lane checks the sync field at every frame start and loses lock
after four bad headers in a row. Data flow on while a lane is locked, so
up to three frames with bad headers pass on to the CRC check, which
rejects them.

Tap scan
~~~~~~~~

The sampling point is set with the lane's DELAYF (128 taps). The lanes of
one link share one scanner, which drives ``LOADN``, ``MOVE`` and
``DIRECTION`` of all of them and steps through the taps in this order:

1. Acquire. Every lane of the link looks for one sync field and confirms
   it one frame later. This fixes a reference bit position for each lane.
   If some lane has found nothing after four frames, all taps move up by
   16 (back to 0 from 112 or above) and the search starts again.
2. Scan. ``LOADN`` sets every tap to 0, and the taps then move up by one
   for each frame. In a window of three cycles around its expected frame
   start, each lane notes whether the sync field appears within three
   bits of its reference position, and at which offset. Once every lane
   has its result, all taps move up by one. The scan ends at tap 127 or
   when any ``CFLAG`` is set.
3. Place. Each lane takes the longest run of consecutive taps at which
   the sync field was seen at the same offset as its eye, and its centre
   (first tap plus half the run length) as its tap. ``LOADN`` sets every
   tap to 0 and each lane gets ``MOVE`` pulses until its tap reaches its
   centre. An eye shorter than 16 taps on any lane restarts the link at
   step 1.
4. Hunt. Every lane searches the sync field again at its new tap and
   locks. A lane that has not locked within eight frames restarts the
   link.

``MOVE`` is high for two cycles and low for two for each step, and
``DIRECTION`` is held at 0 (increase). The scanner assumes that ``LOADN``
loads tap 0 (DELAYF ``DEL_VALUE`` of 0). A full scan takes about 128
frames and placing up to 512 cycles, so a superlayer link relocks in
about 70 us and a 2D or timing link in about 30 us. Nothing in the device
is reconfigured.

A loss of lock on any lane, a failed hunt or a rising edge of the link's
rescan bit restarts the whole link at step 1 one cycle later.

Eye tracking
~~~~~~~~~~~~

Once a lane is locked, its sampling point must follow a slow phase wander
of its link, because a wander of half a bit moves the eye edge across a tap
that was placed in the middle of the eye. A lane has only one sampler, so it
cannot see the edge without sampling off its own tap, and the only bits it
may sample there are the 12 bits of the sync field, which it knows in
advance. We use them as a probe.

In every frame the lane moves its tap one step to one side for two nibbles
of the sync field and back again (``MOVE`` high for one cycle, low for one,
high for one, with ``DIRECTION`` set a cycle ahead of each rise). Bits that
are already in the delay line keep their delay, so a step reaches the
sampler late by one bit up to tap 83 and by two bits from tap 84 (with 25
ps taps the delay line then holds more than a bit). A sample that falls
within a tap of such a boundary can still see the old delay, so the step
may arrive one bit later than that. The lane therefore
takes the first two nibbles of the field when its slip is no more than that
lateness and the middle two otherwise, and every bit sampled at the probe
tap is a sync bit for either lag. The IDDRX2F hands the first two nibbles
to the lane five and four cycles before its header cycle, which is where
the moves are placed. At the header the lane checks the whole sync field as
usual:

* The sync matches. The probe tap is inside the eye and nothing moves.
* The sync fails. The edge is within one tap of the lane's tap on the
  probed side, and the lane moves its tap three steps the other way in the
  next few cycles, after the header.

While locked, the lane replaces the three sync nibbles of its output with
their known value, so a failed probe never reaches the CRC. A failed probe
counts as a bad header, and four in a row still lose lock. The probes
alternate between the two sides, and after a failed probe they stay on that
side until sixteen probes there have passed, which keeps the approaching
edge under watch in every frame. The lane's tap is reported in the tap
status field while it tracks.

For example, take a 2D lane placed at tap 60 in an eye whose jitter zones
begin at taps 25 and 96. When its phase has wandered by 35 taps, the probe
at tap 61 lands in the upper zone, its sync fails, and the tap goes to 57.
The probes stay on the upper side, and each time the zone comes within a
tap again the tap steps three further down.

The probe only sees the edge when it is within one tap, and it looks once a
frame, so the edge may move less than one tap between two probes of its
side. While the probes alternate that is two frames, so the lane follows a
wander of at most half a tap a frame. A probe in the jitter zone reads random
bits and passes by chance once in 256 tries (8 bits), and to survive one
such miss at the first approach of an edge the wander must stay below a
quarter of a tap a frame.

The unit test ``drift`` wanders every lane by half a bit, more than the
clean half-eye of 35 taps, at a set rate. We ran it on six seeds at each
rate (commit 7410909):

=====================  ===================  ===================
Wander, tap a frame    2D and timing lanes  Superlayer lanes
=====================  ===================  ===================
0.24                   6 of 6 passed        6 of 6 passed
0.34 to 0.36           5 of 6 passed        6 of 6 passed
0.43                   5 of 6 passed        6 of 6 passed
0.48                   0 of 6 passed        6 of 6 passed
0.58                   0 of 6 passed        3 of 6 passed
=====================  ===================  ===================

The 2D run that failed at 0.34 tap a frame lost one frame at the first
approach of an edge, soon after the wander began.

With 25 ps taps the lanes therefore follow:

======================  =======  ======================  =============
Link                    Frame    Followed in every seed  Limit
                                                         (half a tap)
======================  =======  ======================  =============
2D finder, timing       200 ns   30 ppm (0.24 tap)       62 ppm
Superlayer              500 ns   24 ppm (0.48 tap)       25 ppm
======================  =======  ======================  =============

Why the rate cannot be raised much with this hardware:

* ``MOVE`` comes from a ``core`` register and the DELAYF model steps once on
  each rising edge, so a tap moves at most once every two cycles. We found
  no faster move rate for the device in the documents we have.
* Once a lane is locked it knows the 12 sync bits of every frame, and it
  could also predict its header nibble (superlayer number, sequence number
  or window number plus one), which gives 16 bits or four cycles. A probe
  two taps out needs six cycles off the lane's tap, two steps out and two
  back, so the probe still reaches only one tap.
* The lanes of one link share their sender's wander, and in the top-level
  testbench they wander together exactly. A link could pool the probes of
  its lanes and look at both sides in every frame, which at best doubles
  the rate of the first approach, and only when the lanes sit within a
  fraction of a tap of the same place in their eyes. The timing link has
  one lane. This is not built.
* The scan moves one tap a frame, which is 125 ppm on the 2D and timing
  links and 50 ppm on a superlayer link. A faster wander moves the eye
  during the scan by more than the scan measures, so the lanes cannot even
  be placed.

We also tried to watch one side for eight frames at a time instead of
alternating every frame. A lane near one edge then missed that edge for
eight frames, and the unit test lost 2D frames at 0.24 tap a frame.

The top-level case ``tb_drift`` wanders every lane by half a bit at a rate
drawn from 100 to 300 ppm (115 to 284 ppm with the case's seed), which
moves the edge by up to 2.3 taps in a 2D frame and 5.7 taps in a superlayer
frame. That is four to twelve times faster than the lanes follow, and
faster than the scan, so it stays a listed known miss. The slower case
``tb_drift_slow`` (7.5 to 22.5 ppm a link) passes.

Ends of the tap range
~~~~~~~~~~~~~~~~~~~~~

A lane near the end of its tap range has no room to step three taps away
from an approaching edge. When a probe fails there (below tap 4 with the
edge above, or above tap 123 with the edge below), the lane lets the edge
pass instead. In the probe slot of the next frame it steps one tap across
the edge and stays there, so the crossing falls inside the sync field. The
lane now samples the neighbouring bit, and its bit position moves by one,
up when it stepped up. This is where a delay line one bit (83 taps) longer
would have put it. The lane then steps on in the same direction, by three
taps plus the width of the jitter zone that the scan measured (83 taps less
the eye, at most 40), and probes the crossed side first.

The new bit position takes effect at the first of the three sync nibbles
in the lane output, which carry the known sync value anyway. The frame
counter does not move. When the bit position crosses a nibble boundary, the
lane takes its output and its sync check one cycle later or earlier from
its history (a shift of +1 or -1), so the lane latency, the deskew and the
frame start stay as they were. The header strobe and slip given to the grid
follow the real position. A lane can shift by one cycle each way, which is
four bits from where it locked. A wrap beyond that is not made, and the
lane then loses lock at the range end and the link rescans.

The frame of the wrap does not count as a bad header, and neither do the
frames while the lane steps on. When the jitter zone is narrower than a tap
no bit of payload is lost, as the unit test ``wrap`` shows. It drifts one
superlayer lane and the timing lane through the lower end and one 2D lane
through the upper end, three times each and across a nibble boundary, with
no jitter zone. No frame fails, and the grid sees the timing header move
without a phase error. With a zone of 12 taps (150 ps on each side of the
bit edge) the lane must sample inside the zone while it crosses, so a wrap
costs frames. ``drift_range`` runs the same drift with that zone. No lane
lost lock, and 3 superlayer, 9 2D and 9 timing frames failed in nine wraps
(commit 4231453), which the CRC catches and the unclean counter flags.

The crossing waits for the probe slot of the next frame. If the edge passes
the lane's tap within that frame, the frame is lost, so the risk of a wrap
is about the wander in taps a frame. The unit test ``drift_slow`` locks
every lane at one end of a whole-bit wander without a jitter zone, as in
the top-level case ``tb_drift_slow``, and lost one 2D frame this way on one
seed of 16. We also tried to keep the probe out until the header at the
range ends, so that a failed probe is already the crossing. The lane then
samples payload at the probe tap until it steps back, close to the edge,
and that lost frames in 3 of 22 runs of ``drift_slow`` and ``wrap``,
against 1 of 22 for the crossing in the next frame.

A lossless jump is not possible with DELAYF. ``LOADN`` only loads tap 0,
which can move the tap down but never up, and every other path to a tap one
bit away steps through the same edge. A wrap that meets a wander turning
back within the frame between the failed probe and the crossing is not
handled. The lane then sits on the wrong bit and loses lock.

Deskew
~~~~~~

After bit alignment the lanes of a link can still be skewed by whole
cycles. Every lane marks its frame start, and from the first mark of a
group each lane counts cycles until all lanes have marked theirs. That
count is the lane's delay, and a delay line of eight nibbles gives every
lane the same word at the same cycle. The largest skew handled is 7
cycles (28 bits, 58 ns) between the earliest and the latest lane. A
group that runs longer is dropped and the link reports a skew error and
stays unlocked. The link is locked when all lanes are locked and no skew
error is seen, and it starts giving words at the next frame start.

A word of a link is complete 5 cycles after the IDDRX2F gave the last
nibble of that word on the latest lane: 3 in the lane, 1 in the deskew
and 1 to gather the word. The aligned output is taken two nibbles after
the position where the sync field is searched, which saves two cycles.

Superlayer receiver
-------------------

``zt_sl_rx`` has the superlayer number as its parameter ``SUPERLAYER``.
Hit slots 1 to 13 are written into one half of a staging memory (one EBR)
as they arrive, each with a slot verdict: keep (a hit of the card's
half), drop (a hit outside the half), bad (type ``1x``, or a segment
number of ``N`` or more) or idle. The CRC-32 runs one byte a cycle over
words 0 to 13 and is compared with word 14. A frame passes when its
words arrived in order, the CRC matches and the header's superlayer
nibble equals ``SUPERLAYER``.

A passed frame is read out while the next frame fills the other half,
one slot every 4 cycles, and every kept slot gives one cycle of
``hit_valid``. The hit of slot ``k`` appears 65 + 4k cycles after the
first nibble of its frame, that is 62 cycles after the last nibble of its
own word. A failed frame is never read out. The card's half for quadrant
``Q`` is the ``N/2`` segments from ``(Q*N/4 - N/8) mod N`` upwards, as in
the chapter on track arithmetic.

Counters (all wrap):

* CRC errors, frames in order whose CRC did not match (12 bits).
* Format errors, bad slots of passed frames, frames whose sequence nibble
  is not the previous one plus one, and frames with the wrong superlayer
  number (10 bits).
* Dropped hits, kept-type hits outside the card's half (10 bits).

Unclean counter
~~~~~~~~~~~~~~~

Each superlayer receiver counts event windows down from a load value
and gives ``link_clean`` while the count is zero. The load value must
cover every track that could have needed a lost hit:

========================================  ==========
Contribution                              Time
========================================  ==========
Span of one superlayer frame              500 ns
Longest drift window (255 ticks of 2 ns)  510 ns
Hit-to-track delay, at most the hit       8,192 ns
memory's retention (16 windows of 512
ns)
Total                                     9,202 ns
========================================  ==========

That is 46.01 event windows. We round up and add one window because the
count steps at grid phase 0, which gives a load value of 48 (9.6 us).

The counter follows these rules, in this order of priority:

1. It is held at the load value while the link reset or the datapath
   reset is asserted, while ``clearing`` is high and while the link is not
   locked. Any of these also disarms it.
2. A frame that completes but fails (CRC, superlayer number, words out of
   order) reloads it and disarms it.
3. A passed frame arms it.
4. While armed and above zero it counts down by one in every cycle with
   ``grid_phase == 0``.

So ``link_clean`` rises exactly ``load`` grid windows after the first
passed frame that follows the last hold or failure.

2D-finder receiver
------------------

``zt_trk_rx`` writes each frame's six 64-bit words into one of two frame
buffers (LUT RAM) and runs the CRC-16 over the frame one word a cycle. The
header's four nibbles give the frame's window number. Each buffer keeps
the age of its frame, counted from the cycle its header word arrived.

Call ``A`` the number of cycles from the first nibble of the 2D header at
the IDDRX2F output to grid phase 0 of the window in which the frame is
shown, and ``L`` the programmed buffer delay. The receiver counts the
frame's arrival age ``A - 9``. At phase 22 it compares the age that each
buffer will have at phase 0 with the span ``L - 12`` to ``L + 11``, that
is ``A`` between ``L - 3`` and ``L + 20``, and at phase 23 it picks the
buffer inside the span. The pick goes straight to the read address in that
cycle, so a header that arrived at phase 21 is still shown at phase 0.
There is exactly one such frame while the link runs, because frames arrive
every 24 cycles. Its word ``w`` is shown whole at phase ``4w`` and held for
four cycles. During phase 20 the receiver gives its verdict:

====================  =========================================================
Output                Meaning during phase 20
====================  =========================================================
``trk_check_valid``   High in phase 20 only.
``trk_present``       A frame was picked. Without one, every word shown is zero.
``trk_crc_ok``        The frame is complete and its CRC-16 matches.
``trk_in_slot``       The arrival age is within ``T - W`` to ``T + W``, with
                      ``T`` the slot centre and ``W`` the slot margin.
``trk_window``        The header's number when ``trk_crc_ok``, otherwise the
                      previous window number plus one. After a link reset the
                      previous number is ``0xFFFF``.
====================  =========================================================

Note that two window numbers exist after a link reset. The receiver's own
tag (``trk_window``) restarts from ``0xFFFF``, so the first verdict after
the reset gives 0 unless its frame passed. The track slots keep their own
previous number through the reset (result chapter), so the window records,
the result frames and the DAQ ring continue the numbering without a gap.
For example, with window ``0x0123`` as the last frame before a reset, the
result frames go on with ``0x0124``, ``0x0125`` and so on, while the
receiver's tag counts 0, 1, 2 until the 2D link has relocked. From the first
frame that passes its CRC both give the header's number. On the card only
the timing window check below uses the receiver's tag, so
``trk_timing_ok`` stays low in the relock even for a timing frame with the
right number. Those tracks are flagged for the failed 2D frames anyway
(link reset run record).

These outputs are combinational from the registers of the pick and the
CRC, so the track slots register them at phase 20 and give the window
record at phase 21. A frame outside its slot is still shown, counted as
late, and flagged by ``trk_in_slot``.

The window check against the timing link comes one window later. The
timing frame of a window is presented at phase 19 of the window after the
one in which its 2D frame was shown (see below), and in that cycle the
receiver compares it with the number it gave at the last verdict:

======================  =====================================================
Output                  Meaning
======================  =====================================================
``trk_timing_valid``    High in phase 20, one window after the verdict it
                        belongs to
``trk_timing_ok``       The timing link is locked, its presented frame passed
                        and is in its slot, and its window number equals the
                        last ``trk_window``
======================  =====================================================

The formatter joins this flag to the window record of that frame, which it
still holds (result chapter).

The CRC takes one word in two cycles, the data bits in the cycle the word
is complete and the CRC state in the next, so the last word's verdict is
ready 30 cycles after the first header nibble left the IDDRX2F. It must be
in by phase 19, so ``A`` must be at least 11. ``A`` can be at most 56,
because the next-but-one frame overwrites the buffer, so ``L`` lies between
14 and 36. The status word gives the arrival age of the last frame shown.
The host sets ``T`` to the arrival age it reads, and ``L`` so that the span
keeps some cycles on either side of ``T`` (``L - 12 <= T - W`` and
``T + W <= L + 11``).

For the shortest latency the 2D header reaches the IDDRX2F 11 cycles
before phase 0 (``A = 11``), with ``L = 14``, ``T = 2`` and ``W = 2``. A
frame that comes later than that is shown one window later, outside its
slot, and flagged there, and the window in which it was missing shows the
frame before it again, also outside its slot. The track record of slot
``k`` is then shown ``19 + 4k`` cycles after the first header nibble, 8
cycles after the last nibble of the record left the IDDRX2F. Phase 0 can
only sit on the first ``core`` cycle of a reference period, so ``A`` moves
in steps of two cycles with the grid's centring offset, and a link whose
frames arrive on the other parity reaches ``A = 12`` at best.

The top-level testbench runs two cycles above the shortest setting
(``A = 13``, ``T = 4``). Its cases draw their own lane phases, and in
``tb_late_2d`` the deskewed 2D frame arrives one cycle later than in the
others, which at ``A = 11`` missed every window.

Timing receiver
---------------

``zt_timing_rx`` gathers the 96-bit frame from its lane and checks its
CRC-8 four bits a cycle. The verdict comes 30 cycles after the first
sync nibble leaves the IDDRX2F. The frame's command fields go into one of
two buffers that age from the verdict. At grid phase 19 the buffer whose
age is within ``L - 12`` to ``L + 11`` is presented until the next phase
19, and it is in its slot when its age is within ``T - W`` to ``T + W``.
``L`` must lie between 15 and 37. The timing frame of a window is
presented at phase 19 of the window after the one in which the 2D frame
with the same number is shown, where the 2D receiver checks its number.
At the shortest 2D setting both frames start on the pins in the same
cycle, and the timing frame is then 26 cycles old at that phase in the
top-level testbench (``L = 26``, ``T = 26``).

==========================  ===============================================
Output                      Meaning from grid phase 19
==========================  ===============================================
``tim_present``             One cycle, a passed frame is presented
``tim_ok``                  Level, the frame passed and is in its slot
``tim_window``              Level, its window number
``tim_accept``              One cycle, accept command
``tim_accept_window``       Level, the window the accept names
``tim_counter_reset``       One cycle, event-window counter reset
``tim_run_start``           One cycle, run start command
``tim_run_stop``            One cycle, run stop command
``tim_run_active``          Level, run-active bit of the last passed frame
``tim_datapath_reset``      Level, datapath-reset bit of the last passed
                            frame
==========================  ===============================================

Levels keep the value of the last passed frame while frames fail or are
missing, and a link reset clears them. The top level asserts the
datapath reset while ``tim_datapath_reset`` or its register bit is set.
The receiver also gives the lane's header strobe, its bit slip and each
CRC verdict to the grid.

Resets
------

Only the link reset resets these units. Each receiver takes it, and the
grid phase, from copies of its own two cycles behind the synchronizer
(clock plan), so the figures below count from the copy. While it is
asserted every tap
is loaded to 0, and no unit gives ``hit_valid``, ``trk_word_valid``,
``trk_check_valid`` or ``tim_present``. None of them can appear in the
first cycle after the reset ends either, because a link needs at least
its acquisition and scan (tens of microseconds) before it locks. Counters
and status are cleared. The grid keeps running (see the grid chapter).

The datapath reset reaches only ``zt_sl_rx``. While it is asserted no hit
is given on the hit write port, so the hit memory, which is in that
reset, never sees a transfer, and the unclean counter is held at its
load value. Alignment, CRC checks and the 2D and timing receivers carry
on, so a datapath reset never costs a relock. Hits of a frame that is
being read out when the datapath reset ends are given from the next slot
on. The unclean counter stays loaded until the hit memory drops
``clearing`` and a passed frame follows.

Where two events meet
---------------------

* A CRC verdict of the 2D frame that falls on the cycle of the frame
  choice (phase 23) is taken by the choice.
* A timing frame whose verdict falls after phase 16 is presented one window
  later, where it is outside its slot.
* A rescan edge and a loss of lock in the same cycle give one restart.
* The write of a new header into a buffer and the choice of that buffer
  cannot meet, because the old frame in it is then 48 cycles old and
  outside every allowed span.

Ports
-----

``zt_sl_rx`` (parameter ``SUPERLAYER``, 0 to 8):

=====================  =====  ===  ==========================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==========================================
``clk``                1      in   ``core``
``rst``                1      in   Link reset, synchronous, active high
``datapath_reset``     1      in   Datapath reset
``clearing``           1      in   Hit memory is clearing old entries
``quadrant``           2      in   Card quadrant ``Q``
``grid_phase``         5      in   From the grid
``unclean_load``       8      in   Unclean load value
``rescan``             1      in   Rising edge restarts the link
``nibble``             8      in   Lane 0 in ``[3:0]``, lane 1 in ``[7:4]``
``delay_loadn``        2      out  DELAYF ``LOADN``, bit ``l`` for lane ``l``
``delay_move``         2      out  DELAYF ``MOVE``
``delay_direction``    2      out  DELAYF ``DIRECTION``
``delay_cflag``        2      in   DELAYF ``CFLAG``
``hit_valid``          1      out  Hit write port
``hit_segment``        9      out  Hit write port
``hit_window``         13     out  Hit write port
``hit_drift``          8      out  Hit write port
``link_locked``        1      out  Both lanes locked and deskewed
``link_clean``         1      out  Unclean count is zero
``skew_error``         1      out  Lanes skewed by more than 7 cycles
``unclean_count``      8      out  Status
``crc_errors``         12     out  Status
``format_errors``      10     out  Status
``dropped_hits``       10     out  Status
``lane_locked``        2      out  Status
``lane_slip``          4      out  Status, 2 bits a lane
``lane_tap``           14     out  Status, 7 bits a lane
``lane_eye``           14     out  Status, eye width in taps, 7 bits a lane
``link_losses``        8      out  Status, lock losses of the link
=====================  =====  ===  ==========================================

``zt_trk_rx`` has the same clock, reset, rescan, DELAYF and lane status
ports for four lanes (``nibble`` 16 bits, lane ``l`` in
``[4l+3:4l]``), and:

=====================  =====  ===  ==========================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ==========================================
``grid_phase``         5      in   From the grid
``buffer_delay``       6      in   ``L``
``slot_age``           6      in   ``T``
``slot_margin``        3      in   ``W``
``timing_locked``      1      in   From ``zt_timing_rx`` (``link_locked``)
``timing_ok``          1      in   From ``zt_timing_rx`` (``tim_ok``)
``timing_window``      16     in   From ``zt_timing_rx`` (``tim_window``)
``trk_word_valid``     1      out  High at phases 0, 4, 8, 12, 16 and 20
``trk_word_index``     3      out  Word shown
``trk_word``           64     out  Word, held for four cycles
``trk_check_valid``    1      out  High in phase 20
``trk_present``        1      out  See above
``trk_crc_ok``         1      out  See above
``trk_in_slot``        1      out  See above
``trk_window``         16     out  See above
``trk_timing_valid``   1      out  High in phase 20, one window later
``trk_timing_ok``      1      out  See above
``link_locked``        1      out  Status
``skew_error``         1      out  Status
``crc_errors``         16     out  Status
``late_frames``        16     out  Status
``missing_frames``     16     out  Status, windows without a frame while locked
``timing_mismatches``  16     out  Status, passed frames whose number differs
                                   from a passed timing frame's
``arrival_age``        6      out  Status, ``A - 9`` of the last frame shown
=====================  =====  ===  ==========================================

``zt_timing_rx`` has the same clock, reset, rescan and DELAYF ports for
one lane, the outputs of the timing receiver section, and
``buffer_delay``, ``slot_age``, ``slot_margin``, ``header``, ``header_slip``,
``verdict``, ``verdict_good``, ``link_locked``, ``crc_errors``,
``late_frames``, ``missing_frames``, ``arrival_age`` (age at phase 19 of
the last frame presented), ``lane_slip``, ``lane_tap``, ``lane_eye`` and
``link_losses``.

Registers
---------

Configuration words (read-write):

==========  =======  =====  ===================================================
Address     Bits     Reset  Meaning
==========  =======  =====  ===================================================
``0x0100``  [8:0]    0      Rescan superlayer link ``s`` (bit ``s``) on a
                            rising edge
``0x0100``  [9]      0      Rescan the 2D link on a rising edge
``0x0104``  [7:0]    0      Unclean load value, event windows
``0x0108``  [5:0]    0      2D buffer delay ``L``, 14 to 36
``0x0108``  [10:8]   0      2D slot margin ``W``
``0x0108``  [21:16]  0      2D slot centre ``T``, as an arrival age
==========  =======  =====  ===================================================

The register block holds these words at zero from configuration until the
host writes them, and keeps the written values through every reset, so a
link reset leaves the links configured (interface chapter).

Status words (read-only). Superlayer ``s`` uses ``0x0180 + 4s``,
``0x01A8 + 4s`` and ``0x01D0 + 4s``:

==================  =======  ==================================================
Address             Bits     Meaning
==================  =======  ==================================================
``0x0180 + 4s``     [0]      Link locked
                    [1]      Link clean
                    [2]      Skew error
                    [4:3]    Lane locked, lane 0 in bit 3
                    [8:5]    Lane slips, lane 0 in [6:5]
                    [16:9]   Unclean count
                    [24:17]  Lock losses
``0x01A4``          [0]      2D link locked
                    [1]      2D skew error
                    [5:2]    Lane locked, lane 0 in bit 2
                    [13:6]   Lane slips, lane 0 in [7:6]
                    [19:14]  Arrival age ``A - 9``
                    [27:20]  Lock losses
``0x01A8 + 4s``     [11:0]   CRC errors
                    [21:12]  Format errors
                    [31:22]  Dropped hits
``0x01CC``          [15:0]   2D CRC errors
                    [31:16]  2D late frames
``0x01D0 + 4s``     [6:0]    Lane 0 tap
                    [13:7]   Lane 1 tap
                    [20:14]  Lane 0 eye width
                    [27:21]  Lane 1 eye width
``0x01F4``          [27:0]   2D lanes 0 and 1, tap and eye width as above
``0x01F8``          [27:0]   2D lanes 2 and 3, tap and eye width as above
``0x01FC``          [15:0]   2D missing frames
                    [31:16]  2D and timing window mismatches
==================  =======  ==================================================

Unlisted bits read as zero. While a link is not yet placed, a lane tap
field shows the scanner's current tap.

Resources and timing
--------------------

The figures and the runs that made them are in the run record of the
link receivers' timing. The ten receivers exceed their budget of 6,000
LUTs, which is listed there with the figure.

Open points
-----------

* A lane follows a phase wander of 30 ppm on the 2D and timing links and
  24 ppm on the superlayer links in every seed of the unit test, and at
  most half a tap a frame (eye tracking above). Faster wander
  reaches the eye edge, the lane loses lock, and the link rescans with its
  tracks flagged.
* A wrap at the end of the tap range loses no payload only when the jitter
  zone is narrower than a tap and the edge does not reach the lane's tap in
  the frame before the crossing. Otherwise it costs the frames that the
  lane samples while it crosses the zone.
* The skew test shows that a lane 7 cycles behind the others still
  locks and that 8 cycles are refused. Random skews in the other tests
  stay within 6 bits.
* The hit latency and the arrival figures above were derived from the
  RTL pipeline. The tests check the fixed 2D latency, the arrival ages and
  the phases, not the absolute cycle counts from the pins.
* At the shortest 2D setting a frame that arrives one cycle later than
  its slot centre is still shown, but two cycles later it misses its
  window. A relock that moves the 2D lanes by more than a cycle therefore
  flags every track until the host moves ``T`` and ``L``.
