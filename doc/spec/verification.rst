Top-level verification
======================

The top-level testbench ``tb_card`` drives the card at its pins and checks
every result frame that leaves it against the bit-exact model. The model's
writer turns a case file into link streams and expected frames (see the
model chapter), ``tools/run_tb.py`` builds the testbench in Verilator and
runs it on each case, and the testbench prints a verdict. Nothing in the
testbench is taken from the RTL except the port names of ``zt_card`` and
its register port nets (``reg_req_*`` and ``reg_rsp_*``), through which the
testbench host reaches the card.

Running
-------

=================================================  ================================================
Command                                            Result
=================================================  ================================================
``python3 tools/run_tb.py tests/cases/X.json``     One case on the card, one verdict line
``python3 tools/run_tb.py --all-short``            The short set that CI runs (``make tb-short``)
``python3 tools/run_tb.py --rates X.json``         Adds hit and track rates and the run time
``python3 tools/run_tb.py --stub X.json``          The same case on the placeholder card
``python3 tools/run_tb.py --icarus X.json``        Four-state run in Icarus
=================================================  ================================================

The build is cached under ``build/tb`` by a hash of every source file, so a
change in the RTL, the primitive models or the testbench rebuilds it. Two
cases run side by side (``-j``). Each case prints one line that starts with
``PASS`` or ``FAIL``, and the last line reads ``N passed, N failed``. The
exit code is 1 when any case failed. A case fails when the writer fails,
the build fails, a file is missing, the simulation exceeds its wall-clock
limit (``--timeout``, 3,600 s) or prints no verdict.

``--stub`` replaces the card by ``tb_stub_card``, a testbench file that
replays the expected frames 104 cycles after their 2D frames and answers
the register port. It exists to test the testbench itself.

The testbench host forces the register port between the Ethernet unit
and the control unit, which ``zt_card`` declares as nets so that every
simulator can force them, and runs on ``ctrl_clk``. The placeholder card
keeps its own host model ``u_host``. Icarus simulates the card at about
0.5 us a second, so a short case takes about half an hour.

The Icarus build of the card does not elaborate at 6ad6c8b. ``tools/run_tb.py``
still points the host at ``dut.u_registers``, which the card no longer
has since the register block moved into ``zt_control``, and ``iverilog``
stops with "Unable to bind wire/reg/memory ``dut.u_registers.ctrl_clk``".
Until the script names the card's own nets, no four-state run of the card
can be made with ``--icarus``.

Stimulus
--------

All times are absolute simulation times, so no rounding accumulates.

==========================  ====================================================
Signal                      Timing
==========================  ====================================================
``ref_clk``                 Rising edges at ``k * 16.667`` ns, ``k`` = 1, 2, ...
``rgmii_rxc``               125 MHz, ``rgmii_rxd`` and ``rgmii_rx_ctl`` low
``flash_miso``              High, so no fallback weights load
Stream cycle ``c``          Starts at ``1000 + 8.333 * c`` ns on every link
Bit ``b`` of cycle ``c``    ``1000 + 2.0833 * (4c + b)`` ns plus the lane phase
==========================  ====================================================

Cycle 0 of the stream files therefore starts at 1 us, on the 60th rising
edge of ``ref_clk``. A lane sends bit 3 of its nibble first. Superlayer
``s`` lane ``l`` drives ``sl_rx[2s+l]`` from digit ``l`` of ``sl<s>.hex``,
lane ``k`` of the 2D link drives ``trk_rx[k]``, and the timing lane drives
``tim_rx``.

The lane phase is drawn by ``run_tb.py`` from the case's ``link_phase``
and written to ``tb_phase.txt`` beside the model files. Each link gets an
offset uniform in 0 to 1 bit, and each lane of a link with more than one
lane a further skew uniform in 0 to ``max_skew_bits`` bits. With ``drift_ppm`` above zero every lane
also wanders on a triangle of 0.5 bit peak amplitude whose slope is
``drift_ppm`` times a factor drawn per link between 0.5 and 1.5. At 200 ppm
the phase takes about 10 us to sweep one bit. The mean rate stays locked
to ``ref_clk``, because a mesochronous link has no frequency offset.

Host sequence
-------------

The host forces the request signals of ``u_host`` (``reg_req_valid``,
``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``) one nanosecond
after a rising edge of its clock, samples ``reg_req_ready`` and the reply
at the falling edge, and issues the next request in the cycle after one
is taken. Every reply is checked against the status that the step expects.

#. Read the weight status (``0x030C``) every microsecond until it is
   answered done. Requests made while the card leaves reset may be
   answered aborted and are not counted as errors.
#. Write the configuration words of ``tb_config.txt`` and read each back.
   They are listed below.
#. Write 0 to the shadow address (``0x0300``), every word of
   ``weights.hex`` to the shadow data register (``0x0304``), and 0 to the
   shadow address again, so that a later refused write is refused for the
   commit and not for its address.
#. Arm the commit (``0x0308`` = 1) and read the weight status every
   microsecond until bit 2 (weights ready) is set. The run fails when this
   happens after the 2D frame of window 0 has started.
#. Carry out the case's host actions at their cycles.

Once the weights are ready, the host waits for the timing link to lock
and the grid to be set (``0x0280`` bits 0 and 1), at most until 20 us
before the first track window, and prints the grid margin and the arrival
ages of the 2D and timing buffers.

With ``+commission`` the host commissions the card before the weight
load, as the grid and link chapters describe. It waits for the grid to be
set, adds ``4 - margin`` to the centring offset, applies it with a link
reset of 1 us, writes the configuration again 2 us after the reset ends,
waits 50 us, and then sets the 2D buffer delay to the 2D arrival age and
the timing buffer delay to the timing arrival age (at least 15). It prints
the resulting words. Commissioning takes about 100 us, so the weights are
then late for the usual warm-up, and the run is only used to find the
values of the table below.

==========  ============  ====================================================
Address     Value         Word
==========  ============  ====================================================
``0x0010``  case          Quadrant
``0x0104``  48            Unclean load, event windows
``0x0108``  ``0x4020E``   2D buffer delay 14, slot margin 2, slot centre 4
``0x0200``  65            Grid centring offset, bits
``0x0204``  ``0x1A021A``  Timing buffer delay 26, slot margin 2, slot
                          centre 26
==========  ============  ====================================================

These are the words of ``CONFIG`` in ``tools/run_tb.py``. The unclean load
and the slot margins are the reset values of the link and grid chapters,
written because the control chapter clears every configuration word at a
link reset. The slot centres must be written for the same reason, because
at 0 every frame lies outside its slot. With the centring offset of 65 bits
the 2D header reaches the pins 13 cycles before phase 0 at a 2D arrival
age of 4, two cycles above the shortest setting of the link chapter
(integration run record). At the shortest setting (offset 73) the lanes of
``tb_late_2d`` missed every 2D window.

An arm made while the case's run is active must leave the commit armed and
not fired (weight status bits 1 and 0 read ``01``). The host reads the
weight status every microsecond for up to 60 us, which covers the timing
relock of about 30 us after a link reset. It stops before the next host
action and one window before the run stops, and reads at least once. When
the run stops within the case, the host then waits for the weights to be
ready again.

A datapath or link reset action writes its control bit (``0x0008`` bit 1
or bit 0), waits the given number of windows, and clears the bit. In the
cycle after the clearing write is taken, the host writes the quadrant
register (``0x0010``), a word held in ``core``, and reads it back. After a
datapath reset that write must be answered done. After a link reset it may
be answered aborted until the card has seen the reset end, and it is then
repeated, at most 20 times, until it is done. After a link reset the host
also writes the configuration again and arms the commit. It does not
reload the shadow store, because a link reset leaves the store untouched
(see the reset chapter), and the arm then falls in the timing relock,
where a card that mistook the run state would fire the commit.

Result checker
--------------

The receiver samples ``res_tx[3:0]`` half a bit (1.04 ns) after every edge
of ``res_clk``. The rules below are applied in this order.

=====================  ==========================================================
Rule                   Check
=====================  ==========================================================
Lane lock              A lane locks on the 12-bit sync ``F62`` and expects it
                       again every 96 bits. A missing sync unlocks the lane and
                       is counted as a sync loss once checking has started.
Deskew                 The four lane frames whose sync positions lie within 16
                       bits of each other form one frame. Others are dropped
                       and counted.
Frame CRC              The CRC-16 over the 368 bits before the trailer's CRC
                       field, words in order, each word bit 63 first, must equal
                       the trailer's CRC field. Errors in frames before the first
                       compared frame are printed and counted apart, and do not
                       fail the run, because the grid may move once when it is
                       set.
Slot layout            Reserved bits zero. A slot without ``present`` is all
                       zero. A valid word has no flag and a sector below 20. A
                       present word that is not valid has a flag.
Frame order            Checking starts at the first frame whose window number is
                       that of the first expected frame. Each later frame must
                       carry the window number of the next expected frame. A
                       frame that matches a later expected frame, at most 64
                       ahead, counts the frames in between as missing. Any
                       other frame is an extra frame.
Slots                  Class ``E`` equal, ``F`` valid clear, ``M`` valid clear
                       or equal, ``-`` all zero.
Event word             Trailer bits [63:32] equal the expected ones (zero).
Latency                See below.
=====================  ==========================================================

The trailer status bits are not compared. The first five mismatches are
printed, and for each of them the received and expected frames in full.

A run passes only when every expected frame was compared before the time
limit, no rule above failed, every host action was carried out, every host
reply had its expected status, and the weights were ready in time. The
time limit is the 2D start of the last expected frame plus 238 cycles plus
two windows, so a frame that is late fails on the latency rule rather than
on the time limit. In Icarus, a result-lane sample that is unknown while
frames are compared also fails the run.

Latency
~~~~~~~

For every compared frame the testbench measures the time from the start of
its 2D frame to the first bit of the result header on the ``res_tx`` pins,
in ``core`` cycles of 8.333 ns. Two references are used:

* the 2D frame start of the stream, ``1000 + 8.333 * c`` ns, which does
  not depend on the lane phases. This value must stay within 0.1 cycle of
  the first frame's for every frame of the run;
* the first header bit of the 2D frame on the ``trk_rx`` pins, the earliest
  of the four lanes. Its largest value in the run must stay below 120
  cycles (1 us), and its whole cycles are the latency that the verdict
  reports, so the reported figure is at most 119. It must also lie within
  one cycle of ``LATENCY`` in the shared package, which the result chapter
  states as the time from pin to pin.

Runs that must agree, such as the two CLKDIVF start phases, are compared by
``run_tb.py`` on the first reference, to within 0.1 cycle.

Scenarios
---------

Every case runs 3,500 warm-up windows before its first track window,
because the weight load through the register port takes about 660 us
(13,522 writes at two ``ctrl`` cycles each and a 113.7 us copy). Window
numbers below count the track windows from 0.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - What it shows
     - Rule checked
   * - ``tb_short``
     - 200 windows of random occupancy (0 to 4 tracks), so idle and full
       windows and empty slots alternate, with 6 bits of lane skew.
     - Result frame layout, fixed latency, empty slot rule
   * - ``tb_crc``
     - One CRC error on each of the 11 input links, 20 windows apart.
     - Failed superlayer frames flag tracks through the unclean counter,
       a failed 2D frame flags its own tracks, timing CRC errors do not
       disturb the grid
   * - ``tb_relock``
     - Superlayer link 5 sends garbage for windows 40 to 59 and must
       relock, with valid tracks again from window 893.
     - Relock without reconfiguration, tracks flagged never stale
   * - ``tb_down_from_reset``
     - Superlayer link 2 sends garbage from the first warm-up window to the
       end, so it never locks.
     - Unclean counter held at its load from reset
   * - ``tb_link_reset``
     - Link reset for 2 windows at window 50, an access in the first free
       cycle after it, configuration written again and the commit armed
       with the store left as it was.
     - What a link reset does alone, aborted and done replies
   * - ``tb_datapath_reset``
     - Datapath reset for 5 windows at window 50, an access in the first
       free cycle after it.
     - Frames keep flowing during the reset, tracks flagged until the hit
       memory is clean
   * - ``tb_drift``
     - Every lane wanders by half a bit at about 200 ppm.
     - Lane tracking without loss of lock or latency change. A listed
       miss, see below.
   * - ``tb_late_2d``
     - The 2D frame of window 40 arrives 6 cycles late.
     - Late frames flagged and counted, grid unmoved
   * - ``tb_commit_stop``
     - Four tracks every window, commit armed at window 30 while the run is
       active, run stop at window 60.
     - Commit waits for run stop, tracks flagged from the stop until the
       copy ends, valid again after it
   * - ``tb_shadow_busy``
     - Commit armed at window 20 in a run, a shadow write at 25 that must be
       answered busy, disarm at 40.
     - Shadow writes refused while armed, disarm
   * - ``tb_reset_arm``
     - Datapath reset for 3 windows at window 30 in a run, commit armed at
       window 40 and disarmed at 60.
     - An armed commit does not fire in a run after a reset
   * - ``tb_timing_datapath_reset``
     - Datapath reset bit in the timing frames of windows 40 to 44.
     - Timing-commanded datapath reset, tracks flagged until the hit memory
       has cleared
   * - ``tb_timing_loss``
     - The timing lane sends garbage for windows 40 to 59 and relocks.
     - Tracks flagged while the timing link is unlocked, window numbers
       from the 2D headers
   * - ``tb_clkdiv_phase``
     - 60 windows, run once with each CLKDIVF start phase
       (``+clkdivf_phase=0`` and ``1``).
     - Latency independent of the divider phase
   * - ``tb_fullload``
     - Four tracks in every window for 2,000 windows, every superlayer link
       at the full hit rate, quadrant 1, run with ``--rates``.
     - Sustained rate without dead time

The short set is every case above except ``tb_fullload``. The model's own
``fullload`` case has a warm-up of 1,200 windows, which is too short for
the weight load, so the testbench uses ``tb_fullload``.

``tb_drift`` is a listed miss and stays in the short set. Its cause is
the lane phase wander itself, which the links do not track (link chapter,
open points). A lane whose sampling point reaches an eye edge loses lock
and its link rescans. In the link reset run record the 2D and timing links
lost lock under the wander and showed no frame in most windows, so only 9
present tracks were received against 773 ``E`` slots. The model does not
know when a rescan happens and marks the tracks ``E``, so the case fails
until the links follow the wander.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Finding
     - Covered by
     - Notes
   * - DR-01
     - every case
     - The latency of every frame is measured and must be at most 119.
   * - DR-02
     - ``tb_fullload``
     - At the full hit rate a lost or displaced fastest hit shows as an
       ``E`` mismatch.
   * - DR-03
     - ``tb_fullload``
     - A preprocessor that falls behind shows as mismatches or a latency
       change with four tracks every window.
   * - DR-04
     - ``tb_fullload``
     - The same. The multiplier count itself is a synthesis figure.
   * - DR-05
     - ``tb_relock``, ``tb_down_from_reset``
     - Tracks must be flagged while the link is down and never locked.
   * - DR-06
     - ``tb_commit_stop``
     - Tracks around the run stop are ``F`` until the copy ends.
   * - DR-07
     - ``tb_timing_datapath_reset``, ``tb_datapath_reset``
     - Frames must keep flowing, with no missing frame, during the reset.
   * - DR-08
     - ``tb_timing_loss``, ``tb_crc``
     - A timing relock must not move the latency.
   * - DR-09
     - ``tb_shadow_busy``
     - The shadow write after the arm must be answered busy.
   * - DR-10
     - ``tb_fullload``
     - Late lanes losing their hidden sums show as ``E`` mismatches.
   * - DR-11
     - every case
     - Output biases missing show as ``E`` mismatches.
   * - DR-12
     - no top-level test
     - The scrubber race needs a hit written between the scrubber's read
       and write, and the streams do not aim at that cycle. The hit memory
       chapter describes a unit test that does. It was not run here.
   * - DR-13
     - no top-level test
     - The DAQ ring is built and in the card since 1d0f3b2. Its unit test
       ``tb_daq_ring`` sends a burst of 24 accepts into a stalled readout
       and passes. No top-level case reads a readout record.
   * - DR-14
     - ``tb_link_reset``, ``tb_reset_arm``
     - The commit armed after each reset in a run must stay armed and not
       fired for 60 us after a link reset.
   * - DR-15
     - ``tb_commit_stop``
     - The weights must be valid again at run stop plus 569 windows.
   * - R2-1
     - ``tb_timing_datapath_reset``, ``tb_datapath_reset``
     - Tracks after the reset are ``F`` until the hit memory has cleared.
   * - R2-2
     - ``tb_timing_loss`` (in part)
     - Tracks are flagged while the timing link is down and window numbers
       follow the 2D headers. The counter reset itself is not covered,
       because the model never sends one.
   * - R2-3
     - ``tb_link_reset``, ``tb_datapath_reset``
     - Access in the first free cycle after each reset. Replay across the
       crossings is not observable at the pins.
   * - R2-4
     - ``tb_clkdiv_phase``
     - Both divider start phases must give the same latency.

Limits
------

* The model never sends an event-window counter reset, so the missed
  counter reset of the second review's case 2 has no scenario.
* After a link reset of ``k`` windows at ``w`` the classes follow the link
  reset row of the model chapter's span table, with ``s`` the first stopped
  window from ``w + k`` on. Tracks are ``F`` from ``w + 3`` to ``s + 567``,
  or to the end when the run never stops. The ``M`` span covers every slot
  from ``w - 5`` to ``w + k + 320`` and the tracks from ``s + 568`` on, and
  a frame is expected for every window. The run of ``tb_link_reset`` never stops,
  so it checks frames, window numbers, latency, the host replies and that
  the tracks stay flagged, but not that they become valid again.
* ``tb_down_from_reset`` has only ``F`` and ``-`` slots, so it passes on
  any card that flags every track.
* The lane skew stays below 7 bits and the wander below half a bit. The
  skew limit of the link chapter (7 cycles) is not probed.
* Only the result lanes are checked for unknown values in Icarus. The
  other outputs of the card are not observed.
