Bit-exact model and test cases
==============================

The model is a Python package (``model/ztrig``, NumPy only) that computes
every integer of the track arithmetic chapter exactly as the card does. It
also holds our own helix-and-chamber generator, the superlayer senders, the
float networks and their training, and the writer that turns a case file
into link streams and expected result frames for the top-level testbench.
Every command runs from the repository root with ``PYTHONPATH=model``.

====================================================  =========================================
Command                                               Result
====================================================  =========================================
``python3 -m ztrig.write CASE.json OUTDIR``           Link streams, expected frames and classes
``python3 -m ztrig.train --out FILE``                 Trained shadow-store image of all 20 sets
``python3 -m ztrig.evaluate``                         Resolution and link-loss figures
``python3 -m ztrig.store --random SEED --out FILE``   Untrained image with in-range weights
``python3 -m ztrig.store --perturb SEED --source F``  Copy of image ``F`` with every network
                                                      weight moved by a few units (``--out FILE``
                                                      as above, ``--corrupt-word K`` flips bit 0
                                                      of word ``K`` after the CRCs, ``--only-set
                                                      N`` moves the weights of set ``N`` alone)
``python3 -m unittest discover -s tests/unit/model``  Unit tests, about 20 s
====================================================  =========================================

The unit tests include an independent receiver. It decodes the written
lane streams with the frame decoders, keeps its own time-banked hit memory
written at each frame end, runs every 2D track at its frame start and
compares the result with every slot of class ``E``. The card writes a hit
up to 57 cycles after its frame end, and the 48-cycle rule under
Hit-to-track delay keeps that difference out of the ``E`` tracks.

Generator
---------

Geometry
~~~~~~~~

The chamber is nine cylindrical superlayers in a 1.5 T solenoid field.
Each superlayer is reduced to the layer of its priority wires. Segment
``g`` of superlayer ``s`` has its priority wire at azimuth
``(g + 0.5) * 2*pi / N[s]`` in the plane ``z = 0``. A stereo wire turns by
``z * tan(alpha) / R`` as it runs along z. The chamber has no end plates in
the model, so every track crosses all nine superlayers.

==========  ====  ====  ==========  ==========  ==========  =========  =======
Superlayer  Type  N     Radius      Stereo      Cell width  ``MD[s]``  ``K[s]``
==========  ====  ====  ==========  ==========  ==========  =========  =======
0           A     160   19.8 cm     0           0.78 cm     70         4034
1           U     160   30.7 cm     +45.4 mrad  1.21 cm     84         6254
2           A     192   41.9 cm     0           1.37 cm     94         10243
3           V     224   53.4 cm     -55.3 mrad  1.50 cm     102        15230
4           A     256   64.7 cm     0           1.59 cm     108        21089
5           U     288   75.9 cm     +64.3 mrad  1.66 cm     112        27832
6           A     320   87.2 cm     0           1.71 cm     116        35528
7           V     352   98.4 cm     -74.0 mrad  1.76 cm     118        44101
8           A     384   109.2 cm    0           1.79 cm     120        53390
==========  ====  ====  ==========  ==========  ==========  =========  =======

The segment counts are those of the reference paper ("A z-Vertex Trigger
for Belle II", Section II-B), 2336 in all, and the radii lie between the
chamber's inner radius of about 16 cm and its outer radius of about
113 cm. The maximum drift ``MD[s]`` is half a cell at the drift velocity
plus 8 ticks for the event-time jitter, and at least 70 ticks so that the
drift scale ``S[s] = round(2^23 / MD[s])`` fits 17 bits. ``K[s]`` follows
the crossing formula of the track arithmetic chapter from the radius in
the table.

Tracks
~~~~~~

A track starts at the beam line (no transverse displacement) with

* ``1/pT`` uniform between 1/5 and 1/0.3 per GeV, either charge, so the
  curvature bins are evenly filled,
* ``phi`` uniform in the card's quadrant,
* ``theta`` uniform between 35 and 123 degrees,
* ``z`` uniform between -50 and 50 cm.

At radius ``R`` a track of curvature ``omega`` (1/cm, ``0.0045/pT`` for
unit charge) has turned by ``psi = asin(omega * R / 2)``, crosses at azimuth
``phi - psi`` and at ``z + (2*psi/omega) * cot(theta)``. The crossed segment
is the one whose priority wire lies nearest in azimuth at that z. The drift
distance is the azimuthal distance to that wire times ``R * cos(psi)``,
smeared by 100 um. The segment on the near side of the track also fires
with probability 0.2, with the distance to its own wire.

=======================================  ====================================
Parameter                                Value
=======================================  ====================================
Drift velocity                           40 um/ns
Hit efficiency per superlayer            0.95
Neighbouring segment                     0.2
Event time                               uniform in the 200 ns window
Event-time estimate jitter               3 ns RMS
2D-finder azimuth resolution             2 mrad
2D-finder curvature resolution           2% of the curvature
=======================================  ====================================

The 2D record carries the smeared azimuth and curvature, rounded to the
record's units. A window with tracks carries one event time for all of its
tracks, and its event-time word is valid. A window without tracks has an
invalid event-time word.

Time base
~~~~~~~~~

Cycle 0 of the stream files is time 0. A hit at time ``t`` (ns) has the
21-bit hit time ``floor(t / 2)`` in 2 ns ticks, so its 512 ns window number
is ``floor(t / 512)`` and its drift field ``floor(t / 2) mod 256``. The
event-time estimate uses the same base. Event window ``n`` covers 100
ticks, and the 2D frame of window ``n`` starts on the pins at
``trk_start_cycle + 24*n``. A case must stay shorter than the 21-bit hit
time (4.19 ms), and the writer refuses a longer one.

Background
~~~~~~~~~~

Background hits arrive at a constant rate on every superlayer link, spread
evenly over the segments of the card's half and over time.

============  ===========================  =================================
Setting       Rate on every link           Use
============  ===========================  =================================
``none``      0                            Tests of the model itself
``nominal``   2 M hits a second            Normal operation and training
``full``      26 M hits a second           Background alone fills every slot
============  ===========================  =================================

With ``full`` the background alone equals the link's 26 M hit slots a
second, so together with the track hits every slot of every frame is used
and the sender queue overflows.

Superlayer sender
~~~~~~~~~~~~~~~~~

Each link sends frames back to back, the first whole frame at its own
phase of 0 to 59 cycles (``sl_start_cycle`` in the resolved case), and the
frame sequence number counts from 0 at that frame. The sender applies the
rules of the link frames chapter in this order:

1. Hits outside the card's half chamber are not sent.
2. A segment is reported at most once in each 512 ns window. A later hit
   of the same segment in the same window is dropped.
3. A hit is ready in the first cycle after its hit time and joins a queue
   in hit-time order. A frame takes up to 13 hits from the head of the
   queue when it starts.
4. The queue holds 26 hits. A hit that becomes ready while it is full is
   lost and counted as an overflow.

A hit waits at most 59 cycles for the next frame start, and at most one
full frame goes ahead of it, so the CRC word of its frame has left the
pins at most 180 cycles after its hit time. The writer reports the
longest delay of a case in ``link_statistics``, and the full-load case
reaches 180.2 cycles (the hit time is rounded down to its tick).

Hit-to-track delay
~~~~~~~~~~~~~~~~~~

The 2D frame of window ``n`` starts on the pins 16 windows (384 cycles,
3.2 us) after the start of event window ``n``. A hit that can be a
candidate for a track of that window has a time of at most the event
window's end plus jitter plus ``MD[s]`` (54 cycles after the window's
start), and its frame ends at most 180 cycles later. Its frame has
therefore ended at least 150 cycles before the 2D frame starts. The
superlayer receiver writes the hit of slot ``k`` (1 to 13) 65 + 4k cycles
after the first nibble of its frame leaves the IDDRX2F (links chapter).
The frame is 60 cycles long, so the last hit is written 57 cycles after the
frame's last nibble, and every hit is in the hit memory at least 93 cycles
before the 2D frame starts. Both links pass the same input primitives, so
their delay cancels in this comparison. The writer checks this for every
candidate of every track and treats a track whose candidate's frame ended
later than 48 cycles before its 2D frame start as uncertain (class ``M``).
With that margin a hit is written at most 9 cycles after the 2D frame
starts, which is still before the 2D header is presented at phase 0 (13
cycles after the start on the card) and before the first query of the
track. The count is given as ``tracks_with_uncertain_hits`` in the
resolved case.

Two rules follow for the card:

* Every track that can use a hit has its 2D frame start at most
  324 cycles (13.5 windows) after that hit's frame ended on the pins,
  because a hit arrives at least 60 cycles after its own time. A
  superlayer link's unclean counter that covers 14 windows after a failed
  frame plus the card's own query latency therefore covers every track
  that the frame's hits could have reached.
* The hit memory keeps a hit for 16 windows of 512 ns (8.19 us). A hit of
  the same segment 16 windows later cannot arrive before 7.68 us after the
  event, while the last query of the track is made about 3.4 us after the
  event, so no candidate is overwritten before its query.

Case files
----------

A case is a JSON object in ``tests/cases``. Unknown fields are an error,
and omitted fields take the default below. Window numbers count the track
windows from 0. The warm-up windows before them are numbered from
``-warmup_windows`` to -1, and a window number in ``errors`` and
``host_actions`` names the 24 cycles in which the 2D frame of that window
is on the pins.

==========================  ===============  ==============================================
Field                       Default          Meaning
==========================  ===============  ==============================================
``seed``                    1                Seed of every random draw of the writer
``quadrant``                0                Card quadrant, 0 to 3
``warmup_windows``          3500             Windows with frames but no tracks, at least 32
``windows``                 100              Track windows after the warm-up
``tracks_per_window``       4                0 to 4, or ``"random"`` (uniform 0 to 4)
``background``              ``"nominal"``    ``"none"``, ``"nominal"`` or ``"full"``
``run_active_from_window``  0                Run-active bit set from this window on
``run_stop_window``         null             Window whose timing frame carries run stop
``accept_rate_khz``         30               Mean rate of accepts while the run is active
``link_phase``              see below        Lane phases, recorded for the testbench
``errors``                  ``[]``           Link faults in the streams
``host_actions``            ``[]``           Register actions of the testbench
``timing_datapath_reset``   ``[]``           Spans with the timing frame's reset bit set
``weights``                 ``weights.hex``  Store image, relative to the case file
``counter_reset_windows``   ``[]``           Windows whose timing frame carries the
                                             counter-reset command
``accepts``                 null             Explicit accepts, in place of
                                             ``accept_rate_khz``
``histogram``               null             ``z_low`` and ``width_log2`` of the z
                                             histograms (-16384 and 9 when null)
``shadow_weights``          null             Store image that ``load_shadow`` writes
``flash``                   null             ``"good"`` or ``"bad_crc"``, the fallback
                                             image in the configuration flash
``track_windows``           null             Tracks only in windows 0 to this value minus
                                             one, all windows when null
==========================  ===============  ==============================================

The last six fields came after the first cases. The resolved case lists
them only when they differ from their default, so that the older cases keep
writing the same ``case.json``.

``accepts`` is a list in window order with at most one accept a window. An
entry is either a window ``w``, whose timing frame then names window
``w - 12``, or an object with ``window`` and ``names``, the case window that
the accept names (it may lie in the warm-up or ahead). Explicit accepts are
sent whatever the run state.

``link_phase`` holds ``seed``, ``max_skew_bits`` and ``drift_ppm``. The
model only copies it to the resolved case. The testbench applies it.

The warm-up must cover lock and the weight load. A lane scan steps through
128 taps at one frame header a tap, so a superlayer lane needs about 135
frames of 60 cycles (340 windows) and the timing and 2D lanes about 135
windows. The testbench host loads all 13,522 shadow words over Ethernet,
through the PHY model on the card's pins, with two requests of 182 shadow
writes in flight. At cecf6fd it had written them by 2,038 us (6.68 M words
a second), and the copy, 569 windows, had ended at 2,156 us (Ethernet
testbench record). The cases of the short and long sets therefore use
11,200 warm-up windows, which puts window 0 at 2,241 us and leaves about
85 us of margin. The schema default of 3,500 windows dates from the forced
register port, which wrote a word every two ``ctrl`` cycles, and six case
files in no set (``smoke``, ``fullload``, ``tb_flash``,
``tb_flash_bad_crc``, ``tb_weight_corrupt`` and ``tb_weight_switch``)
still carry it.

Errors:

+----------------+--------------------------+------------------------------------------------------+
| Kind           | Fields                   | Effect in the streams                                |
+================+==========================+======================================================+
| ``crc``        | ``link``, ``window``     | For ``sl0`` to ``sl8``, bit 0 of the CRC word of the |
|                |                          | first frame that starts in or after the window is    |
|                |                          | inverted. For ``trk`` and ``tim``, bit 0 of the CRC  |
|                |                          | of that window's frame is inverted.                  |
+----------------+--------------------------+------------------------------------------------------+
| ``link_down``  | ``link``,                | Random nibbles on every lane of the link from the    |
|                | ``from_window``,         | first cycle of ``from_window`` up to the first cycle |
|                | ``to_window``            | of ``to_window``. ``from_window`` may lie in the     |
|                |                          | warm-up.                                             |
+----------------+--------------------------+------------------------------------------------------+
| ``late_2d``    | ``window``, ``cycles``   | The 2D frame of the window is moved by ``cycles``    |
|                |                          | (-23 to 23, not 0). The cycles it leaves are zero,   |
|                |                          | and it overwrites the start of the next frame (or    |
|                |                          | the end of the previous one).                        |
+----------------+--------------------------+------------------------------------------------------+

A timing CRC error on a frame that carries run start or run stop is
refused, because the model does not follow a lost run command.

Host actions, each done by the testbench at the first cycle of its window
(``cycle`` in the resolved case):

============================  ===========  =================================================
Action                        Fields       Meaning
============================  ===========  =================================================
``datapath_reset``            ``windows``  Datapath reset register bit for that many windows
``link_reset``                ``windows``  Link reset register bit for that many windows
``arm_commit``                             Write 1 to the commit register
``disarm_commit``                          Write 2 to the commit register
``shadow_write_expect_busy``               One shadow write, whose reply must be busy
``load_shadow``                            Write every word of ``shadow_weights`` to the
                                           shadow store, then 0 to the shadow address
============================  ===========  =================================================

``timing_datapath_reset`` is a list of ``from_window`` and ``to_window``
spans. The timing frames of windows ``from_window`` to ``to_window - 1``
have their datapath-reset bit set.

Timing frames
~~~~~~~~~~~~~

The timing frame of window ``n`` starts in the same cycle as the 2D frame
of that window and carries ``n`` modulo 65536 as its window number, as does
the 2D header. Run start is sent in ``run_active_from_window`` when that
lies after the first warm-up window, run stop in ``run_stop_window``. While
the run is active, a frame carries an accept with probability
``accept_rate_khz * 200 ns``, naming the window 12 windows earlier.

Counter reset
~~~~~~~~~~~~~

The window numbers in the 2D headers and the timing frames are the
experiment's counter. It runs on from ``-warmup_windows`` modulo 65536, and
after a timing frame that carries the counter-reset command the next window
is 0 on both links. An accept names its window by the number that window
carried, so an accept sent after a reset can name a window from before it.

The card numbers every result frame with the window number of its track
slots, which is the 2D header's number when the frame passes and the
previous number plus one when it fails. The expected headers follow the
same rule, so a 2D frame that fails right after a reset carries the old
count plus one, and the next good frame 1. For example, with a reset at
window 50 and a 2D CRC error at 51, the headers of windows 50 to 52 read 50,
51 and 1. A reset is refused where failed 2D frames are numbered for an
unknown time, that is from one window before a 2D link-down span or a link
reset to the end of its 2D relock (320 windows).

A counter reset needs no class of its own. The timing check of each track
compares the timing frame's number with the 2D header's, and both restart
together, so the tracks after a reset stay ``E``. Only the grid follows the
command itself. When its frame is lost, because the timing lane is unlocked
or the frame fails its CRC, we expect this from the card:

* the results are numbered from the 2D headers, so they restart at 0 as in
  a case without the loss;
* the tracks of the outage are flagged by the rules of the timing-link row
  of the span table, and after the relock they are valid again, because
  the two links agree on the new numbers;
* the grid keeps its old count, since only a link reset reloads it, so
  every later timing frame is counted as a window error (``0x0290``, bits
  [15:0]) until the next link reset. Nothing else in the card reads the
  grid's number.

The resolved case lists each command with ``lost`` set when its frame
never passes. The status word is not checked by the model files.

Output folder
~~~~~~~~~~~~~

The files follow the model files table of the link frames chapter. Every
stream file has ``cycles`` lines. ``expect.hex`` and ``expect_class.txt``
have one line for each track window 0 to ``windows - 1``. The streams run
on for 8 more windows without tracks so that the last result frames can
leave.

The resolved ``case.json`` holds every field of the case with its
defaults, and:

==============================  =====================================================
Field                           Meaning
==============================  =====================================================
``trk_start_cycle``             First cycle of the 2D frame of window 0
``tim_start_cycle``             First cycle of the timing frame of window 0
``sl_start_cycle``              First cycle of the first whole frame of each link
``cycles``, ``end_cycle``       Lines in every stream file
``first_window_number``         Header window number of the first warm-up frame
``expect_windows``              Lines of ``expect.hex``
``host_actions``                As in the case, each with its ``cycle``
``hit_to_track_windows``        16
``class_counts``                Slots of each class
``class_spans``                 The spans of the rules below, with their reasons
``link_statistics``             Hits generated, sent, dropped and lost per cause
``tracks_with_uncertain_hits``  Tracks made ``M`` by a candidate hit that may be lost
==============================  =====================================================

The trailer of an expected frame carries the model's estimate of the status
bits and a correct CRC. The status bits are not compared.

Every case also writes ``expect_daq.txt`` and ``expect_hist.txt``, and some
cases write more:

========================  ==============================  ========================================
File                      Written when                    Content
========================  ==============================  ========================================
``expect_daq.txt``        always                          Readout record of every accept
``expect_hist.txt``       always                          Least and largest count of every bin
``shadow_weights.hex``    ``shadow_weights`` is set       The image that ``load_shadow`` writes
``expect_crc.txt``        ``shadow_weights`` is set       The 21 CRCs that the card publishes
                                                          after the commit of the shadow image
``flash.hex``             ``flash`` is set                The fallback image, one byte a line
========================  ==============================  ========================================

Fields of the resolved case that only some cases have:

==============================  =====================================================
Field                           Meaning
==============================  =====================================================
``counter_resets``              Each command with ``window`` and ``lost``
``histogram``                   The histogram range, when the case sets it
``shadow_from_window``          First window whose tracks use the shadow image
``shadow_crc_mismatch``         Sets whose published CRC differs from the CRC
                                recorded with the shadow image
``flash_result``                Fallback result of the flash status word (1 or 4)
==============================  =====================================================

Readout records
---------------

The DAQ chapter fixes the ring's whole schedule, so the model runs the
record builder cycle by cycle on the windows and accepts of the case: the
8-entry queue, the slot check against the takeovers and the four-window
history, the copy of 71 cycles or the bare header of 6, and the room of the
1,024-word buffer. The cycles count from phase 0 of the grid window that
presents a 2D frame, so an accept in the timing frame of window ``m`` is at
phase 19 of the grid window ``m + 1``.

Only the drain of the buffer depends on the Ethernet side. We run the
builder twice, once with a reader that takes one word a cycle (the fastest
drain) and once with the slowest drain we allow, in which every datagram
waits behind two register replies of full length (2 x 12.3 us) and then
takes its line time (319 byte times for a full record, 85 for a header).
The testbench must therefore keep at most two register requests in flight
while records are read. When the two runs agree on every accept, so does
every drain in between, because the room only grows with a faster drain.
From the first accept on which they disagree, everything behind it is
uncertain until both runs have emptied their queue and their buffer. An
accept whose outcome is uncertain lists every outcome it may have.

============  ===============================================================
Outcome       What the card sends
============  ===============================================================
``full``      Header and 61 body words
``overflow``  A bare header with the overflow flag
``na``        A bare header with the not-available flag
``lost``      Nothing. The queue was full, and the header of the next accept
              taken has bit 13 set
``absent``    Nothing. The timing frame never passed (CRC error or link down)
============  ===============================================================

For example, the burst of ``tb_daq_burst`` sends one accept a window for 24
windows. Accept ``i`` of a burst finds ``i - (floor((24i - 5) / 70) + 1)``
entries queued, so the 13th and later ones may be lost, and after 16 full
records the slowest drain has no room for a body. The file lists the first
16 accepts as ``full``, the lost ones as ``lost``, and the others as
``full,overflow,lost``.

Accepts near the start-up (the first 800 warm-up windows), a datapath or
link reset, a timing datapath reset, a 2D or timing link-down span and its
relock list every outcome, and their bodies are not compared. A record
carries the contents of the window that owns the slot at its check. After a
counter reset a newer window can own the slot under the same number, and
the record of an old window then holds the new window's contents. This is
the card's behaviour, not a choice of the model.

In a full record the 2D words are always compared for a window whose frame
was sent whole, including a frame with a CRC error. The result word and the
18 inputs of a slot are compared in full for an ``E`` slot. An empty slot's
result word must be zero unless an ``all`` span covers the window, and its
inputs are not compared. Of a flagged or uncertain track only ``present``
and the id are compared, and the valid bit when the track is ``F`` for
being outside the quadrant. The frame flags (header bits 12 to 10) are
compared only for a window that no span covers.

z histograms
------------

``expect_hist.txt`` holds the 1,280 bins in the order of the histogram
window (``64 * sector + bin``, register ``0x4000 + 4a``), one line a bin with
two hexadecimal counts. The first counts the ``E`` tracks, which leave
valid in every run, and the second adds the ``M`` tracks, which may. A card
count must lie between the two. The bin of a track is the DAQ chapter's,
``(z - z_low) >>> width_log2`` clamped to 0 and 63. The testbench must set
``0x0504`` to the case's range and clear the bins (``0x0500`` to 1 and
then 0) before window 0. The testbench ends two windows after the last
expected result frame, so a case whose host reads the bins after the run
sets ``track_windows`` and leaves its last windows without tracks.

Shadow weights
--------------

A case with ``shadow_weights`` has one ``load_shadow`` action and an
``arm_commit`` after it. The testbench writes the sets in which the shadow
image differs from the case's image, each behind its expected CRC and from
its first word, while tracks flow, and must finish before the arm, because
the arm locks the store. The commit fires at the arm when the run is
stopped, otherwise at the run stop, and the windows from the fire plus 4 on
use the shadow image (``shadow_from_window``). Earlier windows, including
the ``M`` tracks just before the fire, use the case's own image. The
classes are those of the commit rows of the span table.

A whole image takes about 2 ms (10,000 windows) through Ethernet, and
together with the bring-up load it does not fit in the 21-bit hit time, so
the committed cases load one set. ``tests/cases/weights_set3.hex`` is the
trained image with set 3 perturbed (``--perturb 2 --only-set 3``). Set 3 is
the sector that the most tracks use, and its 672 words take about 115 us.
``tb_weight_switch`` arms at window 700 and stops the run at 1,100.
``weights_shadow.hex`` perturbs every set in the same way.

``weights_set3_corrupt.hex`` and ``weights_shadow_corrupt.hex`` are the two
images with bit 0 of word 2,021 (a hidden weight of set 3) flipped after
their CRCs were recorded in their JSON files. A host that writes the
recorded CRC as the expected one has the corrupt set refused at the arm
(control chapter, Set check), so a case names the good image in
``shadow_weights`` and the corrupt set stays a matter of the host, as in
``tb_weight_corrupt``. With a corrupt image in ``shadow_weights`` the model
expects the card to run with it, as a host would get that wrote the
image's own CRCs, and ``shadow_crc_mismatch`` lists the sets whose
published CRC differs from the recorded one (set 3 only).

Fallback image
--------------

With ``flash`` set the writer places the control chapter's fallback image
of the case's store in ``flash.hex``, 40,578 bytes from
``FLASH_IMAGE_ADDR``, one byte a line in hexadecimal. With ``bad_crc`` the
last byte of the image CRC has bit 0 flipped. The testbench loads the file
into its SPI flash model and writes no weights itself. A good image loads
in about 16 ms and ends with result 1, and the commit then fires once the
grid is numbered and the run is stopped. The streams cannot wait that long
inside the 21-bit hit time, so the testbench must start them after the load
has ended (flash status ``0x0780`` bits [7:4] read 1). A bad image ends
with result 4 and no commit, and every track of the case is ``F`` with the
weights flag.

Expected classes
----------------

Each result slot gets one class:

======  ===========================================================
Class   Check
======  ===========================================================
``E``   The result word must match the model's word bit for bit.
``F``   The valid bit must be clear. The other fields are free.
``M``   Either the valid bit is clear, or the word is exactly the
        model's word.
``-``   No track: present and valid clear, word zero.
======  ===========================================================

The header window number of every expected frame must match. For ``M``
slots, ``expect.hex`` holds the word that a clean card computes. For ``F``
slots it holds the model's word with the valid bit clear and the flag of
the rule that applies.

A track is ``E`` only when no rule below covers its window and every hit
that could be its candidate certainly reached the hit memory. A candidate
is uncertain when it arrived in a frame that fails its CRC or during a
link-down span and the following relock, when a datapath or link reset
cleared it, or when its frame ended later than 48 cycles before the
track's 2D frame. Such a track is ``M`` unless a rule makes it ``F``. A track
outside the quadrant, or on a sector-table entry of 31, is ``F``.

The spans below are in windows of the 2D frame, both ends included, and
are cut to the track windows. ``L`` is the unclean counter's load, 48
windows (the reset value in the links chapter).

+----------------------------+----------------------------+--------------------------------+--------+
| Event at window ``w``      | ``F``                      | ``M``                          | Slots  |
+============================+============================+================================+========+
| Superlayer CRC error,      | ``we + 1`` to ``we + L -   | ``we - 4`` to ``we + L + 4``   | tracks |
| failed frame ends in       | 3``                        |                                |        |
| ``we``                     |                            |                                |        |
+----------------------------+----------------------------+--------------------------------+--------+
| 2D CRC error               | ``w``                      | ``w``                          | all    |
+----------------------------+----------------------------+--------------------------------+--------+
| Timing CRC error           | ``w``                      | ``w - 1`` to ``w + 1``         | tracks |
+----------------------------+----------------------------+--------------------------------+--------+
| Superlayer link down from  | ``a + 2`` to ``b - 1``     | ``a - 4`` to ``b + 800 + L +   | tracks |
| ``a`` to ``b``             |                            | 4``                            |        |
+----------------------------+----------------------------+--------------------------------+--------+
| 2D link down               | ``a + 1`` to ``b - 1``     | ``a - 1`` to ``b + 320``       | all    |
+----------------------------+----------------------------+--------------------------------+--------+
| Timing link down           | ``a + 2`` to ``b - 1``     | ``a - 1`` to ``b + 320``       | tracks |
+----------------------------+----------------------------+--------------------------------+--------+
| 2D frame moved by ``c``    | ``w`` and ``w + 1`` (``w - | the same windows               | all    |
| cycles                     | 1`` when ``c`` is          |                                |        |
|                            | negative)                  |                                |        |
+----------------------------+----------------------------+--------------------------------+--------+
| Datapath reset for ``k``   | ``w + 2`` to ``w + k + L + | ``w - 5`` to ``w + k + 7``     | tracks |
| windows                    | 5``                        | (all slots), ``w`` to ``w + k  |        |
|                            |                            | + L + 24``                     |        |
+----------------------------+----------------------------+--------------------------------+--------+
| Link reset for ``k``       | ``w + 3`` to ``s + 567``,  | ``w - 5`` to ``w + k + 320``   | tracks |
| windows, first stopped     | or to the end when the run | (all slots), ``s + 568`` to    |        |
| window ``s`` from ``w +    | never stops                | the end                        |        |
| k`` on                     |                            |                                |        |
+----------------------------+----------------------------+--------------------------------+--------+
| Commit fires at ``f``      | ``f + 4`` to ``f + 567``   | ``f - 1`` to ``f + 3``, ``f +  | tracks |
|                            |                            | 568`` to ``f + 574``           |        |
+----------------------------+----------------------------+--------------------------------+--------+
| Disarm within 2 windows of |                            | ``f - 1`` to the end           | tracks |
| ``f``                      |                            |                                |        |
+----------------------------+----------------------------+--------------------------------+--------+
| Timing datapath reset from | ``a + 1`` to ``b + L + 5`` | ``a - 5`` to ``b + 5`` (all    | tracks |
| ``a`` to ``b``             |                            | slots), ``a`` to ``b + L +     |        |
|                            |                            | 24``                           |        |
+----------------------------+----------------------------+--------------------------------+--------+

A commit fires at ``f``, the window of the arm when the run is stopped
then, or else the run-stop window. An arm alone flags nothing, and a
commit that is disarmed before it fires, or that waits for a run stop that
never comes, leaves every track ``E``. A reset between the arm and the end
of the copy makes the rest of the case ``M``.

Every span comes from a rule of another chapter:

* Superlayer CRC error and link down: a failed frame reloads the unclean
  counter, a lane that loses lock holds it, and ``link_clean`` returns
  ``L`` windows after the next passed frame (links chapter). The model
  takes a track to sample ``link_clean`` between 30 and 104 cycles after
  its 2D frame starts on the pins, which sets the ends of the ``F`` span.
  A failure can therefore reach tracks of up to four windows before the
  one in which it starts, which sets the start of the ``M`` span. The card
  samples at 30 to 64 cycles (second integration record), inside that
  range. The classes keep the wider range because it only widens the
  ``M`` spans, and because four earlier windows cover every sampling cycle below 120, so the spans
  stay right whatever closure adds to the 114-cycle latency.
* 2D CRC error and a moved 2D frame: a frame that fails its CRC flags its
  own tracks, and two bad headers in a row do not lose lock (four do).
  The words of a broken frame are shown as they are, so its empty slots
  may carry garbage and are ``M``.
* Timing CRC error: ``trk_timing_ok`` needs the timing frame of the same
  window to pass, so that window's tracks are flagged.
* Datapath reset: tracks are flagged while the reset lasts, and the
  unclean counters stay loaded until the hit memory's clear pass (at most
  384 cycles) has ended and a frame has passed (links and hit memory
  chapters).
* Commit and link reset: the control and reset chapters.

The other figures are a relock of at most 800 windows for a superlayer
link and 320 for the 2D and timing links (the links chapter gives about
70 us and 30 us, 350 and 150 windows), 5 windows in flight between a 2D
frame and its result frame, 2 windows from a register write to ``core``,
17 windows to clear the hit memory, 4 windows from the arm or the
run-stop frame to the first flagged track, and 568.4 windows for the commit
(120 cycles of drain and 13,522 words, 13,642 cycles).

The commit schedule and the loss of the weights at a link reset come from
the control and reset chapters. After a link reset the testbench writes
the configuration again and arms a commit, and the store keeps its words.
The run state is unknown until the timing link has relocked, and an
unknown state counts as running, so the copy starts no earlier than the
first window ``s`` from the end of the reset in which the run is stopped,
and the weights stay not ready for at least the 568 windows of the copy
after it. In a run that never stops they stay not ready to the end of the
case. The frames sent during the reset and the 2D relock carry the window
numbers and flags that the result chapter gives, which is why the model
expects a frame for every window there and leaves all of their slots
``M``. The in-flight figure is the fixed latency of 114 cycles (4.75
windows, sizes chapter) rounded up.

Sectors and training
--------------------

The chamber of the model is symmetric in azimuth, so a network does not
gain from knowing which of the card's azimuth bins a track came from. The
default sector table therefore gives each of the 16 curvature bins
(``omega[12:9]``, 512 units or 0.00195 per cm wide) its own sector in every
azimuth bin. The four spare sets serve the lowest transverse momenta at the
edges of the card's half chamber, where a track curls out of the half before
it reaches the outer superlayers (in curvature bin 7 a quarter of the
tracks of the edge bin lose superlayer 8).

=============  ======================  ==============  ==========================
``omega_bin``  Curvature (units)       Charge, pT      Sector
=============  ======================  ==============  ==========================
0 to 7         ``512*b`` to            positive,       ``b``, except 16 for bin 7
               ``512*b + 511``         above 0.29 GeV  and 17 for bin 6 in
                                                       ``phi_bin`` 0
8 to 15        ``512*b - 8192`` to     negative,       ``b``, except 18 for bin 8
               ``512*b - 7681``        above 0.29 GeV  and 19 for bin 9 in
                                                       ``phi_bin`` 3
=============  ======================  ==============  ==========================

Here ``b`` is ``omega_bin``. A curvature bin spans the transverse momenta from ``1180/(512*(b+1))`` to
``1180/(512*b)`` GeV for bins 0 to 7 (bin 0 holds everything above
2.3 GeV, bin 3 runs from 0.58 to 0.77 GeV). Tracks of positive curvature
bend towards smaller azimuth, so they leave the half at ``phi_bin`` 0, and
tracks of negative curvature leave it at ``phi_bin`` 3.

No entry is 31. Every set has the same ranges: ``ZC = 0`` and
``ZH = 14080`` (55 cm), ``TC = 28763`` (79 degrees) and ``TH = 17622``
(48.4 degrees), the generated ranges with 10% headroom so that targets stay
clear of the tanh asymptotes. The drift default is ``DT = 65536`` (the
maximum drift, as in the reference paper, Section III-D) and the position
default ``DP = 0``. ``S[s]`` follows ``MD[s]`` in every set.

Each sector is trained on its own sample of single-track events with
nominal background around the crossings, drawn until 50,000 tracks select
that sector through their 2D record. The window offsets come first, from
the crossed segments of the training tracks: for each superlayer we take
the offset that keeps the most crossed segments inside the 16-segment
window, and among equal counts the one that centres them best. The float
network then learns z and theta, scaled into [-1, 1] by the set's ranges,
from the unquantized float inputs of the fastest hits in those windows.

Training uses iRPROP- (the method of the reference paper, Section III-B)
in full batch on the summed squared error, for 3,000 epochs, with step
sizes from 0.05 growing by 1.2 up to 1.0 and shrinking by 0.5 down to
``1e-7``. After every step each weight is clamped to the Q5.12 range
(at most 31.9998 in magnitude), and the result is quantized as the float
reference prescribes. Training, test and evaluation samples come from
three separate seed streams of the ``--seed`` value (default 1), so no
track appears in two of them. The sectors are trained in parallel
processes (``--jobs``), about 17 minutes on four cores.

The committed image ``tests/cases/weights.hex`` holds the trained sets
and says in ``weights.json`` which command wrote it.

Figures
-------

The figures below come from the run recorded in the model resolution run
record (``python3 -m ztrig.evaluate`` with the weights of commit
``45e378e``, written by ``python3 -m ztrig.train --out
tests/cases/weights.hex --jobs 4``). The evaluation tracks are 5,000
single-track events a sector from their own seed stream.

==============================  ===========  ===========
Figure                          Fixed point  Float
==============================  ===========  ===========
z RMS, all sectors              13.19 cm     13.18 cm
z RMS, worst sector (18)        13.74 cm     13.74 cm
theta RMS, all sectors          9.40 deg     9.40 deg
Fixed minus float z, RMS        0.138 cm
==============================  ===========  ===========

The fixed-point z RMS equals the float z RMS to three digits in every
sector, so the bar of at most 1.05 times the float figure is met.

The z resolution is set by the stereo geometry. One segment of a stereo
superlayer corresponds to 24 to 27 cm in z, and the position input is a
whole number of segments from a window centre that has dropped the
fraction of the crossing position. From the segment positions alone we
expect about 12.6 cm, and the drift time adds little because the network
does not know where the wire lies relative to the track and the fastest
hit does not tell on which side of its wire the track passed. The run
record gives the derivation and the probes behind it.

The evaluation also runs the writer's link simulation (2,000 windows) and
traces every fastest hit back to its source.

==========  =======  ============  =========  ===============  ===============
Background  Tracks   Track hits    Flagged    Tracks with a    z RMS, fixed
            a        lost          tracks     hit of another
            window                            track or
                                              background
==========  =======  ============  =========  ===============  ===============
nominal     1        1.8%          0.15%      36%              15.42 cm
nominal     4        7.5%          0.09%      90%              28.32 cm
full        1        17.7%         0.15%      94%              25.67 cm
full        4        47.1%         0.09%      98%              32.59 cm
==========  =======  ============  =========  ===============  ===============

The flagged tracks of an error-free run are those outside the quadrant.
At four tracks a window the other tracks of the event fall into the
16-segment windows and win the fastest-hit search in 13% to 39% of the
superlayers (most in the inner ones), and tracks of the next window in
another 6% to 15%. The tracks that keep all their own hits still reach
12.07 cm. This is a limit of the window width and the fastest-hit rule,
not of the training, and the run record lists it as a weakness.
