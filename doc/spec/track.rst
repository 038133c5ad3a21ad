Track path
==========

The track path takes the 2D frame from the link receiver, hands track slot
``k`` to preprocessor ``k``, and turns each track into the 18 network
inputs of engine ``k``. Every step runs at a fixed grid phase, so a track
never waits and nothing pushes back. The path is built from five modules:

===================  ======================================================
Module               Job
===================  ======================================================
``zt_track_slots``   Registers the 2D words, numbers the window, samples the
                     frame flags and builds the window record.
``zt_track_copy``    Decodes the weight copy broadcast into whole words of
                     the preprocessor banks, once for all four.
``zt_preprocessor``  One per slot: sector, crossings, window centres,
                     queries, answers, input scaling and the engine feed.
``zt_query_mux``     Gives each hit memory the query of preprocessor ``k``
                     in its fixed slot.
``zt_track_path``    Wires the four above together with two counters.
===================  ======================================================

Grid phases in this chapter count ``core`` cycles from phase 0 of the
window whose 2D header is being presented (cycle 0). A number above 23 is
in a later window, so cycle 34 is phase 10 of the next window. ``r`` is
the step of one preprocessor, counted from the cycle its record reaches
it, which is cycle ``9 + 4k`` for slot ``k``.

Track slots
-----------

The link presents 2D word ``w`` whole at phase ``4w`` and the CRC verdict
and slot check at phase 20. ``zt_track_slots`` registers what it needs,
so every output below is one cycle after the input phase.

=====  ==========================================================
Cycle  Action
=====  ==========================================================
0      Header window number is kept.
4      Event-time word (valid bit and 21-bit time) is kept.
8+4k   Record of slot ``k`` goes out with ``track_valid[k]`` at
       ``9 + 4k``, together with the kept event time and
       ``weights_ok = weights_ready && !commit_pending`` sampled in
       the same cycle.
20     Verdict, slot check, ``timing_locked`` and ``timing_mismatch``
       are sampled. At cycle 21 ``frame_valid`` carries the window
       number and frame flags to all four preprocessors, and the
       window record goes to the formatter. The card ties
       ``timing_mismatch`` low, because the window check of the
       timing link is only known one window later, at cycle 44,
       and goes straight to the formatter.
=====  ==========================================================

The window number is the header's when the CRC passed. When it failed,
the number is the previous window's number plus one, because a failed
header cannot be trusted. The numbering runs on through a link reset
(see Resets). Only before the first record after configuration is the
previous number ``0xFFFF``, so a first frame that fails then is numbered 0. Slot 3's record
arrives at cycle 20, in the same cycle as the verdict, and we still give
it the verdict because every preprocessor keeps the frame flags apart from
the record until its back half starts at step ``BACK_STEP - 2``.

The window record holds the window number, the CRC, slot and timing flags,
and the present bit and id of each slot. The formatter uses it for the
header and for the words it has to send while the datapath is in reset.

Preprocessor
------------

Each preprocessor runs the nine superlayers through two token pipelines,
one token every two cycles. The front pipeline starts at step 1 and makes
the window centre and the query. The back pipeline starts at
``BACK_STEP`` and scales the answers into the engine inputs. The one
multiplier takes ``omega * K[s]`` on the odd steps 1 to 17 and
``t * S[s]`` on the even steps ``BACK_STEP`` to ``BACK_STEP + 16``, so the
two pipelines never meet on it even though the back half of one track
overlaps the front half of the next. ``BACK_STEP`` is
``14 + HITMEM_LATENCY``, rounded up to an even number, which is 22 for the
hit-memory latency of 8 and 24 for the hit memory's stated latency of 10.
With 10 every back-pipeline step and the engine start move two cycles
later, and the ``Ss`` entries of the table below move two columns right.

Multiplier schedule with ``HITMEM_LATENCY = 8``, step modulo 24. ``Ks`` is
the crossing product of superlayer ``s`` for the current track and ``Ss``
the drift product for the previous track.

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0     1     2     3     4     5     6     7     8     9     10    11
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
S1    K0    S2    K1    S3    K2    S4    K3    S5    K4    S6    K5
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
12    13    14    15    16    17    18    19    20    21    22    23
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
S7    K6    S8    K7    --    K8    --    --    --    --    S0    --
====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The multiplier is a registered 18 by 18 signed product. ``omega`` is
sign-extended and ``K[s]`` and ``S[s]`` are taken as 17-bit unsigned
values, so the top bit of the 18-bit copy word is ignored for both. The
operand and product registers are the MULT18X18D's own (``zt_mult18``
without its pipeline register), because Yosys leaves them in the fabric
and the route into the block then limits the clock. ``K[s]`` is picked
from its nine registers a cycle before the operand register, so only the
choice between the two operands lies in front of it.

Every decode of the step (the token of each pipeline, its superlayer,
the single steps that load the track registers) is a flop. It is loaded
from a table indexed by the grid phase, which holds the decode of the
next cycle, so no decode is more than one table lookup deep. The track
slots, the query mux and the formatter register their decodes from the
phase one cycle ahead in the same way. While the grid runs, each flop
holds the decode of the current phase in every cycle. When the grid is set
and its phase jumps, the decodes are wrong for one cycle, which happens
under the datapath reset.

Front pipeline
~~~~~~~~~~~~~~

Superlayer ``s`` enters at step ``e = 1 + 2s``. The arithmetic is the
crossing and window of the track arithmetic chapter, with ``M[s]`` as a
constant.

=======  ====================================================================
Step     Action
=======  ====================================================================
r0       Record arrives. Sector from the table at
         ``{phi[10:9], omega[12:9]}``, or 31 when ``phi[12:11]`` is not the
         quadrant. A sector of 20 or more is treated as unused.
e        Multiplier operands ``omega``, ``K[s]``. Partial sums of
         ``phi * M[s]``.
e+1      Product. ``c = phi * M[s]``. Read of the reduced offset of the
         track's set.
e+2      ``(c - (omega * K[s] >>> 14)) >>> 8``, which lies in
         ``[-128, N[s] + 127]``.
e+3      Adds the reduced offset, giving ``v`` in ``[-128, 2N[s] + 126]``.
e+4      ``centre = v mod N[s]`` by adding ``N``, or subtracting 0, ``N``
         or ``2N``.
e+5      Centre registered for the query. It stays a superlayer segment
         id, and the hit memory forms the card-local address itself.
e+6      Query ready, at step ``7 + 2s``.
=======  ====================================================================

The offset is reduced modulo ``N[s]`` by the copy decoder when it is
written, which is what keeps ``v`` inside three periods. The set number is
the sector when the track is present and its sector used, and 0 otherwise,
so an unused sector never reads an unwritten row.

Queries and answers
~~~~~~~~~~~~~~~~~~~

Preprocessor ``k`` holds each query for ``2k`` cycles and presents it at
step ``7 + 2s + 2k``. ``zt_query_mux`` registers it, and hit memory ``s``
takes it at grid phase ``(17 + 2s + 6k) mod 24``. Each memory therefore
sees four queries a window, six cycles apart, from slots 0 to 3 in turn:

======  ==========================================
Memory  Phases for slots 0, 1, 2, 3
======  ==========================================
0       17, 23, 5, 11
1       19, 1, 7, 13
2       21, 3, 9, 15
3       23, 5, 11, 17
4       1, 7, 13, 19
5       3, 9, 15, 21
6       5, 11, 17, 23
7       7, 13, 19, 1
8       9, 15, 21, 3
======  ==========================================

The mux only passes a query whose preprocessor and superlayer match the
phase. Anything else is dropped and counted, which can only happen if a
preprocessor lost its step. A query is made only for a present track with
a used sector and a valid event time. Its event time is the query time.
The mux registers, for every memory, which slot is due in the next cycle,
and for every slot, which memory. The centre and time registers of a
memory are loaded whenever its slot is due, with or without a query, which
keeps the query logic out of their enables. A memory reads them only with
``mem_query_valid``.

The answer of memory ``s`` is sampled ``HITMEM_LATENCY`` cycles after the
memory took the query. An answer is a hit only if the preprocessor made
the query and ``answer_valid`` and ``answer_found`` are both high. A query
without ``answer_valid`` at that cycle is counted as a schedule error and
read as no hit. Slot 3's answers arrive exactly at ``BACK_STEP + 2s`` and
go straight into the multiplier. The other slots keep theirs in nine
answer registers.

Back pipeline and engine feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Superlayer ``s`` enters at step ``f = BACK_STEP + 2s``.

=======  ====================================================================
Step     Action
=======  ====================================================================
f-2      Read of ``S[s]``, registered at ``f-1``, because the EBR output
         is too slow to feed the multiplier directly.
f        Multiplier operands ``t``, ``S[s]``. Read of the default word
         ``{DT[s], DP[s]}``.
f+1      Product. Default word registered.
f+2      With a hit ``x[2s] = clamp(((t * S) >> 6) - 65536, -65536, 65536)``
         and ``x[2s+1] = (pos - 8) * 8192``, otherwise ``DT[s]`` and
         ``DP[s]``. Hit-mask bit ``s`` is set from the answer.
f+3      ``x[2s]`` on ``eng_x``.
f+4      ``x[2s+1]`` on ``eng_x``.
=======  ====================================================================

So ``eng_start`` comes with ``x[0]`` at step ``BACK_STEP + 3`` (step 27,
grid phase ``(12 + 4k) mod 24``, for the card's hit-memory latency of 10) and
``eng_valid`` is high for the 18 inputs. ``eng_set`` changes at step
``BACK_STEP - 2`` and ``eng_side`` with ``x[0]``, and both hold for 24
cycles, so the engine can take both
with ``start``. A track slot without a track is fed like any other, with
the defaults of set 0 and ``present`` clear.

The hit mask and the unclean flag of a track cannot be known at ``x[0]``,
because the last answers and ``link_clean`` samples of slot 3 come later.
They leave on ``late_hit_mask`` and ``late_unclean`` from the cycle of
``x[17]`` (step ``BACK_STEP + 20``) and hold for 24 cycles. The formatter
takes them there and joins them to the window record, so they never pass
through the engine.

Side information
----------------

``track_side_t`` (44 bits) is defined in ``zt_track_pkg``:

============  =====  ====================================================
Field         Bits   Content
============  =====  ====================================================
``present``   43     The slot held a track.
``sector``    42:38  Sector, 31 outside the quadrant, 0 without a track.
``id``        37:34  2D-finder track id.
``hit_mask``  33:25  Zero. The hit mask goes to the formatter directly.
``window``    24:9   Window number after renumbering.
``flags``     8:0    Result-word flags 1, 2, 3, 5, 6 and 7.
============  =====  ====================================================

Valid rule
----------

A track is valid only when none of the flags below is set. The track path
forms all flags except the datapath reset flag, which the formatter sets
because the preprocessors themselves are held in that reset. The unclean
flag reaches the formatter on ``late_unclean``, the others in
``eng_side``.

====  ==================================  ====================================
Bit   Condition for the flag              Sampled
====  ==================================  ====================================
0     ``link_clean[s]`` low for any       Cycle ``17 + 2s + 6k``, when memory
      superlayer                          ``s`` takes the track's query
1     2D CRC failed                       Cycle 20
2     2D frame outside its slot           Cycle 20
3     ``weights_ready`` low or            Cycle ``8 + 4k``, with the record
      ``commit_pending`` high
4     Datapath in reset                   Formatter, see the result chapter
5     ``timing_locked`` low, or the       Cycle 20, and cycle 44 for the
      timing frame of the window failed,  window check, which the formatter
      was outside its slot or carried     joins to the window record
      another number
6     Outside the quadrant, or sector     Cycle ``9 + 4k``
      entry 20 to 31
7     Event-time word not valid           Cycle 4
====  ==================================  ====================================

We sample ``link_clean`` when the memory reads the hits, not earlier,
because a frame that fails before the query can have dropped a hit of this
track. The flag is sampled for every slot, queried or not.

Active bank
-----------

The copy decoder watches every ``copy_word_t`` and writes the words below
into all four preprocessors. It sits on the link reset, so the banks follow
a copy even while the datapath is held in reset.

=======================  ==============================  ====================
Store words              Written as                      Held in
=======================  ==============================  ====================
Set ``n``, 632 to 649    Reduced offset and ``S[s]``     Offset memory, 512
                         at address ``{n, s}``, when     by 9 bits, and
                         the drift default of ``s``      scale memory, 512
                         arrives                         by 17 bits
Set ``n``, 650 to 667    ``{DT[s], DP[s]}`` at           Default memory, 512
                         ``{n, s}``, when the position   by 36 bits
                         default arrives
13440 to 13503           Sector table entry              64 by 5 bits
13513 to 13521           ``K[s]``                        Nine registers
=======================  ==============================  ====================

The copy word is registered once as it enters, because it comes from the
control unit across the die. The decoder then has two stages, so a write
leaves it three cycles after its copy word. The first stage splits the address. A set starts on a 32-word
block, so the set and the two sector blocks of a set (words 608 to 671)
follow from address bits 13 to 5, and every row index from bits 3 to 0.
These decodes are written as ORs of equalities or as masks of the low
five bits, which map to a few LUT levels. The decoder gives ``COPIES``
registered copies of the write, one for each preprocessor in
``zt_track_path``, so that no register drives four banks placed apart.
They are named ``*_replica`` to keep synthesis from merging them.

The offset is reduced modulo ``N[s]`` in a registered input stage and an
11-stage pipeline (a negative offset first gets ``1024 * N[s]`` added), so
it reaches its row buffer 15 cycles after its copy word. The drift default
that writes the row follows 18 words later. Offsets, drift scales and drift
defaults wait in row buffers until the last word of their memory word
arrives, which relies on the copy running in store order. A copy cut short
leaves a mix of old and new rows, which is harmless because
``weights_ready`` stays low until a full copy ends. The three bank
memories are built without a read-during-write bypass, since a read can
meet a write of the same word only during a copy, while every track is
flagged.

Resets
------

``zt_track_slots`` and ``zt_track_copy`` are on the link reset. The
preprocessors and the query mux are on the datapath reset. During the
datapath reset no record is taken, no query is made, ``eng_start``,
``eng_valid`` and ``eng_side.present`` are low, and the bank memories keep
their contents. The first record accepted after the reset is the one
presented in the first cycle after it ends. After the release a
preprocessor may still start its engine at the phase of a slot whose record
was not taken, with ``present`` clear. During the link reset
``track_valid`` stays low, but ``frame_valid`` and a window record still
come at cycle 21 of every window. Such a record has no present slot,
carries the CRC and slot flags and is numbered as the previous window plus
one, so the result frames keep counting through the reset (see the result
chapter). All resets are synchronous and active high.

Ports
-----

``zt_preprocessor``  parameters are ``SLOT`` (0 to 3), ``FIRST_PHASE``
(9, the phase of step 0 for slot 0), ``HITMEM_LATENCY`` (2 to 10,
default 8) and ``START_COPIES`` (default 1, 7 in the card, engine
chapter). Elaboration fails outside the range of ``HITMEM_LATENCY``.

==================  =====  ===  ================================================
Port                Width  Dir  Meaning
==================  =====  ===  ================================================
``clk``             1      in   ``core``
``rst``             1      in   Datapath reset
``grid_phase``      5      in   Grid phase, from a flop next to the unit
``quadrant``        2      in   Card quadrant
``param_*``         48     in   Decoded bank write from ``zt_track_copy``
``track_valid``     1      in   Record of this slot, step 0
``track``           64     in   ``track_record_t``
``event_valid``     1      in   Event time present
``event_time``      21     in   Event time
``weights_ok``      1      in   Weights ready and no commit pending
``frame_valid``     1      in   Frame flags and window number, cycle 21
``frame_window``    16     in   Window number
``frame_flags``     9      in   CRC, slot and timing flags
``query_valid``     1      out  Query presented
``query_sl``        4      out  Superlayer of the query
``query_centre``    9      out  Window centre, superlayer segment id
``query_time``      21     out  Event time
``answer_*``        9x14   in   Answers of the nine memories
``link_clean``      9      in   Per-superlayer clean flags
``eng_start``       C      out  With ``x[0]``, ``C`` = ``START_COPIES`` equal copies
``eng_valid``       1      out  With each of the 18 inputs
``eng_x``           18     out  Input, Q1.16
``eng_set``         5      out  Weight set
``eng_side``        44     out  ``track_side_t``, valid from ``x[0]``
``late_hit_mask``   9      out  Hit mask, valid from ``x[17]``
``late_unclean``    1      out  Unclean flag, valid from ``x[17]``
``answer_missing``  1      out  Pulse, a query got no answer
==================  =====  ===  ================================================

``zt_track_path`` has the link and datapath resets, the link inputs
(``frame_word``, ``frame_crc_ok``, ``frame_in_slot``, ``timing_locked``,
``timing_mismatch``), ``weights_ready``, ``commit_pending``, ``copy``,
``link_clean``, the nine query ports (``mem_query_valid``,
``mem_query_centre``, ``mem_query_time``) and answer ports, the four engine
feeds as packed arrays, ``late_hit_mask`` (36 bits, slot ``k`` in
``[9k+8 : 9k]``) and ``late_unclean`` (4 bits) for the formatter, the
window record, and the counters ``count_renumbered`` and
``count_schedule``. It gives each of its six units its own copy of the
grid phase through ``zt_phase_follow`` and each preprocessor its own copy
of the bank write (``zt_track_copy`` with ``COPIES`` 4), as the core must
do for the decodes to stay local. ``zt_track_copy`` takes ``COPIES``
(default 1), and its ``param_*`` outputs are packed arrays with copy
``c`` at index ``c``.

Registers
---------

The track path has one configuration word and ten status words. Their
register map, shared with the formatter, is in the result chapter.

Resources and timing
--------------------

One preprocessor maps to one MULT18X18D and three DP16KD (offsets, drift
scales, defaults), so the four use 4 multipliers and 12 EBRs, exactly the
4 and 12 allowed. LUT counts and the out-of-context clock are in the track
path closure run record.
