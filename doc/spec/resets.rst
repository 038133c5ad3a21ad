Resets and clock crossings
==========================

The card has five clock domains that exchange data: ``core`` (120 MHz),
``ctrl`` (50 MHz), ``eth_rx`` and ``eth_tx`` (125 MHz each) and the
asynchronous PLL lock inputs. Every reset is asserted asynchronously and
released synchronously by a ``zt_reset_sync`` in its own domain, and every
crossing between domains is built from the few modules of the crossing
library in ``rtl/common``. nextpnr ignores ``set_false_path``, so no
crossing relies on a timing exception. Each one is safe by construction and
its latency is bounded by clock cycles, not by routed delay.

Resets
------

=================  ========  ===================================  ==============================
Reset              Domain    Sources                              Clears
=================  ========  ===================================  ==============================
``ctrl``           ``ctrl``  PLL B lock                           register block, DAQ and
                                                                  Ethernet configuration words,
                                                                  loader ``ctrl`` side, flash
                                                                  loader, Ethernet host side,
                                                                  MDIO master
``eth_rx``         eth_rx    PLL B lock, control bit 2            RGMII receiver, receive FIFO
``eth_tx``         eth_tx    PLL B lock, control bit 3            parser, request slots, reply
                                                                  store, Ethernet counters,
                                                                  record buffer, transmitter
``core`` link      ``core``  PLL A lock, core clock alignment,    gearboxes, aligners, timing
                             control bit 0                        receiver, grid, track slots,
                                                                  formatter counters, unclean
                                                                  counters, weight state,
                                                                  histograms' ``core`` side
``core`` datapath  ``core``  every link reset source, timing      hit memories, preprocessors,
                             command, control bit 1               engines, output stage, DAQ
                                                                  ring, readout FIFO
=================  ========  ===================================  ==============================

Every two-sided crossing also clears the half on the other side, as the
crossing rules below require.

The control bits are those of the card control register (see the control
chapter). Bits 0 and 1 are levels that hold their reset for as long as they
are set. Bits 2 and 3 start a reset of 16 ``ctrl`` cycles, 1,024 ``ctrl``
cycles (20.5 us) after the write, because the host reaches the card through
those two domains and the reply to the write must leave first. The
``ctrl`` reset has no register bit, because the register block would reset
itself in the middle of the write.

The reset request outputs of the register block are ``ctrl`` flops.
``zt_card`` combines them with the PLL locks, the core clock alignment and
the timing command and feeds each result into the ``zt_reset_sync`` of the
domain it resets. The timing command passes one ``core`` flop first, so
that its synchronizer is fed from a flop.

The two ``core`` resets reach hundreds of flops in every unit, and one
register cannot drive them across the die in one cycle. ``zt_core`` therefore
gives every unit its own copy of each reset it uses, a chain of
``COPY_STAGES`` (2) flops (``zt_replica``) that the placer puts next to the
unit. Every unit enters and leaves reset two ``core`` cycles after the
synchronizer output, all in the same cycle, so the release order of the
units is unchanged. Synthesis would merge copies that have the same input,
so ``flow/synth.py`` marks every flop whose name ends in ``_replica`` as
kept.

The crossings into ``core`` in ``zt_card`` (register crossing, DAQ bundles,
readout FIFO) take ``zt_reset_copy`` instead. It asserts at once with the
synchronizer output, without a clock edge, and releases through a chain of
the same depth, so it leaves reset in the same cycle as the units. The
``ctrl`` side therefore refuses requests at once when a core reset begins,
even while a PLL A unlock has stopped ``core_clk``, and never sees a reset
end before the logic behind it does. A unit's own copy needs clock edges,
so while the clock is stopped the units keep their state and see the reset
two edges after the clock returns. Their state is meaningless then, and the
alignment reset holds them for much longer.

Crossing rules
--------------

1. A signal crosses only from a flop in the source domain to the first flop
   of a synchronizer. No logic sits between them, and the synchronizer flops
   carry ``async_reg`` and ``keep`` so that synthesis keeps them as a plain
   chain. nextpnr does not act on these attributes, so the routed delay
   between the stages is checked in the timing report of each run.
2. A single bit crosses through ``zt_sync_bit`` (two flops) only when it is
   a level that stays put for several destination cycles, or when the bits
   of a group are independent of each other (lock flags, for example).
3. A multi-bit value crosses only through a handshake bundle, a gray-coded
   FIFO or a dual-clock EBR. In every case the source keeps the value
   stable from before the moment the destination can sample it until the
   destination has acknowledged it.
4. A crossing with two halves (pulse, bundle, FIFO) carries the reset of
   each side into the other side through a ``zt_reset_sync``. The carried
   reset asserts asynchronously, so both halves are cleared at the same
   instant whichever side was reset. Anything in flight is dropped and is
   never delivered after the reset.
5. A half takes a transfer only when both halves are out of reset. While
   either side is in reset, ``source_ready`` and ``write_ready`` are low
   and ``dest_valid``, ``dest_pulse`` and ``read_valid`` stay low.
6. Logic that must survive a crossing's reset, such as the request
   sequencer that answers "aborted", reads the crossing's reset state only
   through a ``zt_sync_bit``, never the asynchronous reset itself.

Rule 6 leaves one residual hazard. When the carried reset asserts, the
crossing's outputs (``source_ready``, ``dest_valid``) can fall at any point
in the cycle, and the single flop of the user that samples them can go
metastable. We accept this because it can only happen at a reset. The
sampling flop has a whole clock cycle to settle before the next flop reads
it, which is the margin of a two-flop synchronizer less the logic delay in
between, and both outcomes lead to the same "aborted" reply because the
synchronized reset state follows two cycles later.

Crossing library
----------------

Latencies are in cycles of the destination clock (``Td``) and of the
source clock (``Ts``), counted from the source clock edge that takes the
transfer. ``S`` is the number of synchronizer stages, 2 in every instance
on the card.

=====================  ==============================  =======================================
Module                 Use                             Latency bound
=====================  ==============================  =======================================
``zt_reset_sync``      reset of one domain, 3 flops    asserts at once, releases 3 to 4 edges
                                                       after its input falls
``zt_sync_bit``        levels                          ``S + 1`` Td
``zt_sync_pulse``      single events                   delivered in ``S + 1`` Td, ready again
                                                       1 Td plus ``S + 1`` Ts after delivery
``zt_sync_bundle``     words of up to a few hundred    delivered in ``S + 2`` Td, ready again
                       bits                            ``S + 1`` Ts after delivery
``zt_async_fifo``      streams                         a word is readable ``S + 1`` Td after it
                                                       is written, and space is seen ``S + 1``
                                                       Ts after a read
=====================  ==============================  =======================================

The FIFO is the usual design with binary pointers, their gray codes in
flops, and each gray pointer passed through a ``zt_sync_bit``. Its memory
is written in the write domain and read without a register in the read
domain. A word is read only after the write pointer that covers it has
crossed, so it has been stable for at least ``S`` read cycles when it is
read.

The register crossing ``zt_register_crossing`` is built from two bundles,
one carrying the request from ``ctrl`` to ``core`` and one carrying a state
word back without pause. Its bounds are given in the control chapter.

Crossings of the card
---------------------

==============================  ================  ===================================  ==========
Crossing                        Domains           Built from                           State
==============================  ================  ===================================  ==========
RGMII receive FIFO              eth_rx to eth_tx  ``zt_async_fifo`` in                 built
                                                  ``zt_ethernet``
Register requests and replies   eth_tx and ctrl   operation and result                 built
                                                  ``zt_async_fifo``, reset states
                                                  through ``zt_sync_bit``
Ethernet configuration and      ctrl and eth_tx   ``zt_sync_bundle`` each way, sent    built
counters                                          without pause
Configuration and status words  ctrl and core     ``zt_register_crossing`` in          built
                                                  ``zt_registers``
Weight commands, weight state,  ctrl and core     ``zt_register_crossing`` in          built
set CRCs                                          ``zt_weight_loader``
Shadow-to-active copy           ctrl to core      dual-clock EBR (shadow store),       built
                                                  locked by the commit protocol
Card status levels              core to ctrl      ``zt_sync_bit`` (link locks, run     built
                                                  state, weights ready, commit
                                                  pending, reset states, core clock
                                                  aligned)
CRC error counter bits          core to ctrl      ``zt_sync_bit`` in ``zt_leds``       built
PLL locks                       none to ctrl      ``zt_sync_bit``                      built
Reset requests                  ctrl to others    ``zt_reset_sync`` in ``zt_card``     built
DAQ configuration and status    ctrl and core     ``zt_sync_bundle`` each way in       built
words                                             ``zt_card``, sent without pause
Histogram readout               core to ctrl      dual-clock EBR in                    built
                                                  ``zt_z_histograms``
Histogram clear request         ctrl to core      ``zt_sync_bit`` in ``zt_control``,   built
                                                  16-cycle level
Readout FIFO                    core to eth_tx    ``zt_async_fifo`` in                 built
                                                  ``zt_ethernet``, ``core`` half on
                                                  the datapath reset
==============================  ================  ===================================  ==========

The histograms take their clear from ``0x0500`` bit 0 in the DAQ
configuration bundle and from the clear request of ``zt_control``
(control chapter). The DAQ ring sees the readout FIFO's write-side reset,
which ``zt_ethernet`` brings out as ``readout_reset``, through its own
``zt_sync_bit``.

The shadow store is the only crossing whose data path is not protected by
a synchronizer. The ``ctrl`` port writes it only while no commit is armed
or running, and the ``core`` port reads it only while a copy runs. The two
periods are separated by a full register crossing round trip, as explained
in the control chapter, so a word is never written and read in the same
period. The routed delays of every crossing are to be listed at closure of
the whole card. The unit run (see the control run record) reports the
delays inside the register block and the loader.

What each reset does alone
--------------------------

``ctrl``
  The card registers return to their reset values, so the reset request
  bits fall, the scratch register clears and the shadow address returns to
  0. The register port refuses requests (``reg_req_ready`` low) for as long
  as the reset lasts, and a request that was taken but not answered is
  never answered. The requester sits in ``ctrl`` and is reset with it, and
  the Ethernet side of the host crossing answers it with status 3
  (Ethernet chapter). The
  ``ctrl`` halves of both register crossings are cleared and their ``core``
  halves with them. The configuration words in ``core``, the shadow store,
  the commit state, a copy in progress and ``weights_ready`` are not
  touched. Until the first state word from ``core`` has arrived, the loader
  does not know the commit state, and it answers shadow writes with
  status 3. The state word arrives within 8 ``ctrl`` cycles of the release.
  The DAQ and Ethernet configuration words return to their reset values.
  The flash loader raises chip select at once, so a host flash command in
  progress is cut (the control chapter lists what the flash does then), and
  after the release it starts the fallback load again from the flash status
  poll. A load that was cut leaves the words it wrote in the shadow store
  and no commit armed, and the new load writes them again. A histogram read
  in flight gets no reply, and the histogram unit's own ``ctrl`` half is
  cleared by the same reset.

``core`` link
  The configuration words and the quadrant keep their values, so a link
  reset that the host did not ask for leaves the card configured (interface
  chapter). ``weights_ready``, ``commit_pending``, the commit state and every CRC
  clear. A copy in progress stops at once, and no copy word is sent during
  the reset. Both halves of both register crossings are cleared. A request
  to a ``core`` word or a weight command that is pending is answered with
  status 3, and a new one is answered with status 3 without effect until
  the reset has been seen to end, except an arm while a set is unchecked,
  which is answered 1. Requests taken at the seventh ``ctrl`` clock edge
  after the release or later reach ``core``. Card registers and shadow
  store accesses are answered as usual, except that shadow writes are
  answered with status 3 while the weight state is unknown. A fallback
  load sends such a write again every 64 ``ctrl`` cycles, so it completes
  once the reset has ended. ``hist_clear`` is held low.

  The run state is unknown from the reset until the first timing frame
  after it is presented, and an armed commit treats it as a running run,
  so a commit armed in the timing relock waits (see the control chapter).
  The result frames keep leaving on time through the reset and the relock
  of the links, with every track flagged, so the receiver downstream keeps
  its lock. The result chapter gives what those frames carry.

``core`` datapath
  The register block and the loader keep working. A copy in progress stops
  and leaves the weights not ready, and an armed commit waits for the end
  of the reset before it fires. The configuration and status words are
  read and written as usual, because they belong to the link reset. A unit
  that is held in reset simply sees its configuration once it leaves reset.

``eth_rx``
  The RGMII receiver and both halves of the receive FIFO clear. A frame
  being received is lost, and a frame still on the line when the reset ends
  is skipped to its end (interface chapter). The next frame that starts
  after an idle cycle is taken. Requests, the transmitter and the readout
  go on.

``eth_tx``
  Everything in ``eth_tx`` clears, and with it both halves of the receive,
  operation, result and readout FIFOs and of the two Ethernet bundles. The
  ``ctrl`` side finishes an operation already presented on the register
  port and drops its result. A pending request is never answered. The DAQ
  ring sees the reset through its ``zt_sync_bit``, drops the record it is
  sending up to its last word and counts it as cut (DAQ chapter). The
  Ethernet chapter gives the details.

Ports that refuse transfers in reset
------------------------------------

==============================  ===========================  ===============================
Port                            Refuses while                How
==============================  ===========================  ===============================
Register port                   ``ctrl`` reset               ``reg_req_ready`` low
Core words, weight commands     ``core`` link reset seen in  taken and answered 3 at once
                                ``ctrl``
Shadow data writes              weight state unknown         answered 3
Shadow data writes              commit armed or running      answered 1 (busy)
Weight block                    held by the flash loader     answered 1 (busy)
Flash block writes              fallback load or command     answered 1 (busy)
Flash pins                      ``ctrl`` reset               chip select high, clock low
Copy broadcast                  ``core`` link or datapath    ``copy_word.valid`` low
                                reset
Every library crossing          either side in reset         ready and valid low
==============================  ===========================  ===============================

A request to ``core`` during a link reset is taken and answered rather than
held, because the link reset can be held by a control bit, and a held
request would block the write that clears that bit.

Requests that meet
------------------

==========================================  =============================================
Case                                        Outcome
==========================================  =============================================
Shadow write while a commit is armed, the   Refused with status 1. The store and the
pipeline drains or the copy runs            shadow address are unchanged.
Arm while the pipeline drains or the copy   Refused with status 1. The copy goes on.
runs
Disarm after the commit fired (drain or     Refused with status 1. The copy goes on to
copy)                                       the end.
Disarm that reaches ``core`` in the cycle   The disarm wins and the commit does not
the commit would fire                       fire.
Arm or disarm with nothing to do            Answered done, no change.
Register access to ``core`` during a link   Status 3, no effect.
reset
Register access pending when a link reset   Status 3. A configuration write may have
hits                                        taken effect, so the host reads it back.
Register access pending when a ``ctrl``     No reply from the register port. A
reset hits                                  configuration write may or may not have
                                            taken effect, and reading it back tells.
Two host requests in flight                 The register port takes one request at a
                                            time and answers in order. The second waits
                                            with ``reg_req_ready`` low.
Commit armed while the run is active        Waits for the run-active bit to fall.
Commit armed after a link reset, before     Waits for the grid to be numbered, then
the first timing frame                      fires if the run is stopped.
Datapath reset while armed                  Waits for the reset to end, then fires if
                                            the run is stopped.
Datapath or link reset during the copy      The copy stops, the weights are not ready,
                                            the commit is no longer armed. The next
                                            arm copies again from word 0.
==========================================  =============================================
