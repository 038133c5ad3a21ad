Clocks and resets
=================

The card runs from the 60 MHz reference of the experiment's clock
distribution. PLL A multiplies it to the 240 MHz edge clock of both sides,
and one CLKDIVF divides the left edge clock by two into the 120 MHz
``core`` clock. Every gearbox, link receiver and the whole datapath run on
that one clock, so the result link needs no crossing. PLL B makes the
Ethernet transmit clock and the 50 MHz control clock from the same
reference. The RGMII receive clock comes from the PHY.

Clocks
------

==========  ====================  =====  ==========================================  ================================
Clock       Net                   MHz    Source                                      Users
==========  ====================  =====  ==========================================  ================================
``ref``     ``ref_clk``           60     LVDS on A4, the dedicated input of the      PLL A and PLL B
                                         upper-left PLL
``eclk``    ``eclk_left``,        240    PLL A CLKOP (VCO 480 MHz), one ECLKSYNCB    IDDRX2F, ODDRX2F, CLKDIVF
            ``eclk_right``               a side, the right side through
                                         ECLKBRIDGECS
``core``    ``core_clk``          120    CLKDIVF (divide by 2) of ``eclk_left``      lanes, links, datapath, DAQ
``marker``  ``marker_clk``        60     PLL A CLKOS, one VCO cycle (2.08 ns) late,  divider phase check
                                         through a DCCA
``marker``  ``marker_late_clk``   60     PLL A CLKOS2, three VCO cycles (6.25 ns)    divider phase check
                                         late, through a DCCA
``eth_tx``  ``eth_tx_clk``        125    PLL B CLKOP (60 x 25 / 12, VCO 750 MHz)     Ethernet MAC, readout
``ctrl``    ``ctrl_clk``          50     PLL B CLKOS (VCO / 15)                      registers, weight loader, flash
``eth_rx``  ``rgmii_rxc``         125    PHY, on the PCLK pin B11                    RGMII receive
==========  ====================  =====  ==========================================  ================================

nextpnr placed PLL A at the upper-left site. It refused a dedicated route
from PLL A to the right-side ECLKSYNCB and from the left ECLKSYNCB into the
bridge, and accepted PLL A CLKOP driving the left ECLKSYNCB and the
ECLKBRIDGECS directly, with the bridge driving the right ECLKSYNCB. One
ECLKSYNCB drives the edge clocks of both banks 6 and 7. The placement
proof is recorded in the run record of the pin file.

Timing constraints
------------------

``constraints/timing.lpf`` constrains every clock at its frequency, and
``tools/check_clocks.py`` fails when a line differs from this table or is
missing.

====================  =====  =====
Name                  Kind   MHz
====================  =====  =====
``ref_clk``           PORT   60
``eclk_source``       NET    240
``eclk_left``         NET    240
``eclk_right``        NET    240
``marker_clk``        NET    60
``marker_late_clk``   NET    60
``core_clk``          NET    120
``eth_tx_clk``        NET    125
``ctrl_clk``          NET    50
``rgmii_rxc``         PORT   125
====================  =====  =====

Core clock phase
----------------

A CLKDIVF starts on either of two edge-clock edges, so its output can
rise on the reference edges or one edge-clock period (4.17 ns) later. The
top level removes that choice after PLL A locks. Two marker clocks from
PLL A each toggle a flop, the early marker 2.08 ns and the late marker
6.25 ns after every reference edge. Both changes fall halfway between two
possible rising ``core`` edges, and both toggles are sampled on the rising
edge of ``core_clk``. When the core edges sit on the reference edges, the
two changes are seen at the same edge. When the divider is late, a core
edge falls between them, and the late change is seen one cycle after the
early one. The alignment logic then pulses ``ALIGNWD`` of the CLKDIVF
once, which slips it by one edge-clock period, and checks again. After a
64-cycle check without a late sample it sets ``core_aligned`` and lets the
link and datapath resets go.

The check compares the cycles in which the two samples change, not their
levels. The toggles leave reset at their own marker edges, so when PLL A
locks between the early and the late edge of a reference period, the early
toggle stays one change ahead of the late one, and the check still holds.

The early sample also gives ``ref_tick``, high in the first ``core`` cycle
of each reference period. The event-window grid places its phase 0 on such
a cycle, so after every power-up the grid, the gearboxes and the result
lanes keep the same timing against the reference.

Each sample has 2.08 ns on either side, less the skew between the marker
clock and ``core_clk`` and less the path from the toggle to its sampler.
Both marker clocks go through a DCCA onto the global network, as
``core_clk`` does, and no sample is taken on a falling edge, so the placer
puts each sampler beside its toggle. nextpnr does not analyse this
relation, since it treats the PLL outputs as unrelated clocks. The routed
crossing check bounds each sample path (crossings chapter).

Resets
------

Every reset is asserted asynchronously and released synchronously by a
``zt_reset_sync`` in its own domain.

==================  ===========  ==============================================
Reset               Domain       Asserted by
==================  ===========  ==============================================
CLKDIVF ``RST``     ``eclk``     PLL A not locked
``clock_reset``     ``core``     PLL A not locked. Holds the IDDRX2F, ODDRX2F
                                 and the alignment logic.
``link_reset``      ``core``     ``clock_reset``, core clock not aligned, the
                                 link reset register bit
``datapath_reset``  ``core``     every source of ``link_reset``, the datapath
                                 reset register bit, the timing link's
                                 datapath reset command
``ctrl_reset``      ``ctrl``     PLL B not locked
``eth_tx_reset``    ``eth_tx``   PLL B not locked, its register bit
``eth_rx_reset``    ``eth_rx``   PLL B not locked, its register bit
==================  ===========  ==============================================

The timing link's command is registered once in ``core`` and then enters
the datapath reset synchronizer like the other sources, so the datapath
reset is always a flop output and releases three ``core`` cycles after the
command ends. The register bits come straight from ``ctrl`` flops.

The two ``core`` resets and the grid phase reach every unit through copies
of its own, because one register cannot drive hundreds of flops across the
die in a cycle. The copies are placed next to their units:

=====================  ==========================  ===============================================
Copy                   Users                       Behaviour
=====================  ==========================  ===============================================
``zt_replica``         every unit in ``zt_core``,  Two flops deep. Asserts and releases two
                       for each reset it takes     cycles after the synchronizer.
``zt_phase_follow``    every unit that runs a      Two replica flops and an output register that
                       schedule from the grid      adds the delay back, so it equals
                                                   ``grid_phase`` while the grid runs free.
``zt_reset_copy``      crossings into ``core`` in  Asserts at once, without a clock edge, and
                       ``zt_card`` (register       releases two cycles after the synchronizer,
                       crossings, DAQ bundles,     in the same cycle as the unit copies.
                       readout FIFO)
=====================  ==========================  ===============================================

The crossing copies assert without a clock because PLL A losing lock stops
``core_clk``, and the ``ctrl`` side must still refuse requests at once.
Synthesis would merge copies with the same input, so ``flow/synth.py``
keeps every flop whose name ends in ``_replica``.

Crossings in the top level
--------------------------

The units' own crossings are listed in the reset and crossing chapter.
The top level adds these.

======================  ========================  ==================================  ==========================
Signal                  From, to                  Built from                          Routed delay
======================  ========================  ==================================  ==========================
``marker_toggle``,      ``marker`` to ``core``    one rising-edge ``core`` flop for   0.76 to 1.28 ns against
``marker_late_toggle``                            each toggle, inside the 2.08 ns     2.234 ns on every routed
                                                  window                              seed (closure run 13)
Reset requests          ``ctrl`` to ``core``,     ``zt_reset_sync`` in the            not reported separately
                        ``eth_tx``, ``eth_rx``    destination domain
PLL locks               none to every domain      ``zt_reset_sync``, and              not applicable
                                                  ``zt_sync_bit`` in the register
                                                  block
LED pins                ``ctrl`` to pins          ``ctrl`` flops of the LED driver    not reported separately
DAQ configuration       ``ctrl`` to ``core``      ``zt_sync_bundle`` of the eight     not reported separately
                                                  words, sent without pause
DAQ status              ``core`` to ``ctrl``      ``zt_sync_bundle`` of the eight     not reported separately
                                                  words, sent without pause
Readout reset state     ``eth_tx`` to ``core``    the readout FIFO's write-side       not reported separately
                                                  reset into the DAQ ring's
                                                  ``zt_sync_bit``
======================  ========================  ==================================  ==========================

The two DAQ bundles take ``ctrl_reset`` on the ``ctrl`` side and a
``zt_reset_copy`` of the link reset on the ``core`` side, the reset of the
histograms, and either reset
clears both halves. The configuration copy in ``core`` and the status copy
in ``ctrl`` read zero from a reset of either side until the next word
arrives, 4 destination cycles after both are out of reset. A configuration
word reaches ``core`` within one round trip of the bundle, about 10 ``core``
cycles, and a status read sees a word at most 4 ``ctrl`` cycles plus one
round trip old.

The DAQ ring must learn of a reset of the readout FIFO's ``eth_tx`` side,
so that it drops a record cut by it. The Ethernet unit brings out the
FIFO's write-side reset as ``readout_reset``, which the ring passes
through its own synchronizer. The reset lasts at least 16 ``ctrl`` cycles
(38 ``core`` cycles), far longer than the synchronizer needs to see it,
and the FIFO holds ``readout_ready`` low while either of its sides is in
reset, so no word enters a crossing that is still being cleared.

The marker sampling is the one place where a value crosses between two
clocks without a synchronizer. It relies on the fixed phase of the two PLL
outputs, and a metastable sample only delays the alignment by one check,
because a slip needs a late sample and the check repeats until none is
seen for a whole period.

Register port of the host side
------------------------------

The Ethernet unit (``u_ethernet``) drives the register port of the
control unit (``u_control``) in ``ctrl``. Its nets are declared in
``zt_card`` as ``reg_req_valid``, ``reg_req_ready``, ``reg_req_write``,
``reg_req_addr``, ``reg_req_wdata``, ``reg_rsp_valid``, ``reg_rsp_rdata``
and ``reg_rsp_status``. The top-level testbench reaches the port only
through the RGMII pins and the Ethernet unit. Its debug build and its
Icarus build force the four request nets on ``ctrl_clk`` instead, and the
Ethernet unit then sees the replies but has no request open.

The DAQ ring in ``zt_core`` writes the readout FIFO of the Ethernet unit
directly, and the histogram read port of ``zt_core`` is in ``ctrl`` and goes
straight to the control unit. The histograms take their clear from DAQ
word 0 and from the control register's ``hist_clear``.

Primitive models
----------------

The testbench uses our own behavioural models in ``sim/ecp5``. They run in
Verilator with ``--timing`` and in Icarus. The figures below are assumed,
not taken from silicon.

================  =============================================================
Model             Assumed behaviour
================  =============================================================
EHXPLLL           Outputs are edge-aligned with the reference, with the period
                  of the previous reference frame (``CLKI_DIV`` periods).
                  LOCK rises 2000 ns after the first full frame (plusarg
                  ``pll_lock_ns``) and drops when a frame differs from the
                  previous one by more than 1 %. An output is
                  ``CPHASE - DIV + 1 + FPHASE/8`` VCO cycles late against
                  CLKOP. Only CLKOP feedback is modelled, with 50 % duty cycle.
                  LOCK is unknown for the first picosecond, so resets driven
                  from it see an edge in every simulator. For the clock
                  tests, LOCK can rise ``pll_lock_phase_ns`` after its
                  reference edge, and CLKOS to CLKOS3 can come
                  ``pll_secondary_delay_ns`` late (early when negative), in
                  every instance.
DCCA              No delay. ``CE`` is a plain gate.
ECLKSYNCB         No delay. ``STOP`` is sampled on the falling edge.
ECLKBRIDGECS      No delay, so both sides see the same edge clock.
CLKDIVF           Divide by 2 only, no delay. The first rising edge after
                  ``RST`` falls is an edge-clock rising edge whose count since
                  time zero is even (plusarg ``clkdivf_phase=0``, default) or
                  odd (``clkdivf_phase=1``). Each ``ALIGNWD`` pulse, whatever
                  its width, skips one edge-clock edge.
DELAYF            128 taps of 25 ps, no fixed delay, transport delay with up
                  to four edges in flight. ``LOADN``
                  low loads ``DEL_VALUE``. A ``MOVE`` rising edge steps one tap,
                  up with ``DIRECTION`` low. ``CFLAG`` is high at tap 127 going
                  up and at tap 0 going down.
IDDRX2F           ``Q0`` holds the earliest bit. The four bits sampled from an
                  ``SCLK`` rising edge on reach ``SCLK`` registers two ``SCLK``
                  periods after the first was sampled. ``ALIGNWD`` is reported
                  as an error.
ODDRX2F           A word launched on an ``SCLK`` rising edge leaves with ``D0``
                  half an ``SCLK`` period later, then ``D1`` to ``D3`` on the
                  following edge-clock edges.
USRMCLK           The configuration clock is visible as ``mclk`` inside the
                  model. ``USRMCLKTS`` high floats it.
================  =============================================================

The models are checked by ``tests/unit/ecp5/run.sh`` on both simulators and
both divider phases, and the alignment of the whole card by
``tests/unit/top/run.sh`` in Icarus. In both divider phases the core
clock ends up rising on the reference edges (2.9 us after time zero for
phase 0, 3.5 us for phase 1, which needs one slip). A loopback through
ODDRX2F, DELAYF and IDDRX2F at tap 3 returns the sent bit stream seven
bits after the newest sent nibble.

The same script runs the alignment with both markers 1.5 ns early and
1.5 ns late in both divider phases, and with PLL A locking 4 ns after a
reference edge, between an early and a late marker edge, so that the
toggles start out of step. Each run must end with the core edges on the
reference edges. With the markers 2.6 ns late, outside the window, the run
must end on the wrong phase, and the script fails if it does not. A check
that compared the toggle levels instead of their change cycles failed both
out-of-step runs. ``tools/check_marker.py`` (``make check-marker``, run
before packing in CI) reads the synthesized netlist and fails on a
falling-edge ``core_clk`` flip-flop, on a marker clock that does not come
from PLL A through a DCCA, and on a toggle that feeds anything but its own
rising-edge sampler. It failed on the netlist of b1b372d, whose
``marker_fall`` sampled on the falling edge without a DCCA, and passes
from ba35996 on.

Open points
-----------

The skew between ``eclk_right`` and ``core_clk`` at the right-side ODDRX2F,
where ``SCLK`` comes from a divider on the left edge clock, is not analysed
by nextpnr and not modelled. The marker sampling margin is bounded by the
routed crossing check, but the ECLKSYNCB and CLKDIVF delays in front of
``core_clk`` are not in nextpnr's SDF, and the netlist check covers
flip-flops only, not block RAM, multiplier or DDR cells on ``core_clk``.
Whether the silicon CLKDIVF slips once for each ``ALIGNWD`` pulse, as the
model assumes, was not checked against a device.
