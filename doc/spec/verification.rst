Top-level verification
======================

The top-level testbench ``tb_card`` drives the card at its pins and checks
every result frame that leaves it against the bit-exact model. The input
links are driven bit by bit from the model's stream files. A behavioural
PHY sits on the RGMII, MDIO and PHY reset pins, and the control unit's SPI
flash model on the flash pins. The host is a Python program on the
card's host package (``ztcard``) that talks to the PHY model through a
small co-simulation bridge, so every register access of a case travels as
an Ethernet frame through the card's own MAC. ``tools/run_tb.py`` writes
the streams with the model, builds the testbench in Verilator, starts the
simulation and the host side by side for each case and collects both
verdicts. Nothing in the testbench is taken from the RTL except the port
names of ``zt_card`` and the flash clock, which has no port and is read
from the ``USRMCLK`` primitive model inside the card.

Running
-------

=========================================================  ================================================
Command                                                    Result
=========================================================  ================================================
``python3 tools/run_tb.py tests/cases/X.json``             One case on the card, one verdict line
``python3 tools/run_tb.py --all-short``                    The short set that CI runs (``make tb-short``)
``python3 tools/run_tb.py --all-long``                     The long set that a release adds
``python3 tools/run_tb.py --rates X.json``                 Adds hit and track rates and the run time
``python3 tools/run_tb.py --stub X.json``                  The same case on the placeholder card
``python3 tools/run_tb.py --scenario NAME X.json``         Another host scenario than the case names
``python3 tools/run_tb.py --debug-force-port X.json``      Debug only, see below
``python3 tools/run_tb.py --icarus X.json``                Four-state run in Icarus, with the forced port
``python3 tools/run_tb.py --coverage X.json``              Line coverage, ``coverage.dat`` in the case folder
``python3 tools/run_tb.py --netlist N.v X.json``           The case on a written netlist of the card
=========================================================  ================================================

The build is cached under ``build/tb`` by a hash of every source file, so a
change in the RTL, the primitive models or the testbench rebuilds it. Cases
run side by side (``-j``, 2 by default, 3 in CI). Each case prints one line
that starts with ``PASS`` or ``FAIL``, and the last line reads ``N passed, N
failed``. The exit code is 1 when any case failed. A case fails when the
writer fails, the build fails, a file is missing, the simulation exceeds
its wall-clock limit (``--timeout``, 3,600 s) or prints no verdict, or when
the host exits with an error, prints no verdict of its own or is still
running 60 s after the simulation ended. The testbench log is
``tb.log`` and the host log ``host.log`` in ``build/tb/cases/<case>``.

Stimulus
--------

All times are absolute simulation times, so no rounding accumulates.

=================================  ===============================================
Signal                             Timing
=================================  ===============================================
``ref_clk``                        Rising edges at ``k * 16.667`` ns, ``k`` = 1,
                                   2, ...
Stream cycle ``c``                 Starts at ``1000 + 8.333 * c`` ns on every link
Bit ``b`` of cycle ``c``           ``1000 + 2.0833 * (4c + b)`` ns plus the lane
                                   phase
``rgmii_rxc``                      The PHY model's own 125 MHz oscillator, offset
                                   and drift drawn per case, 2 ns behind the data
``rgmii_rxd``, ``rgmii_rx_ctl``    Frames from the host, DDR, with preamble, start
                                   frame delimiter and a gap of 12 bytes
``mdio``                           Pulled up, driven by the MDIO model on reads
``phy_int_n``                      High unless a scenario asserts it
``flash_miso``                     Flash model, erased unless the case gives an
                                   image
=================================  ===============================================

Cycle 0 of the stream files therefore starts at 1 us, on the 60th rising
edge of ``ref_clk``, unless the case sets ``testbench.stream_start_us``. That
start must be 1 us plus a whole number of 200 ns windows, so the lanes keep
their phase to the reference, and every time above moves with it. A lane sends bit 3 of its nibble first. Superlayer
``s`` lane ``l`` drives ``sl_rx[2s+l]`` from digit ``l`` of ``sl<s>.hex``,
lane ``k`` of the 2D link drives ``trk_rx[k]``, and the timing lane drives
``tim_rx``. A lane only schedules an event when its bit changes, which
halves the run time of a case.

The lane phase is drawn by ``run_tb.py`` from the case's ``link_phase``
and written to ``tb_phase.txt`` beside the model files. Each link gets an
offset uniform in 0 to 1 bit, and each lane of a link with more than one
lane a further skew uniform in 0 to ``max_skew_bits`` bits. With ``drift_ppm`` above zero every lane
also wanders on a triangle of 0.5 bit peak amplitude whose slope is
``drift_ppm`` times a factor drawn per link between 0.5 and 1.5. At 200 ppm
the phase takes about 10 us to sweep one bit. The mean rate stays locked
to ``ref_clk``, because a mesochronous link has no frequency offset.

PHY model
~~~~~~~~~

``tb_rgmii_phy`` is a PHY with its internal delays on in both directions
(RGMII-ID), which is the mode the Ethernet chapter asks for. Its receive
clock comes from its own oscillator, never from the reference, with a
frequency of ``125 MHz * (1 + p * 1e-6)`` where

``p = offset + drift * sin(2 pi t / period)``

and ``run_tb.py`` draws the offset uniform in +/-100 ppm, the drift
amplitude between 10 and 20 ppm, the period between 200 and 1,000 us and a
start phase between 0 and 8 ns, from the case seed, and the testbench
prints the draw at the start of ``tb.log``. A case can change the limits
in its ``testbench.phy`` object, and a scenario can set a new offset while
the case runs.

On the receive pins the model changes ``rgmii_rxd`` and ``rgmii_rx_ctl``
on the edges of its internal clock and sends ``rgmii_rxc`` 2.0 ns later, so
the card sees 2.0 ns of setup and hold at its pins against the 1.2 ns of
the Ethernet chapter's budget. The low nibble and ``RX_DV`` go with the
rising edge, the high nibble and ``RX_DV xor RX_ER`` (always equal to
``RX_DV``) with the falling edge. A frame is 7 bytes of ``55``, one ``D5``,
the bytes from the host and at least 12 idle bytes. The simulation samples
with zero delay, so it does not check the card's IDDRX1F setup and hold,
which stay with the interface budget.

On the transmit pins the model delays ``rgmii_txc`` by 2.0 ns and samples
``rgmii_txd`` and ``rgmii_tx_ctl`` on both edges. Every frame must start
with 7 bytes of ``55`` and a ``D5``, follow at least 12 idle bytes, and
never assert ``TX_ER``. A violation is printed as ``PHY ERROR`` and fails
the case. The bytes after the delimiter, FCS included, go to the host
with the time of the first preamble byte.

The model does not hold itself in reset while ``phy_reset_n`` is low. The
card holds the PHY in reset for 10.5 ms after power-up, longer than any
case, so a model that obeyed it would never pass a frame. The testbench
records when ``phy_reset_n`` rises and prints it, and in every case so far
it is still low at the end.

``tb_mdio_phy`` answers clause 22 frames at PHY address 1. It samples
``mdio`` on rising edges of ``mdc``, lets the first turnaround bit float
and drives the second and the 16 data bits 10 ns after each falling edge,
as the card's own master drives its bits.

========  ======  ==========  ==============================================
Register  Access  Value       Note
========  ======  ==========  ==============================================
0         RW      ``1140``    Control. Bit 15 (reset) reads back as 0.
1         RO      ``796D``    Status
2         RO      ``5A54``    Identifier, high word (the model's own value)
3         RO      ``5001``    Identifier, low word
other     RO      ``0000``    Writes are ignored
========  ======  ==========  ==============================================

Flash and LEDs
~~~~~~~~~~~~~~

The flash pins drive ``spi_flash_model`` of the control unit test (64 KB
from ``0x400000``). Its clock is the ``mclk`` net of the ``USRMCLK`` model
in the card. Erased, it answers the loader's status read with ``00`` and
the image header with ``FF``, so by the control chapter's load steps the
fallback load ends with result 3 and touches no weight. This also sets
error flag 2, so LED 3 is lit in every case with an erased flash until the
host clears the flag. A case that names ``testbench.flash_image``, or whose
model output holds ``flash.hex``, gets that file loaded into the model with
``$readmemh``, one byte a line from ``0x400000``. Every change of
``led[3:0]`` is written with its time in ps to ``tb_leds.txt`` in the case
folder.

Reset probe
~~~~~~~~~~~

The ``probe`` command reads nets of the card and drives none. For four
ports it counts clock edges from the first edge at which the domain's reset
is low, as that domain's flops see it, to the first edge at which a transfer
reaches the port:

==================================  ================  ==========================================
Port                                Clock             Transfer
==================================  ================  ==========================================
Receive pins                        ``rgmii_rxc``     ``rgmii_rx_ctl`` rising (a frame starts)
Receive FIFO, ``eth_tx`` side       ``eth_tx_clk``    the first byte of a frame read
Register crossing, ``core`` side    ``core_clk``      a request arriving from ``ctrl``
Accept input of the DAQ ring        ``core_clk``      an accept from the timing receiver
==================================  ================  ==========================================

Edge 0 is the first cycle after the reset ends, and -1 means no transfer
since the release. The resets are ``eth_rx_reset``, ``eth_tx_reset``, the
crossing's own ``core_reset`` input and the ring's copy of the datapath
reset (``daq_reset`` in ``zt_core``). The probe also gives the time of the
latest accept at the ring. This is the evidence for
the first-cycle accesses of ``tb_eth_resets``. The probe is not built into
the placeholder card.

Co-simulation bridge
--------------------

``run_tb.py`` makes a Unix socket pair for each case and hands one end to
the simulation (``+bridge_fd``) and the other to ``tests/tb/host_main.py``.
``tb_bridge.c`` gives the testbench two DPI-C functions that read and write
one text line on its end, and ``tests/tb/cosim.py`` is the Python end. The
host sends a command and waits for the reply. While it waits and while it
computes, the simulation stands still, so simulated time is the only clock
the host knows, and every time-out of ``ztcard`` is in simulated ns.

======================  ==========================================================
Command                 Reply and effect
======================  ==========================================================
``info``                Current time, start of stream cycle 0, ``core`` period
``send HEX``            Queue one frame for the PHY (bytes after the delimiter,
                        FCS included, so broken frames can be sent too)
``advance PS STOP``     Run the simulation for ``PS`` ps, or until a frame from
                        the card is waiting when ``STOP`` is 1. Replies with the
                        time and the number of frames waiting.
``frames``              Every frame the card sent since the last call, one line
                        each with its start time
``ppm VALUE``           New offset of the PHY oscillator
``interrupt 0|1``       Drives ``phy_int_n``
``phy N``               MDIO model register ``N`` and its read and write counts
``pins``                LEDs, LED changes, ``phy_reset_n``, PHY line errors
``probe``               The reset probe below: for ``eth_rx``, ``eth_tx``, the
                        ``core`` side of the register crossing and the DAQ
                        ring, the time of the last release and the first
                        transfer edge after it, the start of the latest frame
                        at the receive pins and the latest accept at the ring
``end pass|fail TEXT``  The host's verdict. The bridge closes and the testbench
                        runs on to its own verdict.
======================  ==========================================================

Every reply starts with ``ok`` and the time in ps, except that of
``frames``. The testbench waits in steps of at most 100 ns, so a frame is
seen at most 100 ns after its last byte. A host that closes the bridge
without ``end`` fails the case, and a testbench that ends first gives the
host an error on its next command.

Host sequence
-------------

The host runs a scenario, a Python function in ``tests/tb/scenarios.py``.
Each scenario starts with the bring-up below, and ``actions``, which every
case runs unless it names another, then carries out the case's host
actions. The host's MAC and IPv4 addresses are ``02:00:00:00:00:AA`` and
192.168.1.1, and the card keeps its reset addresses. Every reply is
checked against the status that the step expects, and every frame from the
card must have a good FCS and a legal length.

#. Send an ARP request every microsecond until the card answers with its
   reset MAC address, then read the weight status (``0x030C``) every
   microsecond until it is answered done. Requests while the card leaves
   reset may go unanswered or be answered aborted, and are not errors.
#. Write the configuration words of ``tb_config.txt`` in one request and
   read them back in the next. They are listed below.
#. Write the expected CRCs of the 20 sets and the card tables of
   ``weights.hex`` (``0x0310`` to ``0x0360``) in one request, because the
   card checks a set against its expected CRC as the set is written and
   refuses the arm until every set matches.
#. Write the store image of ``weights.hex`` in requests of 182 shadow data
   writes, each led by a write of its first address to the shadow address
   (``0x0300``), with two requests in flight as the card's two request
   slots allow, and write 0 to the shadow address at the end. A request
   that times out after 150 us is sent again under its own number.
#. Arm the commit (``0x0308`` = 1) with a read of the weight status in the
   same request, and read the weight status every microsecond until bit 2
   (weights ready) is set. The run fails when this happens after the 2D
   frame of window 0 has started.
#. Read the grid status (``0x0280``) every microsecond until the timing
   link is locked and the grid set (bits 0 and 1), at most until 20 us
   before the first track window, and print the grid margin and the
   arrival ages of the 2D and timing buffers.
#. Carry out the case's host actions at their cycles.

Steps 1 to 5 took 2,162 us at 79eb35b: the port answered at 6.0 us, the
13,522 shadow words were written by 2,044 us (6.68 M words a second, close
to the Ethernet chapter's bound of 7.1 M), and the copy ended at 2,162 us.
Every case therefore has 11,200 warm-up windows, which puts window 0 at
2,241 us and leaves 79 us of margin. The request of step 3 added about
6 us to the 2,156 us of cecf6fd.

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
written because every configuration word is zero after configuration. The
slot centres must be written for the same reason, because at 0 every frame
lies outside its slot. With the centring offset of 65 bits the 2D arrival
age is 4 (3 in ``tb_late_2d``), two cycles above the shortest setting of
the link chapter (integration run record). At the shortest setting (offset
73) the lanes of ``tb_late_2d`` missed every 2D window.

A request reaches the register port about ``(n + 8) * 8 + 240`` ns after
the host hands its ``n``-byte frame to the PHY: the frame on the wire, and
about 240 ns through the framer, the receive FIFO, the parser and the
operation FIFO. A reset action is sent that much ahead of its cycle, so
that the control bit is written at the cycle that the model's spans
assume, and the host fails the case when it cannot send in time. Other
actions may start late, because an Ethernet round trip takes about 2 us,
ten windows, and the model's classes do not depend on their timing. For
example, in ``tb_shadow_busy`` the shadow write of window 25 follows the
arm of window 20 and its read-back, and started 0.17 us late at cecf6fd.

An arm made while the case's run is active must leave the commit armed and
not fired (weight status bits 1 and 0 read ``01``), both in the read of the
arm's own request and in reads every microsecond for up to 60 us, which
cover the timing relock of about 30 us after a link reset. The reads stop
2 us before the next host action and one window before the run stops.
When the run stops within the case, the host then waits for the weights to
be ready again.

A datapath or link reset action writes its control bit (``0x0008`` bit 1
or bit 0), and when the given number of windows has passed it sends one
request that clears the bit and writes the quadrant register (``0x0010``),
a word held in ``core``. The quadrant write is therefore the first
operation that the register port takes after the clearing write, about 7
``ctrl`` cycles later. After a datapath reset that write must be answered
done. After a link reset it may be answered aborted until the card has seen
the reset end, and it is then repeated, at most 20 times, until it is done.
The quadrant is read back in both cases. After a link reset the host also
writes the configuration again and arms the commit. It does not reload the
shadow store, because a link reset leaves the store untouched (see the
reset chapter), and the arm then falls in the timing relock, where a card
that mistook the run state would fire the commit.

The scenario ``commission`` centres the grid before the weight load, as
the grid and link chapters describe. It waits for the grid to be set, adds
``4 - margin`` to the centring offset, applies it with a link reset of
1 us, writes the configuration again 2 us after the reset ends, waits
50 us, and then sets the 2D buffer delay to the 2D arrival age and the
timing buffer delay to the timing arrival age (at least 15). It prints the
resulting words. Commissioning takes about 100 us, so a case that uses it
needs about 500 more warm-up windows. It was used to find the values of the
table above and was not run again at cecf6fd.

Scenarios and case files
------------------------

A case file may hold a ``testbench`` object, which ``run_tb.py`` removes
before the model's writer reads the case.

=====================  ==========================================================
Field                  Meaning
=====================  ==========================================================
``scenario``           Function in ``SCENARIOS`` of ``tests/tb/scenarios.py``,
                       ``actions`` when absent
``flash_image``        Flash image file, relative to the case file. Without it the
                       model's ``flash.hex`` is loaded when the case has one.
``stream_start_us``    Start of stream cycle 0 in us, 1 by default
``led_tick_log2``      A build whose ``zt_control`` has this ``LED_TICK_LOG2``,
                       from a copy of the file under ``build/tb``
``phy``                ``seed``, ``max_ppm``, ``drift_ppm`` and
                       ``drift_period_us`` (shortest and longest) of the PHY
                       oscillator draw
=====================  ==========================================================

A scenario takes a ``Context`` that gives it the ``Card`` and the
``FrameTransport`` of ``ztcard``, the bridge, the resolved case and the
configuration, and these helpers: ``run``, ``read`` and ``write`` with an
expected status, ``run_at_cycle`` for a request that must reach the
register port at a given stream cycle, ``wait_cycle``, ``wait_window``
and ``window_ns`` for the case's windows, ``send_raw`` for any frame,
``set_ppm`` for the PHY oscillator, ``set_interrupt`` for ``phy_int_n``,
and ``check`` and ``error`` for its own findings. A new case
is a case file and, when the existing steps do not cover it, a function
added to ``SCENARIOS``.

The scenario ``smoke`` of ``tb_smoke`` is the example. After the bring-up
it reads the identity and version registers, reads the PHY identifier
(MDIO registers 2 and 3) through the MDIO command and status registers,
writes ``0140`` to the PHY control register and reads it back, checks
that the MDIO model holds it after one write, checks the LEDs against the
status LED table of the control chapter (in the first beat after power-up
the heartbeat keeps LED 0 dark, LEDs 1 and 2 are lit, and LED 3 follows the
error flags read at ``0x001C``), and sends a register request whose FCS has one bit flipped. No reply may
come within 30 us, the FCS error count (``0x0680`` bits [15:0]) must rise by
exactly one, the count of good frames by exactly one (the read that fetches
it), and the scratch register must not hold the value of the broken
request. The case loads ``flash_probe.hex``, 32 bytes without the image
magic, into the flash model, so the host then expects fallback result 3
(``0x0780`` bits [7:4]) and reads the 32 bytes back through the flash
block.

Forced register port
--------------------

``--debug-force-port`` builds the testbench with ``tb_force_host`` instead
of the bridge. That host forces the request nets of the card's register
port between the Ethernet unit and the control unit (``reg_req_valid``,
``reg_req_write``, ``reg_req_addr``, ``reg_req_wdata``) on ``ctrl_clk``,
reads ``reg_req_ready`` and the reply nets, and runs the older SystemVerilog
host sequence with the same steps and actions. The PHY then stays idle. It
exists for debugging the card's core without Ethernet and for the Icarus
build, because Icarus has no DPI-C. No case of the short set uses it, and
``run_tb.py`` refuses it together with ``--all-short``.

Placeholder card
----------------

``--stub`` replaces the card by ``tb_stub_card``, a testbench file that
replays the expected frames 104 cycles after their 2D frames and answers
ARP and register requests over the same PHY, with a register model that
knows the identity, the weight status and a copy of 10 us. It has no MDIO,
so ``smoke`` fails on it. It exists to test the testbench and the host, and
three faults can be planted in it: ``+stub_shift_from=N`` sends result
frame ``N`` and later one cycle late, ``+stub_bad_readback=A`` inverts bit 0
of every read of address ``A`` (hex), and ``+stub_bad_fcs=N`` sends Ethernet
frame ``N`` with a wrong FCS. At dcd6102 each of them failed
``tb_shadow_busy`` or ``tb_short`` as intended, and the unplanted stub
passed.

The short set passed at aa8cbae (16 passed, ``tb_drift`` its listed miss)
in 7 min 48 s with ``-j 3``, build included (Ethernet run record), and at
a542e48 with the two card-level cases (18 passed) in 7 min 4 s with the
build cached (card-level run record). At 8378bc1, with the DAQ cases added
as well, 18 runs passed and ``tb_drift``, ``tb_daq`` and
``tb_counter_reset`` failed as listed, in 10 min 28 s with the build.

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
limit, no rule above failed, the PHY and MDIO models saw no line error, and
the host delivered a passing verdict before the time limit. The host's
verdict covers every action carried out, every reply with its expected
status, every frame from the card whole, and the weights ready in time.
The time limit is the 2D start of the last expected frame plus 238 cycles
plus two windows, so a frame that is late fails on the latency rule rather
than on the time limit. In Icarus, a result-lane sample that is unknown
while frames are compared also fails the run.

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
  one cycle of ``LATENCY`` in the shared package, which the sizes chapter
  derives as the time from pin to pin.

Runs that must agree, such as the two CLKDIVF start phases, are compared by
``run_tb.py`` on the first reference, to within 0.1 cycle.

Readout and histograms
----------------------

The DAQ scenarios (``tests/tb/scenarios_daq.py``) use the card the way a
trigger group would. After the bring-up the host writes the case's
histogram range to ``0x0504``, clears the bins with a rising edge of
``0x0500`` bit 0, and programs itself as the readout destination (port
``0xC001``) with the readout enable bit set, all before window 0. It then
lets the run go by and keeps every readout datagram that arrives, also
while it waits for a register reply. The host never has more than two
register requests in flight, which is what the model's slowest drain
assumes.

A record is checked against ``expect_daq.txt``. The blocks of that file
are taken in order, and each received record must match one header of its
block (``r & MASK == WORD`` on the header and on all 61 body words of a
full record). A block whose outcomes include ``lost`` or ``absent`` may
match no record. The host searches for one assignment of all records to
the blocks under these rules, so that an accept with several allowed
outcomes is matched in whichever way the later records allow. When none
exists, the first block that a greedy walk cannot place is printed with the
first word that differs. The host then checks the card's own counters
against the records it received:

=========================================  =================================================
Counter                                    Must equal
=========================================  =================================================
Full records (``0x0580`` [31:16])          Records matched as ``full``
Overflow headers (``0x0584`` [31:16])      Records matched as ``overflow``
Not available plus spoiled                 Records matched as ``na``
Accepts (``0x0580`` [15:0])                Records received plus accepts lost
Accepts lost (``0x0588`` [15:0])           Between the skipped blocks that cannot be
                                           ``absent`` and all skipped blocks
Schedule errors, cut records               Zero
Readout datagrams (``0x0698`` [31:16])     Records received, none dropped
=========================================  =================================================

The sequence numbers of the datagrams must start at 0 and run without a
gap. The host prints the number of accepts in the run and their rate, the
payload rate, the delay from the timing frame's start on the pins to the
start of the record's datagram, and the shortest gap between two
datagrams (``READOUT`` lines of ``host.log``).

The z histograms are read after the last track has left, all 1,280 bins
with two requests in flight, and every bin must lie between the two
counts of ``expect_hist.txt``. The host then clears them once more,
through ``0x0500`` or through control bit 4, depending on the case. For a
clear through bit 4 the read of the control register in the same request
must show bit 4 set and a later read must show it clear. The clearing bit
(``0x0594`` bit 0) must be seen set and then clear within 40 us, and the
reply that first shows it clear must come at least one sweep of 1,280
``core`` cycles (10.67 us) after the request that started the clear was
sent. The count of results not counted must not change, and every bin must
then read zero. Reading the bins takes about 305 us, so these cases set
``track_windows`` and run 3,500 windows without tracks after the last
track window (4,400 in ``tb_fullload_daq``), in which the host does this
work before the testbench ends.

Cases
-----

Every case runs 11,200 warm-up windows before its first track window,
because the weight load through Ethernet and the copy take about 2,160 us
(host sequence above). Window numbers below count the track windows from
0. Every case also checks the Ethernet path of the bring-up, and the
configuration read-back and the ARP reply on the way.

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
   * - ``tb_smoke``
     - 1,000 windows of random occupancy. After the bring-up the host
       reads the identity, the PHY identifier over MDIO, writes the PHY
       control register, sends a request with a bad FCS and reads the
       flash.
     - Identity and MDIO through Ethernet, LEDs after the bring-up, a
       frame with a bad FCS dropped without reply and counted once, flash
       read through the flash block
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
     - Link reset for 2 windows at window 50, an access as the next
       operation after it, configuration written again and the commit
       armed with the store left as it was.
     - What a link reset does alone, aborted and done replies
   * - ``tb_datapath_reset``
     - Datapath reset for 5 windows at window 50, an access as the next
       operation after it.
     - Frames keep flowing during the reset, tracks flagged until the hit
       memory is clean
   * - ``tb_drift``
     - Every lane wanders by half a bit at about 200 ppm.
     - Lane tracking without loss of lock or latency change. A listed
       miss, see below.
   * - ``tb_drift_slow``
     - Every lane wanders by half a bit at 15 ppm (7.5 to 22.5 ppm a link),
       inside the rate that the lanes follow in the link unit test.
     - The same.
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
   * - ``tb_weight_switch``
     - Four tracks every window. From window 10 the host writes the
       expected CRC and the 672 words of set 3 from ``weights_set3.hex``
       (done by window 593 at bca70e4), arms at window 700 in the run, and
       the run stops at window 1,100.
     - All 21 CRCs of the bring-up image before the load. Every set checked
       after it. Arm answered done with status ``0x0D`` and a shadow write
       answered busy without moving the shadow address. Armed and not fired
       in reads every 2 us until 2 us before the stop. Fired at most 12 us
       after the stop, with a shadow write answered busy and the CRCs of
       set 19 and the tables reading 0. Ready again no earlier than
       13,642 ``core`` cycles after the stop, then all 21 CRCs equal to
       ``expect_crc.txt``, the first word of set 3 read back and written
       again, which clears only set 3's checked bit. The frames are ``E``
       with the old set up to window 1,098, ``F`` from 1,104 to 1,667 and
       ``E`` with the new set from 1,675.
   * - ``tb_weight_corrupt``
     - Four tracks every window. From window 10 the host writes the
       expected CRC of set 3 from ``weights_set3.hex`` and then set 3 of
       ``weights_set3_corrupt.hex``, which has bit 0 of word 2,021 flipped.
       It arms at once, writes the good set 3 again, arms at window 1,400
       in the run, and the run stops at window 1,500.
     - Checked sets ``0x1FFFF7`` after the corrupt set. The arm answered
       busy, weight status ``0x14`` (ready, refused) in it and in 10 reads
       1 us apart, and the 21 CRCs of the old image after it. Checked sets
       ``0x1FFFFF`` and status ``0x1C`` after the good set. The commit at
       the stop then runs as in ``tb_weight_switch``, and the frames are
       ``E`` with the old weights throughout the refusal.
   * - ``tb_daq``
     - 600 windows of random occupancy and 3,500 windows without tracks,
       accepts at 30 kHz until the run stops at window 3,700.
     - Every readout record word for word, the DAQ and readout counters,
       all histogram bins, a clear through ``0x0500`` and the clearing bit
   * - ``tb_counter_reset``
     - 200 windows of random occupancy, an event-window counter reset in
       the timing frame of window 60, and 11 accepts, some of which name
       windows from before the reset. ``0x0500`` bit 0 stays at 1 from the
       first clear to the end.
     - Result and record window numbers restart at 0 as the model gives,
       no window error in the grid, a clear through control bit 4 while
       ``0x0500`` bit 0 is held at 1
   * - ``tb_counter_reset_lost``
     - The timing lane sends garbage for windows 40 to 59, and the counter
       reset of window 50 is lost with it. 450 track windows.
     - Results numbered from the 2D headers and valid again after the
       relock, the grid's window errors count every later timing frame
   * - ``tb_daq_burst``
     - Four tracks a window for 300 windows. 8 accepts in consecutive
       windows (the longest burst of the DAQ chapter's assumed rule), 24
       more in consecutive windows while the host keeps two full-length
       register replies in flight, and accepts 61 windows old and ahead of
       their window.
     - Full records of the allowed burst, overflow headers and the lost
       flag where the model allows them
   * - ``tb_daq_lost``
     - Accepts in 60 consecutive windows, the first 30 naming the window 9
       before the accept and the next 30 the window before, so the accept
       queue fills and accepts are lost.
     - Header bit 13 on the record of the first accept taken after each
       run of lost accepts and on no other
   * - ``tb_daq_timing``
     - Timing frames with a CRC error in windows 40, 100 and 150, with
       accepts naming each of them and its two neighbours.
     - Header bits 12 to 10 of every full record equal flags 1, 2 and 5 of
       its present result words, and bit 10 is set in the three records
   * - ``tb_fullload_daq``
     - Four tracks in every window for 2,000 windows at the full hit rate,
       quadrant 1, accepts at 30 kHz, and the shadow store written with
       ``weights_shadow.hex`` from window 0 until 50 windows before the
       last track, without a commit. Run with ``--rates``.
     - Sustained rate with readout and a shadow load at the same time,
       records, bins, a clear through control bit 4, shadow words read back
   * - ``tb_host_errors``
     - 5,000 windows without tracks, so no weight load. MDIO, LEDs, broken
       requests, full slots and the reply store, with a CRC error on
       superlayer link 3 at window 1,200 (see below).
     - MDIO command and status, Status LEDs, receive checks and their
       counters, request slots, replay
   * - ``tb_eth_resets``
     - 9,500 windows without tracks. Nine ``eth_rx`` resets and thirteen
       ``eth_tx`` resets with a request timed around each release, nine
       datapath resets of 20 windows every 300 windows from window 3,500
       with an accept timed around each release, and link resets at windows
       7,000, 7,600 and 8,200.
     - Each reset alone at the ports, access in the first cycle after it
       where the card allows one
   * - ``tb_eth_rx_cut``
     - A request of 1,500 bytes cut by an ``eth_rx`` reset, then a counter
       read with no retransmission allowed.
     - A cut frame lost without a count, the next request answered
   * - ``tb_datapath_reset_load``
     - Four tracks in every window at the full hit rate for 540 windows.
       Datapath resets of 5 windows from control bit 1 at windows 40, 140,
       240 and 340, and one from the timing frames of windows 440 to 444.
       Two datapath resets in the warm-up measure the time from a write to
       the release (see below).
     - Every frame against the model. An accept reaching the ring in the
       first cycle after a reset answered with one bare not-available
       header. Over the run every track present, the reset flag on exactly
       the words that the result chapter's 91-cycle rule gives, the
       unclean flag within its bounds, no other flag but the model's
       quadrant flags. No link relocks.
   * - ``tb_link_reset_load``
     - Four tracks in every window at the full hit rate for 400 windows, a
       link reset of 5 windows at window 60 whose clearing request writes
       and reads the quadrant, and no run stop.
     - Every frame against the model. No register request in ``core`` in
       the first cycle after the reset, the configuration words kept. From
       the release on no track valid, no reset flag, no present slot from
       records taken in the reset, four tracks with the weights flag in
       every window after the 2D relock.
   * - ``tb_eth_reset_load``
     - Four tracks in every window at the full hit rate for 2,000 windows,
       accepts at 30 kHz. ``eth_rx`` resets until a request's preamble
       lands in the first cycle after one (at most ten), then the
       ``eth_tx`` resets of ``tb_eth_resets`` with requests read at the
       parser from edges 0 and 24.
     - Every frame against the model, and no flag but the quadrant's.
       Requests at the rules' edges answered. Every readout record equal to
       the model's apart from the hit masks, records missing only up to
       the cut count plus one for each ``eth_tx`` reset, and sequence
       numbers that restart only at 0.
   * - ``tb_daq_schedule``
     - 300 windows without tracks and no weight load, a datapath reset from
       control bit 1 at window 50 and one from the timing frames of windows
       150 to 154.
     - DAQ schedule error count zero once the grid is set and after each
       datapath reset
   * - ``tb_flash``
     - The model's good fallback image in the flash model, no weight load
       through Ethernet, streams from 16,401 us, 1,000 warm-up and 100
       track windows.
     - Fallback result 1, words written, image and set CRCs, results
       bit-exact with the flash weights
   * - ``tb_flash_bad_crc``
     - The same with bit 0 of the image CRC flipped, 60 windows.
     - Result 4, no commit, error flag 2 and LED 3, every track flagged
   * - ``tb_slow_readout``
     - 1,300 windows of random occupancy with a burst of 24 accepts from
       window 100 and one every 8 windows from 200 to 400, while the host
       keeps two register requests of 183 reads in flight. A listed miss,
       see below.
     - Every readout record against its accept, sequence numbers, DAQ and
       Ethernet counters
   * - ``tb_led_blink``
     - 9,600 windows without tracks, built with an LED tick of 2^10
       ``ctrl`` cycles. Superlayer link 5 down for windows 1,000 to 2,999,
       an accept every 40 windows from 5,000 to 6,460, one at 7,500 and the
       run stop at 8,000.
     - Blink pattern of every LED against the tick grid

The short set is every case above except ``tb_fullload`` and the long set.
The long set (``--all-long``) is ``tb_counter_reset_lost``,
``tb_daq_burst``, ``tb_daq_lost``, ``tb_daq_timing``, ``tb_fullload_daq``, ``tb_flash``, ``tb_flash_bad_crc``,
``tb_slow_readout``, ``tb_eth_rx_cut``, ``tb_led_blink``, the three reset
cases under load (``tb_datapath_reset_load``, ``tb_link_reset_load`` and
``tb_eth_reset_load``) and the review cases ``tb_review_late_config`` and
``tb_review_reply_store``, which a release runs with the same known-miss
rule. The two weight cases of the short set
took 95 and 86 s at bca70e4, close to the 90 s that a case of the short
set may take. The model's own ``fullload`` case has a
warm-up of 1,200 windows, which is too short for the weight load, so the
testbench uses ``tb_fullload``.

Card-level cases
~~~~~~~~~~~~~~~~

The cases of this group need no tracks, except ``tb_flash`` and
``tb_slow_readout``, so they skip the weight load and run in 17 to 63 s. Their
frames are compared as in every case, with empty slots only.

Every LED check runs inside the first LED tick (41.9 ms) after the ``ctrl``
reset, which every case fits in. There the control chapter's table reduces
to steady levels: LED 0 is dark with good clocks (the heartbeat takes ticks
0 and 1) and lit otherwise, LED 1 is lit when at least one link is locked,
LED 2 shows the run state, because accepts are judged only at the end of a
tick, and LED 3 shows any error flag. The host reads the status register and
the error flags before and after it reads the pins, and compares the pins
with the table when the two reads agree. For example, with every link
locked and the run active the pins read ``0110`` (``led[3:0]``), and with the
erased flash's flag 2 still set ``1110``. The blink periods cannot be seen
with the card's tick, since the shortest is 84 ms.

``tb_led_blink`` therefore sets ``testbench.led_tick_log2`` to 10, which
builds the testbench with ``TB_LED_TICK_LOG2`` defined and a ``defparam``
of ``LED_TICK_LOG2`` in ``zt_control``, so a tick is 20.48 us and a beat
655.36 us. The case checks the patterns in ticks of the beat, not the
card's 41.9 ms tick itself, which is one counter bit further up. From
``tb_leds.txt`` it takes the first heartbeat (LED 0 falling) as the origin,
and every later edge must lie within 5 ns of a tick boundary: LED 0 falls
at tick 0 of every beat and rises at tick 2, LED 1 falls at tick 8 and
rises at tick 0 of every 16 while link 5 is down, LED 2 is lit in even and
dark in odd ticks while accepts arrive in every tick, and is dark for
exactly one tick after the single accept. LED 3 must light with the link
loss, go dark within 5 us of the host clearing the flags, and LED 2 must be
dark after the run stop.

``tb_host_errors`` sends twelve broken copies of one register request: a
bad FCS, a runt of 60 bytes, another destination MAC address, another IPv4
address, another UDP port, an IPv4 length 8 bytes short, a bad IPv4 header
checksum, a fragment, a bad UDP checksum, payloads of 4 + 8n + 3 and of 2
bytes, and 184 operations. None may be answered within 20 us, and each
must move exactly its own counter of the interface chapter's Ethernet
block, plus the good-frame count when it has a good FCS and a legal length.
The counters are read after 16 scratch reads in the same request, so that
they include the request's own frame. Then two requests of 183 reads and a
third one are sent back to back, and only the first two may be answered,
with one request counted as dropped. A retransmission must return the
stored reply byte for byte without running again, a repeat sent during its
original must be answered twice and run once, and a number that has left
the two-reply store must run again.

``tb_eth_resets`` first measures the time from the reset write to the
release with one reset of each kind. It then sends a one-read request for
every offset in receive clock cycles, timed so that its preamble (``eth_rx``)
or its first byte at the parser (``eth_tx``) lands that many cycles after
the predicted release, and reads the probe. A frame that starts at edge 0
or later after an ``eth_rx`` reset must be answered, and a request whose
first byte is read at edge 24 or later after an ``eth_tx`` reset must be
answered. A dropped one is sent again and must then be answered. The first
``eth_tx`` reset also cuts a reply of 125 reads on the line. Exactly one
frame with a bad FCS must reach the PHY, no good reply may appear in the
bridge log, and the retransmission must run again with nothing counted as
answered from the store. The link resets follow the
``host_reset`` action with 0, 2 and 4 scratch reads between the clearing
write and the quadrant write. Each datapath reset holds the control bit from
its action's window, and the case has one explicit accept in the last window
of each. The first reset measures the accept time and the time from the
clearing write to the release, and each later one times its clearing write
so that the release falls -9 to 2 ``core`` cycles before the accept reaches
the ring. An accept at edge 0 or later must give exactly one bare header
with the not-available flag, counted once as taken and once as not
available, and an accept in the reset no record and no count. Operations answered 3 must have had no effect,
and a quadrant write answered 0 must read back.

At a542e48 the sweep landed three ``eth_rx`` frames at edge 0, and all
were answered. Frames whose preamble started 1 to 4 cycles before the
release were answered too. Since 6e84554 the receive framer takes a
preamble only after an idle cycle, and in the sweep a frame that started 4
cycles before the release was lost while one that started 2 cycles before
was answered, as the interface chapter now states. Three accepts reached the ring at edge 0 after a
datapath reset, and each gave one bare header with the not-available flag,
while the three timed into the reset gave no record. After an ``eth_tx``
reset no byte reached the parser before edge 10, requests read at edges 10
to 12 were dropped and those from edge 15 on were answered. No register
request reached ``core`` before edge 22 after a link reset in this run (17
in an earlier one), because ``ctrl`` answers 3 until its synchronizer has
seen the release. So the first-cycle access is shown at the receive pins
and at the ring's accept input, and at the other two ports the card refuses
by construction.

``tb_flash`` and ``tb_flash_bad_crc`` start their streams at 16,401 us,
because the fallback load of 40,578 bytes ended between 16,218 and 16,238
us, and the model's hit times cannot span that wait. The host polls the
flash status every 500 us, every 20 us from 15.8 ms, and fails the case
when the load has not ended before the streams start. A good load arms the
commit, which fires once the grid is numbered, and the weights were ready
at 16,561 us, 160 us after the stream start, so the 1,000 warm-up windows
leave 40 us of margin. Each flash case simulates 16.6 ms in about 330 s,
against about 75 s for a case with the Ethernet weight load, so both stay
in the long set. Starting the streams late is the cheapest way we found.
Until then the lanes idle, and Verilator ran at 61 us a second against 36
in ``tb_smoke``, so the 16 ms of the load cost about 4.5 minutes a case. A
shorter image is not possible, because the loader refuses any word count
but 13,522.

``tb_drift`` is a listed miss and stays in the short set. The lanes follow
a wander of 30 ppm on the 2D and timing links and 24 ppm on a superlayer
link in every seed of the link unit test (links chapter). ``tb_drift``
wanders four to twelve times faster than that and faster than the tap scan,
so its lanes lose lock and rescan, and the model marks their tracks ``E``.
``tb_drift_slow`` stays inside that rate and passes. A lane whose tap
reaches an end of its range wraps by one bit. Its earlier losses came from
the DELAYF model, which under Verilator kept one edge in flight and so
dropped edges from tap 84 up, where the delay is longer than a bit; the
model now queues its edges, and the ECP5 model test checks a loopback at
tap 86.

Resets under load
~~~~~~~~~~~~~~~~~

The three load cases (``tests/tb/scenarios_resets.py``) run four tracks in
every window at the full hit rate, and the testbench compares every frame
with the model as in any case. The host adds counts that follow the
interface rules for one reset at a time, so a card that flags too many or
too few tracks fails even where the model's ``M`` spans would let it pass.

The host places the card's grid from one accept in the warm-up. An accept
of timing frame ``m`` reaches the DAQ ring at grid phase 19 of the window
after the one that presents 2D frame ``m``, and the probe gives the time
of the latest accept at the ring, so every later cycle has a known phase.
Result word ``k`` of a 2D frame is built at phase ``4 + 4k`` four windows
after the frame is presented. A datapath reset from the timing frames
starts at phase 22 of the window after the one that presents the first
frame with the bit, and lasts 3 or 4 cycles longer than the bit's windows.
For a reset from a control bit the host first runs two datapath resets in
the warm-up, which the model does not know and whose effects end before
window 0, and measures the time from sending the clearing write to the
release at the ring. It then sends the setting write so that the first
reset cycle falls at phase 21, between the last result word of one window
and the first of the next, and the clearing write so that the release
falls on the cycle of an accept. Both writes go out without waiting for
their replies, because a round trip takes longer than a reset of 5
windows, and the replies are looked up in the bridge log afterwards. Within
the 5 cycles that the request path adds or takes away, the first reset
cycle stays between the same two words.

From these times and the probe's release the host derives, for every track,
whether the result chapter's rule must give it the reset flag (a reset
cycle from ``a - 91`` to ``a - 1`` of its build cycle ``a``) and whether the
links chapter's unclean counter must or may flag it. The counter is held
from the first reset cycle, and it is zero again no earlier than 48 windows
after the release and no later than the hit memory's clear of 384 cycles,
a frame of 60 cycles and its check, and 49 windows after the release. A
track samples it 30 to 104 cycles after its 2D frame starts on the pins.
The formatter counters of the track path block are read in the warm-up
and after the last track, when no word changes. The present count must
equal the tracks sent, the reset-flag count must lie between the certain
and the possible reset-flagged words, and so must the unclean count, the
quadrant count must equal the model's quadrant flags outside the reset
flag, every other flag count must be zero, and the valid count must lie
within the bounds that these give.
After a link reset the counters restart, and the host checks the words
built from the release on instead.

``tb_eth_reset_load`` aims each ``eth_rx`` request at edge 0 and moves the
aim by the mean of where the earlier ones landed, because the release
moves by about a ``ctrl`` period from one reset to the next. It stops at
the first frame that lands at edge 0. An ``eth_tx`` reset may cut the frame
on the line, which is often a readout datagram, so the case allows one
broken frame for each ``eth_tx`` reset after the first. The records are
matched to ``expect_daq.txt`` with the hit masks left out, which are the
listed fault of the DAQ cases, and with every accept allowed to be missing.
The number missing must lie between the ring's cut count and that count
plus one for each ``eth_tx`` reset, for the record on the line or in the
Ethernet unit's buffer.

At 37cea57 the four timed datapath resets of ``tb_datapath_reset_load``
each released in the cycle of their accept, and each accept gave one bare
header with the not-available flag. The reset from the timing frames lasted
123 cycles for 5 windows. Over the run 176 words carried the reset flag,
which is exactly the rule's count, and 1,327 the unclean flag, against
bounds of 1,000 to 1,536. After the link reset of ``tb_link_reset_load`` no
track was valid, the first request reached ``core`` at edge 18, and the 720
present tracks all came after the 2D relock with the weights flag, so the
unchecked 2D frames in between marked no slot present. In
``tb_eth_reset_load`` the seventh ``eth_rx`` request landed at edge 0 and was
answered, every track stayed exact (7,991 valid, 9 with the quadrant flag),
and of 11 accepts 8 records arrived with 1 counted as cut.

``tb_daq_schedule`` reads the DAQ ring's schedule error count (``0x058C``
bits [15:0]) once the grid is set and after each datapath reset. The DAQ
chapter allows none. At 37cea57 it read 10 after the start-up and 8 after
each of the two resets, because the grid moves its phase when the first
timing frame sets it and the ring's window history stood still in reset.
Since 193367c the history runs through the reset and the ring holds its
recording for the pipeline span after a grid phase jump (DAQ chapter), and
the case reads 0, 0 and 0.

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
     - ``tb_commit_stop``, ``tb_weight_switch``, ``tb_weight_corrupt``
     - Tracks around the run stop are ``F`` until the copy ends. In the two
       weight cases the tracks after it are ``E`` with the newly loaded set.
   * - DR-07
     - ``tb_timing_datapath_reset``, ``tb_datapath_reset``
     - Frames must keep flowing, with no missing frame, during the reset.
   * - DR-08
     - ``tb_timing_loss``, ``tb_crc``
     - A timing relock must not move the latency.
   * - DR-09
     - ``tb_shadow_busy``, ``tb_weight_switch``
     - The shadow write after the arm must be answered busy, and in
       ``tb_weight_switch`` also the one in the copy.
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
     - ``tb_daq_burst``, ``tb_slow_readout``
     - The burst of 8 accepts gives 8 full records, and the burst of 24
       with the line filled gives full records, overflow headers and lost
       accepts only where the model allows them.
   * - DR-14
     - ``tb_link_reset``, ``tb_reset_arm``
     - The commit armed after each reset in a run must stay armed and not
       fired for 60 us after a link reset.
   * - DR-15
     - ``tb_commit_stop``, ``tb_weight_switch``
     - The weights must be valid again at run stop plus 569 windows. In
       ``tb_weight_switch`` the host also sees them ready no earlier than
       13,642 cycles after the stop.
   * - R2-1
     - ``tb_timing_datapath_reset``, ``tb_datapath_reset``
     - Tracks after the reset are ``F`` until the hit memory has cleared.
   * - R2-2
     - ``tb_timing_loss``, ``tb_counter_reset`` and
       ``tb_counter_reset_lost``
     - Result frames restart their window numbers with the 2D headers
       whether the grid sees the reset or not, and tracks are flagged
       while the timing link is down.
   * - R2-3
     - ``tb_link_reset``, ``tb_datapath_reset``, ``tb_eth_resets``,
       ``tb_eth_rx_cut``
     - Access as the next operation after each reset ends, and timed to the
       first cycle at the ports of ``tb_eth_resets`` (see Limits). Replay
       across the crossings is not observable at the pins.
   * - R2-4
     - ``tb_clkdiv_phase``
     - Both divider start phases must give the same latency.

Sign-off checks
---------------

Three checks of the testbench itself belong to a release. Each runs from
one make target, prints one ``PASS`` or ``FAIL`` line at the end and exits
with 1 when it fails, also when its tool is missing or a run does not
finish. ``make signoff`` runs all three. None of them is part of ``make
ci`` or ``make full``.

========================  ==========================  ======================================
Target                    Script                      Passes when
========================  ==========================  ======================================
``make coverage``         ``tools/coverage.py``       The short set passes and its runs hit
                                                      at least 90% of the RTL lines
``make four-state``       ``tools/four_state.py``     No control output is unknown after
                                                      reset, in Icarus
``make netlist-smoke``    ``tools/netlist_smoke.py``  ``tb_smoke`` gives the same verdict on
                                                      the synthesized netlist as on the RTL
========================  ==========================  ======================================

Line coverage
~~~~~~~~~~~~~

``tools/coverage.py`` runs the short set with ``run_tb.py --coverage``,
which builds the testbench with Verilator's ``--coverage-line`` and gives
each run its own ``coverage.dat`` in its case folder. A run that fails ends
in ``$fatal``, which skips the write at the end of Verilator's main loop, so
the coverage build registers an exit callback (``tb_coverage_exit.cpp``)
that writes the file as well. The data of all runs is merged with
``verilator_coverage`` into ``build/signoff/coverage``, together with an
lcov file, annotated sources and ``report.txt``, which lists the lines
that no run reached.

Only files under ``rtl/`` are counted. A line counts when Verilator puts a
coverage point on it, which is every statement and branch of a procedural
block. Declarations, continuous assignments and instances carry none, so
the packages, ``zt_control.sv``, ``zt_mult18.sv`` and ``zt_rgmii_tx.sv``
have no lines. A line is hit when any
instance of its module hits it. One module in ``rtl/`` is not part of the
card: ``zt_track_path`` is the top level of the track unit test. The check
verilates it alone and counts all its lines as missed, because the
testbench cannot reach them. The unit tests are not counted. The figures
below are from 56131c3, when ``zt_word_select`` (2 lines, instantiated
nowhere) was still in ``rtl/``; it has since been removed.

The check fails when a run of the set leaves no coverage data, when the
set itself fails (a listed miss does not fail it), or when the total is
below 90%. It failed as it should with one run's ``coverage.dat`` removed,
with ``--target 95`` and with ``verilator_coverage`` off the path.

At 56131c3 the short set passed (22 runs, ``tb_drift`` and
``tb_drift_slow`` failing as listed) with ``-j 1`` in 38 minutes, and its
runs hit 3,918 of the 4,298 RTL lines, 91.2%. Every file not named below
is at 90% or more.

=====================================  =====  ========  ==========================================
File                                   Lines  Covered   Not reached
=====================================  =====  ========  ==========================================
``control/zt_flash_loader.sv``         337    57.3%     The fallback load after a good image
                                                        header (words, CRC, store writes, retries
                                                        after an abort), the host's program, erase
                                                        and status commands, a busy or absent
                                                        flash. Only ``tb_flash`` and
                                                        ``tb_flash_bad_crc`` of the long set load
                                                        an image.
``track/zt_query_mux.sv``              33     51.5%     Only the functions that build its slot
                                                        tables at elaboration
``track/zt_formatter.sv``              172    82.0%     Only the CRC mask and frame decode
                                                        functions, run at elaboration
``ethernet/zt_rgmii_rx.sv``            51     82.4%     A full receive FIFO, a frame cut in its
                                                        preamble, a preamble byte other than
                                                        ``55``, and ``RX_ER``, which the PHY model
                                                        never asserts
``ethernet/zt_eth_requests.sv``        157    84.1%     The abort of a request that a ``core``
                                                        reset cuts while its operations run
``control/zt_register_crossing.sv``    68     85.3%     A request aborted by a ``core`` reset
                                                        while it is sent or awaits its reply
``zt_card.sv``                         35     85.7%     The asynchronous reset branch of the
                                                        divider slip logic, because ``core_clk``
                                                        stands still while ``clock_reset`` is
                                                        asserted and the reset never rises
``link/zt_trk_rx.sv``                  148    87.2%     The CRC mask functions, run at
                                                        elaboration, and a 2D word out of order
                                                        within its frame
``track/zt_track_path.sv``             6      0%        Not in the card
``control/zt_word_select.sv``          2      0%        Not in the card
=====================================  =====  ========  ==========================================

Verilator puts coverage points on the bodies of constant functions, which
run only at elaboration, so no case can reach them. They make 87 of the
380 missed lines (query mux 16, formatter 31, 2D receiver 18, preprocessor
12, track copy 4, DAQ ring 4, superlayer receiver 2). The check counts them
as missed. Without them the short set would hit 93.0%.

Four-state run
~~~~~~~~~~~~~~

``tools/four_state.py`` builds ``tests/tb/signoff/tb_four_state.sv`` with
the RTL and the primitive models in Icarus and runs it on the link streams
that the model writes for ``tb_short``. The reference, the lanes and the
flash model are driven as in ``tb_card``. The PHY is idle: its receive clock
runs at 125 MHz and no frame arrives. The host does not take part, so no
weights are loaded, no register is written and every track is flagged.

Checking starts in the first ``core`` cycle after every reset of the card
has been released, about 2.6 us after the start. From then on each signal
below is sampled in the middle of a cycle of its own clock, and a sample
with an ``x`` or ``z`` bit fails the run. The run passes when every link has
locked, eight result frames have left after that and no sample was
unknown, all within 300 us.

=============================  ===========================================================
Clock                          Signals
=============================  ===========================================================
``res_clk``, half a bit late   ``res_tx``, ``res_clk``
``eth_tx_clk``, both edges     ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
``ctrl_clk``                   ``mdc``, ``mdio`` (pulled up), ``phy_reset_n``, ``led``,
                               ``flash_cs_n``, ``flash_mosi``, the flash clock;
                               ``reg_req_valid``, ``reg_req_ready``, ``reg_rsp_valid``,
                               ``hist_read_valid``, ``hist_read_done``, ``commit_pending``
``core_clk``                   ``hit_valid``, the hit memory ``query_valid`` and
                               ``answer_valid``, the preprocessors' ``query_valid``,
                               ``eng_start``, ``eng_valid``, engine ``out_valid``, output
                               stage ``out_valid``, ``sent_valid``, ``track_valid``,
                               ``event_valid``, ``frame_valid``, ``param_valid``,
                               ``trk_word_valid``, ``tim_accept``, ``readout_valid``,
                               ``readout_ready``, ``readout_last`` while
                               ``readout_valid`` is high, ``copy_word.valid``,
                               ``weights_ready``, ``link_locked``, ``grid_set``,
                               ``grid_phase``
=============================  ===========================================================

``readout_last`` is read from the DAQ ring's output queue, which holds no
known word until the first record, so it is unknown while
``readout_valid`` is low. The readout port defines it only with valid.

At dac9345 the grid was set at 33.7 us, every link had locked at 73.6 us,
and the run ended at 75.1 us with none of 362,556 samples unknown, in
127 s. ``--plant`` runs the same check on a copy of ``zt_mdio.sv`` whose PHY
reset counter has lost its reset, and it failed with every one of the 3,626
``phy_reset_n`` samples unknown. With ``--limit-us 20`` the links have not
locked and the check fails too.

``run_tb.py --icarus`` does not get that far. ``vvp`` stops with a
segmentation fault while it compiles the system tasks, because Icarus 13
crashes on ``.size()`` of a queue that lives in an automatic task, and the
testbench has two: the frame queue of ``queue_frame`` in ``tb_rgmii_phy``
and the store of ``load_shadow`` in ``tb_force_host``. With both calls
replaced in a scratch copy the image ran. The four-state check needs
neither file, and at about 0.5 us of simulated time a second the whole
Ethernet weight load of a card case would take more than an hour in Icarus.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``tools/netlist_smoke.py`` runs ``make synth``, renames the ``USRMCLK``
cell of ``build/top/zt_card.json`` to ``netlist_mclk`` (the flash model
takes its clock there) and writes the netlist with Yosys ``write_verilog
-noattr`` to ``build/signoff/netlist``. It checks that every cell type has a
simulation model and then runs ``tb_smoke`` once on the RTL and once on the
netlist with ``run_tb.py --netlist``. The netlist run is the same
testbench, host and Ethernet path as on the RTL. The check passes when
both verdict lines agree up to the run time and the netlist's is a pass.

=====================================  ==================================================
Cells                                  Model
=====================================  ==================================================
``LUT4``, ``PFUMX``, ``L6MUX21``,      ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh``
``CCU2C``, ``TRELLIS_FF``,             of the Yosys share folder, read where Yosys is
``TRELLIS_DPR16X4``                    installed
``$_TBUF_`` (``mdio``)                 ``simcells.v`` of the Yosys share folder
``DP16KD``                             ``tests/tb/signoff/dp16kd_model.sv``
``EHXPLLL``, ``ECLKSYNCB``,            ``sim/ecp5``, the models that the RTL runs use
``ECLKBRIDGECS``, ``CLKDIVF``,
``DELAYF``, ``IDDRX1F``, ``IDDRX2F``,
``ODDRX1F``, ``ODDRX2F``,
``MULT18X18D``, ``USRMCLK``
=====================================  ==================================================

Yosys ships the ``DP16KD`` only as a black box, so the project has its own
model. It covers what the netlist uses: ports of 9, 18 and 36 bits (36 is
the write port A and read port B pair of Yosys's ``PDPW16KD`` mapping),
byte enables on the low address bits, ``INITVAL``, ``NOREG`` and
``OUTREG``, the three write modes and inverted clocks, and it stops the
simulation on any other setting. The netlist runs in Verilator, because
the smoke case needs the DPI-C host and Icarus has none.

At 56131c3, on the netlist of 3cb12ec (no RTL change between them), both
runs passed with the same line: 1,000 frames compared, 1,968 tracks equal,
3 flagged, 113.97 cycles pin to pin. The Verilator build of the netlist
took 64 minutes on two cores and the run 500 s, against 70 s on the RTL,
so the whole check takes about 75 minutes and stays out of CI.

``--plant`` complements the truth table of one ``LUT4`` that feeds a flop of
the formatter's CRC. At 56131c3 every compared frame then failed its CRC
(1,004 errors) with the tracks and the latency unchanged, and the check
failed.

Limits
------

* Every full readout record carries a zero hit mask, against the DAQ
  chapter, because the DAQ ring takes the output stage's side
  information and the preprocessor sends the hit mask to the formatter
  alone. The five DAQ cases are therefore listed misses, although the
  rest of every record, the counters and the histograms match. The late
  unclean flag takes the same path, so a record's valid bit and flags
  may also differ from the result link. No case has a track where that
  difference would be compared.
* An overflow header is allowed but never required at the pins, because
  the drain depends on the Ethernet side. ``tb_daq_burst`` fills the
  line to make one likely.
* The DAQ cases other than ``tb_daq_schedule`` check only that the
  schedule error count does not change after the start-up, although it is
  now zero there too.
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
* A card case in Icarus checks only the result lanes for unknown values,
  and it stops at start-up (see the four-state run above). The four-state
  check samples every output and the handshakes between the units, but
  without weights, register traffic or readout.
* The access after a link or datapath reset in ``tb_link_reset`` and
  ``tb_datapath_reset`` is the next operation of the clearing request,
  about 7 ``ctrl`` cycles after the clearing write on the register port.
  ``tb_eth_resets`` shows the first cycle at the receive pins after an
  ``eth_rx`` reset and at the DAQ ring's accept input after a datapath
  reset, and shows that no request reaches the ``eth_tx`` parser or the
  ``core`` side of the register crossing in the first cycle. Its resets run
  without tracks. The three load cases repeat the datapath, link,
  ``eth_rx`` and ``eth_tx`` resets with four tracks in every window at the
  full hit rate, but the ``eth_tx`` and link resets again reach their first
  cycle only where the card refuses by construction.
* No case asserts the ``ctrl`` reset alone, and the testbench cannot. On the
  card it comes only from the lock of PLL B, which also resets ``eth_rx``
  and ``eth_tx``. PLL B runs from the same ``ref_clk`` pin as PLL A, so a
  reference that unlocks PLL B unlocks PLL A too, and with it both ``core``
  resets. The testbench's reference has no way to be disturbed either. The
  ``ctrl`` reset is covered by the control and Ethernet unit tests only.
* A link reset set and cleared through Ethernet lasts at least the wire
  time of one request frame, about 100 ``core`` cycles, which is longer than
  the 91 cycles of the reset flag. So no word of a record taken before a
  link reset is built after it, and ``tb_link_reset_load`` can only check
  that no word with the reset flag is counted after the release.
* The PHY model passes frames and answers MDIO while ``phy_reset_n`` is
  low, which is the whole of every case, so nothing checks what the card
  does when the PHY leaves reset.
* The LEDs are checked at the pins in ``tb_host_errors``, the flash cases
  and ``tb_smoke``, always inside the first LED tick. Only ``tb_led_blink``
  sees blinks, with a tick of 20.48 us instead of 41.9 ms, and it does not
  reach the 3.0 Hz blink of clocks that are not good, which lasts only the
  first few microseconds.
* Only ``tb_flash`` loads a whole weight image from the flash, and only the
  CRC of the image is corrupted in ``tb_flash_bad_crc``. A ``ctrl`` reset
  during the load, a busy flash and a missing flash are covered by the
  control unit test ``tb_flash`` only.
* The weight cases load one set during the run, because a case must end
  within the 21-bit hit time (4.19 ms) and the bring-up load already takes
  2.2 ms, so a whole store written during a run does not fit. The check of
  a whole store written in one sequence is seen in the bring-up of every
  case, and a refused arm only with a set written in order. A write out of
  order is checked in the control unit test alone.
* The receive clock sweeps at most 120 ppm from nominal, far inside the
  0.5% that the receive FIFO tolerates. The Ethernet unit test sweeps
  0.2%.
