Link frames and records
=======================

Every link of the card is a set of LVDS lanes at 480 Mb/s. The receiver
deserializes each lane 1:4 on the 240 MHz edge clock, so a lane delivers
4 bits in every 120 MHz ``core`` cycle. A link word is striped across the
lanes of its link, 16 bits a lane, and takes 4 ``core`` cycles. Bits go
out most significant first. Lane 0 always carries the most significant
16 bits of a word.

===========  =====  ============  ==============================
Link         Lanes  Word          Lane k carries word bits
===========  =====  ============  ==============================
Superlayer   2      32 bit        ``[31-16k : 16-16k]``
2D finder    4      64 bit        ``[63-16k : 48-16k]``
Result       4      64 bit        ``[63-16k : 48-16k]``
Timing       1      96-bit frame  whole frame, bit 95 first
===========  =====  ============  ==============================

All links are mesochronous with the 60 MHz reference. Links run without
gaps, so a new frame starts right after the last bit of the previous one.

Sync field
----------

The first word of every frame is its header. On every lane the header
starts with the 12-bit sync field ``SYNC = 0xF62`` followed by a 4-bit
nibble that belongs to the frame. A lane finds its bit and word boundary
from the sync field alone, so the nibble may take any value. The timing
frame starts with the same 12 bits.

Superlayer link
---------------

A superlayer frame is 15 words (60 cycles, 500 ns): the header, 13 hit
slots and a CRC word.

====  ==========================================================
Word  Content
====  ==========================================================
0     Header. Lane 0 nibble: superlayer number 0 to 8. Lane 1
      nibble: frame sequence number modulo 16.
1-13  Hit slots, one hit report or an idle report each.
14    ``[31:0]`` CRC-32 over words 0 to 13.
====  ==========================================================

Hit report (32 bits):

=========  ========  =====================================================
Bits       Field     Meaning
=========  ========  =====================================================
[31:30]    type      ``01`` hit, ``00`` idle. ``10`` and ``11`` are treated
                     as idle and counted as format errors.
[29:21]    segment   Superlayer-local track-segment id, 0 to N-1, where N
                     is the superlayer's segment count.
[20:8]     window    512 ns window number, modulo 8192.
[7:0]      drift     Drift time in 2 ns ticks inside the window.
=========  ========  =====================================================

Idle reports are all zero apart from the type. The window number and
drift time together form the 21-bit hit time ``{window, drift}`` in 2 ns
ticks. The sender reports a segment at most once in each 512 ns window
and sends hits in the order of their hit time.
Hits of segments outside the card's half chamber are dropped on arrival
and counted.

Segment counts per superlayer, from the reference paper ("A z-Vertex
Trigger for Belle II", Section II-B):

==========  ===  ===  ===  ===  ===  ===  ===  ===  ===
Superlayer  0    1    2    3    4    5    6    7    8
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===
Type        A    U    A    V    A    U    A    V    A
N           160  160  192  224  256  288  320  352  384
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===

2D-finder link
--------------

A 2D frame is 6 words (24 cycles), exactly one 200 ns event window.

====  ==========================================================
Word  Content
====  ==========================================================
0     Header. The four lane nibbles, lane 0 first, form the
      16-bit event-window number.
1     Event-time word.
2-5   Track records for track slots 0 to 3.
====  ==========================================================

Event-time word:

=========  ===========  ===============================================
Bits       Field        Meaning
=========  ===========  ===============================================
[63]       valid        Event time present.
[62:42]    event time   21-bit time in 2 ns ticks, same base as the
                        hit time.
[41:0]     reserved     Zero.
=========  ===========  ===============================================

Track record:

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
[63]       present     A track occupies this slot.
[62:50]    omega       Signed curvature, ``omega * 2^-18`` per cm. A
                       positive value bends the track towards smaller
                       azimuth as the radius grows.
[49:37]    phi         Azimuth of the track at the origin,
                       ``phi * 2*pi / 8192``.
[36:33]    id          2D-finder track id, carried to the result.
[32:16]    reserved    Zero.
[15:0]     crc         Zero in slots 0 to 2. In slot 3: CRC-16 over all
                       other 368 bits of the frame.
=========  ==========  ==================================================

Timing link
-----------

A timing frame is 96 bits on one lane (24 cycles), one event window.

=========  ===============  =============================================
Bits       Field            Meaning
=========  ===============  =============================================
[95:84]    sync             ``0xF62``.
[83]       accept           The window named in ``accept window`` is
                            accepted by the first-level trigger.
[82]       counter reset    The experiment's event-window counter
                            restarts at 0 with the next window.
[81]       run start        Command.
[80]       run stop         Command.
[79]       datapath reset   Level. The datapath is held in reset for
                            every window whose frame has this bit set.
[78]       run active       The experiment's run state.
[77:62]    window           16-bit event-window number of this frame.
[61:46]    accept window    Window number that the accept refers to.
[45:8]     reserved         Zero.
[7:0]      crc              CRC-8 over bits [95:8].
=========  ===============  =============================================

Result link
-----------

The result link has four lanes and a forwarded clock. A result frame is
6 words (24 cycles). It leaves a constant number of cycles after the 2D
frame of the same window, so track slot k of a 2D frame returns as result
word k of the matching result frame.

====  ==========================================================
Word  Content
====  ==========================================================
0     Header. The four lane nibbles form the 16-bit window number
      taken from the 2D frame.
1-4   Result words for track slots 0 to 3.
5     Trailer.
====  ==========================================================

Result word:

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
[63]       valid       z and theta may be used.
[62]       present     The 2D slot held a track.
[61:57]    sector      Sector 0 to 19, the sector table's entry when it
                       marks an unused bin (20 to 31), or 31 when the
                       track is out of the quadrant.
[56:41]    z           Signed, ``z * 2^-8`` cm.
[40:25]    theta       Unsigned, ``theta * pi / 65536`` rad.
[24:16]    flags       Reasons for a cleared valid bit, see below.
[15:7]     hit mask    Bit s set when superlayer s gave a hit.
[6:3]      id          2D-finder track id.
[2:0]      reserved    Zero.
=========  ==========  ==================================================

Flags, bit 16 first: unclean superlayer link, 2D CRC failed, 2D frame
outside its slot, weights not ready or a commit pending, datapath in
reset, timing link not locked or window mismatch, track outside the
card's quadrant, event time missing, reserved. A slot without a track
has ``present`` and ``valid`` clear and all other fields zero.

For a result word whose valid bit is clear, ``z``, ``theta`` and the hit
mask are not specified and must not be compared.

Trailer:

=========  ==============  ============================================
Bits       Field           Meaning
=========  ==============  ============================================
[63:32]    event word      Reserved for the event-level vertex word,
                           zero until it is built.
[31:16]    status          Bit 31: datapath in reset. Bit 30: timing
                           locked. Bit 29: weights ready. Bits [28:20]:
                           superlayer link clean, one bit a link.
                           Bit 19: 2D link locked. Bits [18:16]: zero.
[15:0]     crc             CRC-16 over all other 368 bits of the frame.
=========  ==============  ============================================

The forwarded clock is the pattern ``1010`` in every 4-bit lane slot, a
240 MHz clock whose edges are aligned with the data transitions. A frame starts where the lane
bits of the header start.

CRCs
----

All CRCs are computed without reflection and without a final XOR. They
cover the frame's words in order, each word from its most significant bit
down to bit 0, whatever lane carries the bit. The timing frame is one
96-bit word.

=======  ============  ============  ===================================
CRC      Polynomial    Initial       Check value of ``"123456789"``
=======  ============  ============  ===================================
CRC-32   ``04C11DB7``  ``FFFFFFFF``  ``0376E6E7``
CRC-16   ``1021``      ``FFFF``      ``29B1``
CRC-8    ``07``        ``00``        ``F4``
=======  ============  ============  ===================================

Model files
-----------

The model writes and the testbench reads plain text files, one value a
line in hexadecimal without prefix.

========================  =====================================================
File                      Content
========================  =====================================================
``sl<s>.hex``             Superlayer link ``s``: one line a ``core`` cycle, two
                          hex digits, lane 0 high nibble. Line 0 is cycle 0.
``trk.hex``               2D link: one line a cycle, four digits, lane 0 first.
``tim.hex``               Timing link: one line a cycle, one digit.
``expect.hex``            One line a result frame, six 16-digit words,
                          separated by spaces, header first.
``weights.hex``           The shadow-store image, one 18-bit word a line
                          (five digits) in store order.
``case.json``             Seed, configuration and the cycle at which the 2D
                          frame of window 0 starts on the pins.
``expect_daq.txt``        Readout records, one block an accept, see below.
``expect_hist.txt``       1,280 lines, bin ``a`` on line ``a``: the least and
                          the largest count, two 8-digit values.
``shadow_weights.hex``    Second store image for a load during a run, as
                          ``weights.hex``.
``expect_crc.txt``        The 20 set CRCs and the table CRC that the card
                          publishes after the commit of the shadow image, 8
                          digits a line.
``flash.hex``             Fallback image bytes from ``FLASH_IMAGE_ADDR``, two
                          digits a line.
========================  =====================================================

A block of ``expect_daq.txt`` starts with the line
``accept INDEX TIMING_WINDOW WINDOW NUMBER CYCLE OUTCOMES``: the index of
the accept, the case window whose timing frame carries it, the case window
that it names, that window's number (4 digits), the cycle at which the
timing frame starts on the pins (decimal) and the comma-separated list of
outcomes the card may give. A line ``header OUTCOME WORD MASK`` follows
for every outcome that sends a header (``full``, ``overflow`` and ``na``),
and after the ``full`` header 61 lines ``body WORD MASK``. Every word and
mask is 8 digits, and a received word ``r`` matches when
``r & MASK == WORD``. The records arrive in the order of the blocks, and an
outcome of ``lost`` or ``absent`` sends no record.
