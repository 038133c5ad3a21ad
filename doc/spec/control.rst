Control unit
============

The control unit holds the card's registers and the weight loader. It runs
on the 50 MHz ``ctrl`` clock and reaches ``core`` only through the crossings
described in the reset chapter. ``zt_registers`` takes one request at a time
from the register port. It answers the card registers itself, sends
requests for configuration and status words to ``core`` through a register
crossing, and hands the weight block to ``zt_weight_loader``, which keeps the
shadow store and runs the commit.

Register crossing
-----------------

A register in ``core`` is read or written by a request that crosses as one
bundle (``zt_sync_bundle``). It is executed in ``core`` in the cycle it
arrives, its reply is taken in the next cycle, and it is answered inside a
state word that ``core`` sends back without pause through a second bundle. The state word carries a one-bit tag
of the last executed request, its status and read data, and a few side
bits (the commit state in the loader). The ``ctrl`` side toggles the tag for
every request and takes the first state word that shows the new tag. Both
halves clear the tag on a reset of either side, so a reply from before a
reset never matches. A request arriving while ``core`` is seen in reset is
taken and answered with status 3 at once, and a request that is waiting
when the reset is seen is answered with status 3.

==================================  =========  =========
Reply time, ``ctrl`` cycles         Bound      Measured
==================================  =========  =========
Card register                       2          1
Core configuration or status word   16         13
Shadow address or data              5          4
Commit, weight status, CRC          17         14
==================================  =========  =========

The bound for a ``core`` word adds up one ``ctrl`` cycle to send, the
forward bundle and the execution (6 ``core`` cycles), one state word that
may already be in flight (4 ``ctrl`` plus 4 ``core`` cycles), the state
word that carries the reply (4 ``ctrl`` cycles) and one cycle in each
sequencer. The loader adds one cycle of its own. The measured figures are
the longest seen in ``tb_control`` (see Verification), which fails if a
bound is exceeded.

Register port
-------------

The register port is the one given in the design structure chapter. A
request is taken in a cycle where ``reg_req_valid`` and ``reg_req_ready``
are both high. ``reg_req_ready`` stays low from then until the cycle in
which the reply is presented, so there is at most one request in flight. The reply is a
single cycle of ``reg_rsp_valid`` with its data and status. There is no
back-pressure on replies.

======  =========  ===========================================================
Status  Name       Given for
======  =========  ===========================================================
0       done       every request that was carried out
1       busy       shadow writes from an arm until the copy ends, and arm or
                   disarm after the commit has fired
2       missing    an unaligned or unmapped address, a write to a read-only
                   register, a shadow access with the address at 13,522 or
                   above
3       aborted    a request that meets a reset of the logic behind it, see
                   the reset chapter
======  =========  ===========================================================

The read data of a write reply, and of any reply with a status other than
0, is zero.

Ports of zt_registers
---------------------

============================  =====  =====  ===========================================
Port                          Width  Dir    Meaning
============================  =====  =====  ===========================================
``ctrl_clk``                  1      in     ``ctrl`` clock
``ctrl_reset``                1      in     ``ctrl`` reset, from its reset synchronizer
``reg_req_*``                 \      in     register port requests, in ``ctrl``
``reg_rsp_*``                 \      out    register port replies, in ``ctrl``
``pll_locked``                2      in     bit 0 PLL A, bit 1 PLL B, asynchronous
``link_reset_request``        1      out    control bit 0, ``ctrl`` flop
``datapath_reset_request``    1      out    control bit 1, ``ctrl`` flop
``eth_rx_reset_request``      1      out    16-cycle pulse, see control register
``eth_tx_reset_request``      1      out    16-cycle pulse, see control register
``core_clk``                  1      in     ``core`` clock
``core_link_reset``           1      in     ``core`` link reset, synchronized
``core_datapath_reset``       1      in     ``core`` datapath reset, synchronized
``link_locked``               11     in     ``core``, bits 0 to 8 superlayer links,
                                            bit 9 2D link, bit 10 timing link
``run_active``                1      in     ``core``, run-active bit of the latest
                                            timing frame
``quadrant``                  2      out    ``core``, quadrant register
``link_config``               16x32  out    ``core``, word ``n`` at ``0x0100 + 4n``
``link_status``               32x32  in     ``core``, word ``n`` at ``0x0180 + 4n``
``grid_config``               16x32  out    ``core``, word ``n`` at ``0x0200 + 4n``
``grid_status``               16x32  in     ``core``, word ``n`` at ``0x0280 + 4n``
``hitmem_config``             8x32   out    ``core``, word ``n`` at ``0x0400 + 4n``
``track_config``              8x32   out    ``core``, word ``n`` at ``0x0420 + 4n``
``hitmem_status``             16x32  in     ``core``, word ``n`` at ``0x0480 + 4n``
``track_status``              16x32  in     ``core``, word ``n`` at ``0x04C0 + 4n``
``copy_word``                 33     out    ``core``, ``copy_word_t`` broadcast
``weights_ready``             1      out    ``core``
``commit_pending``            1      out    ``core``
============================  =====  =====  ===========================================

The arrays are packed (``logic [15:0][31:0]``), element ``n`` being word
``n``. Configuration outputs are ``core`` flops, and a written word reaches
its port in the ``core`` cycle after the request arrives. Status inputs are
sampled in the ``core`` cycle in which a read request arrives, so a status word
must be a ``core`` register that is valid in every cycle. A unit that
needs a consistent group of status bits must keep them in one word.

``zt_weight_loader`` has the same clocks and resets, ``run_active``,
``copy_word``, ``weights_ready`` and ``commit_pending``, and a request port
of the same form as the register port (``request_*``, ``reply_*``) with
an 8-bit offset into the weight block in place of the address.

Card registers
--------------

==========  ======  ==========================================================
Address     Access  Content
==========  ======  ==========================================================
``0x0000``  RO      Identity, ``0x5A565458``
``0x0004``  RO      Version, ``0x00010000``
``0x0008``  RW      Control, see below
``0x000C``  RO      Status, see below
``0x0010``  RW      Quadrant ``Q`` in bits [1:0], held in ``core``
``0x0014``  RW      Scratch, 32 bits
==========  ======  ==========================================================

Other addresses from ``0x0018`` to ``0x00FC`` answer status 2.

Control register:

====  ===================================================================
Bit   Meaning
====  ===================================================================
0     ``core`` link reset, held while set
1     ``core`` datapath reset, held while set
2     Write 1 for an ``eth_rx`` reset. It starts 1,024 cycles after the
      write and lasts 16 cycles. Reads 1 until the reset is over.
3     Write 1 for an ``eth_tx`` reset, timed as bit 2
====  ===================================================================

Status register:

=========  ==============================================================
Bits       Meaning
=========  ==============================================================
0          PLL A locked
1          PLL B locked
2          ``core`` link reset asserted
3          ``core`` datapath reset asserted
4          Run active
5          Weights ready
6          Commit pending
[26:16]    ``link_locked``
=========  ==============================================================

Every status bit passes a two-flop synchronizer, so it lags its source by
up to three ``ctrl`` cycles, and bits of one read may come from different
``core`` cycles.

Configuration and status words
------------------------------

The configuration words of every ``core`` block live only in ``core``.
Each write goes both into the flops that drive the ports and into a LUT RAM
copy that answers reads, which is far smaller than a read mux over the
flops. A read therefore returns exactly what the units see. The words clear
to zero on a ``core`` link reset (the copy through a written flag per word)
and keep their value through a ``ctrl`` reset and a datapath reset. The host must write the configuration again after a
link reset. Word ``n`` of a block is at the block's base address plus
``4n`` and drives element ``n`` of the block's output port.

==================  ======  =====  ===============================
Addresses           Access  Words  Port
==================  ======  =====  ===============================
``0x0100-0x013C``   RW      16     ``link_config``
``0x0180-0x01FC``   RO      32     ``link_status``
``0x0200-0x023C``   RW      16     ``grid_config``
``0x0280-0x02BC``   RO      16     ``grid_status``
``0x0400-0x041C``   RW      8      ``hitmem_config``
``0x0420-0x043C``   RW      8      ``track_config``
``0x0480-0x04BC``   RO      16     ``hitmem_status``
``0x04C0-0x04FC``   RO      16     ``track_status``
==================  ======  =====  ===============================

Addresses inside these ranges' blocks but outside the table (for example
``0x0140`` or ``0x02C0``) answer status 2, and so do the blocks that are not
built yet (``0x0500`` to ``0x07FF``, histograms at ``0x4000``).

Weight registers
----------------

==========  ======  ============================================================
Address     Access  Content
==========  ======  ============================================================
``0x0300``  RW      Shadow address, bits [13:0]
``0x0304``  RW      Shadow data. A write stores bits [17:0] at the shadow address
                    and increments the address. A read returns the stored word in
                    bits [17:0] and also increments the address.
``0x0308``  WO      Commit. 1 arms, 2 disarms, other values do nothing. Reads 0.
``0x030C``  RO      Weight status. Bit 0 armed, bit 1 commit fired (drain or copy),
                    bit 2 weights ready.
``0x0380``  RO      CRC-32 of set ``n`` at ``0x0380 + 4n``, ``n`` = 0 to 19
``0x03D0``  RO      CRC-32 of the global tables (store words 13,440 to 13,521)
==========  ======  ============================================================

A shadow data access with the address at 13,522 or above answers status 2
and leaves the address unchanged. A shadow write is refused with status 1
from the arm until the copy ends, and with status 3 while the weight state
is unknown after a reset. Shadow reads are always allowed, because the
``ctrl`` port of the store never disturbs the copy.

Shadow store
------------

The store holds the 13,522 words of the store layout in the track
arithmetic chapter, 18 bits each, in a dual-clock memory of 14 EBRs
(1,024 x 18 each). The ``ctrl`` port reads and writes, the ``core`` port
only reads, and the two ports never meet on a word. The ``ctrl`` side writes
only while its copy of the commit state, taken from the latest state word,
shows no commit. ``core`` reads only after the commit has fired. An arm
reaches ``core`` and is answered before the next request is taken, and the
state word that answers it already shows the commit, so no shadow write can
follow an arm that ``core`` has not seen. The lock is released only by a
state word sent after the copy has ended.

Commit and copy
---------------

The commit state lives in ``core`` and has three states: idle, armed and
fired. An arm moves idle to armed. A disarm moves armed to idle. In a
``core`` cycle where the commit is armed, ``run_active`` is low, the
datapath is not in reset and no disarm arrives, the commit fires. The run
state is the run-active bit of every timing frame, so a card that has just
come out of a reset in the middle of a run never sees a stopped run.

Let ``c0`` be the first ``core`` cycle with ``commit_pending`` high. The
schedule is then fixed:

=====================  ==================================================
Cycle                  Event
=====================  ==================================================
``c0``                 ``commit_pending`` rises, ``weights_ready`` falls,
                       every CRC register reads 0
``c0`` to ``c0+119``   drain. Tracks that arrived before ``c0`` finish,
                       since the card's latency is at most 119 cycles
``c0+120+k``           ``copy_word`` carries store word ``k``
                       (``valid`` 1, ``addr`` ``k``), ``k`` = 0 to 13,521
``c0+13642``           ``commit_pending`` falls, ``weights_ready`` rises,
                       the commit returns to idle
=====================  ==================================================

The commit takes 13,642 ``core`` cycles (113.7 us). ``copy_word.valid`` is
low in every other cycle, and ``addr`` and ``data`` are then not
specified. The CRC of a set can be read from the cycle after its last word
has been broadcast.

If the datapath reset is asserted while the commit has fired, or the link
reset at any time, the copy stops at once, ``commit_pending`` falls and the
weights stay not ready. The commit does not stay armed, so the host must
arm again, and the next copy starts from word 0.

Set CRCs
--------

The CRC of set ``n`` is the CRC-32 of the link frame chapter (polynomial
``04C11DB7``, initial value ``FFFFFFFF``, no reflection, no final XOR) over
the 672 words of the set, store words ``672n`` to ``672n + 671``, in store
order. Each word enters as 18 bits, most significant bit first, so a set
contributes 12,096 bits. The table CRC covers the 82 words from 13,440 in
the same way. The CRC is formed from the words as they are broadcast.

For example, a set of 672 zero words has the CRC ``A4684FB8``, and a set
of 672 words of ``3FFFF`` has ``CF9B5F0A``.

Power-up and flash fallback
---------------------------

At power-up the weights are not ready, and every track is flagged until a
commit has completed. The flash fallback is not built. It will read the
fallback sets from the configuration flash into the shadow store after the
``ctrl`` reset, check each set against the CRC stored with it in the flash,
and arm a commit, which then runs like any other. If a check fails it will
not commit, and every track stays flagged until the host loads weights.
Until it is built, the host must load and commit the weights after every
power-up and every ``core`` link reset.

Verification
------------

``tests/unit/control/run.sh`` lints the RTL with Verilator ``-Wall``,
runs both testbenches once in Icarus (``-g2012``, four-state), runs them in
Verilator
(``--binary --timing``) with three seeds each, and checks the CRC values
read from the card against ``crc_reference.py`` after every run. Both clocks drift by a few ps per half period
on independent random walks.

``tb_control`` checks, in order: the card registers and status 2 cases,
the control bits (datapath and link resets, the delayed Ethernet reset
pulses),
write and read-back of every configuration word and the quadrant with the
``core`` output ports, every status word, a second request held on the
port while the first is pending (taken only after the first reply, replies
in order), a load of all 13,522 shadow
words and read-back of 120 of them, arm while the run is active, busy
refusal, disarm, arm again, the commit at run stop with the 120-cycle
drain and every one of the 13,522 broadcast words checked against the
image in its exact cycle, the commit firing within two ``core`` cycles of
the run stop and never while the run is active, arm and disarm refused
during the copy, the 21
CRC values against a SystemVerilog reference and, in the script, against
the Python reference, a pending read answered 3 at a link reset, the
release time after a link reset, 12 rounds each of ``ctrl``, link and
datapath resets in mid-traffic with an access in the first cycle after
each reset ends, and a copy cut by a link reset, a copy cut by a datapath
reset with an arm during the reset, and a ``ctrl`` reset during a copy. The
copy monitor also checks that no copy word appears in a link reset and
that ``weights_ready`` rises only after a complete copy.

``tb_cdc`` runs both FIFOs, both bundles and the pulse crossing between a
122 MHz and a 50 MHz clock with 200 resets on one side at a time. It checks
that every value received is newer than the previous one (no replay), was
written after the last reset began (nothing old survives), that ready and
valid stay low while either side is in reset, that no pulse is delivered
twice, and that every crossing still delivers after the last reset (no
hang).

The results are in the control test run record.
