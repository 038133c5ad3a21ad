Host software
=============

The trigger group runs the card from a Python package, ``ztcard``, kept
under ``host/`` next to the model. It speaks the host protocol of the
interface specification over an ordinary UDP socket, so it needs no
driver and no privileges. The protocol, frame and transport code uses the
standard library only. The weight code imports the store layout and the
CRC-32 from the model (``ztrig``), which brings in NumPy, so that the host
and the model cannot disagree on a set boundary. The same package also
builds and parses raw Ethernet frames, which lets the top-level testbench
drive the card's RGMII pins with exactly the requests that a real host
sends.

The package is imported with ``PYTHONPATH=host:model``. A short session
looks like this::

    from ztcard.card import Card
    from ztcard.transport import UdpTransport

    card = Card(UdpTransport("192.168.1.50"))
    card.identity()                          # {'identity': 0x5A565458, 'version': ...}
    words = card.load_model_file("tests/cases/weights.hex", verify=True)
    card.arm()
    card.wait_weights_ready()
    card.check_crcs(words)                   # CardError on any mismatch

Modules
-------

The layers are the protocol, a transport, ``Card`` and the command line. A test can put a stand-in under any of them.

=======================  ==================================================================
Module                   Content
=======================  ==================================================================
``ztcard.protocol``      ``Op``, ``Answer``, ``encode_request``, ``decode_reply``,
                         ``match_reply``, ``decode_readout``, the status values ``DONE``,
                         ``BUSY``, ``MISSING`` and ``ABORTED``, and ``ProtocolError``
``ztcard.frames``        Ethernet II, IPv4, UDP and ARP frames with their FCS,
                         ``udp_frame``, ``arp_request``, ``arp_reply``, ``parse_frame``
                         and the broken frames for error tests
``ztcard.transport``     ``UdpTransport`` over sockets and ``FrameTransport`` over a
                         frame source and sink in simulated time
``ztcard.registers``     Every address, block and bit field of the register map, with
                         ``decode``, ``pack`` and ``access``
``ztcard.card``          ``Card`` and ``CardError``
``ztcard.readout``       Readout records split into header, 2D frame, results and inputs,
                         and the sequence check
``ztcard.weights``       Store images of the model, set CRCs and the flash image
``python3 -m ztcard``    The command line
=======================  ==================================================================

Every error that the package raises on purpose derives from
``ztcard.ZtcardError``. ``ProtocolError`` means that the card broke the
protocol, ``CardError`` that it answered with another status or value than
expected (it carries ``addr`` and ``status``), ``ReplyTimeout`` that no
reply came, and ``ImageError`` that a weight file is unusable.

Requests and replies
--------------------

``Card.run(ops)`` sends the operations in order, in requests of at most 183,
and returns one ``Answer`` for each. It checks that every reply carries the
request number, one answer per operation, and the same write bit and
address in each answer. ``decode_reply`` also refuses command bits other
than bit 0, a status above 3, and read data on a write or on a refused
operation, because the Ethernet chapter forbids them. ``run`` never raises
on a status. ``Card.expect``, ``checked``, ``read`` and ``write`` do, with
the address and status of the first answer that is not done.

The card keeps the replies of its last two requests and matches a
repeated request on the number alone. We therefore start every ``Card`` at
a random 32-bit number. Starting at 0 or 1 would let a new session's
first request be answered from a reply that an earlier session left in
the store, without running. The numbers then count up by one.

``transact`` sends a request and waits for the reply whose number matches.
Replies with another number (a late answer to an earlier attempt) are
counted in ``stale_replies`` and skipped. After ``timeout`` (0.5 s for
``UdpTransport``) the same bytes are sent again, up to ``retries`` (3)
times, so a lost reply is answered from the store and the request runs
once. One request is in flight at a time. From the figures of the
Ethernet chapter (7 ``ctrl`` cycles a shadow write, 12.3 us for a full
reply on the line) a 183-operation shadow request takes about 50 us, so a
load should run at about 3.5 M words a second when the network adds
little. This is arithmetic, not a measurement, and it is well above the
1 M writes a second that the Ethernet chapter targets.

Note that an ``eth_tx`` reset forgets the reply store, and a request sent
again after it runs again. This matters for operations that are not
idempotent, such as a shadow data write, which increments the address. We
avoid it for weight loads by starting every shadow request with a write of
the shadow address, so a request that runs twice writes the same words
twice. A flash command or an arm sent again after such a reset runs again.

Status and configuration
------------------------

``status()`` decodes the status and control registers, ``link_status()``
the three words of each superlayer link, the 2D link words and the grid and
timing words, and ``grid_status()`` the last group alone. Field names follow
the register tables, for example ``locked``, ``clean``, ``unclean_count``,
``arrival_age`` and ``grid_margin``. ``configure(words)`` writes a set of
configuration words and reads every one back in the same request, raising
on a difference. The host must write the link, 2D and timing words after
every link reset, because the card clears them.

There is no call that changes the card's own MAC or IPv4 address
(``0x0600`` to ``0x0608``). A write takes effect for the next frame the
card sends, and that can be the reply to the write itself. The reply then
comes from the new address and the transport does not take it, so such a
write is best sent alone and followed by a new transport.

``link_reset()`` and ``datapath_reset()`` set their control bit, wait for
``hold`` (1 us) and clear it, keeping the other held bit as it was.
``eth_rx_reset()`` and ``eth_tx_reset()`` write the pulse bit with the held
bits. Pulse bits are never written back from a read, because bits 2 and 3
read 1 while their reset is pending and a write of 1 would request another.

Weights
-------

``load_shadow(words, start)`` writes 182 words a request behind a write of
the shadow address. ``load_model_file(path)`` reads a file written by the
model, writes the 21 expected CRCs of the image and then loads all 13,522
words from address 0. It takes the hex store image (one 18-bit word a line)
and also the binary fallback image of the flash, which it recognizes by its
magic ``5A564657`` and checks against its CRC. With ``verify`` set, every
word is read back. It ends by reading the checked sets (``0x0364``) and
raises a ``CardError`` that names every set the card did not check.

``load_sets(words, sets)`` writes the expected CRCs of the given sets of a
whole store image, then each set from its first word. A set that the card
did not check is written once more, because a request sent again after a
refusal rewrites words out of order, and a set still unchecked after that
raises a ``CardError``. This is the call for a load of a few sets during a
run. ``write_expected_crcs(words, sets)`` and ``checked_sets()`` are the two
halves on their own.

A refused shadow request is handled as follows.

==============================  ==============================================================
Answer                          Action
==============================  ==============================================================
Busy, commit armed, not fired   ``CardError``. The host must disarm before it loads.
Busy otherwise                  The copy runs or the flash loader holds the weight block. We
                                wait 100 us and send the whole request again.
Aborted                         The weight state is not known after a reset. Waited out in
                                the same way.
Missing                         ``CardError`` (an address at 13,522 or above).
==============================  ==============================================================

The wait ends with a ``CardError`` after ``timeout`` (1 s). Note that in a
request refused partway, the writes after the refusal can land if the lock
is released meanwhile. Because the request is sent again from its shadow
address, those words are overwritten with the right ones.

``arm()`` and ``disarm()`` write the commit register and raise on busy. A
refused arm raises a ``CardError`` that names the unchecked sets, so that a
user can tell it from an arm during a copy. The weight status fields include
``checked`` (every set checked) and ``refused`` (the last arm was refused).
``wait_weights_ready()`` polls the weight status until it shows ready and
neither armed nor fired. ``check_crcs(words)`` reads the 21 CRCs and compares
them with the CRC-32 of each set and of the card tables, computed over
18-bit words most significant bit first as the control chapter defines it.
It refuses to compare while the weights are not ready, because every CRC
reads 0 from the start of a commit.

Histograms and readout
----------------------

``read_histograms(sector)`` returns the 64 bins of one sector, or without a
sector all 20 in 7 requests. ``set_histogram_range(z_low, width_log2)``
writes ``0x0504``, and ``clear_histograms()`` writes 0, 1 and 0 to
``0x0500`` bit 0 and waits until the clearing bit falls. Each level is held
for 2 us, because the DAQ words reach ``core`` in a bundle that samples the
register now and then and could miss a shorter pulse. The bit is left at 0,
so that a link reset does not give a new rising edge.

The card sends readout only to the destination in ``0x060C`` to ``0x0618``
and does no ARP of its own, so the host programs its MAC, IPv4 address and
port with ``enable_readout(mac, ip, port)``. ``readout_records(count,
timeout)`` collects datagrams until ``count`` records have arrived or none
came for ``timeout`` seconds. Each datagram must hold one record, and the
record is checked against its header:

* the body length is 61 or 0 and matches the datagram,
* a body never comes with the not-available or overflow flag,
* a header without a body has one of them and no frame flags.

A ``Record`` has the header fields (``window``, ``not_available``,
``overflow``, ``accepts_lost``, ``crc_failed``, ``outside_slot``,
``timing_bad``), the six 2D words in ``frame``, the four result words
decoded in ``results``, and the 72 inputs as four lists of 18 signed Q1.16
values in ``inputs``. For example, ``record.inputs[1][3]`` is ``x[3]`` of
slot 1, taken from body words 31 and 37.

Every record also carries its datagram ``sequence``. A jump forward sets
``gap`` to the number of datagrams missing, and a jump back, to 0 in
particular, sets ``restart``, which is what an ``eth_tx`` reset gives. Both
are listed in ``Card.readout_gaps``.

PHY management and flash
------------------------

``mdio_read(phy, reg)`` and ``mdio_write(phy, reg, value)`` read the MDIO
command, wait until the status shows the last operation over and not busy,
write the command with bit 31 flipped, and poll the status until bit 31
matches again. Waiting first keeps the start bit from changing while an
operation runs, a case whose outcome the specification leaves open.

The flash block is reached through ``flash_read(address, length)`` (64
bytes a command), ``flash_program(address, data)``, ``flash_erase(address)``
and ``flash_read_status()``. Each writes the page buffer, the address and
the command in one request and polls the flash status until bit 0 is
clear, and a program or erase that set bit 2 raises. ``flash_program``
refuses data that would cross a 256-byte page, because the flash wraps
inside its page. ``write_flash_image(words)`` erases the sectors at
``0x400000``, programs the 40,578-byte fallback image in 64-byte pieces
and reads it back. Flash writes are refused with busy while the fallback
load runs after a ``ctrl`` reset (about 16 ms).

Command line
------------

``python3 -m ztcard --card IP COMMAND`` runs one command. The options
``--port``, ``--readout-port``, ``--timeout`` and ``--retries`` change the
defaults of ``UdpTransport``. Numbers may be given in decimal or with
``0x``.

=================================  ==============================================================
Command                            Action
=================================  ==============================================================
``read ADDR [COUNT]``              Prints ``0xADDR 0xVALUE`` for each word
``write ADDR VALUE``               Writes one word
``status``                         Identity, status, control, weights and every link
``load-weights FILE [--verify]``   Loads a model file into the shadow store
``arm``, ``disarm``                Writes the commit register
``commit-status [--weights F]``    Weight status and the 21 CRCs, checked against ``F`` if given
``histograms [--sector N]``        Prints the bins, and with ``--clear`` clears them afterwards
``readout [--count N]``            Prints records, with ``--enable MAC`` programming this host
                                   as the destination first, and ``--wait S`` as the quiet time
``mdio-read PHY REG``              Prints the register
``mdio-write PHY REG VALUE``       Writes the register
=================================  ==============================================================

Any refused or aborted operation, a time-out, a CRC mismatch and a gap in
the readout sequence end the command with exit status 1 and one line on
standard error, for example ``ztcard: read 0x2000: missing, expected
done``.

Frames and the frame transport
------------------------------

``frames.udp_frame(src_mac, dst_mac, src_ip, dst_ip, src_port, dst_port,
payload)`` returns the frame as it is on the wire after the SFD, from the
destination MAC to the FCS, padded to 60 bytes before the FCS. The IPv4
header has DF set, TTL 64 and the identification given, and the UDP
checksum is filled in (``checksum=False`` sends zero, which the card also
takes). ``arp_request`` and ``arp_reply`` build the two ARP frames.
``parse_frame(frame)`` never raises. It returns a ``ParsedFrame`` with
``kind`` (``udp``, ``arp``, ``ipv4``, ``other``, ``runt`` or
``malformed``), ``fcs_ok``, the header fields, ``payload`` and a list of
``errors``, and ``ok`` is true when that list is empty.

The broken frames each take a good frame and change one thing, with a
fresh FCS where the fault is elsewhere: ``bad_fcs``, ``runt`` (60 bytes),
``wrong_mac``, ``wrong_ip``, ``wrong_port``, ``bad_ip_checksum``,
``bad_udp_checksum``, ``bad_length`` (IPv4 total length 8 short, header
checksum good) and ``fragment``.

``FrameTransport(send_frame, receive_frame, host_mac, host_ip, card_mac,
card_ip, host_port=0xC000)`` is the transport of the testbench.
``send_frame(frame)`` puts a frame on the wire and ``receive_frame(ns)``
returns the next frame from the card or ``None`` after that much simulated
time. ``card_mac`` may be ``None``, and ``resolve()`` (called by the first
request if needed) learns it with ARP. The options are ``timeout_ns`` (2 ms
of simulated time an attempt), ``retries`` (3), ``card_port``,
``readout_port`` and ``now_ns``.

Every frame sent or received goes into ``log`` as ``LogEntry(direction,
time_ns, frame, parsed)``. A reply is taken only when its FCS, IPv4
checksum and lengths are good and it comes from the card's address and
port to the host port. A readout datagram met while waiting is put in the
``readout`` queue, from which ``receive_readout`` serves first, and other
frames stay in the log. ``send(frame)`` sends any frame, broken ones too,
and ``request_frame(payload)`` gives the frame that ``transact`` would send.

Time-outs count simulated time through ``now_ns`` when it is given.
Without it the transport adds up the waits that ended empty and the wire
time of every frame (at 1 Gb/s with 20 bytes of preamble and gap), which
never runs ahead of simulated time, so a time-out can only last longer than
asked. ``sleep(seconds)`` lets simulated time pass while readout is queued.

Tests
-----

``tests/unit/host/run.sh`` runs every test module and fails when it finds
fewer tests than it has. The end-to-end tests use a stand-in card that
listens on 127.0.0.1 only, keeps the registers in a dict and implements the
reply store of two, the busy, missing and aborted statuses, the commit with
its CRCs, MDIO, the flash block and readout datagrams. Nothing is sent
beyond the loopback address.

==============  ====================================================================
Module          Checked
==============  ====================================================================
test_protocol   The scratch request and reply of the Ethernet chapter byte for byte,
                field layout, 0 and 183 operations, every malformed reply
test_frames     FCS check value ``CBF43926`` and residue ``DEBB20E3``, the IPv4
                header checksum ``B861`` of a well-known header, UDP checksum, frame
                layout, padding, ARP, each broken frame alone, garbage never raising
test_readout    Record layout, the input example of the DAQ chapter, top-bit words,
                result and track fields, malformed headers, gaps, restarts and wrap
test_registers  The register map against the block table of the interface
                specification, the access of every kind of word, field decoding
test_weights    Set CRCs ``A4684FB8`` and ``CF9B5F0A`` and image CRCs ``7978C4A9``
                and ``8D9BBC10`` of the control chapter, sets of the committed image
                against a bitwise CRC, flash image round trip, bad files
test_transport  ``FrameTransport`` against the stand-in behind a simulated wire: ARP,
                retransmission of identical bytes, a cut reply, readout queued while
                waiting, time-outs with and without a clock, broken frames dropped
test_card       ``Card`` and the command line over ``UdpTransport``: batches of 183,
                a dropped reply answered from the store and run once, stale and
                malformed replies, link and status fields, read-back, resets, the
                committed weight image with read-back and CRCs, an arm refused after
                a write out of order and after a set that misses its expected CRC,
                busy and aborted
                waits, a refused load while armed, histograms, MDIO, the flash
                image, readout gaps, and every command with its exit status
==============  ====================================================================

At commit 83c0971 the 91 tests pass in about 14 s. ``python3
tests/unit/host/planted_faults.py`` plants 82 one-line faults in a copy of
the package, one at a time, and fails unless the tests catch each. At
bca70e4 it caught all 82, and each of the 91 tests failed under at least
one of them. It takes about three minutes and is not part of ``make
unit``.

The stand-in card is our reading of the specification, not the RTL, and no
test here has run against the card or its testbench.
