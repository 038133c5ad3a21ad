DAQ snapshot ring and z histograms
==================================

``zt_daq_ring`` keeps a snapshot of the last 64 event windows in block RAM
and turns every accept of the timing link into one readout record.
``zt_z_histograms`` counts the z of valid tracks per sector. Both run on the
``core`` clock. The ring is reset by the datapath reset, and the histograms
by the link reset on the ``core`` side and by the ``ctrl`` reset on the read
side. Each of the ring's four input channels takes its own copy of the
datapath reset (``rst_input``), equal to ``rst`` in every cycle, because the
channels' block RAMs lie apart.

A window sits in ring slot ``window mod 64``, where ``window`` is the
number that the track slots give the 2D frame (the header's number when the
CRC passed, the previous number plus one when it failed). A slot holds the
six 2D words, the 18 network inputs of each of the four track slots and the
four result words. Everything is written on the fixed schedule of the grid,
so the ring needs no handshake with the datapath. An accept names a window,
the ring looks the slot up, and the record is copied into a readout buffer
of 1,024 words, from where it drains into the readout crossing towards
``eth_tx``.

Writing the ring
----------------

Cycles in this section count from phase 0 of the grid window in which the
2D header is presented (cycle 0), as in the track path chapter. Cycle 36 is
therefore phase 12 of the next window.

========================  ====================  ===========================================
Cycle                     Source                Action
========================  ====================  ===========================================
0, 4, ... 20              ``zt_trk_rx``         2D word ``w`` is staged in LUT RAM
21                        ``zt_track_slots``    Window number known. The slot is taken over
                                                when all six words were staged outside the
                                                reset. The tag is written and the window
                                                enters the history.
22 to 33                  staging               The 12 halves of the frame go to the frame
                                                memory, two cycles a word
36 + 4k to 53 + 4k        preprocessor ``k``    ``x[0]`` to ``x[17]``, a pair
                                                ``{x[2s], x[2s+1]}`` written with each odd
                                                input
53 + 4k                   preprocessor ``k``    ``input_window`` checked with ``x[17]``
100 + 4k                  output stage          Result of slot ``k`` presented, its window
                                                checked
101 + 4k                  formatter             The word sent for slot ``k`` (``sent_word``),
                                                upper half now, lower half one cycle later
118                       history               The window leaves the four-entry history
                                                and the slot is complete
========================  ====================  ===========================================

The 2D words are staged because the window number, and therefore the slot,
is known only at cycle 21. Each staged word is copied before the next
frame's word of the same index arrives. The input and result cycles are the
parameters ``INPUT_CYCLE`` and ``RESULT_CYCLE``, which ``zt_core`` sets to
36 and 100. ``INPUT_CYCLE`` is ``TRACK_PHASE + BACK_STEP + 3``, which is
36 with ``HITMEM_LATENCY`` 10 (``BACK_STEP`` 24), and ``RESULT_CYCLE`` adds
the 55 cycles of the engine and the 9 of the output stage. The slot of a
result is taken from the grid phase (4, 8, 12 and 16 for slots 0 to 3).
The word itself is written from the formatter one cycle later, because the
formatter builds each result word in the cycle the output stage presents
it and sends it on ``sent_word`` in the next.

The ring keeps the numbers of the last four windows that the track slots
presented in a history, each with a bit that says whether the window owns
its slot, and at each input and result it takes the window number from the
entry that the schedule names. The inputs of slot 3 and every result already
belong to an older frame than the newest, which is why the history is
needed. The number carried with ``x[17]`` and with each result
(``track_side_t`` ``window``) must equal the history entry. A mismatch, a
result at a phase that is not a result phase, a result without its sent word
in the next cycle, or two pair-8 writes in one cycle count as a schedule
error and empty the whole ring in the next cycle, because its contents can
no longer be trusted. With a correct integration this never happens, also
not around a datapath reset or a grid phase jump (see below). Elaboration
stops when a result or the start of an input stream would fall on phase 21,
or a result on phase 20, because those reads of the history leave out a
takeover in the same cycle. The lower half of a result presented at phase 19
is written in the takeover cycle, and it is dropped when its slot is taken
over there.

A window is written only into a slot that it still owns. When a new window
takes over a slot, every history entry of the old owner loses the slot, so
a late input or result of the old window can never land in the new
window's record. This matters only when the window number jumps (a counter
reset, a relock of the 2D link), because with consecutive numbers a slot is
taken over 64 windows later, long after its last result.

A slot is complete when its window has left the history, from cycle 118.
The preprocessors run every track slot in every window, present or not, so
every window that was recorded outside a reset has all four input streams
and results by then.

Datapath reset and grid phase jump
----------------------------------

The history moves at every ``frame_valid``, which the track slots give at
phase 21 of every window, also while the ring is in the datapath reset.
The reset clears only the ownership bits. When the reset ends, the
preprocessors restart from the grid phase and pick up the records that the
track slots made meanwhile, so the first input streams and results after
the release belong to windows that were presented during the reset. The
history still holds their numbers, so they pass the window check, and they
are not written because their entries own no slot. An input stream that
began before the release is neither checked nor written, because the
ring's count of its inputs starts at the release. Nothing is ignored after
a datapath reset, and an error in the first cycle after it is counted.

The grid phase can move once after power-up and after a link reset, when the
first timing frame sets the grid (grid chapter), while the datapath has run
its schedule on the old phase since its own reset ended. In
``tb_daq_schedule`` at commit 193367c the datapath leaves reset at 2.6 us
and the grid is set at 33.7 us. The work started on the old phase then
reaches the ring at phases that are not result phases, or with a window that
the history entry does not hold. The ring sees the jump as a ``grid_phase``
other than the previous one plus 1 (mod 24). From the cycle of the jump it
holds recording for ``SETTLE = RESULT_CYCLE + 13`` cycles (113 on the card):

* no schedule error is counted,
* the ring is emptied, every valid bit and ownership bit, and no window is
  taken over,
* a window is recorded again only when its six 2D words and its number all
  arrive after the span, as after a datapath reset.

The span is the last ring event of a frame that began on the old phase. Such
a frame has its phase 0 at most one cycle before the jump, and its last
event is the sent word of slot 3, ``RESULT_CYCLE + 12 + 1`` cycles after
phase 0. The preprocessors switch to the new phase at once and may start
streams for a frame whose phase 0 on the new phase lies before the jump, and
these end within the same bound. From ``SETTLE`` cycles after the jump every
input and result belongs to a frame presented after it, and errors count
again. In that run the grid moved from phase 9 to 20, and the last result
off the schedule came 44 cycles after the jump. The windows completed before
the jump are dropped too. They cost nothing, because the jump follows a link
reset, and every track stays flagged until the weights have been copied
again.

Memories
--------

=============  ==================  ========  ====================================
Memory         Words               EBR       Address
=============  ==================  ========  ====================================
Frame          1024 x 36           2         ``{slot, half}``, halves 0 to 11
Inputs ``k``   512 x 36, one per   4         ``{slot, s}``, pairs ``s`` = 0 to 7
               slot
Pair 8         256 x 36            1         ``{slot, k}``, ``{x[16], x[17]}``
Results        512 x 36            1         ``{slot, k, half}``
Readout        1024 x 33           2         buffer position
=============  ==================  ========  ====================================

A pair entry is ``{x[2s+1][17:16], x[2s][17:16], x[2s+1][15:0], x[2s][15:0]}``.
Half 0 of the frame memory carries the frame flags of the window in its
spare bits. The staging RAM (8 x 64), the tags (64 x 16) and the accept
queue (8 x 16) are LUT RAM. The four pair-8 writes of a window come 4
cycles apart, so one write port serves them.

Accepts
-------

The timing receiver presents ``tim_accept`` and ``tim_accept_window`` at
phase 19. An accept goes into an 8-entry queue. The builder takes the oldest
accept through four states, one cycle each when it is idle:

==========  ====================================================================
State       Action
==========  ====================================================================
``IDLE``    The queue head is latched.
``CHECK``   The slot is sampled: valid bit, tag, and whether the window is still
            in the history. From this cycle on, a takeover of the slot spoils
            the record.
``MATCH``   Available when valid, no longer in the history, and the tag equals
            the accept's window. The free space of the buffer is compared.
``DECIDE``  The accept leaves the queue, and a full record or a bare header is
            started. With no free word at all the builder goes back to
            ``IDLE`` and tries again.
==========  ====================================================================

For an accept at cycle ``a`` with the builder idle, ``CHECK`` is at
``a + 2``, which is phase 21, and the accept leaves the queue at ``a + 4``.
A full record reads the 61 body words from ``a + 5`` to ``a + 65``, writes
them from ``a + 8`` and writes its header at ``a + 70``. The reader sees
the record from ``a + 71``. A bare header is written at ``a + 5``. The
builder is busy for 71 cycles a full record and 6 cycles a header, so a
queue of 8 covers a burst of 8 accepts in consecutive windows.

A record is full when the window is available and 70 words are free (the
record and the header reserve below). An available window without that room
gives a header with the overflow flag. A window that is not available gives
a header with the not-available flag. This covers a window whose frame has
not come yet, one that is not yet complete, one whose slot was taken over by
a newer window, and everything after a datapath reset.

We never send a record from a reused slot. This is detected rather than
prevented. The header of a full record is written after its body, in the
position reserved for it, and the reader sees neither until the header is
in. If the slot was taken over at any cycle from ``CHECK`` to the last cycle
before the header is formed (``a + 2`` to ``a + 68``), the body is dropped
and the header says not available. The frame of a new window reaches its
slot's memory no earlier than the cycle after the takeover, and its inputs
and results later still, so every word that the copy read before the
takeover was the old window's.

With consecutive window numbers and an idle builder, an accept at phase 19
of grid window ``g`` for the window presented in grid window ``g - n``
gives:

===========  ===========================================================
``n``        Record
===========  ===========================================================
below 5      Not available, the window is still in the history
5 to 61      Full
62 to 64     Not available, the slot is taken over during the copy
65 and more  Not available, the slot holds a newer window
===========  ===========================================================

That is 57 windows (11.4 us) of usable depth, well past the 5 us
first-level latency. The ring holds 64 windows, and the last three are lost
to the 71-cycle copy.

Record format
-------------

The readout words are 32 bits with a last-word flag. Each record is a
header and, for a full record, 61 body words, 248 bytes in all. At 30 kHz
that is 7.4 MB/s.

Header:

=========  ===========================================================
Bits       Content
=========  ===========================================================
[31:16]    Window number of the accept
[15]       Not available, no body
[14]       Overflow, the window was available but the buffer had no room
           for the body
[13]       Accepts were lost because the queue was full, set on the record
           of the first accept taken after them
[12]       2D CRC failed, the window was numbered previous plus one
[11]       2D frame outside its slot
[10]       Timing link not locked, or the timing frame of the window
           failed, was outside its slot or carried another number
[9:8]      Zero
[7:0]      Body length in words, 61 or 0
=========  ===========================================================

Bits 12 to 10 are the CRC, slot and timing flags that the window's result
words carry (flags 1, 2 and 5), and are zero in a header without a body.
The last-word flag is set on the last body word, or on the header when the
length is 0.

Body:

=============  =======================================================
Words          Content
=============  =======================================================
0 to 11        2D word ``w`` as received, bits [63:32] in word ``2w`` and
               [31:0] in word ``2w + 1``
12 to 19       Result word of slot ``k`` in the result-link format, bits
               [63:32] in word ``12 + 2k``, [31:0] in ``13 + 2k``
20 to 60       The 72 network inputs, see below
=============  =======================================================

The result word is the one that the formatter sent on the result link for
that track, so a record and the link always agree. The formatter takes
sector, z and theta from the output stage and joins the hit mask and the
unclean flag, which the preprocessors know only after ``x[0]``. It sets
the CRC, slot and timing flags of the window in every word, and ``valid``
only when no flag is set. The word is all zero when the slot held no
track. For example, a valid track with id 0 and a hit in every superlayer
has ``0xFF80`` in bits [15:0] of body word ``13 + 2k``. The formatter's
datapath-reset flag never appears, because a window that meets the
datapath reset is not recorded.

The inputs are 36 entries ``e = 9k + s``, one for superlayer ``s`` of slot
``k``. Entry ``e`` is the word at ``20 + e + e div 8`` and holds the low 16
bits of both inputs, ``{x[2s+1][15:0], x[2s][15:0]}``. After every eighth
entry, and after the last, comes a word of top bits, at 28, 37, 46, 55 and
60. Top-bit word ``g`` holds entries ``8g`` to ``8g + 7`` (the last one
entries 32 to 35), entry ``e`` in bits ``[4m+3 : 4m]`` with ``m = e mod 8``
as ``{x[2s+1][17:16], x[2s][17:16]}``. For example, ``x[3]`` of slot 1 is
entry 10, its low bits are word 31 bits [31:16], and its top bits word 37
bits [11:10]. The inputs are 18-bit Q1.16 values.

Readout buffer and the accept rule
----------------------------------

The buffer holds 1,024 words. A full record is started only when it leaves
at least 8 words free afterwards, so the buffer always has room for the
headers of a burst of 8 accepts even when nothing drains.

We assume the trigger rule allows at most 8 accepts in any 64 consecutive
windows (12.8 us). This rule is an assumption of this unit, not a figure of
the specification, and the reserve must follow the real rule.

Every accept gets at least its header as long as the Ethernet side keeps
taking records. A full record leaves at least 8 words free, so a burst of 8
accepts gets its 8 headers even if nothing drains meanwhile. The rule then
keeps the next burst 64 windows (12.8 us) behind the first accept of the
last one. In that time the Ethernet side finishes at least one full record
or twelve bare headers with the figures below (3.04 us and about 0.7 us
each), and so gives back at least 8 words. This is an argument, not a
proof. The tests below check both halves of it but not every arrangement of
accepts. Beyond the rule, or with a stalled Ethernet side, the reserve runs
out, the queue fills and accepts are lost. A lost accept is counted and
flagged in the header of the next accept taken, because the flag travels
with that accept's queue entry.

The buffer drains at the Ethernet side's rate. A buffer word is held in a
register behind the EBR and then waits in a four-word queue, from which the
core side pushes a word into the crossing in every cycle that it is ready.
The crossing moves it at the ``eth_tx`` clock. The Ethernet unit takes a
whole record into its datagram buffer and then sends it while the crossing
waits. The unit
testbench models this with one datagram of 8 + 14 + 20 + 8 + 4 + 248 + 4 + 12
= 318 byte times a full record (assumed figures for the framing). It
measured one full record every 380 ``eth_tx`` cycles back to back (3.04 us),
which is 82 MB/s of records against the 7.4 MB/s needed at 30 kHz
(unit test run record, ``tests/unit/daq/run.sh``).

Resets
------

=================  ===========================================================
Reset              Effect
=================  ===========================================================
Datapath           Empties the ring (valid bits and the ownership bits of the
                   history), the staging flags, the accept queue, the builder
                   and the buffer pointers, and clears the counters. The
                   history's window numbers keep moving. The memories keep
                   their contents, but nothing in them is used again. Accepts
                   during the reset are not taken. An accept in the first
                   cycle after the reset is taken and answered not available.
                   A window is recorded again only when its six 2D words and
                   its number all arrive after the reset.
Link               Asserts the datapath reset at the top level, so it acts as
                   above.
``eth_tx``         The readout crossing clears both halves and
                   ``readout_ready`` stays low until both are out of reset.
                   The ring takes the crossing's own write-side reset and
                   resamples it on a two-flop synchronizer, because it is
                   asserted asynchronously. A record of which some words had gone into
                   the crossing is dropped up to its last word and counted
                   as cut, and the Ethernet side drops its part. Records not
                   yet started stay in the buffer and follow. Records wholly
                   inside the crossing are lost.
``ctrl``           A histogram read in progress is never answered. The read
                   port takes a request in the first cycle after the reset.
                   Counting goes on.
=================  ===========================================================

The readout crossing is the ``zt_async_fifo`` inside the Ethernet unit.
Its write side is reset by the datapath reset and, through the FIFO's own
reset bridge, by the ``eth_tx`` reset. The Ethernet unit brings that
write-side reset out as ``readout_reset``, and ``zt_card`` gives it to the
ring, so the ring stops offering words exactly when the crossing's ``core``
half has been cleared, whichever side reset it. The ring sees the reset
two ``core`` cycles after the crossing. In those cycles ``readout_ready``
is already low, so no word is lost without a count. After the release the
ring offers words two cycles late, which costs nothing. The crossing's
``core`` half must be reset by the datapath reset, because the ring's
buffer is. Otherwise a record cut by a datapath reset would
leave its first words in the crossing, and the Ethernet side would join
them to the next record. The histograms' ``core`` side uses the link reset,
which stops a clear sweep and may lose the increment in flight, and keeps
the bins. A datapath reset does nothing to the histograms, except that no
results arrive while the output stage is in it.

Ports of zt_daq_ring
--------------------

Parameters and their defaults: ``INPUT_CYCLE`` (36), ``RESULT_CYCLE``
(103), ``RESERVE`` (8). The card passes ``RESULT_CYCLE`` 100.

=====================  ======  ===  ==================================================
Port                   Width   Dir  Meaning and source in ``zt_core``
=====================  ======  ===  ==================================================
``clk``                1       in   ``core``
``rst``                1       in   Datapath reset
``grid_phase``         5       in   Grid phase
``frame_word_valid``   1       in   ``trk_word_valid``, phases 0, 4, ... 20
``frame_word_index``   3       in   ``trk_word_index``
``frame_word``         64      in   ``trk_word``
``frame_valid``        1       in   ``frame_valid`` of the track slots, phase 21
``frame_window``       16      in   ``frame_window``, phase 21
``frame_flags``        9       in   ``frame_flags``, phase 21
``input_start``        4       in   ``eng_start`` of preprocessor ``k``, with
                                    ``x[0]`` at cycle ``INPUT_CYCLE + 4k``
                                    (phases 12, 16, 20 and 0)
``input_valid``        4       in   ``eng_valid`` of preprocessor ``k``
``input_x``            4 x 18  in   ``eng_x`` of preprocessor ``k``
``input_window``       4 x 16  in   ``eng_side.window`` of preprocessor ``k``,
                                    sampled with ``x[17]``
``result_valid``       1       in   ``stage_valid`` of the output stage, cycle
                                    ``RESULT_CYCLE + 4k`` (phases 4, 8, 12, 16)
``result_side``        44      in   ``stage_side`` as ``track_side_t``, only
                                    ``window`` is used
``sent_valid``         1       in   ``sent_valid`` of the formatter, one cycle
                                    after ``result_valid``
``sent_word``          64      in   ``sent_word`` of the formatter,
                                    ``result_word_t``
``accept``             1       in   ``tim_accept``, phase 19
``accept_window``      16      in   ``tim_accept_window``
``readout_valid``      1       out  Readout crossing write port
``readout_ready``      1       in   Readout crossing write port
``readout_data``       32      out  Readout word
``readout_last``       1       out  Last word of a record
``readout_reset``      1       in   Write-side reset of the readout crossing,
                                    ``readout_reset`` of the Ethernet unit,
                                    asserted asynchronously
``status``             8 x 32  out  Status words 0 to 7, see below
=====================  ======  ===  ==================================================

Ports of zt_z_histograms
------------------------

=====================  =====  ===  ====================================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ====================================================
``core_clk``           1      in   ``core``
``core_reset``         1      in   Link reset
``result_valid``       1      in   ``stage_valid`` of the output stage
``result_z``           16     in   ``stage_z``
``result_side``        44     in   ``stage_side`` as ``track_side_t``
``z_low``              16     in   Configuration, low edge of bin 0, ``2^-8`` cm
``width_log2``         4      in   Configuration, bin width ``2^w`` z units
``clear``              1      in   Configuration, a rising edge clears every bin
``clear_request``      1      in   Control bit 4 as ``hist_clear``, a rising
                                   edge clears every bin, default 0
``clearing``           1      out  A clear is waiting or running
``count_dropped``      16     out  Tracks not counted, wraps
``ctrl_clk``           1      in   ``ctrl``
``ctrl_reset``         1      in   ``ctrl`` reset
``hist_read_valid``    1      in   Read request, taken when no read is running
``hist_read_addr``     11     in   ``64 * sector + bin``
``hist_read_data``     32     out  Count, valid with ``hist_read_done``
``hist_read_done``     1      out  One cycle, the read is answered
=====================  =====  ===  ====================================================

z histograms
------------

A result is counted when it is present, has no flag set and its sector is
below 20. Its bin is ``q = (z - z_low) >>> w``, taken as 0 when ``q`` is
negative and as 63 when ``q`` is above 63, so the two end bins also collect
everything outside the range. The subtraction is 17 bits wide and exact. For
example, ``z_low = -16384`` (-64 cm) and ``w = 9`` (2 cm bins) cover -64 cm
to +64 cm. The configuration words are zero after a ``ctrl`` reset, which
gives bins of ``2^-8`` cm from 0, so the host must set them. A link reset
keeps them (see Registers).

The 1,280 counters are 32 bits wide and stop at ``0xFFFFFFFF``. They sit in
a dual-clock memory of four EBRs, whose ``core`` port does the
read-modify-write of an increment in four cycles (request, read, hold,
write) and whose ``ctrl`` port only reads. The subtraction is registered in
the request cycle with ``w`` and the sector, and the shift and the limits
are applied on the way into the read address, so a result is binned with
the configuration of the cycle it arrives in. A result that follows an accepted
one by less than 4 cycles is dropped and counted, because the ``core`` port
cannot read and write in one cycle. The output stage presents results at
least 4 cycles apart, so this does not happen on the card.

A rising edge of ``clear`` or of ``clear_request`` in cycle ``c`` clears
every bin, and edges of both in one cycle give one clear. Results up to
cycle ``c`` are counted and then cleared, results from ``c + 1`` until the
sweep ends are dropped and counted in ``count_dropped``, and later ones are
counted. The sweep starts once the last increment has been written and four
quiet cycles have passed, and it writes one bin a cycle, so a clear takes
about 1,290 cycles (10.8 us). ``clearing`` is high for that time. When a
clear meets an increment of the same bin, the bin therefore ends at zero,
and the increment is counted only if it came before the edge.

A read takes the bin through the ``ctrl`` port in every cycle until two
consecutive reads agree, and answers with that value. Without a change this
is 4 ``ctrl`` cycles from the request to ``hist_read_done``. When a read
meets an increment of the same bin, it returns the count from before or
from after the increment, and when it meets the clear, the old count or
zero. The reason for reading twice is that a read on one port of a word
that the other port is writing returns unknown data. Two reads 20 ns apart
cannot both meet writes of one bin, because writes of one bin are at least
33 ns apart (4 ``core`` cycles, also between the last increment and the
sweep), if a read can only be disturbed by a write within 5 ns of it. That
window is an assumed figure for the EBR. So at most one read of a pair is
unknown, and a matching pair is a count that the bin really held. Results
reach a bin at most four times in 200 ns and never in the next 100 ns, so a
read ends within a few retries. The testbench saw at most 5 cycles. The
simulation models never return unknown data, so the retry is exercised only
by counts that change between the two reads.

Registers
---------

The ``0x0500`` block is kept in ``ctrl``. Its eight configuration words
are flops of the register block, which reset to zero on a ``ctrl`` reset
and keep their value through the link and datapath resets. ``zt_card``
carries them to ``core`` as one 256-bit bundle (``zt_sync_bundle``), sent
again without pause, so a write reaches ``core`` within about 10 ``core``
cycles. The ``core`` copy reads zero while either side is in reset and
until the next bundle arrives. The eight status words return to ``ctrl``
the same way, so a read sees a word at most one bundle round trip old.

The host clears the bins in one of two ways. It can write 1 and then 0
to ``0x0500``, because ``clear`` acts on a rising edge in ``core``, or
write 1 to bit 4 of the control register (``0x0008``), which reaches the
histograms as ``clear_request`` (control chapter). Bit 4 works while
``0x0500`` bit 0 is held at 1. A clear bit left at 1 across a link reset
gives a new rising edge when the bundle delivers the word again, and the
bins are cleared.

==========  ======  =======  =====================================================
Address     Access  Bits     Content
==========  ======  =======  =====================================================
``0x0500``  RW      [0]      ``clear`` of the histograms, a rising edge clears
``0x0504``  RW      [15:0]   ``z_low``, signed, ``2^-8`` cm
``0x0504``  RW      [19:16]  ``width_log2``
``0x0580``  RO      [15:0]   Accepts received, lost ones included (``status[0]``)
                    [31:16]  Full records
``0x0584``  RO      [15:0]   Headers not available, without the spoiled ones
                    [31:16]  Overflow headers
``0x0588``  RO      [15:0]   Accepts lost with the queue full
                    [31:16]  Records spoiled by a takeover during the copy
``0x058C``  RO      [15:0]   Schedule errors
                    [31:16]  Records cut by a reset of the readout crossing
``0x0590``  RO      [3:0]    Accept queue level
                    [26:16]  Buffer level, words
``0x0594``  RO      [0]      Histograms ``clearing``
                    [31:16]  Histogram ``count_dropped``
``0x4000``  RO      [31:0]   Bin ``b`` of sector ``s`` at ``0x4000 + 4 * (64s + b)``,
                             ``s`` 0 to 19, through ``hist_read_*``
==========  ======  =======  =====================================================

Addresses ``0x5400`` to ``0x5FFF`` should answer status 2. The ring's
counters are 16 bits, wrap, and clear on the datapath reset.

Resources and timing
--------------------

Out of context at 160 MHz (``tests/unit/daq/ooc.sh``), the ring of commit
2452c92 uses 10 EBRs, 2,101 LUTs and 1,694 flip-flops, against the unit's 16
EBRs and 2,500 LUTs, and meets the clock on seeds 1 and 2 (178.89 and 176.90
MHz). The rules for the datapath reset and the grid phase jump added 47
LUTs and 13 flip-flops to the figures of commit e859e9c (174.03 and 176.06
MHz). Seeds 3 and 4 were run only on the ring before it took the formatter's
word. The histograms use 4 EBRs and 401 LUTs with the second clear input
(commit f4e6ef1, 431 before it), which belong to the register block's line
of the plan, and meet 160 MHz on seeds 1 and 2. The figures of each seed are
in the DAQ out-of-context run record, for the ring of commit 2452c92 in the
DAQ schedule run record and, for the second clear input, in the register
wiring run record.

Verification
------------

``tests/unit/daq/run.sh`` lints both modules with Verilator ``-Wall``, runs
both testbenches once in Icarus (``-g2012``) and three times in Verilator
(``--binary --timing``) with different seeds. ``tb_daq_ring`` drives the
ring through the real ``zt_track_slots``, so the numbering of failed 2D
frames is the card's, and reads the records through a ``zt_async_fifo`` on a
drifting 125 MHz clock. It keeps its own model of every slot and checks each
record in full: header fields, flags and all 61 body words. Its formatter
word carries a hit mask of its own and, for one track in eight, an unclean
flag that the output stage's word lacks, so a ring that records the output
stage's word fails. It covers accepts at ages 3 to 6, 30, 60 to 65 and 70
and a future window with the builder idle (and the table above), 3,000
windows of random accepts at ages 0 to 70 within the assumed rule with 8 %
failed 2D frames and a jump of the window number, a burst of 24 accepts 8
windows apart into a stalled readout (16 full records and 8 overflow
headers), 60 more accepts beyond the rule (lost accepts and the lost flag),
the drain rate, a datapath reset in the middle of a record with an accept in
the first cycle after it, an ``eth_tx`` reset in the middle of a record, and
a wrong window number with ``x[17]``, after which older windows are not
available and newer ones are, and the same for a result whose sent word is
missing. Its datapath model starts a track's inputs and result only when the
start comes after the last reset cycle, and a stream cut by the reset goes
on without its start, as the preprocessors do. Three datapath resets of
three windows with streams in flight, released at phases 2, 12 and 21, must
count no schedule error, and accepts for the first three windows recorded
after each release must give full records. A grid phase jump of 8 cycles at
old phase 1 keeps the old frames running to their end, so the slot-3 result
of the last one comes ``SETTLE - 2`` cycles after the jump, off the new
result phases. No error may be counted across the jump, a window completed
before it must be not available, a wrong window number planted exactly
``SETTLE`` cycles after the jump must be counted, and a later window must
give a full record. ``tb_z_histograms`` checks every bin against a reference
after 200,000 cycles of results, 3,000 reads of busy bins under traffic, a
clear under traffic with the exact number of dropped results, saturation, a
link reset in mid-traffic with a result in its first cycle after, a ``ctrl``
reset in the middle of a read with a read in its first cycle after, two
clears through ``clear_request`` under traffic while ``clear`` is held at 1
(each must start a sweep within 10 cycles), and a clear cut by a link reset.