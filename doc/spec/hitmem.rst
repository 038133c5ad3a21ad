Superlayer hit memory
=====================

Each of the nine superlayers has one ``zt_hit_memory``. It keeps the hits
that the superlayer receiver writes, answers the fastest-hit queries of the
track path and runs a scrubber in the cycles that queries leave free. The
unit runs on the ``core`` clock and is reset by the datapath reset.

We keep a hit at (its 512 ns window number modulo 16, its card-local
segment), so a hit of one window never displaces a hit of another window
until the window number has moved on by 16 (8.19 us). Even windows sit in
one memory and odd windows in the other. Each memory is 512 words of 72
bits in two EBRs, with four 18-bit entries to a word, so a superlayer takes
4 EBRs and the card 36. A query needs the two windows ``T >> 8`` and
``(T >> 8) + 1``, one even and one odd, so it reads both memories side by
side and sees 8 entries a cycle. Five reads cover the 16 segments of its
window, and a running minimum over the five words gives the fastest hit a
fixed 10 cycles after the query.

Ports
-----

=========================  =====  ===  =================================================
Port                       Width  Dir  Meaning
=========================  =====  ===  =================================================
``clk``                    1      in   ``core`` clock
``rst``                    1      in   Datapath reset, synchronous, active high
``rst_write``              1      in   Copy of ``rst`` for the write path
``rst_query``              1      in   Copy of ``rst`` for the query path
``quadrant``               2      in   Card quadrant ``Q`` from the card registers
``hit_valid``              1      in   Hit write port (design structure chapter)
``hit_segment``            9      in   Superlayer-local segment id
``hit_window``             13     in   512 ns window number
``hit_drift``              8      in   Drift time, 2 ns ticks
``query_valid``            1      in   Query presented
``query_centre``           9      in   Window centre, superlayer-local segment id
``query_time``             21     in   Event time ``T``
``answer_valid``           1      out  Answer presented, ``HITMEM_LATENCY`` cycles after
                                       its query
``answer_found``           1      out  A candidate was found
``answer_time``            8      out  ``t`` of the fastest hit, zero when none
``answer_pos``             4      out  ``r + 8`` of the fastest hit, zero when none
``copy_word``              32     in   Weight copy broadcast (``copy_word_t``)
``clearing``               1      out  High during reset and the clear pass after it
``clear_pass``             1      out  The clear pass alone, from its flop
``status_writes``          16     out  Hits written, wraps
``status_duplicates``      16     out  Duplicate reports, wraps
``status_out_of_half``     16     out  Hits outside the card's half, wraps
``status_query_early``     1      out  A query came less than 6 cycles after the last
                                       accepted one, sticky
``status_hit_early``       1      out  A hit came less than 4 cycles after the last
                                       accepted one, sticky
=========================  =====  ===  =================================================

The parameter ``SUPERLAYER`` (0 to 8) sets the segment count ``N``. The
package ``zt_hitmem_pkg`` holds ``HITMEM_LATENCY = 10``, the spacings
``QUERY_SPACING = 6`` and ``HIT_SPACING = 4``, and ``TICK_BITS = 6``.
``quadrant`` may only change while ``rst`` is high, because the stored
addresses depend on it.

The unit registers ``quadrant`` on entry, because the card register drives
it from the far side of the die, and its constants follow the port two
cycles later (three for those derived from other constants). The clear
pass after every reset lasts ``N`` cycles, in which no hit is taken and
every answer is blank, so the delay cannot be seen at the ports even when
the quadrant changes in the last cycle of a reset. The unit testbench
makes its quadrant changes in exactly that cycle.

Storage
-------

An entry is 18 bits:

=======  =====  ===============================================
Bits     Field  Meaning
=======  =====  ===============================================
[17]     valid  The entry holds a hit
[16:8]   tag    ``window[12:4]`` of the hit
[7:0]    drift  Drift time of the hit
=======  =====  ===============================================

A hit of segment ``g`` is held at the local address
``a = (g - F) mod N`` with ``F = (Q*N/4 - N/8) mod N``, and only when
``a < N/2``. Its window ``w`` selects the memory ``w[0]`` and the word
``{w[3:1], a[7:2]}``, and ``a[1:0]`` selects the entry in the word (entry
``j`` at bits ``18j+17 .. 18j``). Only words 0 to ``N/8 - 1`` of each of
the eight banks are used. For superlayer 8 in quadrant 1, for example,
``F = 48``, so segment 100 has local address 52 and a hit of it in window
4099 (bank 1, odd) lands in entry 0 of word ``{1, 13}`` = 77 of the odd
memory.

Writes
------

A hit is taken in a cycle ``h`` where ``hit_valid`` is high, ``rst`` and
``clearing`` are low and no hit was taken in the 3 cycles before. A hit
that arrives sooner after the last one is dropped and sets
``status_hit_early``. A hit during reset or the clear pass is dropped and
not counted.

==========  ============================================================
Cycle       Step
==========  ============================================================
``h``       Hit sampled
``h+1``     Local address, half check, scrubber window count updated
``h+2``     Write port registers loaded, counters
``h+3``     Entry written with the lane's byte enables, duplicate counter
==========  ============================================================

Every pin of both block RAMs is driven from a flop. The write port is
loaded in the cycle before the write, so the write in cycle ``h + 3`` is
decided in cycle ``h + 2``, and it waits a cycle when a query is taken in
that cycle or when the next query read is of the same word (below).

A hit whose segment is ``N`` or more, or lies outside the half, is
counted in ``status_out_of_half`` and not written. Every other
hit is counted in ``status_writes`` and overwrites its entry. A second
report of the same segment in the same window therefore replaces the first,
and it is counted in ``status_duplicates``.

Duplicates are found without reading the memory, because its read port
belongs to the queries. Each local segment keeps a valid bit and a 3-bit
generation in LUT RAM (16 rows of ``N/32`` fields). The generation steps
whenever an in-half hit has a window that differs from the last one, and a
hit is a duplicate when its field is valid and carries the current
generation. A sweep runs through the 16 rows in every cycle without a hit
and clears every field of an older generation, so a row is swept at least
every 22 cycles. Eight generation steps need eight hits and take at least
28 cycles, so no stale field can match again. The count is exact when the
sender keeps to hit-time order, as the link frames chapter requires of
it (Superlayer link). A report out of that order is still written, but it
steps the generation, so it and a later duplicate of a report before it
can be missed by the count.

Queries
-------

A query is taken in a cycle ``q`` where ``query_valid`` is high, ``rst``
is low and no query was taken in the 5 cycles before. A query that comes
sooner is dropped without an answer and sets ``status_query_early``.
Every taken query gets exactly one answer, with ``answer_valid`` high in
cycle ``q + 10``, unless a datapath reset comes first, so the four tracks
of a window can use four slots 6 cycles apart.

==================  ======================================================
Cycle               Step
==================  ======================================================
``q``               Window start formed from the ports, ports copied
``q+1``             Tags and drift bounds formed from the copies, with
                    ``MD`` as it stood in cycle ``q``
``q+1`` .. ``q+5``  Word ``k`` (0 to 4) read from both memories at ``q+1+k``
``q+3`` .. ``q+7``  Entries of word ``k`` checked, best of each lane pair
``q+4`` .. ``q+8``  Running minimum of each memory, with its upper bound
                    check, ``t`` and ``r + 8``
``q+9``             Choice of memory
``q+10``            ``answer_valid`` high with the answer
==================  ======================================================

The query ports are used in the cycle they arrive, without a register of
their own, so they must come straight from registers. The query slot mux
of the track path has them.

The window starts at local address ``L0 = (centre - 8 - F) mod N``. Word
``k`` is local word ``(L0 >> 2) + k`` modulo ``N/4``, and window position
``p = r + 8`` lies in word ``k = (p + (L0 mod 4)) div 4``. Words at or above
``N/8`` lie outside the half and give no candidate.

An entry of memory ``m`` is a candidate when it is valid, its tag equals
``W[12:4]`` of the window ``W`` of ``T >> 8`` and ``(T >> 8) + 1`` that has
parity ``m``, and ``t = ({W, drift} - T) mod 2^21`` is at most ``MD``.
Every candidate of window ``T >> 8`` has a smaller ``t`` than every
candidate of window ``(T >> 8) + 1``, so we keep one minimum of the drift
time in each memory and take the first window's when it has one. Within a
memory, equal drift times mean equal ``t``, and the lower window position
wins, which is the tie rule of the track arithmetic chapter. The lower
drift bound (``T mod 256`` in the first window) is checked on every entry.
The upper bound is checked only on the final minimum, since the minimum
lies below the bound whenever any entry does.

The answer is forced to "not found" when the query was taken while
``clearing`` was high, or when ``query_centre`` is ``N`` or more.

Which hits a query sees
-----------------------

A hit taken in cycle ``h`` is seen by a query taken in cycle ``q`` exactly
when

``h <= q + k - 3``

with ``k`` the read index of the hit's word for that query, except that a
hit taken in cycle ``q - 2`` is not seen in word 1 either. So a hit taken
three cycles before the query or earlier is always seen, a hit taken in
cycle ``q + 2`` or later is never seen, and a hit taken in cycle
``q - 2 + j`` (``j`` from 0 to 3) is seen only when its word is read after
the first ``j + 1`` words (the first two for ``j = 0``). In the example
above (``N = 384``, ``Q = 1``) a query with centre 100 has ``L0 = 44``, so
``k = p div 4``. A hit of segment 95 (``p = 3``) taken in cycle ``q - 2``
is not seen, and a hit of segment 107 (``p = 15``) taken in cycle ``q``
is seen.

This follows from the schedule. A hit is written in cycle ``h + 3`` and
word ``k`` is read in cycle ``q + 1 + k``. The write is decided a cycle
ahead, when the address of the next read is already in a register, unless
a query is taken in that cycle, because its first address is formed only
then. So the write waits a cycle when a query is taken in cycle ``h + 2``
and when the next read is of its own word. The query then reads the old
word, and the EBR never has a read and a write of one address in one
cycle. A write waits at most twice (a query taken in cycle ``h + 2`` whose
word 1 is the hit's word), so it ends by cycle ``h + 5``, before the next
hit's first write in cycle ``h + 7``. The testbench asserts that no write
meets a query read of its word.

In the card the extra cycle of the write changes no answer, because every
hit that a track can use is in the hit memory before the track's 2D
header is presented (bit-exact model chapter), long before its first
query.

Maximum drift
-------------

``MD`` is written from the weight copy broadcast, from the word with
``addr = 13504 + SUPERLAYER`` (bits [7:0]), and only then. The datapath
reset leaves it alone and its power-up value is 0. The copy word is
registered once on entry, because it comes from the control unit across
the die, so a copy word presented in cycle ``q - 2`` or earlier is used by a
query taken in cycle ``q``. Copies run
while every track is flagged, so a query never mixes two values in a way
that matters.

Scrubber
--------

The scrubber keeps no entry long enough for its window number to come
round again (8192 windows, 4.19 ms). It keeps its own window count ``now``,
which takes the window of every taken hit and otherwise steps by one every
64 cycles (533 ns, a little slower than the 512 ns windows, so it never
runs ahead of the hits). An entry of window ``E`` is stale when
``E[12:11] = now[12:11] - 2`` (modulo 4), that is, when it lies two
quarters of the count behind ``now``.

The scrubber visits the words of both memories in turn, ``N/8`` words of
each of the 8 banks of the even memory, then of the odd memory. A visit
reads the word in a cycle without a query read and without a hit write to
the same word, once the scrub address has stood for a cycle. It checks the
four entries two cycles later, and clears the stale ones by writing their
valid bits to zero in the next cycle in which no hit for that memory is
pending, no query is taken and the next query read is not of that word.
An entry for which a hit was pending at the read or arrived since keeps
its new value, because its clear is dropped. This closes the race in which
a clear erased a hit written between the read and the write.

A visit reaches its clear 3 cycles after its read. The clear is decided a
cycle ahead and waits while a hit for its memory is pending (up to 3
cycles a hit, and hits come at least 4 cycles apart), while a query is
taken and while the next query read is of its word. A pending hit, a query
taken, its second read and the next hit's pending cycles can follow each
other, so the clear waits at most 7 cycles. The next read waits 2 cycles
for the scrub address to reach the read address register, then finds a
cycle without a query read within 6 cycles, plus 6 more when a hit write
to the same word takes that cycle. A visit therefore takes at most 24
cycles with queries in every slot, and a pass over ``2N`` words at most
``48N`` cycles (154 us for ``N = 384``). The longest pass seen in the
testbench for ``N = 384`` was 5,533 cycles, and the testbench fails on a
pass longer than ``48N``.

Every entry is cleared long before its window number comes round:

* A hit of window ``E`` sets ``now = E``. From then on ``now`` moves forward
  by at least one window every 64 cycles, and by hits at the rate of the
  hit times.
* ``now`` reaches the quarter ``E[12:11] + 2`` at most 4096 windows later,
  which takes at most 4096 x 64 cycles = 2.18 ms. It stays in that quarter
  for 2048 windows, at least 1.05 ms, which covers more than six passes.
* The entry is therefore cleared at most 2.34 ms after it was written. A
  query can match it again only once ``T`` is 8191 windows past ``E``, at
  least 4.19 ms after window ``E`` began. The margin is 1.85 ms.
* A fresh entry is stale only 2049 windows (1.05 ms) after it was written
  at the earliest, far past its useful life of 16 windows.

This holds for a sender that keeps to hit-time order. ``now`` follows every
hit, so a hit that is more than a quarter of the count (2048 windows) older
than the hits before it can pull ``now`` back and get fresh entries
cleared early. A jump forward by more than 2048 windows can skip the stale
quarter of entries written just before it. A conforming stream jumps that
far only after a pause of about 50 ms, in which ``now`` has stepped through
every quarter and the scrubber has cleared everything.

Datapath reset and clear pass
-----------------------------

While ``rst`` is high the unit takes no hit and no query, ``answer_valid``
is low, every query in flight is dropped, and ``clearing`` is high. The
counters and both sticky flags are zero and ``now`` is 0. ``MD`` and the
memory contents are kept.

In the first cycle with ``rst`` low the clear pass starts. It writes every
used word of both memories with all entries invalid, one word of each
memory a cycle, so it takes ``N`` cycles, and ``clearing`` is high until
then (low from cycle ``N`` after the release). During the pass:

* hits are dropped and not counted, so a superlayer's unclean counter must
  be held while ``clearing`` is high;
* queries are taken and answered at the usual time with ``answer_found``
  low, including a query in the first cycle after the reset;
* the sweep clears every duplicate field, since the pass is longer than
  the 16 rows;
* the scrubber waits.

A hit or query in the first cycle with ``clearing`` low is handled as
usual.

Meeting points
--------------

====================================  =============================================
Requests                              Outcome
====================================  =============================================
Hit write and query read, same word   The write waits one cycle, the query sees the
                                      old word
Hit write and a query taken           The write waits one cycle, whatever its word
Hit write and scrubber read, same     The scrubber waits for the next free cycle
word
Hit written after the scrubber's      The clear of that entry is dropped, the hit
read, same entry                      stays
Hit write and scrubber clear, same    The hit goes first, the clear waits
memory
Scrubber clear and query read, same   The clear waits one cycle
word
Scrubber clear and a query taken      The clear waits one cycle
Clear pass and query reads            The query answers "not found"
Copy word and query                   A copy word up to cycle ``q - 2`` is used
Hit or query less than 4 or 6 cycles  Dropped, sticky flag set
after the last one
====================================  =============================================

Registers
---------

The unit uses no configuration word. The quadrant comes from the card
block, so 0x0400 to 0x041C are plain read-write words without effect.
``zt_core`` places every status port of the nine units in the block:

==============  ======  ==================================================
Address         Access  Content
==============  ======  ==================================================
0x0480 + 4s     RO      [31:16] duplicates, [15:0] writes of superlayer s
0x04A4          RO      [15:0] out-of-half hits of superlayer 0, [31:16]
                        of superlayer 1
0x04A8          RO      The same for superlayers 2 and 3
0x04AC          RO      The same for superlayers 4 and 5
0x04B0          RO      The same for superlayers 6 and 7
0x04B4          RO      [15:0] out-of-half hits of superlayer 8
0x04B8          RO      [8:0] ``clearing`` of each superlayer
0x04BC          RO      [8:0] ``status_query_early``, [24:16]
                        ``status_hit_early`` of each superlayer
==============  ======  ==================================================

The counters and flags clear on the datapath reset. ``clearing`` follows
the reset without a flop inside the unit, so ``zt_core`` registers it
before the status word select, and ``0x04B8`` reads it one cycle late.

Timing and resources
--------------------

Each superlayer was placed alone, with a register at every port, out of
context at 160 MHz with the static placer, by
``SUPERLAYER=s SEED=1 tests/unit/hitmem/ooc.sh`` at commit df4b414 (hit
memory closure record). LUT sites are nextpnr's ``TRELLIS_COMB`` count,
and the flip-flops include the port registers of the run's top level.

=====================  =====================  ======================
Figure                 Result                 Budget
=====================  =====================  ======================
Fmax, worst of nine    165.86 MHz (sl 3)      160 MHz
Fmax, best of nine     180.80 MHz (sl 1)
LUT4 sites, one        1,189 (sl 2) to 1,296  900
                       (sl 7)
LUT4 sites, nine       11,241                 8,100
Flip-flops, nine       7,677
EBR, nine              36                     36
=====================  =====================  ======================

Every block RAM pin is driven from a flop, apart from the byte enables,
which are one AND of the registered write enable and lane mask. Registering
the ports cost 745 sites for nine against the 10,496 of commit da56a68.

The LUT budget is not met (see Open points). The search takes 10 cycles
against the 8 that the architecture's latency table gives it. The latency
table of the sizes chapter takes the two extra cycles in the preprocessor's
27, and the card's 114 cycles stay 5 below the limit.

Verification
------------

``tests/unit/hitmem/run.sh`` lints the unit, runs ``tb_hit_memory`` in
Verilator for superlayers 8, 0, 5 and 2 in quadrants 1, 0, 3 and 2, and
runs a four-state smoke run with short phases in Icarus. The testbench
holds a cycle model of the rules in this chapter and checks every answer,
its cycle, ``clearing`` in every cycle and the counters at quiet points.
It drives hits at the full rate of one every 4 cycles with background
across windows, segments and the out-of-half range, duplicates, queries in
the four slots of each 24-cycle window and at random spacing, queries
aimed at hits taken just before and after them, the window number wrap, a
datapath reset in mid-traffic with a query in the first cycle after it,
a hit and a query in the first cycle after the clear pass,
early hits and queries, an aging run with hits and one without hits that
must not alias entries of the previous turn of the count, and hits aimed
at the lanes the scrubber has just read. It fails when any of these cases
did not come up. Planted faults (dropping the race guard, removing the
write wait, reversing the tie rule, disabling the stale check, freezing the
duplicate generation) each made it fail, as the out-of-context run record
notes.

Open points
-----------

* The LUT count is 11,241 for nine against 8,100, and 1,294 against 900
  for superlayer 8. Before the ports were registered it was 10,496 and
  1,170, and synthesis of copies without one
  part each gave its share: about 220 for the duplicate fields, about 150
  for the scrubber with its window count, and about 430 for the search with
  its 8 lower-bound and 10 minimum comparators. Every part is needed for a
  rule of this chapter, so we found no cut that keeps them.
* The duplicate count relies on hit-time order, and the scrubber's window
  count relies on it as stated above.
* The latency of 10 cycles is 2 above the architecture's budget line.
* Of the 852 flip-flops of superlayer 8 out of context (d5409ef), 200
  are the port registers of the run's top level and 652 are the unit's
  own, counted by ``tests/unit/engine/ff_groups.py``. The largest group in
  the unit is the fabric copy of the block RAM read data (132 after
  synthesis removes unused bits), which the DP16KD output register could
  replace as it does in the engine. Yosys maps each memory to DP16KD in
  the 36-bit mode, and we have not established which port's ``REGMODE``
  and ``OCE`` act on the read data in that mode, so the register stays in
  the fabric. The candidate bounds are staged three times (``prep_*``,
  ``eval_*``, ``out_*``) because queries 6 cycles apart overlap in the
  search, and each copy is read while the next query loads the one before.
