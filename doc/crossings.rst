Clock crossings
===============

The card has eight clocks, and data moves between six of them: ``core``
(120 MHz), ``ctrl`` (50 MHz), ``eth_tx`` and ``eth_rx`` (125 MHz each) and
the two 60 MHz marker clocks of the divider check. The edge clocks meet
``core`` only inside the IDDRX2F and ODDRX2F primitives. Every other
transfer between clocks goes through one of the modules of the crossing
library in ``rtl/common`` or a dual-clock EBR, and no crossing relies on a
timing exception, because nextpnr ignores ``set_false_path``. The rules that
every crossing follows (one source flop, no logic before the first
synchronizer flop, both halves cleared by a reset of either side, no
transfer while either side is in reset) are those of the reset and
crossing chapter.

Latency bounds
--------------

Every synchronizer on the card has ``S = 2`` stages. Bounds count cycles of
the destination clock (``Td``) or of the source clock (``Ts``) from the
source edge that takes the transfer.

=====================  ===============================================
Module                 Bound
=====================  ===============================================
``zt_reset_sync``      Asserts at once, releases 3 to 4 edges after its
                       input falls
``zt_sync_bit``        3 ``Td``
``zt_sync_pulse``      Delivered in 3 ``Td``, ready again 1 ``Td`` plus
                       3 ``Ts`` later
``zt_sync_bundle``     Delivered in 4 ``Td``, ready again 3 ``Ts`` after
                       delivery
``zt_async_fifo``      A word is readable 3 ``Td`` after it is written,
                       and space is seen 3 ``Ts`` after a read
=====================  ===============================================

In time that is 25 ns for a three-cycle bound in ``core``, 60 ns in
``ctrl`` and 24 ns in ``eth_tx``.

Crossings
---------

The routed crossing check (``make hold``) finds every path between clocks
in the routed netlist of the card and bounds it by its class. The routed
delay column gives a figure where a run has broken one out for the row;
"in its class" means that the row's paths are within their class bound on
the committed seed, with the class figures at the end of this chapter. The
unit out-of-context figures, where they exist, are in the notes below the
table.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 20 16

   * - Crossing
     - From, to
     - Built from
     - Latency bound
     - Reset rule
     - Routed delay
   * - Divider phase sample (``marker_toggle``, ``marker_late_toggle``)
     - ``marker`` to ``core``, rising edge
     - One ``core`` flop for each marker toggle, 2.08 ns from the possible
       rising core edges
     - Not a data path. A metastable sample delays alignment by one
       64-cycle check.
     - Held by PLL A lock and ``clock_reset``
     - 0.76 to 1.28 ns against a bound of 2.234 ns on the five routed seeds
       (closure run 13)
   * - Link and datapath reset requests
     - ``ctrl`` to ``core``
     - ``ctrl`` flops into ``zt_reset_sync``
     - Asserted at once, released 3 to 4 ``core`` edges after the bit
       clears
     - A ``ctrl`` reset clears both request bits, which releases the
       ``core`` resets
     - in its class
   * - Ethernet reset requests
     - ``ctrl`` to ``eth_rx`` and ``eth_tx``
     - 16-cycle ``ctrl`` pulses into ``zt_reset_sync``
     - The reset starts 1,024 ``ctrl`` cycles (20.5 us) after the write
     - A ``ctrl`` reset cancels a pending request
     - in its class
   * - PLL locks
     - none to every domain
     - ``zt_reset_sync`` of each domain, ``zt_sync_bit`` into the status
       register
     - 3 ``ctrl`` cycles to the status register
     - Not applicable
     - not applicable
   * - Timing datapath reset command
     - ``core`` to ``core`` datapath reset
     - One ``core`` flop, then the datapath ``zt_reset_sync``
     - Released 3 ``core`` cycles after the command ends
     - Held by the link reset sources too
     - Inside ``core``, not a crossing between clocks
   * - ``core`` configuration and status words, quadrant
     - ``ctrl`` and ``core``
     - ``zt_register_crossing`` in ``zt_registers``, a request bundle and
       a state word bundle sent without pause
     - 16 ``ctrl`` cycles a request (13 measured)
     - Either side clears both halves. A pending request is answered 3.
       Requests while ``core`` is seen in reset are answered 3 at once.
     - in its class
   * - Weight commands, weight state, set CRCs, shadow address in ``core``
     - ``ctrl`` and ``core``
     - ``zt_register_crossing`` in ``zt_weight_loader``
     - 17 ``ctrl`` cycles a request (14 measured). The state word arrives
       within 8 ``ctrl`` cycles of a ``ctrl`` reset release.
     - As above. Shadow writes are answered 3 until the state word is
       known.
     - in its class
   * - Shadow store to the active banks
     - ``ctrl`` to ``core``
     - Dual-clock EBR (14 DP16KD) locked by the commit protocol
     - ``ctrl`` writes stop before the arm is answered, and ``core`` reads
       start 120 ``core`` cycles after the commit fires, so a word is
       never written and read in one period
     - A ``ctrl`` reset leaves the store and the copy alone. A link reset,
       or a datapath reset during the copy, stops the copy.
     - in its class
   * - Card status levels (link locks, run state, weights ready, commit
       pending, reset states, core clock aligned)
     - ``core`` to ``ctrl``
     - ``zt_sync_bit``, 17 independent bits, shared by the status register
       and the LED driver
     - 3 ``ctrl`` cycles
     - Synchronizer cleared by the ``ctrl`` reset
     - in its class
   * - CRC error counter bits of the eleven input links, for the LED
       driver's error flag
     - ``core`` to ``ctrl``
     - ``zt_sync_bit`` of 11 independent bits in ``zt_leds``, each the
       lowest flop of a counter, which toggles once per error
     - 3 ``ctrl`` cycles. A bit toggles at most once per frame of its link
       (200 ns, 10 ``ctrl`` cycles), so every toggle is seen.
     - Synchronizer cleared by the ``ctrl`` reset. The link reset clears
       the counters, and the driver ignores changes while it sees that
       reset.
     - In its class, 2.937 ns at most on the committed seed
   * - Histogram clear request of the control register
     - ``ctrl`` to ``core``
     - ``zt_sync_bit`` of a 16-cycle ``ctrl`` level in ``zt_control``
     - High for 37 to 40 ``core`` cycles, 3 cycles after the request
     - Cleared by the link reset on the ``core`` side
     - in its class
   * - Histogram readout
     - ``core`` to ``ctrl``
     - Dual-clock EBR (4 DP16KD), read until two reads agree
     - About 4 ``ctrl`` cycles, 5 seen, 255 at most before status 3
     - A ``ctrl`` reset drops the read in flight. The ``core`` side uses
       the link reset and keeps the bins.
     - in its class
   * - DAQ configuration words (histogram clear, ``z_low``,
       ``width_log2``)
     - ``ctrl`` to ``core``
     - ``zt_sync_bundle`` of the eight words in ``zt_card``, sent without
       pause
     - About 10 ``core`` cycles from a write to the ``core`` copy
     - ``ctrl`` reset on the source side, link reset on the destination
       side, either clears both. The ``core`` copy reads zero until the
       first word after both are out of reset.
     - in its class
   * - DAQ status words
     - ``core`` to ``ctrl``
     - ``zt_sync_bundle`` of the eight words in ``zt_card``, sent without
       pause
     - A word is at most 4 ``ctrl`` cycles plus one round trip old
     - As the configuration bundle. The ``ctrl`` copy reads zero until the
       first word after a reset.
     - in its class
   * - Readout FIFO
     - ``core`` to ``eth_tx``
     - ``zt_async_fifo``, 16 words of 33 bits
     - 3 ``eth_tx`` cycles a word
     - The ``core`` half takes the datapath reset, the other half the
       ``eth_tx`` reset, and either clears both. A record cut by it is
       dropped on both sides and counted.
     - in its class
   * - Readout reset state
     - ``eth_tx`` to ``core`` and ``core`` to ``eth_tx``
     - The FIFO's reset bridges (``zt_reset_sync``). The Ethernet unit
       brings the write-side reset out as ``readout_reset``, and the DAQ
       ring resamples it on a ``zt_sync_bit``. The read side is resampled
       in the same way in the Ethernet unit.
     - Asserted at once on the FIFO, seen by the ring 3 ``core`` cycles
       later, released 3 to 4 ``core`` edges after the ``eth_tx`` reset
       ends. The reset lasts at least 16 ``ctrl`` cycles (38 ``core``
       cycles), far longer.
     - Not applicable
     - in its class
   * - RGMII receive FIFO
     - ``eth_rx`` to ``eth_tx``
     - ``zt_async_fifo``, 16 words of 11 bits
     - 3 ``eth_tx`` cycles a byte
     - Either reset clears both halves. A frame cut by it is abandoned
       without a count.
     - in its class
   * - Operation FIFO
     - ``eth_tx`` to ``ctrl``
     - ``zt_async_fifo``, 16 words of 49 bits
     - 3 ``ctrl`` cycles an operation
     - Either reset clears both halves. Operations not answered get
       status 3 (``ctrl`` reset) or no reply (``eth_tx`` reset).
     - in its class
   * - Result FIFO
     - ``ctrl`` to ``eth_tx``
     - ``zt_async_fifo``, 16 words of 51 bits
     - 3 ``eth_tx`` cycles a result
     - As the operation FIFO
     - in its class
   * - Ethernet configuration
     - ``ctrl`` to ``eth_tx``
     - ``zt_sync_bundle`` of 177 bits, sent without pause
     - 4 ``eth_tx`` cycles, then a new copy every few ``ctrl`` cycles
     - The ``eth_tx`` copy is zero while either side is in reset and for a
       few cycles after, so the card answers nothing then
     - in its class
   * - Ethernet counters
     - ``eth_tx`` to ``ctrl``
     - ``zt_sync_bundle`` of 224 bits, sent without pause
     - Refreshed about every 10 ``ctrl`` cycles
     - Counters clear on the ``eth_tx`` reset
     - in its class
   * - Host crossing reset state
     - ``eth_tx`` and ``ctrl``, both ways
     - ``zt_sync_bit``
     - 3 cycles
     - Not applicable
     - in its class
   * - MDIO data and PHY interrupt
     - pins to ``ctrl``
     - ``zt_sync_bit``
     - 3 ``ctrl`` cycles
     - Cleared by the ``ctrl`` reset
     - Not in the check, which leaves paths from pins out
   * - LED pins
     - ``ctrl`` to pins
     - ``ctrl`` flops of ``zt_leds``, fed from the synchronized card status
       levels above and the DAQ status words
     - Not applicable
     - Dark during the ``ctrl`` reset
     - Not a crossing between clocks. The check leaves paths to pins out,
       and the LEDs have no timing budget.
   * - Result lanes
     - ``core`` to ``eclk_right`` inside ODDRX2F
     - ``SCLK`` from the divider on ``eclk_left``, ``ECLK`` through the
       edge-clock bridge
     - Inside the primitive
     - ``clock_reset``
     - Not analysed by nextpnr, see the note below

Notes
-----

The control unit's out-of-context run (control out-of-context record, three
seeds, 8150213) routed every cross-domain path from a bundle's holding
register to its capture flop without logic, at 1.17 to 1.39 ns from
``ctrl`` to ``core`` and 1.21 to 1.40 ns from ``core`` to ``ctrl``. The
Ethernet unit's run (Ethernet out-of-context record, seed 1, dd59864) found
the same shape for all its crossings, with the longest routed paths at
1.41 ns for the configuration bundle, 1.33 ns for the counter bundle, 1.21
and 1.18 ns for the readout FIFO pointers and 1.00 and 0.97 ns for the
receive FIFO pointers. These are unit figures at the unit targets, not
full-size ones. On the card, the routed crossing check at the end of this
chapter covers every row of the table whose paths run through the fabric
between two clocks; the result lanes inside the ODDRX2F and the LED pins
are outside it.

The skew between ``eclk_right`` and ``core_clk`` at the right-side
ODDRX2F is not analysed by nextpnr and not modelled in simulation. The
routed bound of the marker samples leaves out the ECLKSYNCB and CLKDIVF
delays in front of ``core_clk``, which are not in nextpnr's SDF.

The histogram clear crosses in two ways. Bit 4 of the control register
crosses as its own 16-cycle level, and ``0x0500`` bit 0 crosses inside
the DAQ configuration bundle as bit 0 of word 0, so its rising edge
reaches ``core`` together with the words beside it. Because the ``core`` copy reads zero during a reset of either
side, a clear bit left at 1 gives a new rising edge after every link reset
(interface specification, requests that meet). A ``ctrl`` reset clears the
bit itself.

Routed check
------------

``flow/sdf_timing.py`` checks hold inside every clock and bounds every
crossing in the routed delays. It reads the SDF that nextpnr writes with
``--sdf`` and the netlist of the same run written with ``--write``, both of
which ``make pnr SEED=n`` leaves in ``build/top/seed<n>``. ``make hold
SEED=n`` runs it on them with ``constraints/timing.lpf`` and the nextpnr
report of the run, prints one line per clock and one per crossing class,
and writes every crossing path to ``crossings.md`` in the same folder. It
fails on a hold violation, on a crossing beyond its bound or of no known
class, and on any input it cannot use: an SDF line it does not parse, a
file cut short, no timing check, no clocked register, a register on an
unconstrained clock, or a register input that timed data reaches without
a timing check. A setup violation is reported but does not fail the
check, since ``make pnr`` already fails on it.

Clocks
~~~~~~

A register is any SDF cell with a clock-to-out arc or a timing check, so
slice flops, LUT RAM write ports, DP16KD, MULT18X18D and IOLOGIC registers
are all covered. Its clock pin is the reference pin of the timing checks of
its cell type. We take the net on that pin from the netlist and walk back
through DCCA, ECLKSYNCB and edge-clock buffers, and from an input buffer
to its pad, until we reach a net that the constraint file gives a
frequency. That net names the clock and gives
its period. For example, a slice flop in the datapath sits on
``$glbnet$core_clk``, which the walk follows through the DCCA to
``core_clk``, the CLKDIVF output constrained at 120 MHz. No clock is
guessed from a register name. A walk that ends at any other cell, or at a
port without a constraint, fails the check. The clock edge is taken from
the timing check (``posedge`` or ``negedge``), and the insertion delay is
the sum of the SDF delays along the same walk.

Delays
~~~~~~

Arrival times are carried over the SDF graph of interconnect and cell arcs
from every register output, separately for each launching clock and edge.
Each SDF delay is a ``min:typ:max`` triple for rise and one for fall. The
check merges rise and fall by taking the smaller minimum and the larger
maximum, and never uses the typical value. A ``SETUPHOLD`` entry holds the
setup triple and then the hold triple. For a slice flop nextpnr gives
0 ps setup and up to 232 ps hold on ``DI``, and up to 231 ps hold on ``M``.

=====  =================================  ==================  ==========
Check  Data arrival                       Capture clock       Limit
=====  =================================  ==================  ==========
Hold   minimum launch insertion,          maximum insertion   maximum
       clock-to-out, interconnect and                         hold
       cell delays
Setup  maximum of the same                minimum insertion   maximum
                                                              setup
=====  =================================  ==================  ==========

A path between the two edges of one clock gets half a period for setup and
half a period of room for hold. The worst setup slack of every clock is
compared with nextpnr's own figure, the period of the constraint file less
the inverse of the achieved frequency in the report, and a difference
above 0.1 ns fails the check, so the graph and nextpnr's timer are known
to agree. We take the period from our constraint file rather than from
the report, because a run that starts from a placed netlist with
``--no-pack`` puts the constraints on the nets in front of the global
buffers and times the registers behind them at nextpnr's default of
12 MHz. nextpnr names a clock after the net at the registers, for example
``$glbnet$rgmii_rxc$TRELLIS_IO_IN``, and the check maps it through the nets
of its clock walk. A clock of the report that no walk reached fails the
check.

Two properties of the model limit what the hold result says. nextpnr gives
every connection of the global clock network 0 ps, so all sinks of one
global clock see the same insertion and no clock skew enters the hold
check. The real skew of the primary clock network is therefore not
checked. nextpnr's own timer uses one route delay per connection, the
maximum of the SDF triple, also for hold, while this check uses the
minimum for hold, so it is the stricter of the two.

Crossing classes
~~~~~~~~~~~~~~~~

Every register input that data from another clock reaches is a crossing
endpoint. For each launching register the check takes the worst delay
(clock-to-out, routing and cells) and compares it, plus the setup limit of
the endpoint, with the bound of its class. The class comes from the RTL
file that the ``src`` attribute of the two registers names, and for a RAM
from that of its address registers. ``Td`` and
``Ts`` are the destination and source periods and ``S = 2`` is the number
of synchronizer stages.

=====================  ==========================  ======================  ==============================
Class                  Capturing register          Launching register      Bound on delay plus setup
=====================  ==========================  ======================  ==============================
Synchronizer           first flop of               any                     ``Td``
                       ``zt_sync_bit``
FIFO gray pointer      first flop of               ``write_gray`` or       smaller of ``Ts`` and ``Td``
                       ``zt_sync_bit``             ``read_gray`` of
                                                   ``zt_async_fifo``
Reset synchronizer     ``zt_reset_sync``, at the   any                     ``Td``
                       reset input
Bundle word            ``dest_data`` of            ``hold`` of             ``S Td`` less the insertion
                       ``zt_sync_bundle``          ``zt_sync_bundle``      spread of both clocks
FIFO word              read-domain register after  LUT RAM addressed by    ``S Td`` less the insertion
                       the LUT RAM                 ``zt_async_fifo``       spread of both clocks
Shadow store           inside a DP16KD addressed   (no routed path)        by protocol
                       by ``zt_weight_loader``
Histogram readout      inside a DP16KD addressed   (no routed path)        by protocol
                       by ``zt_z_histograms``
Divider phase sample   ``marker_rise``,            ``marker_toggle`` on    2.083 ns plus the ``core``
                       ``marker_late_rise`` on     ``marker_clk``,         insertion less the marker
                       ``core_clk``                ``marker_late_toggle``  insertion
                                                   on ``marker_late_clk``
=====================  ==========================  ======================  ==============================

Any other path between clocks, and any LUT RAM or DP16KD whose ports sit
on two clocks without one of the listed address sources, is an unknown
crossing and fails the check. A synchronizer whose first flop is fed
through logic also fails, because it breaks the first crossing rule.

The bounds follow from the crossing library.

* A synchronizer's first flop must see a new value before the next
  destination edge, or every latency bound of the table above grows by a
  cycle. In a reset synchronizer only the first flop samples a changing
  value at the release, since the later ones hold 1 before and after it.
* Consecutive gray pointer values differ in one bit, and the pointer
  changes at most once a source cycle. When every bit arrives within
  ``Ts``, a destination edge sees each bit from one of two consecutive
  values, which always decodes to one of them. A slower bit can be sampled
  beside bits two changes newer, which decodes to a pointer that was never
  written.
* In a bundle the request toggle and the new word leave on the same
  source edge ``t0``. The request reaches the first synchronizer flop at
  ``t0 + r``, so the first destination edge that can take it is
  ``e1 > t0 + r - h``, with ``h`` the hold limit. The second flop shows it
  one period later, ``arrived`` is then high, and ``dest_data`` loads the
  word at ``e1 + S Td``. The word therefore needs delay plus setup at most
  ``r - h + S Td``. The request's clock-to-out alone (329 ps at least)
  exceeds the hold limit of the slice flop that samples it (232 ps at
  most), so we drop ``r - h`` and keep ``S Td``. For ``core`` to ``ctrl`` that is 40 ns, for
  ``ctrl`` to ``core`` 16.7 ns. The word changes again only after the
  acknowledge has crossed back, so it needs no lower bound.
* A FIFO word is written on the same edge as ``write_gray``, and the read
  side reads it from the LUT RAM without a register at ``e1 + S Td``, as
  in the bundle. The SDF has no arc from the write clock to the RAM
  output, so the check bounds the read side (RAM output to the read-domain
  register, plus setup) by ``S Td``. The RAM's own write-to-output time
  must fit in the margin shown and is not in the SDF.
* The stored word of a dual-clock DP16KD crosses inside the primitive,
  where the SDF has no path at all. Both ports are timed in their own
  clocks, and the commit protocol and the double read keep a word from
  being read while it is written, as the rows above describe. The check
  lists every such block with its two clocks.
* Each marker toggles 2.083 ns after a possible rising ``core`` edge at
  the PLL, and the possible rising edges of the two divider phases come
  every 4.167 ns. A sample is
  clean when the toggle reaches the sampler before the next edge less
  setup. The ECLKSYNCB and CLKDIVF delays in front of ``core_clk`` are not
  in the SDF, so this bound leaves out the part of the skew behind them.

Paths from unclocked sources (input pins, PLL lock) and paths to output
pins are not part of this check. The external interface timing chapter
budgets them.

The unit test ``tests/unit/flow`` builds a two-clock design from the
crossing library with its own small pin file, routes it, and checks that
the clean design passes with every class above except the DP16KD and
marker classes present. It then sees the check fail on an unsynchronized
flop, a LUT RAM and a DP16KD read in another clock, a raised hold limit, a
negative minimum delay, a synchronizer input slower than ``Td``, logic in
front of a synchronizer, an SDF cut short and one cut at a cell boundary,
an unknown SDF construct, an SDF without timing checks, one without
clocked registers, a constraint file without ``ctrl_clk``, a register input
without a check, a nextpnr report whose ``core_clk`` figure is 10% off,
and a report clock that no clock walk reaches. On that design the setup slack matched nextpnr's to the picosecond
in every run (0.260 ns for ``core_clk`` at 349ebc0, hold check record).

On the card the figures below are those of seed 27 of ba35996 in closure
run 13, the last committed seed that routed. It has no hold violation; the worst hold slack
is 0.317 ns in ``core_clk``, 0.359 ns in ``ctrl_clk``, ``eth_tx_clk`` and
``rgmii_rxc`` and 0.469 ns in both marker clocks. All 1,039 crossing paths
fall in a class and meet their bound:

=====================  =====  ================  ==================
Class                  Paths  Worst delay (ns)  Least margin (ns)
=====================  =====  ================  ==================
Bundle word            737    4.663             12.00
FIFO word              152    4.260             11.74
FIFO gray pointer      40     1.412             6.59
Reset synchronizer     45     3.127             4.59
Synchronizer           45     2.937             5.73
Shadow store           14     (inside the EBR)  by protocol
Histogram readout      4      (inside the EBR)  by protocol
Divider phase sample   2      1.284             0.950
=====================  =====  ================  ==================

Both marker clocks and ``core_clk`` run on global networks, to which
nextpnr's SDF gives no delay, so the bound of each divider phase sample is
the 2.083 ns window plus the ``core_clk`` insertion at the sampler less the
marker's at its toggle and less setup, 2.234 ns on every routed seed. The
path from the toggle to the sampler is 1.284 ns (early marker) and
1.243 ns (late marker) on seed 27 and 0.764 to 1.163 ns on the four other
routed seeds of the run. The setup slack of the check matched nextpnr's
for every clock of the card.
