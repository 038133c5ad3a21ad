Clock crossings
===============

The card has seven clocks, and data moves between five of them: ``core``
(120 MHz), ``ctrl`` (50 MHz), ``eth_tx`` and ``eth_rx`` (125 MHz each) and
the 60 MHz ``marker`` clock of the divider check. The edge clocks meet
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

The routed delay column is for full-size runs of the card. A crossing that
no full-size run has reported yet says "not yet measured", and the unit
out-of-context figures, where they exist, are given in the notes below the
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
   * - Divider phase sample (``marker_toggle``)
     - ``marker`` to ``core``, both edges
     - One flop on each ``core`` edge, 2.08 ns from the possible core
       edges
     - Not a data path. A metastable sample delays alignment by one
       64-cycle check.
     - Held by PLL A lock and ``clock_reset``
     - 0.77 ns to the rising sampler, 0.94 ns to the falling one (first
       card run, 0866c3a)
   * - Link and datapath reset requests
     - ``ctrl`` to ``core``
     - ``ctrl`` flops into ``zt_reset_sync``
     - Asserted at once, released 3 to 4 ``core`` edges after the bit
       clears
     - A ``ctrl`` reset clears both request bits, which releases the
       ``core`` resets
     - not yet measured
   * - Ethernet reset requests
     - ``ctrl`` to ``eth_rx`` and ``eth_tx``
     - 16-cycle ``ctrl`` pulses into ``zt_reset_sync``
     - The reset starts 1,024 ``ctrl`` cycles (20.5 us) after the write
     - A ``ctrl`` reset cancels a pending request
     - not yet measured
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
     - not yet measured
   * - ``core`` configuration and status words, quadrant
     - ``ctrl`` and ``core``
     - ``zt_register_crossing`` in ``zt_registers``, a request bundle and
       a state word bundle sent without pause
     - 16 ``ctrl`` cycles a request (13 measured)
     - Either side clears both halves. A pending request is answered 3.
       Requests while ``core`` is seen in reset are answered 3 at once.
     - not yet measured
   * - Weight commands, weight state, set CRCs, shadow address in ``core``
     - ``ctrl`` and ``core``
     - ``zt_register_crossing`` in ``zt_weight_loader``
     - 17 ``ctrl`` cycles a request (14 measured). The state word arrives
       within 8 ``ctrl`` cycles of a ``ctrl`` reset release.
     - As above. Shadow writes are answered 3 until the state word is
       known.
     - not yet measured
   * - Shadow store to the active banks
     - ``ctrl`` to ``core``
     - Dual-clock EBR (14 DP16KD) locked by the commit protocol
     - ``ctrl`` writes stop before the arm is answered, and ``core`` reads
       start 120 ``core`` cycles after the commit fires, so a word is
       never written and read in one period
     - A ``ctrl`` reset leaves the store and the copy alone. A link reset,
       or a datapath reset during the copy, stops the copy.
     - not yet measured
   * - Card status levels (link locks, run state, weights ready, commit
       pending, reset states, core clock aligned)
     - ``core`` to ``ctrl``
     - ``zt_sync_bit``, 17 independent bits, shared by the status register
       and the LED driver
     - 3 ``ctrl`` cycles
     - Synchronizer cleared by the ``ctrl`` reset
     - not yet measured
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
     - not yet measured
   * - Histogram clear request of the control register
     - ``ctrl`` to ``core``
     - ``zt_sync_bit`` of a 16-cycle ``ctrl`` level in ``zt_control``
     - High for 37 to 40 ``core`` cycles, 3 cycles after the request
     - Cleared by the link reset on the ``core`` side
     - not yet measured
   * - Histogram readout
     - ``core`` to ``ctrl``
     - Dual-clock EBR (4 DP16KD), read until two reads agree
     - About 4 ``ctrl`` cycles, 5 seen, 255 at most before status 3
     - A ``ctrl`` reset drops the read in flight. The ``core`` side uses
       the link reset and keeps the bins.
     - not yet measured
   * - DAQ configuration words (histogram clear, ``z_low``,
       ``width_log2``)
     - ``ctrl`` to ``core``
     - ``zt_sync_bundle`` of the eight words in ``zt_card``, sent without
       pause
     - About 10 ``core`` cycles from a write to the ``core`` copy
     - ``ctrl`` reset on the source side, link reset on the destination
       side, either clears both. The ``core`` copy reads zero until the
       first word after both are out of reset.
     - not yet measured
   * - DAQ status words
     - ``core`` to ``ctrl``
     - ``zt_sync_bundle`` of the eight words in ``zt_card``, sent without
       pause
     - A word is at most 4 ``ctrl`` cycles plus one round trip old
     - As the configuration bundle. The ``ctrl`` copy reads zero until the
       first word after a reset.
     - not yet measured
   * - Readout FIFO
     - ``core`` to ``eth_tx``
     - ``zt_async_fifo``, 16 words of 33 bits
     - 3 ``eth_tx`` cycles a word
     - The ``core`` half takes the datapath reset, the other half the
       ``eth_tx`` reset, and either clears both. A record cut by it is
       dropped on both sides and counted.
     - not yet measured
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
     - not yet measured
   * - RGMII receive FIFO
     - ``eth_rx`` to ``eth_tx``
     - ``zt_async_fifo``, 16 words of 11 bits
     - 3 ``eth_tx`` cycles a byte
     - Either reset clears both halves. A frame cut by it is abandoned
       without a count.
     - not yet measured
   * - Operation FIFO
     - ``eth_tx`` to ``ctrl``
     - ``zt_async_fifo``, 16 words of 49 bits
     - 3 ``ctrl`` cycles an operation
     - Either reset clears both halves. Operations not answered get
       status 3 (``ctrl`` reset) or no reply (``eth_tx`` reset).
     - not yet measured
   * - Result FIFO
     - ``ctrl`` to ``eth_tx``
     - ``zt_async_fifo``, 16 words of 51 bits
     - 3 ``eth_tx`` cycles a result
     - As the operation FIFO
     - not yet measured
   * - Ethernet configuration
     - ``ctrl`` to ``eth_tx``
     - ``zt_sync_bundle`` of 177 bits, sent without pause
     - 4 ``eth_tx`` cycles, then a new copy every few ``ctrl`` cycles
     - The ``eth_tx`` copy is zero while either side is in reset and for a
       few cycles after, so the card answers nothing then
     - not yet measured
   * - Ethernet counters
     - ``eth_tx`` to ``ctrl``
     - ``zt_sync_bundle`` of 224 bits, sent without pause
     - Refreshed about every 10 ``ctrl`` cycles
     - Counters clear on the ``eth_tx`` reset
     - not yet measured
   * - Host crossing reset state
     - ``eth_tx`` and ``ctrl``, both ways
     - ``zt_sync_bit``
     - 3 cycles
     - Not applicable
     - not yet measured
   * - MDIO data and PHY interrupt
     - pins to ``ctrl``
     - ``zt_sync_bit``
     - 3 ``ctrl`` cycles
     - Cleared by the ``ctrl`` reset
     - not yet measured
   * - LED pins
     - ``ctrl`` to pins
     - ``ctrl`` flops of ``zt_leds``, fed from the synchronized card status
       levels above and the DAQ status words
     - Not applicable
     - Dark during the ``ctrl`` reset
     - not yet measured. The 7.72 ns of the first card run were for the
       direct levels that the driver replaced.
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
full-size ones. No run has reported the histogram unit's crossings, and the
timing report parser does not yet extract cross-domain paths, so every
routed delay of the table beyond the divider sample and the LEDs is open
until the first full-size run of the integrated card.

The skew between ``eclk_right`` and ``core_clk`` at the right-side
ODDRX2F is not analysed by nextpnr and not modelled in simulation. The same
holds for the marker sampling margin, where the routed figures above leave
out the skew between the two clock trees.

The histogram clear crosses in two ways. Bit 4 of the control register
crosses as its own 16-cycle level, and ``0x0500`` bit 0 crosses inside
the DAQ configuration bundle as bit 0 of word 0, so its rising edge
reaches ``core`` together with the words beside it. Because the ``core`` copy reads zero during a reset of either
side, a clear bit left at 1 gives a new rising edge after every link reset
(interface specification, requests that meet). A ``ctrl`` reset clears the
bit itself.
