Interface specification
=======================

The card takes nine superlayer links, the 2D-finder link and the timing
link on 23 LVDS lanes at the left side of the die, and sends one result
frame every 200 ns event window on four LVDS lanes and a forwarded clock at
the right side. Each result leaves a fixed number of ``core`` cycles after
the 2D frame that carried its track. A host reaches the card over Gigabit
Ethernet (RGMII) with numbered register requests on UDP, and receives one
readout datagram for every accept of the timing link. The configuration
flash on bank 8 holds the fallback weights that the card loads after
power-up.

This chapter lists what a tester can see at the pins and in the registers.
The frame and record layouts are those of the link frames chapter, and the
arithmetic behind every result word is the track arithmetic chapter. Where
a unit chapter and the RTL disagree, we give the RTL's behaviour and say so
in a note.

Top-level ports
---------------

Every LVDS port is declared on its true pin, with the complement given after
the slash. Banks 6, 7 and 2 run at 2.5 V and banks 0, 1 and 8 at 3.3 V, as
the pin and bank plan states. The domain column names the clock that
launches or captures the signal inside the card. "Mesochronous" means that
the lane carries no clock and runs at the rate of the 60 MHz reference with
an unknown but steady phase.

================  =========  ====  =================  =====  ======================  ========================================
Port              Pin        Bank  Standard           Dir    Domain                  Use
================  =========  ====  =================  =====  ======================  ========================================
``ref_clk``       A4 / A5    7     LVDS, 100 ohm      in     reference               60 MHz reference into PLL A and PLL B
``tim_rx``        B5 / C5    7     LVDS, 100 ohm      in     ``core``, mesochronous  Timing link, lane 22
``trk_rx[0]``     C4 / B4    7     LVDS, 100 ohm      in     ``core``, mesochronous  2D-finder link lane 0, word bits [63:48]
``trk_rx[1]``     A3 / B3    7     LVDS, 100 ohm      in     ``core``, mesochronous  2D-finder link lane 1, word bits [47:32]
``trk_rx[2]``     E4 / D5    7     LVDS, 100 ohm      in     ``core``, mesochronous  2D-finder link lane 2, word bits [31:16]
``trk_rx[3]``     C3 / D3    7     LVDS, 100 ohm      in     ``core``, mesochronous  2D-finder link lane 3, word bits [15:0]
``sl_rx[0]``      F4 / E3    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 0 lane 0
``sl_rx[1]``      E5 / F5    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 0 lane 1
``sl_rx[2]``      A2 / B1    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 1 lane 0
``sl_rx[3]``      C1 / D1    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 1 lane 1
``sl_rx[4]``      D2 / E1    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 2 lane 0
``sl_rx[5]``      H4 / G5    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 2 lane 1
``sl_rx[6]``      H5 / H3    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 3 lane 0
``sl_rx[7]``      G3 / F3    7     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 3 lane 1
``sl_rx[8]``      G2 / F1    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 4 lane 0
``sl_rx[9]``      H2 / G1    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 4 lane 1
``sl_rx[10]``     J4 / J5    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 5 lane 0
``sl_rx[11]``     J3 / K3    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 5 lane 1
``sl_rx[12]``     K2 / J1    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 6 lane 0
``sl_rx[13]``     H1 / K1    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 6 lane 1
``sl_rx[14]``     K4 / K5    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 7 lane 0
``sl_rx[15]``     L4 / L5    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 7 lane 1
``sl_rx[16]``     M4 / N5    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 8 lane 0
``sl_rx[17]``     N4 / P5    6     LVDS, 100 ohm      in     ``core``, mesochronous  Superlayer 8 lane 1
``res_clk``       D18 / E17  2     LVDS               out    ``core``, ``eclk``      Result link forwarded clock, 240 MHz
``res_tx[0]``     F17 / G18  2     LVDS               out    ``core``, ``eclk``      Result link lane 0, word bits [63:48]
``res_tx[1]``     H18 / H17  2     LVDS               out    ``core``, ``eclk``      Result link lane 1, word bits [47:32]
``res_tx[2]``     C20 / D19  2     LVDS               out    ``core``, ``eclk``      Result link lane 2, word bits [31:16]
``res_tx[3]``     E20 / F19  2     LVDS               out    ``core``, ``eclk``      Result link lane 3, word bits [15:0]
``rgmii_rxc``     B11        0     LVCMOS33           in     ``eth_rx``              RGMII receive clock, 125 MHz
``rgmii_rx_ctl``  C11        0     LVCMOS33           in     ``eth_rx``              RX_DV rising, RX_DV xor RX_ER falling
``rgmii_rxd[0]``  A10        0     LVCMOS33           in     ``eth_rx``              Data bit 0 rising, bit 4 falling
``rgmii_rxd[1]``  A11        0     LVCMOS33           in     ``eth_rx``              Data bit 1 rising, bit 5 falling
``rgmii_rxd[2]``  B10        0     LVCMOS33           in     ``eth_rx``              Data bit 2 rising, bit 6 falling
``rgmii_rxd[3]``  A9         0     LVCMOS33           in     ``eth_rx``              Data bit 3 rising, bit 7 falling
``rgmii_txc``     A12        1     LVCMOS33, fast     out    ``eth_tx``              RGMII transmit clock, edge aligned
``rgmii_tx_ctl``  A13        1     LVCMOS33, fast     out    ``eth_tx``              TX_EN rising, TX_EN xor TX_ER falling
``rgmii_txd[0]``  B13        1     LVCMOS33, fast     out    ``eth_tx``              Data bit 0 rising, bit 4 falling
``rgmii_txd[1]``  C13        1     LVCMOS33, fast     out    ``eth_tx``              Data bit 1 rising, bit 5 falling
``rgmii_txd[2]``  D13        1     LVCMOS33, fast     out    ``eth_tx``              Data bit 2 rising, bit 6 falling
``rgmii_txd[3]``  E13        1     LVCMOS33, fast     out    ``eth_tx``              Data bit 3 rising, bit 7 falling
``mdc``           C10        0     LVCMOS33           out    ``ctrl``                PHY management clock, 2.5 MHz while busy
``mdio``          B9         0     LVCMOS33, pull-up  inout  ``ctrl``                PHY management data
``phy_reset_n``   D10        0     LVCMOS33           out    ``ctrl``                PHY reset, low active
``phy_int_n``     E10        0     LVCMOS33, pull-up  in     none, to ``ctrl``       PHY interrupt, low active
``led[0]``        A14        1     LVCMOS33           out    ``ctrl``                Clocks locked, with a heartbeat
``led[1]``        C14        1     LVCMOS33           out    ``ctrl``                Input links locked
``led[2]``        D14        1     LVCMOS33           out    ``ctrl``                Run active, accepts
``led[3]``        E14        1     LVCMOS33           out    ``ctrl``                Error flag set
``flash_cs_n``    R2         8     LVCMOS33           out    ``ctrl``                Flash chip select, low active
``flash_mosi``    W2         8     LVCMOS33           out    ``ctrl``                Flash data in
``flash_miso``    V2         8     LVCMOS33, pull-up  in     ``ctrl``                Flash data out
================  =========  ====  =================  =====  ======================  ========================================

A lane delivers 4 bits per ``core`` cycle, most significant bit first
(``IDDRX2F`` ``Q0`` is nibble bit 3). A result lane sends nibble bit 3
first. The forwarded clock ``res_clk`` carries ``1010`` in every ``core``
cycle outside the link reset, which is a 240 MHz clock whose edges line up
with the data transitions, so the receiver must place its own sampling
point (half a bit, 1.04 ns, after each edge in our testbench). The flash
clock has no port. It leaves through ``USRMCLK`` on the configuration
clock pin.

An LED is lit while its pin is high. Each LED shows a steady level or a
blink, and the control chapter (Status LEDs) gives every state with its
blink period, the error flags and the lamp test. For example, with every
clock locked LED 0 is lit but dark for 84 ms every 1.34 s, and while some
input links are down LED 1 blinks at 1.5 Hz. The PHY must run
RGMII with its internal delay on both clocks, by strap or over MDIO, because
the card sends clock and data edge aligned and expects the receive clock
centred in the data eye.

Link timing at the pins
-----------------------

The link frames chapter defines every frame. The timing of the input frames
against the card's event-window grid is set by registers, and the limits are
those of the link and grid chapters.

* The first nibble of the 2D header must leave the IDDRX2F between
  ``L - 3`` and ``L + 20`` cycles before grid phase 0 of the window in which
  it is shown, with ``L`` the 2D buffer delay (14 to 36), and at least 11
  cycles before it, so that its CRC verdict is in by phase 19. The frame is
  flagged as outside its slot when its arrival age (``A - 9``) lies outside
  the slot centre ``T`` plus or minus the margin ``W``. The link chapter
  counts these cycles from the IDDRX2F output, not from the pins.
* The timing frame of a window is presented at phase 19 of the window after
  the one in which the 2D frame with the same number is shown, and its age
  then must lie within ``L - 12`` to ``L + 11`` of the timing buffer delay
  ``L`` (15 to 37). When both frames start on the pins in the same cycle and
  the 2D frame is at its shortest setting, the timing frame is 26 cycles old
  there.
* Every hit that a track can use must have been written into the hit
  memory at least two cycles before its superlayer's query. The hit of slot
  ``k`` of a superlayer frame reaches the hit memory ``65 + 4k`` cycles after
  the first nibble of its frame.

A 2D frame that arrives too late for its window is shown one window later,
outside its slot, and the window in which it was missing shows the frame
before it again, also outside its slot (link chapter). The result link then
carries that earlier window number twice in a row, the second time with
every present track flagged.

The result header leaves the pins a fixed number of cycles after the first
bit of the 2D header of the same window reached the pins on the latest 2D
lane, and track slot ``k`` of the 2D frame returns as result word ``k``.
That number is the 2D arrival age (``0x01A4`` bits [19:14]) plus 109 to
110 cycles, set by the lane phases, and it stays the same across link
resets. The latency must stay within 119 cycles (1 us is 120), so the
host's centring must bring the arrival age to 9 or less. The derivation and
the measured figures are in the sizes chapter.

Host protocol
-------------

The host sends register requests as UDP datagrams to port ``0x5A54`` of
the card's IPv4 address. A request carries a 32-bit request number chosen by
the host and 0 to 183 operations of 8 bytes (command, spare, 16-bit address,
32-bit data). The card runs the operations in order on its register port and
answers with one datagram of the same length that carries the number and, for
each operation, its status and read data. It also answers ARP requests for
its address. Readout records leave from port ``0x5A55`` to the programmed
destination, one datagram a record, behind a 32-bit sequence number. The
Ethernet chapter gives every field and the checks a received frame must
pass.

The card keeps the replies of the last two requests that ran. A request
whose number matches one of them is answered from that store and not run
again, so a host that lost a reply retransmits with the same number. The
match is on the number alone. A reply sent again from the store does not
renew its place, so a host that misses a reply must retransmit that request,
and send no new request, until it has the reply (Ethernet chapter). At most
two requests wait in the card. A third frame that arrives while both slots
are full is dropped and counted.

Every operation ends with one of four status values:

======  =========  ===========================================================
Status  Name       Meaning
======  =========  ===========================================================
0       done       The operation was carried out.
1       busy       Refused without effect, because the resource is locked
                   (a commit armed or running, the weight block held by the
                   flash loader, a flash command or load running), or an
                   arm while a weight set is not checked.
2       missing    No such register, an unaligned address, a write to a
                   read-only word or a shadow address at 13,522 or above.
3       aborted    The logic behind the address was in reset, the weight
                   state was not yet known, or no answer came within 255
                   ``ctrl`` cycles.
======  =========  ===========================================================

Read data is zero for writes and for every status other than 0. A write to
a ``core`` configuration word that is answered 3 because a link reset began
while it was in flight may have reached its word before the reset, and the
words keep their values through the reset, so the host reads the word back. The
register port itself takes one operation at a time and answers in order.
The reply times below are those of the control chapter, with the longest
reply seen in the control and DAQ unit tests. The Ethernet unit adds its own
cycles on the host side.

==================================  ======================  =========
Target                              Bound, ``ctrl`` cycles  Measured
==================================  ======================  =========
Card, DAQ and Ethernet registers    2                       2
``core`` configuration and status   16                      13
Shadow address and data             5                       4
Commit, weight status, set CRCs     18                      14
Flash block                         2                       \
z histograms                        about 6, 255 at most    5
==================================  ======================  =========

Register map
------------

Every register is 32 bits wide and word aligned. An address outside the
blocks below answers status 2.

==================  ===================================  ======================
Addresses           Block                                Held in
==================  ===================================  ======================
``0x0000-0x0014``   Card identity, control, status,      ``ctrl``, quadrant in
                    quadrant, scratch                    ``core``
``0x0100-0x013C``   Link configuration                   ``core``
``0x0180-0x01FC``   Link status                          ``core``
``0x0200-0x023C``   Grid and timing configuration        ``core``
``0x0280-0x02BC``   Grid and timing status               ``core``
``0x0300-0x03D0``   Weights                              ``ctrl`` and ``core``
``0x0400-0x041C``   Hit memory configuration             ``core``
``0x0420-0x043C``   Track path configuration             ``core``
``0x0480-0x04BC``   Hit memory status                    ``core``
``0x04C0-0x04FC``   Track path and formatter status      ``core``
``0x0500-0x059C``   DAQ snapshot and histograms          ``ctrl``
``0x0600-0x069C``   Ethernet                             ``ctrl``
``0x0700-0x078C``   Flash                                ``ctrl``
``0x4000-0x53FC``   z histograms, 20 sectors of 64 bins  ``core`` and ``ctrl``
==================  ===================================  ======================

Words held in ``core`` are reached through the register crossing. Their
configuration words are zero after configuration and keep their value
through every reset, so a link reset that the host did not ask for leaves
the card configured. A status word in ``core`` is sampled one ``core``
cycle after the request arrives, and the bits of one read come from one
``core`` cycle. Unlisted bits of a status word read as zero. A
configuration word reads back all 32 bits as they were written, and its
unlisted bits have no effect.

Card registers
~~~~~~~~~~~~~~

==========  ======  ==============  ==========================================
Address     Access  Reset           Content
==========  ======  ==============  ==========================================
``0x0000``  RO      ``0x5A565458``  Identity
``0x0004``  RO      ``0x00010000``  Version
``0x0008``  RW      0               Control, below
``0x000C``  RO      \               Status, below
``0x0010``  RW      0               Quadrant ``Q`` in bits [1:0], held in
                                    ``core`` through every reset. Unlisted
                                    bits read as zero.
``0x0014``  RW      0               Scratch
``0x0018``  RW      0               LED lamp test. LED ``k`` is lit while bit ``k``
                                    of [3:0] is set.
``0x001C``  RW      0               Error flags in [2:0], below. A write of 1 to
                                    a bit clears it.
==========  ======  ==============  ==========================================

Control register:

====  =======================================================================
Bit   Meaning
====  =======================================================================
0     ``core`` link reset, held for as long as the bit is set
1     ``core`` datapath reset, held for as long as the bit is set
2     Write 1 for an ``eth_rx`` reset of 16 ``ctrl`` cycles that starts
      1,024 cycles after the write. Reads 1 until the reset is over.
3     Write 1 for an ``eth_tx`` reset, timed as bit 2
4     Write 1 to clear the z histograms, as a rising edge of ``0x0500``
      bit 0 does. Reads 1 for 16 ``ctrl`` cycles after the write.
====  =======================================================================

The Ethernet resets start late so that the reply to the write leaves the
card first.

Status register, every bit through a two-flop synchronizer, so a bit lags
its source by up to three ``ctrl`` cycles:

=========  ==================================================================
Bits       Meaning
=========  ==================================================================
0, 1       PLL A locked, PLL B locked
2, 3       ``core`` link reset asserted, ``core`` datapath reset asserted
4          Run active (run-active bit of the latest passed timing frame)
5, 6       Weights ready, commit pending
7          Core clock aligned
[26:16]    Links locked, bits 16 to 24 superlayers 0 to 8, bit 25 the 2D
           link, bit 26 the timing link
=========  ==================================================================

Error flags, each set until a write of 1 to its bit or a ``ctrl`` reset:

====  =======================================================================
Bit   Set by
====  =======================================================================
0     A bit of the links-locked field falling outside a link reset
1     A CRC error counted on an input link outside a link reset
2     The flash fallback load ending with a result of 3 to 7
====  =======================================================================

Link configuration
~~~~~~~~~~~~~~~~~~

==========  =======  =====  =================================================
Address     Bits     Reset  Meaning
==========  =======  =====  =================================================
``0x0100``  [8:0]    0      Rescan superlayer link ``s`` (bit ``s``) on a
                            rising edge
``0x0100``  [9]      0      Rescan the 2D link on a rising edge
``0x0104``  [7:0]    0      Unclean load value in event windows, 48 in use
``0x0108``  [5:0]    0      2D buffer delay ``L``, 14 to 36
``0x0108``  [10:8]   0      2D slot margin ``W``
``0x0108``  [21:16]  0      2D slot centre ``T``, as an arrival age
==========  =======  =====  =================================================

With a zero unclean load every superlayer link reads clean at all times,
also while it is unlocked and in a link reset. With a zero slot centre every
2D frame whose arrival age exceeds ``W`` is flagged as outside its slot. The
host must therefore write all three words after configuration and before
tracks are trusted.

Link status
~~~~~~~~~~~

Superlayer ``s`` (0 to 8) has three words.

==================  =======  ==================================================
Address             Bits     Meaning
==================  =======  ==================================================
``0x0180 + 4s``     [0]      Link locked
                    [1]      Link clean (unclean count is zero)
                    [2]      Skew error
                    [4:3]    Lane locked, lane 0 in bit 3
                    [8:5]    Lane slips, lane 0 in [6:5]
                    [16:9]   Unclean count
                    [24:17]  Lock losses
``0x01A8 + 4s``     [11:0]   CRC errors
                    [21:12]  Format errors
                    [31:22]  Hits dropped outside the card's half
``0x01D0 + 4s``     [6:0]    Lane 0 tap
                    [13:7]   Lane 1 tap
                    [20:14]  Lane 0 eye width, taps
                    [27:21]  Lane 1 eye width, taps
``0x01A4``          [0]      2D link locked
                    [1]      2D skew error
                    [5:2]    Lane locked, lane 0 in bit 2
                    [13:6]   Lane slips, lane 0 in [7:6]
                    [19:14]  Arrival age, see the note below
                    [27:20]  Lock losses
``0x01CC``          [15:0]   2D CRC errors
                    [31:16]  2D late frames
``0x01F4``          [27:0]   2D lanes 0 and 1, tap and eye width as above
``0x01F8``          [27:0]   2D lanes 2 and 3, tap and eye width as above
``0x01FC``          [15:0]   2D windows without a frame while locked
                    [31:16]  2D and timing window mismatches
==================  =======  ==================================================

Counters wrap and clear on the link reset. While a link is not yet placed, a
tap field shows the scanner's current tap. The 2D arrival age field is the
receiver's ``A - 9``, which the host writes as the slot centre ``T``.

Grid and timing configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =======  =====  =================================================
Address     Bits     Reset  Meaning
==========  =======  =====  =================================================
``0x0200``  [6:0]    0      Centring offset ``C`` in bits, 0 to 95. It takes
                            effect at the next link reset.
``0x0204``  [5:0]    0      Timing buffer delay ``L``, 15 to 37
``0x0204``  [10:8]   0      Timing slot margin ``W``
``0x0204``  [21:16]  0      Timing slot centre ``T``, as an age at phase 19
``0x0208``  [0]      0      Rescan the timing link on a rising edge
==========  =======  =====  =================================================

The top-level testbench runs with the 2D word ``0x4020E`` (delay 14, margin
2, centre 4), ``C = 65`` and the timing word ``0x1A021A`` (delay 26, margin
2, centre 26), which gives 2D arrival ages of 3 and 4 (top-level chapter).

Grid and timing status
~~~~~~~~~~~~~~~~~~~~~~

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
            [28:22]  Grid margin in bits, 3 or 4 when centred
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

To centre the grid the host reads the margin and adds ``4 - margin`` to
``C``, then applies it with a link reset. Adding 8 to ``C`` keeps the
margin and lowers the 2D arrival age, and with it the latency, by two
cycles.

Weights
~~~~~~~

==========  ======  =========================================================
Address     Access  Content
==========  ======  =========================================================
``0x0300``  RW      Shadow address, bits [13:0]. Reset 0 on a ``ctrl`` reset.
                    Unlisted bits read as zero.
``0x0304``  RW      Shadow data. A write stores bits [17:0] at the shadow
                    address and increments it. A read returns the word in
                    bits [17:0] and also increments the address.
``0x0308``  WO      Commit. 1 arms, 2 disarms, other values do nothing.
                    Reads 0. An arm is refused with status 1 while bit 3
                    of the weight status is clear.
``0x030C``  RO      Weight status. Bit 0 armed, bit 1 commit fired (drain
                    or copy), bit 2 weights ready, bit 3 every set checked,
                    bit 4 the last arm was refused.
``0x0310``  RW      Expected CRC-32 of set ``n`` at ``0x0310 + 4n``, ``n`` 0
                    to 19, and of the card tables at ``0x0360``. Reads 0
                    until written after a ``ctrl`` reset.
``0x0364``  RO      Checked sets, bit ``n`` for set ``n``, bit 20 for the
                    card tables
``0x0380``  RO      CRC-32 of set ``n`` at ``0x0380 + 4n``, ``n`` 0 to 19
``0x03D0``  RO      CRC-32 of the card tables, store words 13,440 to 13,521
==========  ======  =========================================================

The store image is 13,522 words of 18 bits in the order of the track
arithmetic chapter. A shadow access at address 13,522 or above answers 2 and
leaves the address unchanged. The commit fires in the first ``core`` cycle
in which it is armed, the run-active bit is clear and the datapath is out of
reset. From that cycle (``c0``) ``commit_pending`` is set and every new track
is flagged. Store word ``k`` is broadcast at ``c0 + 120 + k`` and the weights
are ready at ``c0 + 13,642`` (113.7 us). Every CRC reads 0 from ``c0`` and
the CRC of a set is readable from the third cycle after its last word. The control
chapter defines the CRC and gives two check values (a set of 672 zero words
gives ``A4684FB8``).

The card commits only sets that match what the host meant to load. The host
writes the expected CRC of a set (the value it will read at ``0x0380 + 4n``
after the copy) and then the set's 672 words (82 for the card tables) from
its first word, in order and each once. At the write of the last word the
set is checked when the CRC of the words written equals the expected one.
Any shadow write that neither starts a set nor continues the set being
written clears every checked bit, and a write of an expected CRC clears its
own. An arm while a set is unchecked is answered 1 and leaves the commit and
the active weights as they were, with weight status bit 4 set. The check
takes no time beyond the writes. The checked bits and the expected CRCs are
lost in a ``ctrl`` reset and kept through the ``core`` resets. The arm of the
flash fallback load is not checked, and once it is passed on every set
counts as checked until a host write clears it, so after a link reset the
host can arm again without rewriting the store (control chapter, Set
check).

Hit memory configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hit memory uses no configuration word, so ``0x0400-0x041C`` are plain
read-write words without effect.

==================  ======  =====================================================
Address             Access  Content
==================  ======  =====================================================
``0x0480 + 4s``     RO      ``[31:16]`` duplicate reports, ``[15:0]`` hits
                            written, superlayer ``s``
``0x04A4``          RO      Hits outside the card's half, ``[15:0]``
                            superlayer 0, ``[31:16]`` superlayer 1
``0x04A8``          RO      The same for superlayers 2 and 3
``0x04AC``          RO      The same for superlayers 4 and 5
``0x04B0``          RO      The same for superlayers 6 and 7
``0x04B4``          RO      ``[15:0]`` the same for superlayer 8
``0x04B8``          RO      ``[8:0]`` ``clearing``, bit ``s`` for superlayer ``s``
``0x04BC``          RO      ``[8:0]`` query early, ``[24:16]`` hit early, bit
                            ``s`` for superlayer ``s``
==================  ======  =====================================================

The counters are 16 bits, wrap and clear on the datapath reset. A
``clearing`` bit is set during the datapath reset and the clear pass after
it, and reads one ``core`` cycle late. An early flag is set when a query
comes less than 6 cycles, or a hit less than 4 cycles, after the last one
taken. It stays set until the datapath reset.

Track path configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``0x0420`` bit 0 is ``count_clear``: the formatter's counters are held at
zero while it is set. The other bits and ``0x0424-0x043C`` are read-write
words without effect.

==========  =============================================================
Address     Content
==========  =============================================================
``0x04C0``  Result frames sent
``0x04C4``  Present tracks sent
``0x04C8``  Valid tracks sent
``0x04CC``  Frames whose header was built while the reset flag was active
``0x04D0``  Result words whose present bit disagreed with the window
            record
``0x04D4``  ``[31:16]`` window number of the last frame, ``[11]``
            renumbered 2D frame, ``[10]`` query dropped by the slot mux,
            ``[9:6]`` answer missing by slot, ``[5:2]`` engine copy error
            by slot. Bits 11 to 6 are one-cycle pulses, which a read sees
            only if it samples that cycle. Bits 5 to 2 stay set until the
            datapath reset. Bits [15:12] and [1:0] read zero.
``0x04D8``  Sent tracks with flag bit 0 (unclean) set, then one word for
            each flag bit up to bit 7 at ``0x04F4``
``0x04F8``  Renumbered 2D frames (``count_renumbered``), the pulses of
            bit 11
``0x04FC``  Schedule errors (``count_schedule``), ``core`` cycles with a
            query dropped or an answer missing in any slot, the pulses of
            bits 10 to 6
==========  =============================================================

The counters are 32 bits, wrap, clear on the link reset and are held at
zero while ``count_clear`` is set.

DAQ snapshot and histograms
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is kept in ``ctrl``. Its lower eight words are read-write flops
that reset to zero on a ``ctrl`` reset, and its upper eight words are status
words that the DAQ unit carries into ``ctrl`` itself. The DAQ chapter
proposes these words.

==========  ======  =======  =====================================================
Address     Access  Bits     Content
==========  ======  =======  =====================================================
``0x0500``  RW      [0]      Clear of the histograms on a rising edge
``0x0504``  RW      [15:0]   ``z_low``, low edge of bin 0, signed, ``2^-8`` cm
``0x0504``  RW      [19:16]  ``width_log2``, bin width ``2^w`` z units
``0x0580``  RO      [15:0]   Accepts received, lost ones included
                    [31:16]  Full records
``0x0584``  RO      [15:0]   Headers not available, without the spoiled ones
                    [31:16]  Overflow headers
``0x0588``  RO      [15:0]   Accepts lost with the queue full
                    [31:16]  Records spoiled by a takeover during the copy
``0x058C``  RO      [15:0]   Schedule errors
                    [31:16]  Records cut by a reset of the readout crossing
``0x0590``  RO      [3:0]    Accept queue level
                    [26:16]  Readout buffer level, words
``0x0594``  RO      [0]      Histograms clearing
                    [31:16]  Results not counted by the histograms
==========  ======  =======  =====================================================

The ring counters are 16 bits, wrap and clear on the datapath reset. The
histograms take the clear edge and ``z_low`` and ``width_log2`` from words 0
and 1 of this block. The block lives in ``ctrl`` and resets to zero on a
``ctrl`` reset, and its eight configuration words reach ``core`` as one
bundle sent without pause, within about 10 ``core`` cycles of a write. The
``core`` copy reads zero while either side is in reset and until the next
bundle arrives. The status words come back the same way, so a status read
sees a word at most 4 ``ctrl`` cycles plus one bundle round trip old.

The histograms are cleared by a rising edge of ``0x0500`` bit 0, so the
host writes 1 and then 0 there (see also the meetings without an owner
below), or by one write of 1 to control bit 4. The two act alike, and
bit 4 clears the bins even while ``0x0500`` bit 0 is held at 1.

z histograms
~~~~~~~~~~~~

A read of ``0x4000 + 4a`` with ``a`` below 1,280 returns bin ``a mod 64`` of
sector ``a / 64``. Writes and reads from ``0x5400`` to ``0x5FFC`` answer
status 2. A result word is counted when the formatter sends it valid (present, no
flag, which includes the flags that the formatter joins late), in bin
``q = (z - z_low) >>> w`` clamped to 0 and 63.
Counters are 32 bits and stop at ``0xFFFFFFFF``. A clear takes about 1,290
``core`` cycles (10.8 us), and a result that arrives during the clear is
dropped and counted in ``0x0594``. The bins keep their counts through every
reset. A link reset stops a clear sweep and may lose the increment in
flight, and a ``ctrl`` reset drops a read in flight.

Ethernet
~~~~~~~~

==========  ======  ==============  =========================================================
Address     Access  Reset           Content
==========  ======  ==============  =========================================================
``0x0600``  RW      ``0x025A5400``  Card MAC address bytes 0 to 3, byte 0 in ``[31:24]``
``0x0604``  RW      ``0x00000001``  Card MAC address bytes 4 and 5 in ``[15:0]``
``0x0608``  RW      ``0xC0A80132``  Card IPv4 address (192.168.1.50)
``0x060C``  RW      0               Readout destination MAC address bytes 0 to 3
``0x0610``  RW      0               Readout destination MAC address bytes 4 and 5
``0x0614``  RW      0               Readout destination IPv4 address
``0x0618``  RW      ``0x00005A55``  ``[15:0]`` readout destination port, ``[16]`` readout
                                    enable, ``[17]`` PHY reset while set
``0x061C``  RW      0               MDIO command. ``[31]`` start, toggled to start an
                                    operation, ``[30]`` 1 read, ``[25:21]`` PHY address,
                                    ``[20:16]`` register, ``[15:0]`` write data
``0x0680``  RO      0               ``[31:16]`` frames with a good FCS, ``[15:0]`` FCS and
                                    receive errors
``0x0684``  RO      0               ``[31:16]`` IPv4 header checksum errors, ``[15:0]``
                                    fragments
``0x0688``  RO      0               ``[31:16]`` UDP checksum errors, ``[15:0]`` requests
                                    dropped for want of a slot
``0x068C``  RO      0               ``[31:16]`` malformed or unsupported datagrams,
                                    ``[15:0]`` ARP replies
``0x0690``  RO      0               ``[31:16]`` requests run, ``[15:0]`` requests answered
                                    from the reply store
``0x0694``  RO      0               ``[31:16]`` requests cut by a ``ctrl`` reset, ``[15:0]``
                                    frames sent
``0x0698``  RO      0               ``[31:16]`` readout datagrams, ``[15:0]`` readout
                                    records dropped
``0x069C``  RO      0               MDIO status. ``[31]`` equals the command's start bit
                                    once the operation is over, ``[17]`` PHY interrupt,
                                    ``[16]`` busy, ``[15:0]`` data of the last read
==========  ======  ==============  =========================================================

A configuration write takes effect for the next frame that the unit
receives or sends. The counters are 16 bits, wrap, live in ``eth_tx`` and
clear on an ``eth_tx`` reset. Words 0 to 6 of the status are refreshed about
every 10 ``ctrl`` cycles, so a read at the head of a request may not yet
count the request's own frame. A frame is counted once, under the first
check it fails, with one exception: every frame with a good FCS and a legal
length also counts in ``0x0680`` bits [31:16]. A frame of fewer than 64 or
more than 1,518 bytes with a good FCS counts as malformed, not as an FCS
error. The IPv4 header checksum covers the IHL words of the header, so a
datagram with options (an IHL other than 5) and a good checksum counts as
malformed. A frame for another MAC address or another IPv4 address, or of
any Ethernet type other than ARP and IPv4, is ignored and counts only as a
good frame. An MDIO operation takes 65 MDC periods of 400 ns (26.0 us), and the
PHY sees 33 preamble ones.

Flash
~~~~~

==========  ======  =========  ================================================================
Address     Access  Reset      Content
==========  ======  =========  ================================================================
``0x0700``  RW      0          Flash byte address, bits [23:0]. Unlisted bits read as
                               zero.
``0x0704``  RW      0          Command. A write starts it. ``[3:0]`` 1 read, 2 page program,
                               3 sector erase, 4 read the status register, other codes do
                               nothing. ``[13:8]`` bytes minus one for a read or program.
``0x0740``  RW      \          Page buffer, 16 words. Byte ``k`` is word ``k / 4``, bits
                               ``[31 - 8(k mod 4) : 24 - 8(k mod 4)]``. Kept through a
                               ``ctrl`` reset, unknown after power-up.
``0x0780``  RO      \          ``[0]`` command running, ``[1]`` fallback load running,
                               ``[2]`` last program or erase timed out, ``[7:4]`` fallback
                               result, ``[15:8]`` last flash status byte
``0x0784``  RO      0          Store words written by the fallback load
``0x0788``  RO      \          CRC of the image words read by the fallback load
``0x078C``  RO      \          Image address, ``0x400000``
==========  ======  =========  ================================================================

The fallback results are 0 running, 1 loaded and armed, 2 skipped because
weights were ready or a commit was armed, 3 wrong magic or word count, 4 CRC
mismatch, 5 flash busy past the time-out (``2^25`` ``ctrl`` cycles), 6 a
shadow write or the arm refused, 7 no flash. The image format and the SPI
transactions are in the control chapter. A program must not cross a 256-byte
page.

Requests that meet
------------------

The table gives the outcome wherever two requests can reach one address or
resource, and the chapter that owns it.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Owner
   * - Shadow write while a commit is armed, drains or copies
     - Status 1. The store and the shadow address are unchanged. Shadow
       reads are always answered, because the ``ctrl`` port of the store
       never disturbs the copy.
     - control
   * - Arm while the commit drains or copies
     - Status 1, the copy goes on.
     - control
   * - Disarm after the commit fired
     - Status 1, the copy goes on to the end.
     - control
   * - Disarm reaching ``core`` in the cycle the commit would fire
     - The disarm wins and the commit does not fire. A commit command acts
       one ``core`` cycle after it arrives, and the commit does not fire
       while one arrives or acts.
     - control
   * - Arm or disarm arriving in the cycle the copy ends
     - Status 1 and dropped, as during the copy.
     - control
   * - Arm or disarm with nothing to do
     - Status 0, no change.
     - control
   * - Arm while a set is not checked
     - Status 1, weight status bit 4 set, the commit and the active weights
       unchanged. The check is made before the arm reaches ``core``, so it
       holds whatever the commit state.
     - control
   * - Shadow write out of order, or a shadow read, in the middle of a set
     - Every checked bit clears (a read moves the address, so the next
       write is out of order). The host writes every set again.
     - control
   * - Expected CRC written while its set is being written
     - The checked bit clears, and the set is checked against the new value
       at its last word.
     - control
   * - Arm while the run is active
     - Status 0. The commit stays armed until the run-active bit falls.
     - control
   * - Arm after a link reset, before the first timing frame after it
     - Status 0. The run state is unknown until the grid is numbered
       (``0x0280`` bit 2), and the commit waits for that and then fires if
       the run is stopped.
     - control
   * - Arm while the datapath is in reset
     - Status 0. The commit fires after the reset ends if the run is
       stopped.
     - control
   * - Host weight request while the flash loader holds the weight block
     - Status 1 at once, no effect. The loader holds the block from step 3
       of the load to its end.
     - control
   * - Flash loader claims the weight block while a host weight request is
       open
     - The host request is answered as usual, and the loader takes the block
       in the first cycle without an open host weight request.
     - control
   * - Host write to ``0x0700-0x077C`` during the fallback load or a
       command
     - Status 1, no effect. Reads are answered, except buffer reads during a
       command, which answer 1.
     - control
   * - Histogram clear meeting an increment of the same bin
     - The bin ends at zero. The increment counts only if its result came
       in or before the cycle of the clear edge. Results from the next cycle
       until the sweep ends are dropped and counted.
     - DAQ
   * - Write of 1 to ``0x0500`` bit 0 while it is already 1
     - No rising edge, so no clear.
     - DAQ
   * - Control bit 4 and ``0x0500`` bit 0 clearing in the same ``core``
       cycle
     - One clear.
     - DAQ
   * - Error event in the cycle of a write of 1 that clears its flag
     - The flag stays set.
     - control
   * - Histogram read meeting an increment of the same bin
     - The count from just before or just after the increment. A read
       meeting the sweep returns the old count or zero.
     - DAQ
   * - Histogram read with no answer
     - Status 3 after 255 ``ctrl`` cycles. A late answer is ignored, and the
       unit may then drop the next read, which times out in turn.
     - control
   * - Two host requests in flight
     - Both wait in the two request slots and run in arrival order, each in
       full including its reply on the line. A third frame finds no slot and
       is dropped and counted. On the register port one operation runs at a
       time and the next waits with ``reg_req_ready`` low.
     - Ethernet, control
   * - Repeated request number
     - When the number matches one of the last two replies kept, the stored
       reply is sent to the new source address and nothing runs. When the
       original still waits or runs, it runs and the repeat is answered from
       the store afterwards. An older number runs again.
     - Ethernet
   * - MDIO command written while an operation runs
     - The running operation finishes. When it ends, a start bit that differs
       from the one of the operation just ended starts the next operation
       with the command word as it then stands. Status bit 31 already equals
       the new start bit while the first operation is still busy, so the host
       must wait for bit 16 (busy) to clear as well.
     - Ethernet
   * - Register reply and readout datagram ready together
     - The reply goes first, and a frame on the line is always finished.
     - Ethernet
   * - Accept for a window whose ring slot is being taken over
     - A takeover at any cycle from the slot check to the header gives a
       header with the not-available flag and no body. With consecutive
       window numbers that is an accept 62 to 64 windows after the window
       was presented. From 65 windows the slot holds a newer window and the
       answer is the same.
     - DAQ
   * - Accept while the readout buffer lacks room
     - An available window without 70 free words gives a header with the
       overflow flag. With the accept queue of 8 full, the accept is lost,
       counted and flagged in the header of the next accept taken.
     - DAQ
   * - Duplicate hit report and a query of its segment
     - The second report replaces the first and is counted. A query taken in
       cycle ``q`` sees a report taken in cycle ``h`` when ``h <= q + k - 2``,
       with ``k`` the read index (0 to 4) of the segment's word, so it sees
       the first or the second report by that rule and never a mix.
     - hit memory
   * - Hit write and query read of one memory word
     - The write waits one cycle, the query sees the old word.
     - hit memory
   * - Hit written after the scrubber's read of its entry
     - The scrubber's clear of that entry is dropped and the hit stays.
     - hit memory
   * - Weight copy word and a query
     - A copy word presented up to the cycle before the query is used.
       Tracks are flagged during a copy.
     - hit memory
   * - Configuration write reaching ``core`` while a unit uses the word
     - The unit sees the new value from the second ``core`` cycle after the
       request arrives. The centring offset acts only at the next link
       reset.
     - control, grid
   * - Rescan edge and a loss of lock in one cycle
     - One restart.
     - link
   * - Timing datapath-reset command and the register bit together
     - Either one holds the datapath reset, which ends about three ``core``
       cycles after the last of them ends.
     - clocks
   * - ``ctrl`` reset during a host flash command
     - Chip select rises at once. A read or status command is lost, a
       program cut inside a byte is ignored by the flash, an erase already
       taken goes on and the fallback load waits for it.
     - control

The following meetings have no owner yet, and their outcome is not
specified. A test must not depend on them.

* A write of the quadrant (``0x0010``) outside a datapath reset. The hit
  memory chapter allows the quadrant to change only while the hit memory is
  in reset, because stored addresses depend on it, and nothing in the
  register block enforces that.
* A write of the 2D or timing buffer delay while the link runs. The frame
  choice can move by a window, and no chapter says which frames are then
  shown twice or skipped.
* A rising clear edge while a histogram sweep runs.
* The clear bit ``0x0500`` bit 0 left at 1 across a link reset, which gives
  a new rising edge in ``core`` when the bundle delivers the word again.
* A histogram configuration write (``0x0504``) while results are counted.

Register accesses during each reset
-----------------------------------

=============================  ==============================================
Reset                          Register port
=============================  ==============================================
``ctrl``                       ``reg_req_ready`` is low for the whole reset.
                               A request taken before the reset gets no reply
                               from the port. On the Ethernet side every
                               operation not yet answered gets status 3, and
                               the reply is sent and stored. A configuration
                               write cut by the reset may or may not have
                               reached ``core``.
``core`` link                  Requests to ``core`` words and weight commands
                               are answered 3, pending ones too, except an
                               arm while a set is unchecked, which is
                               answered 1. A configuration write may have
                               taken effect, so the host reads it back.
                               Requests taken at the seventh ``ctrl`` edge
                               after the release or later reach ``core``. The
                               earliest request therefore reaches the
                               crossing's ``core`` side about 17 ``core``
                               cycles after that side leaves reset, never in
                               the first cycle. Shadow writes answer 3 until
                               the weight state is known again.
``core`` datapath              Every register is answered as usual.
``eth_rx``                     A frame whose start frame delimiter arrives in
                               the reset is lost without a count. A frame
                               still on the line when the reset ends is
                               skipped to its end without a count, even in
                               its preamble, unless its first preamble byte
                               arrived at most three cycles before the first
                               cycle after the reset. Every later frame is
                               taken, including one whose first preamble byte
                               arrives in the first cycle after the reset.
                               Slots and running requests go on.
``eth_tx``                     A frame on the line is cut (bad FCS at the
                               PHY). A pending request is never answered and
                               the reply store is forgotten, so a
                               retransmission runs it again. The receive FIFO
                               passes no byte to the parser in the first 10
                               ``eth_tx`` cycles after the reset, and the card
                               has no addresses for about 15, so a request
                               whose first byte reaches the parser in that
                               time is dropped without a reply. A request
                               whose first byte reaches the parser 24 cycles
                               after the reset or later is answered.
=============================  ==============================================

An access in the first cycle after a ``ctrl`` reset is answered as usual. The
flash status then reads ``0x00000002`` (load running), flash writes are
refused with 1, and weight requests go through until the load claims the
weight block, where a shadow write may still be answered 3.

What each reset does at the ports
---------------------------------

The card has seven resets, each asserted at once and released by a
synchronizer in its own domain. The clock and reset plan gives their sources.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - PLL A not locked
     - Holds the IDDRX2F and ODDRX2F (``clock_reset``) and both ``core``
       resets. ``res_tx`` and ``res_clk`` are low. ``led[0]`` blinks at 3.0 Hz. After
       lock the divider check takes one 64-cycle period, or two and a slip,
       before the ``core`` resets are released (2.9 or 3.5 us after time zero
       in simulation).
   * - ``core`` link (control bit 0, PLL A, divider alignment)
     - Every DELAYF tap is loaded to 0 and each link scans again, about
       70 us for a superlayer link and 30 us for the 2D and timing links.
       The result link keeps framing on time through the reset and the
       relock, so the downstream receiver keeps its lock. Frames built in
       the reset or within 91 cycles after it carry every present track
       with the reset flag, records taken in the reset have no present
       slot, and until the 2D link has relocked the slots that the
       unchecked 2D frame marks present carry the CRC flag. The window
       numbers run on as the previous number plus one through the reset and
       the relock, so with ``0x0123`` as the last frame before a reset the
       frames go on with ``0x0124``, ``0x0125`` and so on, and the first
       passed 2D header follows on without a gap while the grid keeps its
       phase (result chapter). The trailer shows weights not ready, timing
       and 2D links unlocked and every superlayer link unclean until they
       are back (with a non-zero unclean load). The weights become not
       ready and a copy in progress stops, so every track stays flagged
       until a commit has copied the weights again. The run state is unknown until the grid is numbered again, and
       an armed commit waits for it. The grid reloads its phase from the
       first passed timing frame, and with an unchanged timing lane it lands
       on the same cycle, so the latency does not move. The ``core``
       configuration words keep their values, and the formatter counters
       clear.
   * - ``core`` datapath (control bit 1, timing command, and every source of
       the link reset)
     - Result frames keep leaving on time with every present track flagged
       (flag 4) while the reset lasts and for 91 cycles after it, and with
       trailer bit 31 set while it lasts. Both 91-cycle spans count from
       the end of the reset as the units see it, which is two cycles after
       the synchronizer releases it (clock plan). The hit memories then
       clear for ``N`` cycles (at most 384), and the unclean counters stay
       at their load value until the clear has ended and a frame passes, so
       tracks stay flagged for about 48 windows more. The DAQ ring empties, an accept in the reset is not
       taken, and one in the first cycle after it is answered not available.
       A copy in progress stops and an armed commit waits. No link relocks.
   * - ``ctrl`` (PLL B)
     - ``flash_cs_n`` rises at once and the flash clock is low. The PHY is
       held in reset (``phy_reset_n`` low) for ``2^19`` ``ctrl`` cycles
       (10.5 ms) after the release. The DAQ, Ethernet and card registers return
       to their reset values, and the ``core`` copy of the DAQ words reads
       zero until the first bundle after the release. After the release the flash loader loads the
       fallback image (about 16 ms) and arms a commit unless weights are
       ready or a commit is armed. The ``core`` configuration words, the
       shadow store and the weights are kept. The expected CRCs and the
       checked sets are lost, so a host arm is refused until the host has
       written both again or the fallback load has armed its commit. The
       LEDs are dark during the reset, and the error flags and the lamp test
       clear.
   * - ``eth_rx`` (control bit 2, PLL B)
     - The receive framer and FIFO clear. A frame being received is lost.
   * - ``eth_tx`` (control bit 3, PLL B)
     - The transmitter stops and a frame on the line is cut short. The
       counters, reply store, slots and record buffer clear, and the readout
       sequence number restarts at 0. A readout record partly in the
       crossing is dropped and counted as cut in ``0x058C``.

No port accepts a transfer while the logic behind it is in reset. The resets
chapter lists the refusal of every internal port.

State of the top level
----------------------

Every unit of the tables above is in the card. The top-level testbench
reaches the card only through its pins: an RGMII PHY model with its own
drifting 125 MHz oscillator, an MDIO model and an SPI flash model, with the
host in Python behind the PHY model. The register port between the
Ethernet unit and the control unit stays as plain nets in ``zt_card``. A
debug build of the testbench, and the Icarus build, force its four request
nets in ``ctrl`` instead and leave the PHY idle. No case of the short set
runs that way (verification chapter).
