Design structure
================

The card is one top level, ``zt_card``, that holds the I/O primitives,
the clock and reset generation and two large blocks: ``zt_core`` runs on
the 120 MHz ``core`` clock and holds the whole trigger datapath, and
``zt_control`` holds the registers, the weight loader and the host side.
Every datapath unit runs on a fixed schedule locked to the event-window
grid and none has backpressure.

Top-level ports
---------------

LVDS ports are declared once, on their true pin. The complement pin is
implied by the I/O standard.

==================  =====  ========  =========================================
Port                Dir    Standard  Use
==================  =====  ========  =========================================
``ref_clk``         in     LVDS      60 MHz reference
``sl_rx[17:0]``     in     LVDS      Superlayer links, lane ``2s + l`` is lane
                                     ``l`` of superlayer ``s``
``trk_rx[3:0]``     in     LVDS      2D-finder link
``tim_rx``          in     LVDS      Timing link
``res_tx[3:0]``     out    LVDS      Result link data
``res_clk``         out    LVDS      Result link forwarded clock
``rgmii_rxc``       in     LVCMOS33  RGMII receive clock, 125 MHz
``rgmii_rxd[3:0]``  in     LVCMOS33  RGMII receive data
``rgmii_rx_ctl``    in     LVCMOS33  RGMII receive control
``rgmii_txc``       out    LVCMOS33  RGMII transmit clock, 125 MHz
``rgmii_txd[3:0]``  out    LVCMOS33  RGMII transmit data
``rgmii_tx_ctl``    out    LVCMOS33  RGMII transmit control
``mdc``             out    LVCMOS33  PHY management clock
``mdio``            inout  LVCMOS33  PHY management data
``phy_reset_n``     out    LVCMOS33  PHY reset
``phy_int_n``       in     LVCMOS33  PHY interrupt
``led[3:0]``        out    LVCMOS33  Status LEDs
``flash_cs_n``      out    LVCMOS33  Configuration flash chip select
``flash_mosi``      out    LVCMOS33  Configuration flash data in
``flash_miso``      in     LVCMOS33  Configuration flash data out
==================  =====  ========  =========================================

The flash clock leaves through ``USRMCLK`` and has no port.

Event-window grid
-----------------

The grid gives every ``core`` unit the signals ``grid_phase`` (0 to 23)
and ``grid_window`` (16 bits). Its phase is tied to the 60 MHz reference
through ``ref_tick``, a ``core`` signal from the top level that is high in
the first ``core`` cycle after every reference rising edge, and the
timing frame only selects one of the window's 12 reference periods. The
grid chapter gives the rule. The 2D latency buffer hands the 2D frame to
the datapath at fixed phases: word ``w`` is presented whole at phase
``4w``, so the header is at phase 0, the event-time word at 4 and the
track record of slot ``k`` at ``8 + 4k``. The CRC verdict of the frame,
its slot check and the timing verdict arrive later and are carried down
the pipeline to the formatter. The links and grid chapters give their
phases.

A unit never decodes ``grid_phase`` or the two ``core`` resets straight
from their sources. ``zt_core`` gives every unit its own ``zt_phase_follow``
copy of the phase, which equals ``grid_phase`` in every cycle while the
grid runs free, and its own ``zt_replica`` copy, two flops deep, of each
reset it takes. The crossings into ``core`` take ``zt_reset_copy``, which
asserts at once and releases in the same cycle as the unit copies. The
clock plan lists the three kinds of copy.

Unit interfaces
---------------

All interfaces below are in ``core`` unless marked.

Hit write port, from superlayer receiver ``s`` to hit memory ``s``, at
most one hit every 4 cycles, only from frames whose CRC passed:

==================  =====  ==========================================
Signal              Width  Meaning
==================  =====  ==========================================
``hit_valid``       1      A hit report is presented
``hit_segment``     9      Superlayer-local segment id
``hit_window``      13     512 ns window number
``hit_drift``       8      Drift time, 2 ns ticks
==================  =====  ==========================================

Query port of hit memory ``s``. A query is accepted at most once every 6
cycles and must come from registers. Its answer appears exactly
``HITMEM_LATENCY`` cycles later (10, in the hit memory's package), in query
order. Which writes a query sees is the hit memory chapter's rule. The
hit memory also takes the quadrant and the copy broadcast (for its
maximum drift), and gives ``clearing`` and its counters.

==================  =====  ==========================================
Signal              Width  Meaning
==================  =====  ==========================================
``query_valid``     1      Query presented
``query_centre``    9      Window centre, superlayer-local segment id
``query_time``      21     Event time
``answer_valid``    1      Answer presented
``answer_found``    1      A candidate was found
``answer_time``     8      ``t`` of the fastest hit
``answer_pos``      4      ``r + 8`` of the fastest hit
==================  =====  ==========================================

Engine input, from preprocessor ``k`` to engine ``k``: one input a cycle
for 18 cycles, in order ``x[0]`` to ``x[17]``. The set number and the
side information are sampled with ``start`` only, and starts come a
multiple of 24 cycles apart while tracks are in flight. Side information
that is known only after ``x[0]`` (the hit mask, the unclean flag) goes to
the formatter on its own path.

Engine output, from engine ``k`` to the shared output stage: the two
output sums ``o[0]`` and ``o[1]`` (28 bits each, output biases included),
the set's four range words ``ZC``, ``ZH``, ``TC`` and ``TH``, and the side
information, at a fixed engine latency. Every output is zero while its
valid bit is low. Engines are 4 cycles apart, so the output stage takes
one engine's sums every 4 cycles at most. The output stage holds no
parameters of its own.

Result port, from the output stage to the formatter: one
``result_word_t`` for slot ``k``, at a fixed phase of the grid.

Readout port, from the DAQ ring in ``core`` to the Ethernet unit's
readout FIFO: ``readout_valid``, ``readout_ready``, ``readout_data`` (32
bits) and ``readout_last``. A word moves on a clock edge with valid and
ready both high.

Weight copy broadcast, from the weight loader to every unit that holds
an active bank: one ``copy_word_t`` a cycle in store order, and
``weights_ready`` high from the end of a good copy until the next commit
starts. A unit writes the words that belong to it and ignores the others.

Register port, in ``ctrl``, from the Ethernet unit to the register block
(its nets stay plain in ``zt_card``, so that a debug build of the
testbench can force the requests):

==================  =====  ==========================================
Signal              Width  Meaning
==================  =====  ==========================================
``reg_req_valid``   1      Request presented
``reg_req_ready``   1      Request taken
``reg_req_write``   1      Write when set
``reg_req_addr``    16     Byte address, word aligned
``reg_req_wdata``   32     Write data
``reg_rsp_valid``   1      Reply presented, one per request, in order
``reg_rsp_rdata``   32     Read data
``reg_rsp_status``  2      0 done, 1 busy (refused), 2 no such
                           register, 3 aborted by a reset, refused
                           because the logic behind it is in reset, or
                           not answered by a forwarded unit
==================  =====  ==========================================

Register blocks
---------------

Every register is 32 bits wide. Blocks that belong to ``core`` units are
split in two. Their lower half holds read-write configuration words,
which are kept in ``core`` and written through the register crossing.
They are zero after configuration and keep the written value through every
reset.
Their upper half holds read-only status words, one of which is selected
in ``core`` by the read request and carried back through the same
crossing. The DAQ and Ethernet blocks are split the same way but live in
``ctrl``, with 8 configuration and 8 status words each, and their units
cross their own domains. The flash block and the histogram window are
forwarded to their units. A unit takes its configuration words as plain input ports and
gives its status words as plain output ports. Its own chapter lists which
word it uses.

==================  =================================================
Address             Block
==================  =================================================
``0x0000-0x00FF``   Card: identity, control, status, resets, quadrant
``0x0100-0x013F``   Link configuration, 16 words
``0x0180-0x01FF``   Link status, 32 words
``0x0200-0x023F``   Grid and timing configuration, 16 words
``0x0280-0x02BF``   Grid and timing status, 16 words
``0x0300-0x03FF``   Weights: shadow access, commit, CRC of each set
``0x0400-0x041F``   Hit memory configuration, 8 words
``0x0420-0x043F``   Track path configuration, 8 words
``0x0480-0x04BF``   Hit memory status, 16 words
``0x04C0-0x04FF``   Track path status, 16 words
``0x0500-0x051F``   DAQ and histogram configuration, 8 words
``0x0580-0x059F``   DAQ status, 8 words
``0x0600-0x061F``   Ethernet configuration, 8 words
``0x0680-0x069F``   Ethernet status, 8 words
``0x0700-0x07FF``   Flash commands and page buffer
``0x4000-0x53FC``   z histograms, 20 sectors of 64 bins
==================  =================================================

The weight registers used by every test:

==========  ======  ==================================================
Address     Access  Meaning
==========  ======  ==================================================
``0x0300``  RW      Shadow address, 14 bits
``0x0304``  RW      Shadow data. A write stores ``[17:0]`` at the shadow
                    address and increments it. Refused with status busy
                    while a commit is armed or a copy runs.
``0x0308``  WO      Commit. Write 1 to arm, 2 to disarm.
``0x030C``  RO      Weight status: bit 0 armed, bit 1 commit fired
                    (drain or copy), bit 2 weights ready, bit 3 every set
                    checked, bit 4 last arm refused
``0x0310``  RW      Expected CRC-32 of set ``n`` at ``0x0310 + 4n``, the
                    tables at ``0x0360``. An arm is refused until every
                    set has been written whole after its expected CRC
                    and matched it.
``0x0364``  RO      Checked sets, one bit a set
``0x0380``  RO      CRC-32 of set ``n`` at ``0x0380 + 4n``
``0x03D0``  RO      CRC-32 of the global tables
==========  ======  ==================================================
