Ethernet unit
=============

The Ethernet unit connects the card to the host over Gigabit Ethernet. It
is an RGMII MAC with just enough ARP, IPv4 and UDP to carry two streams.
Register requests arrive on UDP port ``0x5A54`` as numbered lists of
register operations, run one after another on the register port in
``ctrl`` and are answered with one reply each. Readout records from the DAQ
snapshot unit leave from UDP port ``0x5A55`` as one datagram a record. The
unit also drives the PHY management bus and the PHY reset.

Almost everything runs in ``eth_tx``, the 125 MHz clock of PLL B. The
receive pins are sampled on the PHY's own receive clock (``eth_rx``), and
the bytes cross into ``eth_tx`` at once. Register operations cross into
``ctrl`` and their results come back, readout words come from ``core``,
and the configuration and counters cross between ``ctrl`` and ``eth_tx``.

.. code-block:: text

   rgmii_rx* -> IDDRX1F -> framer -> receive FIFO -> parser -> request slots
                                                                   |
                  register port <- host side <- operation FIFO <- request engine
                                   (ctrl)     -> result FIFO   ->      |
                                                                   reply store
                                                                       |
   readout_* -> readout FIFO -> record buffer -------------------> transmitter -> ODDRX1F -> rgmii_tx*

Ports
-----

=======================  =====  ======  ====================================================
Port                     Width  Dir     Meaning
=======================  =====  ======  ====================================================
``rgmii_rxc``            1      in      receive clock from the PHY, clock of ``eth_rx``
``eth_rx_reset``         1      in      ``eth_rx`` reset, from its ``zt_reset_sync``
``rgmii_rxd``            4      in      receive data
``rgmii_rx_ctl``         1      in      receive control
``eth_tx_clk``           1      in      125 MHz from PLL B, clock of ``eth_tx``
``eth_tx_reset``         1      in      ``eth_tx`` reset, from its ``zt_reset_sync``
``rgmii_txc``            1      out     forwarded transmit clock
``rgmii_txd``            4      out     transmit data
``rgmii_tx_ctl``         1      out     transmit control
``mdc``                  1      out     management clock, 2.5 MHz while busy
``mdio``                 1      inout   management data
``phy_reset_n``          1      out     PHY reset, low active
``phy_int_n``            1      in      PHY interrupt, read in the MDIO status word
``ctrl_clk``             1      in      ``ctrl`` clock
``ctrl_reset``           1      in      ``ctrl`` reset
``reg_req_*``            \      out     register port requests, ``ctrl``
``reg_rsp_*``            \      in      register port replies, ``ctrl``
``eth_config``           8x32   in      ``ctrl``, word ``n`` at ``0x0600 + 4n``
``eth_status``           8x32   out     ``ctrl``, word ``n`` at ``0x0680 + 4n``
``core_clk``             1      in      ``core`` clock
``core_reset``           1      in      ``core`` datapath reset
``readout_valid``        1      in      ``core``, readout word presented
``readout_ready``        1      out     ``core``, word taken when both are high
``readout_data``         32     in      ``core``, readout word
``readout_last``         1      in      ``core``, last word of a record
``readout_reset``        1      out     ``core``, write-side reset of the readout FIFO
=======================  =====  ======  ====================================================

The register port is the one of the design structure chapter. The arrays
are packed, element ``n`` being word ``n``. ``eth_config`` must come from
``ctrl`` flops. ``eth_status`` words 0 to 6 are ``ctrl`` flops that are
refreshed from ``eth_tx`` at least every 8 ``ctrl`` cycles, and word 7 is a
``ctrl`` flop of the MDIO master. Two parameters exist. ``PHY_RESET_CYCLES_LOG2``
(19 on the card, smaller in the testbench) sets the PHY reset time, and
``FABRIC_DDR`` replaces the IDDRX1F and ODDRX1F by fabric flops. It is set
only in the out-of-context run, because nextpnr cannot place I/O registers
without pins, and must stay 0 on the card.

Registers
---------

The register block answers the Ethernet block ``0x0600`` to ``0x06FF``. It
keeps the eight configuration words as read-write ``ctrl`` registers that
drive ``eth_config`` and answers reads of the eight status words from
``eth_status``. Other addresses in the block answer status 2. The unit
reads the configuration continuously, so a write takes effect for the next
frame that the unit receives or sends.

==========  ======  ==============  =========================================================
Address     Access  Reset           Content
==========  ======  ==============  =========================================================
``0x0600``  RW      ``0x025A5400``  Card MAC address, bytes 0 to 3 (byte 0 in ``[31:24]``)
``0x0604``  RW      ``0x00000001``  Card MAC address, bytes 4 and 5 in ``[15:0]``
``0x0608``  RW      ``0xC0A80132``  Card IPv4 address (192.168.1.50)
``0x060C``  RW      ``0x00000000``  Readout destination MAC address, bytes 0 to 3
``0x0610``  RW      ``0x00000000``  Readout destination MAC address, bytes 4 and 5
``0x0614``  RW      ``0x00000000``  Readout destination IPv4 address
``0x0618``  RW      ``0x00005A55``  ``[15:0]`` readout destination port, ``[16]`` readout
                                    enable, ``[17]`` PHY reset while set
``0x061C``  RW      ``0x00000000``  MDIO command, see below
``0x0680``  RO      0               ``[31:16]`` frames with a good FCS, ``[15:0]`` FCS
                                    and receive errors
``0x0684``  RO      0               ``[31:16]`` IPv4 header checksum errors, ``[15:0]``
                                    fragments
``0x0688``  RO      0               ``[31:16]`` UDP checksum errors, ``[15:0]`` requests
                                    dropped for want of a slot
``0x068C``  RO      0               ``[31:16]`` malformed or unsupported datagrams,
                                    ``[15:0]`` ARP replies
``0x0690``  RO      0               ``[31:16]`` requests run, ``[15:0]`` requests answered
                                    from the reply store
``0x0694``  RO      0               ``[31:16]`` requests cut by a ``ctrl`` reset,
                                    ``[15:0]`` frames sent
``0x0698``  RO      0               ``[31:16]`` readout datagrams, ``[15:0]`` readout
                                    records dropped
``0x069C``  RO      0               MDIO status, see below
==========  ======  ==============  =========================================================

The counters are 16 bits wide and wrap. They live in ``eth_tx`` and clear
on an ``eth_tx`` reset. A frame is counted once, under the first check it
fails, in the order of the receive section.

MDIO command (``0x061C``):

=========  ================================================================
Bits       Meaning
=========  ================================================================
31         Start. An operation starts whenever this bit changes.
30         1 read, 0 write
[25:21]    PHY address
[20:16]    Register address
[15:0]     Write data
=========  ================================================================

MDIO status (``0x069C``):

=========  ================================================================
Bits       Meaning
=========  ================================================================
31         Equals the start bit of the command once its operation is over
17         PHY interrupt asserted (``phy_int_n`` low, synchronized)
16         Busy
[15:0]     Data of the last read
=========  ================================================================

A host writes the command with bit 31 flipped and polls the status until
bit 31 matches. The master sends a clause 22 frame of 32 preamble bits,
start, operation, both addresses, turnaround and 16 data bits. The first
rising edge of ``MDC`` samples the idle line, so the PHY sees 33 preamble
ones and an operation takes 65 MDC periods of 400 ns (26.0 us). ``MDC``
changes only while an operation runs, and ``mdio`` is driven on falling
edges and sampled on rising edges of ``MDC``.

``phy_reset_n`` is held low for 2^19 ``ctrl`` cycles (10.5 ms) after every
``ctrl`` reset and for as long as bit 17 of ``0x0618`` is set. On the card
the ``ctrl`` reset comes only from the lock of PLL B, so this is the
power-up reset of the PHY.

Register protocol
-----------------

A request is one UDP datagram to port ``0x5A54`` of the card's address. All
fields are big-endian.

=======================  =====  =====================================================
Field                    Bytes  Content
=======================  =====  =====================================================
Request number           4      chosen by the host
Operation ``k`` command  1      bit 0 set for a write, other bits ignored
Operation ``k`` spare    1      ignored
Operation ``k`` address  2      register byte address
Operation ``k`` data     4      write data, ignored for a read
=======================  =====  =====================================================

A request holds 0 to 183 operations, so its payload is ``4 + 8n`` bytes
and at most 1,468. A payload of any other length is dropped and counted as
malformed. The reply goes from port ``0x5A54`` to the source MAC, IPv4
address and port of the request. It has the same length and carries the
request number followed by one 8-byte answer per operation.

=======================  =====  =====================================================
Field                    Bytes  Content
=======================  =====  =====================================================
Request number           4      as in the request
Answer ``k`` command     1      bit 0 of the command, other bits zero
Answer ``k`` status      1      0 done, 1 busy, 2 no such register, 3 aborted
Answer ``k`` address     2      as in the request
Answer ``k`` data        4      read data, zero for writes and for status other than 0
=======================  =====  =====================================================

For example, the request ``00000101 01000014CAFEF00D 0000000000000000``
writes ``0xCAFEF00D`` to the scratch register and reads the identity, and
its reply is ``00000101 01000014 00000000 00000000 5A565458``, the number
followed by the header and data of each answer.

The operations run in order, one at a time, on the register port. The
status and data are those of the register port, except for status 3 given
by this unit after a ``ctrl`` reset (see Resets).

Replay of a request
~~~~~~~~~~~~~~~~~~~

The unit keeps the replies of the last two requests that ran, with their
numbers. A request whose number matches one of them is not run again, and
the stored reply is sent to the new request's source address. The match is
on the number alone, so hosts that share a card must not share numbers. A
host that loses a reply can therefore retransmit the request with the same
number, and may keep up to two requests in flight, because both will be
remembered. The store is forgotten on an ``eth_tx`` reset.

The store holds the last two requests that ran, not the last two that are
unanswered, and a reply sent again from the store does not renew its place.
A host that misses a reply must therefore retransmit that request, and send
no new request, until it has the reply. Because requests are answered in
arrival order, a reply that arrives before the reply of an earlier request
already shows the earlier one missing. Otherwise a new request can push the
lost reply out of the store, and the retransmission then runs the request a
second time (a shadow data write would store its word twice). For example,
with A and B in flight and the reply to A lost, a host that sends C once B
is answered has A run again. So does a host that retransmits A, sends C
beside it and then loses the second reply to A as well. The host package
keeps one request in flight and follows the rule.

The rule cannot move into the card, because the card gets no acknowledgement
of a reply. While a reply is missing, a host with two requests in flight can
have any number of new requests run before it retransmits, and the card sees
the same sequence whether the reply arrived or not. A store of any size is
therefore outrun in the end, and a third entry would only move the failure
from the sequence A, B, C, A to A, B, C, D, A.

Order and requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Received requests and ARP requests wait in two slots and are served in
arrival order. A request is served in full, including the end of its reply
on the line, before the next one starts. The table lists what happens
wherever two requests can meet.

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
Second request while the first runs             Waits in the second slot and runs after the
                                                first reply has been sent.
Third frame while both slots are full           Dropped and counted (requests dropped for want
                                                of a slot). The host retransmits.
Retransmission while its original waits or      The original runs, and the retransmission is
runs                                            answered from the store afterwards.
Request with the number of a reply no longer    Runs again. Only the last two are kept.
kept
ARP request between register requests           Takes a slot and is answered in turn.
Reply and readout datagram ready together       The reply goes first. A frame on the line is
                                                always finished first.
Operation on the register port while the host   Waits in the operation FIFO (16 deep) and the
side is busy                                    request engine stalls.
==============================================  ================================================

Weight loading rate
~~~~~~~~~~~~~~~~~~~

A shadow data write takes 7 ``ctrl`` cycles on the host side (take from the
FIFO, present, and the register block's reply time of 4 cycles given in the
control chapter, plus the return to idle), which bounds the rate at 7.1 M
writes a second. The reply of a 183-operation request takes 12.3 us on the
line. With two requests in flight the operations of one run while the
other's reply is sent, so the operation rate stays close to the bound. The
testbench loaded 13,359 shadow words (73 requests of 183 writes) in
1,989.0 us, 6.72 M writes a second, so the whole 13,522-word store loads in
about 2 ms. The figure is from ``tests/unit/ethernet/run.sh`` (``tb_ethernet``,
seed 1, commit f139db5). The target is 1 M writes a second.

Receive
-------

The PHY is expected to run RGMII with its internal delays on, so
``rgmii_rxc`` arrives centred in the data eye. An IDDRX1F on each data and
control pin samples the rising edge (data bits 3 to 0, ``RX_DV``) and the
falling edge (bits 7 to 4, ``RX_DV`` xor ``RX_ER``). The framer waits for a
preamble byte and the start frame delimiter and then writes every byte into
the receive FIFO, the first one with a start flag. When ``RX_DV`` falls it
writes an end word whose error flag reports ``RX_ER`` or a byte that found
the FIFO full.

The framer takes a preamble byte only when ``RX_DV`` was low in the cycle
before. This matters after every reset of the framer (an ``eth_rx`` reset,
or an ``eth_tx`` reset through the FIFO's reset bridge), because the rest
of a cut frame can hold ``0x55`` followed by ``0xD5`` and would otherwise
pass for a new frame with a bad FCS. A frame that is already running when
the framer leaves reset is therefore skipped to its end without a count,
even when the reset ends in its preamble. The flag that marks a preamble
byte after an idle cycle has no reset and follows the line through the
reset, so a frame whose first preamble byte arrives in the first cycle
after the reset is taken. So is one that starts up to three cycles earlier,
because its first byte is still in the IDDRX1F and the byte register when
the framer leaves reset.

The receive FIFO is a ``zt_async_fifo`` of 16 words of 11 bits. The
parser reads it whenever it is not empty, at most one byte a cycle, so it
never fills while ``eth_rx`` runs within 0.5% of ``eth_tx`` (the testbench
sweeps 0.2%). The parser
counts byte positions from the destination address and checks every field
on the fly:

1. FCS (CRC-32 of IEEE 802.3 over the frame and its FCS, residue
   ``0xDEBB20E3`` in the reflected register), receive error, and a length
   of 64 to 1,518 bytes with the FCS.
2. Destination MAC address, the card's or broadcast. Other frames, and
   frames of any type other than ARP and IPv4, are ignored and count only
   as good frames.
3. ARP: an Ethernet type of ``0x0806``, hardware type 1, protocol
   ``0x0800``, lengths 6 and 4, operation 1, and a target address equal to
   the card's IPv4 address. Other ARP frames are ignored.
4. IPv4 (type ``0x0800``) to the card's IPv4 address: the header checksum
   over the IHL words of the header (at least five), then fragments (the MF
   flag or a non-zero offset), then version 4 with an IHL of 5, protocol 17
   and consistent lengths, then the UDP checksum when it is not zero, then
   the destination port and the request length. Options, other protocols
   (ICMP included) and other ports count as malformed or unsupported.

A frame that passes is handed to a free request slot four cycles after its
end word leaves the FIFO. The payload of a request goes into the slot's half of a
1,024-word buffer while it arrives, and the source addresses, port and
request number go into the slot's flops. The slot for the payload is
chosen at byte 41, so a frame that finds no free slot is still checked
and then counted as dropped. A frame cut by a reset of the receive side has
no end word, and the parser abandons it at the next start flag without a
count.

Transmit
--------

The transmitter sends one frame at a time: 7 preamble bytes, the delimiter,
a 42-byte header, the payload, zero padding up to 60 bytes, the FCS and a
gap of 13 byte times. The header comes from a byte table. For an ARP reply
it is the Ethernet header with type ``0x0806`` and an ARP reply from the
card's addresses to the requester's (the target hardware address is the
Ethernet source address of the request). For UDP it is the Ethernet header,
an IPv4 header with DF set, TTL 64, an identification that counts the
datagrams sent and a checksum summed during the preamble, and a UDP header
with checksum zero. The payload is read from the reply store or the record
buffer two cycles ahead, through the EBR output register. A register stage
sits between the byte multiplexer and the CRC and output flops.

The forwarded clock leaves through an ODDRX1F with ``D0 = 1`` and ``D1 = 0``,
like the data, so clock and data leave the card edge aligned. The 2 ns
clock-to-data delay is expected from the PHY's internal transmit delay and
is not made here. The PHY must therefore be configured for RGMII with
internal delays on both clocks, by strap or through MDIO.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Figures marked (A) are assumed and need the PHY's data sheet and the board
layout. The bit period on each edge is 4.0 ns.

====================================  ===============  ====================================
Item                                  Transmit         Receive
====================================  ===============  ====================================
Clock delay inside the PHY            2.0 ns (A)       2.0 ns (A)
Skew between clock and data at the    +/-0.50 ns       data valid 1.2 ns before and after
PHY pins, as RGMII asks               required         the clock edge (A)
FPGA output skew, ODDRX1F to ODDRX1F  +/-0.35 ns (A)
in one bank
Board skew, clock to data             +/-0.10 ns (A)   +/-0.10 ns (A)
Skew budget left                      0.05 ns
Clock tree insertion at the IDDRX1F                    not reported by nextpnr
less data input delay
Allowed range of that difference                       -0.9 to +0.9 ns, with 0.2 ns
                                                       setup and hold at the IDDRX1F (A)
====================================  ===============  ====================================

The receive side is open. The clock enters on a PCLK pin and reaches the
IDDRX1F through the primary clock network, whose insertion delay nextpnr
does not report for I/O registers. If it exceeds the data path by more than
0.9 ns, a DELAYF on the five receive inputs can move the data later by up
to 3.2 ns. This has to be settled at card closure.

Readout
-------

The readout FIFO is a ``zt_async_fifo`` of 16 words of 33 bits from
``core`` to ``eth_tx``. A word is taken at a rising edge of ``core_clk``
where ``readout_valid`` and ``readout_ready`` are both high, and the writer
must hold the word until then. ``readout_ready`` is low while either side
of the FIFO is in reset and while it is full.

``readout_reset`` is the FIFO's write-side reset, the OR of ``core_reset``
and the ``eth_tx`` reset carried into ``core`` by the FIFO's reset bridge.
It rises at once with either reset and falls 3 to 4 ``core`` edges after
the ``eth_tx`` reset ends, or with ``core_reset``, whichever is later. It
is the only correct view of the crossing's reset for the writer, so the
DAQ snapshot unit takes it rather than a reset of its own. It is asserted
asynchronously, so the writer must resample it before its logic uses it.

In ``eth_tx`` the words go into a 512-word record buffer behind a sequence
word. When the last word arrives and readout is enabled, the record is sent
as one datagram from port ``0x5A55`` to the readout destination, and the
FIFO is not read until the datagram has left. The payload is the 32-bit
sequence number, which counts the datagrams sent since the last ``eth_tx``
reset from 0, followed by the record's words in order. A record is dropped
and counted when readout is disabled, when it has more than 367 words
(1,468 bytes), and when a reset of the crossing cuts it short.

A record of 64 words (256 bytes) takes at least 64 cycles to take in and
335 byte times to send, 3.2 us in all, so the unit carries about 310,000
such records a second against the 30 kHz accept rate, or 79 MB/s against
the 7.7 MB/s needed. A register reply of full length can hold a record back
by 12.3 us, during which the FIFO fills and ``readout_ready`` falls. The
DAQ snapshot unit must absorb that wait in its own buffer.

Clock crossings
---------------

=========================  =================  =============================  ===========
Crossing                   Domains            Built from                     Width
=========================  =================  =============================  ===========
Receive FIFO               eth_rx to eth_tx   ``zt_async_fifo``, 16 deep     11
Operation FIFO             eth_tx to ctrl     ``zt_async_fifo``, 16 deep     49
Result FIFO                ctrl to eth_tx     ``zt_async_fifo``, 16 deep     51
Readout FIFO               core to eth_tx     ``zt_async_fifo``, 16 deep     33
Configuration              ctrl to eth_tx     ``zt_sync_bundle``, sent       177
                                              without pause
Counters                   eth_tx to ctrl     ``zt_sync_bundle``, sent       224
                                              without pause
Host crossing reset state  both ways          ``zt_sync_bit``                1 each
Readout reset state        core to eth_tx     ``zt_sync_bit``                1
Readout reset out          eth_tx to core     FIFO reset bridge              1
                                              (``zt_reset_sync``)
MDIO and interrupt pins    none to ctrl       ``zt_sync_bit``                2
=========================  =================  =============================  ===========

Every two-sided crossing clears both halves when either side is reset and
takes transfers only when both sides are out of reset, as the reset
chapter asks. Logic that has to notice such a reset (the request engine,
the host side and the record capture) reads the FIFO's side reset only
through a ``zt_sync_bit``. The configuration copy in ``eth_tx`` is zero
while either side is in reset and for a few cycles after, so the card has
no addresses and answers nothing in that time.

Resets
------

``eth_rx`` alone
  The framer and both halves of the receive FIFO clear. A frame being
  received is lost without a count, including the part of it that follows
  the reset, and the framer takes the next frame that starts after an idle
  cycle. Requests in the slots, a request that runs, the transmitter and
  readout go on.

``eth_tx`` alone
  Everything in ``eth_tx`` clears: the parser, the slots, the reply store,
  the counters, the record buffer and the transmitter. A frame on the line
  is cut short, so its receiver sees a bad FCS. All four FIFOs and both
  bundles clear on both sides. On the ``ctrl`` side the host side finishes
  an operation already presented on the register port (it may take
  effect) and drops its result. A request that was pending is never
  answered and, because the store is forgotten, a retransmission runs it
  again.

``ctrl`` alone
  The host side, the MDIO master and the ``ctrl`` halves of the operation
  and result FIFOs clear, and their ``eth_tx`` halves with them. A request
  that is running is answered in full. Operations answered before the reset
  keep their status, and every operation not answered gets status 3 with
  zero data, whether it was still waiting or had reached the register port
  (which may or may not have carried it out). The reply is stored like any
  other. A request that starts while the crossing is in reset is answered
  with status 3 throughout. The PHY reset is asserted again.

``core`` datapath
  Both halves of the readout FIFO clear, and ``readout_reset`` is high for
  as long as the reset. A record that is being taken in is dropped and
  counted, and a record that is complete is still sent.

Resources and timing
--------------------

The unit was placed and routed out of context with ``tests/unit/ethernet/ooc.sh`` (commit
dd59864, seeds 1 to 4, see the Ethernet out-of-context run record). It takes 3,086 LUT4 against
the 2,500 of the requirements, 3,343 flops and 5 EBR against 6. The EBRs hold the slot buffer (2),
the reply store (2) and the record buffer (1). ``eth_rx``, ``ctrl`` and ``core`` pass their
targets with wide margins. ``eth_tx`` reaches 169.0, 159.5, 167.0 and 170.1 MHz on the four seeds
against a target of 166.7 MHz, so it meets the target on three seeds and passes 125 MHz on all.
The LUT overrun and its causes are listed in the run record. With ``readout_reset`` brought out
and the expected UDP length formed while the header passes, the unit takes 3,081 LUT4 and 3,359
flops, and ``eth_tx`` reaches 170.7 and 159.1 MHz on seeds 1 and 2, where the flow gave 169.0
and 159.5 MHz before (register wiring run record). At f139db5 the header position is kept
one-hot and two compares of the request engine left the store and slot buffer paths. The unit
then takes 3,104 LUT4 and 3,409 flops, and ``eth_tx`` reaches 169.2, 164.0, 177.5 and 177.8 MHz on
seeds 1 to 4. The seed-2 miss is on a transmitter path (Ethernet faults run record).

At 6e84554 the framer marks a preamble byte after an idle cycle with one more flop, and the unit
takes 3,062 LUT4 and 3,410 flops. ``eth_rx`` reaches 261.8, 255.2, 260.0 and 252.3 MHz on seeds 1
to 4. ``eth_tx`` reaches 174.2, 165.0, 163.8, 155.2, 158.8, 174.1, 173.5 and 164.5 MHz on seeds 1
to 8, where the unit of 49c6863 gives 169.2, 164.0, 177.5, 177.8, 169.7, 173.2, 161.1 and 169.0
MHz. The target is met on three of eight seeds and 160 MHz on six. Synthesis maps the flattened
unit differently, and the worst ``eth_tx`` paths run through the parser and the transmitter, which
did not change.

Verification
------------

``tests/unit/ethernet/run.sh`` lints the unit with Verilator ``-Wall``,
runs ``tb_ethernet`` in Icarus (seed 1) and in Verilator ``--binary
--timing`` (seeds 1 to 3), and fails unless every run prints ``PASS``. The
testbench drives the RGMII pins with its own PHY model and packet builder
and has the register block (``zt_registers``) behind the register port. Its
receive side checks every frame from the card for preamble, FCS, minimum
length and the gap before it, and every IPv4 header for its checksum.

=======================================  ==================================================
Step                                     Checked
=======================================  ==================================================
ARP request for the card, and for        one ARP reply with every field, no reply to the
another address                          other
Writes and reads of the scratch and      status and data of each answer, status 2 for
identity registers and of ``0x2000``     ``0x2000``
Request number 0x101 again after 0x102   stored reply byte for byte, scratch still holds
                                         the value written by 0x102, repeated counter
Request number 0x101 once more after     runs again, because its replay did not renew its
0x103                                    place, requests-run counter moves and repeated
                                         counter does not
Bad FCS, bad IP checksum, fragment, bad  no reply, each counter once, scratch untouched
UDP checksum
Readout record of 64 words               datagram addresses, ports, length, sequence 0 and
                                         every word
MDIO write and read                      PHY model register, read data
73 requests of 183 shadow writes, two    every answer, shadow address 13,359 afterwards,
in flight                                rate above 1 M writes a second
``eth_rx`` reset in mid-frame            a request at the first clock after the reset is
                                         answered, the cut frame gets no reply and no
                                         FCS count
``eth_rx`` reset in the payload of a     the next request is answered at its first try,
183-operation request                    no FCS, UDP checksum or malformed count
``eth_rx`` reset released 400 ns into a  no reply, no FCS, IP checksum, fragment, UDP
request whose payload is ``0x55`` runs   checksum or malformed count for the cut frame,
with ``0xD5`` every 16th byte            the next request answered and counted once
``eth_tx`` reset while 183 reads run     no reply to the cut request, a request at the
                                         first clock after the reset is answered
``ctrl`` reset while 183 writes run      answers done up to a point and aborted after it,
                                         aborted counter, a request sent at the first
                                         clock after the reset is answered
``core`` reset in mid-record             only the next whole record is sent
Every reset, all the time                ``readout_reset`` high in every ``core`` reset and
                                         at once with every ``eth_tx`` reset, low within 5
                                         ``core`` edges of both ending, ``readout_ready``
                                         low while it is high
12 requests with a drifting receive      all answered, the receive period sweeps between
clock                                    7.984 and 8.016 ns
=======================================  ==================================================

The script also runs ``tb_rgmii_rx_reset`` in Icarus, once with each
setting of ``FABRIC_DDR``. It starts a frame at every receive clock edge
from 6 edges before to 2 edges after the first edge at which the framer is
out of reset, and expects the frames from edge -3 on to be taken with one
start word and one end word each, and the earlier ones to leave nothing in
the FIFO.
