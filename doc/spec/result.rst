Result frame and fixed latency
==============================

``zt_formatter`` turns the output stage's result words into one result
frame a window and sends it on the four result lanes. It runs on its own
count of the grid, so the first header bit of every frame is in the output
register (``tx_data``) 99 cycles after phase 0 of the window in which its
2D frame was presented, and leaves the pins half a cycle later with an edge
of the forwarded clock. Nothing upstream can move that time. A stage that
runs late delivers a wrong word, which the top-level testbench catches, but
never shifts the frame. The time from the 2D pins to phase 0 follows the 2D
arrival age (sizes chapter).

Frame building
--------------

The formatter builds each 64-bit word one cycle before it enters the
gearbox. The gearbox holds one word for four cycles and puts nibble ``c``
of each lane into ``tx_data`` in cycle ``c``, lane ``k`` carrying word bits
``[63-16k : 48-16k]`` as the link frame format requires. The frame count
``fc`` is 0 when the first header nibble is in ``tx_data``. Its decodes
(the build, load and CRC steps below) and the sampling phases of the late
inputs are flops, loaded from a table of the grid phase one cycle ahead,
as in the track path.

====  ===========================================================
fc    Action
====  ===========================================================
21    Header built from the window record of its 2D frame, which
      is latched for the rest of the frame.
22    Header enters the gearbox and starts the CRC at ``0xFFFF``.
0     First header nibble in ``tx_data``.
1+4k  Result word of slot ``k`` built.
2+4k  It enters the gearbox and the CRC.
15    Status sampled.
16    CRC of the first 48 trailer bits added.
17    Trailer built.
18    Trailer enters the gearbox.
====  ===========================================================

The header is ``{SYNC, n[15:12], SYNC, n[11:8], SYNC, n[7:4], SYNC,
n[3:0]}`` with ``n`` the window number from the track slots (the header's
number, or the previous number plus one after a failed 2D frame). The
trailer is ``{32'h0, status, crc}``. The CRC-16 covers the five words and
trailer bits 63 to 16 in the order words 0 to 5, bit 63 first within each
word. For example, a frame with header window ``0x1234`` has word 0
``F621F622F623F624``.

The forwarded clock output ``tx_clock`` is ``1010`` in every cycle, bit 3
first like the data.

Result words
------------

The output stage presents the result word of slot ``k`` at grid phase
``(RESULT_PHASE + 4k) mod 24``. When that is the phase at which the word
is built (``fc = 1 + 4k``), as on the card, the formatter builds it from
the output stage in that cycle. Otherwise it keeps the word from
``RESULT_PHASE`` until it builds it. From that word the formatter takes
``sector``, ``z``, ``theta`` and flag bits 0 to 7. It takes ``present`` and
``id`` from the window record, because the record is on the link reset and
stays right through a datapath reset. The hit mask and the unclean flag
come from the preprocessors' ``late_hit_mask`` and ``late_unclean``, which
the formatter samples for slot ``k`` at phase
``(TRACK_PHASE + LATE_STEP + 4k) mod 24`` and keeps beside the window record
of the same window. The window check of the timing link arrives on
``late_timing_valid`` at ``TIMING_PHASE`` of the window after the record,
and a failed check sets the record's timing flag. It then sets

* the CRC, slot and timing flags of the record in every word of the frame,
* ``valid`` when no flag bit is set,
* flag bit 8 and the reserved bits to zero,
* the whole word to zero when ``present`` is clear, or while the history
  is still filling after power-up (see Power-up).

A result whose ``present`` bit disagrees with the record is counted in
``count_mismatch``, since it means a stage upstream is not where the
schedule puts it. Every word of slots 0 to 3 leaves on ``sent_word`` with
``sent_valid`` one cycle after it is built, for the z histograms, so they
count exactly the tracks that leave valid.

While the datapath reset is asserted, and for ``S = HEADER_CYCLE + 1 -
TRACK_PHASE`` cycles after it ends (91 on the card), the formatter does not
use the result words. Each present slot is sent with the reset flag, the
record's CRC, slot and timing flags, its id, and all other fields zero
apart from the unclean flag. A word built at cycle ``a`` is treated this
way when the datapath or link reset was asserted in any cycle from
``a - S`` to ``a - 1``. That covers the whole life of its track, from step
0 in the preprocessor to the capture of its result. Frames keep leaving on
time, so the downstream receiver keeps its lock.

Link reset
----------

The formatter keeps framing through a link reset. The reset sets the reset
flag exactly as the datapath reset does, for the same ``S`` cycles after
it ends, and clears the counters. The frame count, the gearbox and
``tx_clock`` run on, since the grid phase runs on through the reset (grid
chapter), so the downstream receiver sees one well-formed frame every
window and keeps its lock. On the card the datapath reset is asserted with
every link reset, so trailer bit 31 is set as well.

The track slots give a window record in every window, also in the reset,
and the header number continues as the previous number plus one, as for a
failed 2D frame. After the reset the 2D link needs its relock (about 30
us), and until it relocks every 2D frame fails its CRC and is numbered the
same way. The first frame that passes gives its own header number again,
which follows on without a gap as long as the grid has kept its phase.
For example, with window ``0x0123`` as the last frame before a reset, the
frames go on with ``0x0124``, ``0x0125`` and so on through the reset and
the relock. The frames carry:

=================================  ==================================================
Window record                      Slots
=================================  ==================================================
Taken before the reset, frame      Present slots with the reset flag, the record's
built in the reset or within       flags and id, other fields zero apart from the
``S`` cycles after it              unclean flag
Taken in the link reset            No present slot, so every word is zero. The
                                   record has the CRC and slot flags.
Taken after the reset, before the  Slots that the unchecked 2D frame marks present
2D link has relocked               are sent with the CRC flag, so no track is valid
After the relock                   As usual, with the weights flag until a commit has
                                   copied the weights again (control chapter)
Taken while the 2D link reads      No present slot, so every word is zero. The header
unlocked outside a link reset      is numbered as the previous window plus one, and
(a rescan or a lane loss)          trailer bit 19 is clear.
=================================  ==================================================

The link reset clears ``weights_ready``, ``timing_locked``, ``trk_locked``
and, with a non-zero unclean load, ``link_clean``, so their trailer bits
read 0 until the weights and the links are back. Only before the first
record after configuration is the previous number ``0xFFFF``.

Power-up
--------

The window record history, the frame count and the CRC registers have no
reset, because they run through the link reset. The frame and CRC
registers start from zero at configuration. Until ``RECORD_AGE + 1`` window
records (4 on the card, ``RECORD_AGE = (HEADER_CYCLE - 25) / 24``) have
entered the history after configuration, the formatter sends every frame
whose header is built before then with header window 0 and every result
word zero, whatever the record holds, so no unknown history reaches the
lanes. The frame keeps this state for its result words too, because the
history can fill between its header and its first word. The trailer status and the
CRC are formed as usual. The link reset does not restart this count, so it
happens once after configuration and never after a later link reset.
In these frames ``count_frames`` and ``last_window`` still follow the
records, while the present, valid and flag counts see only zero words.

Trailer status
--------------

The trailer status is sampled at ``fc = 15``.

=====  =========================================
Bit    Status
=====  =========================================
31     ``dp_reset``
30     ``timing_locked``
29     ``weights_ready``
28:20  ``link_clean``, bit ``20 + s`` for link ``s``
19     ``trk_locked``
18:16  Zero
=====  =========================================

Fixed phases
------------

The first header nibble is in ``tx_data`` at ``HEADER_CYCLE = LATENCY -
PINS_TO_GRID - TX_PRIMITIVE_LATENCY`` cycles after its 2D header was
presented. ``zt_core`` sets ``HEADER_CYCLE`` to one cycle before the output
stage presents slot 0, so the formatter builds each result word in the
cycle it appears, and takes ``PINS_TO_GRID`` as what is left of
``LATENCY``. On the card the output stage presents slot ``k`` at cycle
``RESULT_CYCLE + 4k = 100 + 4k``, so ``HEADER_CYCLE`` is 99, which is grid
phase 3, and ``PINS_TO_GRID`` is ``114 - 2 - 99 = 13``. The sizes chapter
derives these cycles in its latency table. The phases follow from them:

==========================================  ===========
Event                                       Grid phase
==========================================  ===========
Window record taken                         21
Window check of the timing link joined      20, one window later
Header built                                0
First header nibble in ``tx_data``          3
Result word of slot ``k`` presented, built  4, 8, 12, 16
Hit mask and unclean flag of slot ``k``     5, 9, 13, 17
Trailer status sampled                      18
==========================================  ===========

``RESULT_PHASE`` can also lie 1 to 23 cycles before the build, that is at
cycles ``77 + 4k`` to ``99 + 4k`` after the 2D header was presented.
Elaboration fails when ``LATENCY`` exceeds 119, when the hit mask phases do
not fall on one window record, or when ``TIMING_PHASE`` equals the record
phase.

The latency itself, stage by stage with its measured figures, is in the
sizes chapter.

Registers
---------

The track path and the formatter share the track path blocks. Their
words reach the modules as plain ports.

Configuration, read-write:

==========  ========  ==========================================================
Address     Bits      Meaning
==========  ========  ==========================================================
``0x0420``  0         ``count_clear``, counters are held at zero while set
``0x0420``  31:1      Unused, read back as written
``0x0424``  31:0      Reserved, up to ``0x043C``
==========  ========  ==========================================================

The quadrant comes from the card block, not from these words.

Status, read-only, as ``zt_core`` places the formatter's ports:

==========  ==================================================================
Address     Content
==========  ==================================================================
``0x04C0``  ``count_frames``, result frames sent
``0x04C4``  ``count_present``, present tracks sent
``0x04C8``  ``count_valid``, valid tracks sent
``0x04CC``  ``count_reset_frames``, frames whose header was built while the
            reset flag was active
``0x04D0``  ``count_mismatch``, result words whose present bit disagreed with
            the window record
``0x04D4``  ``[31:16]`` ``last_window``, window number of the last frame,
            ``[15:12]`` zero, ``[11]`` renumbered 2D frame, ``[10]`` query
            dropped by the slot mux, ``[9:6]`` answer missing by slot,
            ``[5:2]`` engine copy error by slot, ``[1:0]`` zero
``0x04D8``  ``count_flag[31:0]``, sent tracks with flag bit 0 set
...         one word a flag bit
``0x04F4``  ``count_flag[255:224]``, sent tracks with flag bit 7 set
``0x04F8``  ``count_renumbered``, renumbered 2D frames (the pulses of bit 11)
``0x04FC``  ``count_schedule``, ``core`` cycles with a query dropped or an
            answer missing in any slot (the pulses of bits 10 to 6)
==========  ==================================================================

Bits 11 to 6 of ``0x04D4`` are one-cycle pulses of the track slots, the
slot mux and the preprocessors, so a read sees one only if it samples that
cycle, and ``0x04F8`` and ``0x04FC`` count them. ``zt_core`` keeps these
two counters as ``zt_track_path`` does. Bits 5 to 2 stay set until the
datapath reset. The counters are 32 bits, wrap, and clear on the link reset
and while ``count_clear`` is set. ``last_window`` keeps its value. The
present, valid, mismatch and flag counters add a word in the cycle after it
is built, with ``sent_valid``, because the word logic leaves no time for a
carry chain behind it in the same cycle. A word built while the link reset
or ``count_clear`` is asserted is not counted.

Ports
-----

Parameters and their defaults: ``PINS_TO_GRID`` (8),
``TX_PRIMITIVE_LATENCY`` (2), ``TRACK_PHASE`` (9, step 0 of slot 0),
``RESULT_PHASE`` (21), ``RECORD_PHASE`` (21), ``LATE_STEP`` (42, the
preprocessor step of ``x[17]``, which is ``BACK_STEP + 20``) and
``TIMING_PHASE`` (20). The card passes ``PINS_TO_GRID`` 13,
``RESULT_PHASE`` 4 and ``LATE_STEP`` 44. Elaboration fails when the four
sampling phases do not fall on one window record or meet the record shift.

=========================  =====  ===  =============================================
Port                       Width  Dir  Meaning
=========================  =====  ===  =============================================
``clk``                    1      in   ``core``
``rst``                    1      in   Link reset, flags words and clears counters
``grid_phase``             5      in   Grid phase, the formatter's own copy
``dp_reset``               1      in   Datapath reset
``record_valid``           1      in   Window record strobe, phase 21
``record``                 39     in   ``window_record_t``
``result``                 64     in   ``result_word_t`` of the output stage
``late_hit_mask``          36     in   Slot ``k`` in ``[9k+8 : 9k]``, default 0
``late_unclean``           4      in   Slot ``k`` in bit ``k``, default all ones
``late_timing_valid``      1      in   Window check of the timing link, default 0
``late_timing_ok``         1      in   The check passed, default 1
``timing_locked``          1      in   Status
``weights_ready``          1      in   Status
``link_clean``             9      in   Status
``trk_locked``             1      in   Status
``count_clear``            1      in   Configuration, ``0x0420`` bit 0 on the card
``tx_data``                16     out  Lane ``k`` in ``[15-4k : 12-4k]``, bit 3 first
``tx_clock``               4      out  ``1010``
``count_*``                --     out  Status words above
``last_window``            16     out  Window number of the last frame
``sent_valid``             1      out  A result word was sent
``sent_word``              64     out  That word, ``result_word_t``
=========================  =====  ===  =============================================

The defaults of the two late inputs make an unconnected formatter flag
every track as unclean, so a missing connection shows at once.

On the card both resets come from ``zt_replica`` copies two cycles deep and
the phase from a ``zt_phase_follow`` of the formatter's own, placed next to
it (reset chapter). The copies delay the reset edges by two cycles, and the
phase copy equals the grid phase in every cycle, so no figure of this
chapter moves.

Resources and timing
--------------------

The formatter uses no EBR and no multiplier. LUT counts and the
out-of-context clock are in the track path timing run record.
