Control unit
============

The control unit holds the card's registers, the weight loader and the
configuration flash controller. It runs on the 50 MHz ``ctrl`` clock and
reaches ``core`` only through the crossings described in the reset chapter.
The top level instantiates one module, ``zt_control``, which contains:

- ``zt_registers``, which takes one request at a time from the register
  port. It answers the card, DAQ and Ethernet blocks itself, sends requests
  for configuration and status words to ``core`` through a register
  crossing, forwards histogram reads to the histogram unit and hands the
  weight block to ``zt_weight_loader``, which keeps the shadow store and
  runs the commit.
- ``zt_flash_loader``, which answers the flash block, loads the fallback
  weight image after every ``ctrl`` reset and drives the flash pins.
- ``zt_leds``, which drives the four status LEDs and keeps the error flags.
- The ``USRMCLK`` primitive that carries the flash clock to the
  configuration clock pin, and the synchronizer of the histogram clear.

Ports of zt_control
-------------------

==============================  =====  ====  ===============================================
Port                            Width  Dir   Meaning
==============================  =====  ====  ===============================================
``ctrl_clk``                    1      in    ``ctrl`` clock
``ctrl_reset``                  1      in    ``ctrl`` reset, from its reset synchronizer
``reg_req_valid``               1      in    register port, see below
``reg_req_ready``               1      out
``reg_req_write``               1      in
``reg_req_addr``                16     in
``reg_req_wdata``               32     in
``reg_rsp_valid``               1      out
``reg_rsp_rdata``               32     out
``reg_rsp_status``              2      out
``pll_locked``                  2      in    bit 0 PLL A, bit 1 PLL B, asynchronous
``link_reset_request``          1      out   control bit 0, ``ctrl`` flop
``datapath_reset_request``      1      out   control bit 1, ``ctrl`` flop
``eth_rx_reset_request``        1      out   16-cycle pulse, see the control register
``eth_tx_reset_request``        1      out   16-cycle pulse, see the control register
``led``                         4      out   LED pins, ``ctrl`` flops, see Status LEDs
``daq_config``                  8x32   out   ``ctrl`` flops, word ``n`` at ``0x0500 + 4n``
``daq_status``                  8x32   in    ``ctrl``, word ``n`` at ``0x0580 + 4n``
``eth_config``                  8x32   out   ``ctrl`` flops, word ``n`` at ``0x0600 + 4n``
``eth_status``                  8x32   in    ``ctrl``, word ``n`` at ``0x0680 + 4n``
``hist_read_valid``             1      out   ``ctrl``, one-cycle read request
``hist_read_addr``              11     out   ``ctrl``, ``64 * sector + bin``
``hist_read_data``              32     in    ``ctrl``, bin content, valid with done
``hist_read_done``              1      in    ``ctrl``, one-cycle answer
``hist_clear``                  1      out   ``core``, level of 37 to 40 cycles, its rising
                                             edge clears the z histograms
``flash_cs_n``                  1      out   flash chip select, ``ctrl`` flop
``flash_mosi``                  1      out   flash data in, ``ctrl`` flop
``flash_miso``                  1      in    flash data out
``core_clk``                    1      in    ``core`` clock
``core_link_reset``             1      in    ``core`` link reset, synchronized
``core_datapath_reset``         1      in    ``core`` datapath reset, synchronized
``core_aligned``                1      in    ``core``, the divider check has aligned the
                                             core clock
``link_locked``                 11     in    ``core``, bits 0 to 8 superlayer links,
                                             bit 9 2D link, bit 10 timing link
``run_active``                  1      in    ``core``, run-active bit of the latest
                                             timing frame
``quadrant``                    2      out   ``core``, quadrant register
``link_config``                 16x32  out   ``core``, word ``n`` at ``0x0100 + 4n``
``link_status``                 32x32  in    ``core``, word ``n`` at ``0x0180 + 4n``
``grid_config``                 16x32  out   ``core``, word ``n`` at ``0x0200 + 4n``
``grid_status``                 16x32  in    ``core``, word ``n`` at ``0x0280 + 4n``
``hitmem_config``               8x32   out   ``core``, word ``n`` at ``0x0400 + 4n``
``track_config``                8x32   out   ``core``, word ``n`` at ``0x0420 + 4n``
``hitmem_status``               16x32  in    ``core``, word ``n`` at ``0x0480 + 4n``
``track_status``                16x32  in    ``core``, word ``n`` at ``0x04C0 + 4n``
``copy_word``                   33     out   ``core``, ``copy_word_t`` broadcast
``weights_ready``               1      out   ``core``
``commit_pending``              1      out   ``core``
==============================  =====  ====  ===============================================

The arrays are packed (``logic [15:0][31:0]``), element ``n`` being word
``n``. The flash clock has no port. It leaves through the ``USRMCLK``
instance ``u_mclk`` inside ``zt_control``, so the top level must not
instantiate ``USRMCLK`` a second time. Parameters:

============================  ================  ==========================================
Parameter                     Default           Meaning
============================  ================  ==========================================
``VERSION``                   ``0x00010000``    value of the version register
``DAQ_CONFIG_RESET``          0                 reset values of the DAQ configuration words,
                                                word ``n`` in bits ``[32n+31:32n]``
``ETH_CONFIG_RESET``          see below         reset values of the Ethernet configuration
                                                words, same packing
``FLASH_IMAGE_ADDR``          ``0x400000``      flash byte address of the fallback image
``FLASH_WIP_TIMEOUT_LOG2``    25                longest wait for a program or erase,
                                                ``2^n`` ``ctrl`` cycles (671 ms)
``LED_TICK_LOG2``             21                LED tick, ``2^n`` ``ctrl`` cycles (41.9 ms)
============================  ================  ==========================================

Status inputs in ``core`` are sampled one ``core`` cycle after a read
request arrives, so a status word must be a ``core`` register that is valid
in every cycle, and a unit that needs a consistent group of status bits must
keep them in one word. ``daq_status`` and ``eth_status`` are sampled in the
``ctrl`` cycle that takes the request, so they must be ``ctrl`` registers.
The DAQ and Ethernet units carry their own words across their clock
domains. Configuration outputs in ``core`` are ``core`` flops, and a written
word reaches its port two ``core`` cycles after the request arrives,
because the word select is registered. The DAQ and Ethernet configuration
outputs are ``ctrl`` flops that change in the cycle after the request is
taken.

Register port
-------------

The register port is the one given in the design structure chapter. A
request is taken in a cycle where ``reg_req_valid`` and ``reg_req_ready``
are both high. ``reg_req_ready`` stays low from then until the cycle in
which the reply is presented, so there is at most one request in flight.
The reply is a single cycle of ``reg_rsp_valid`` with its data and status.
There is no back-pressure on replies.

======  =========  ===========================================================
Status  Name       Given for
======  =========  ===========================================================
0       done       every request that was carried out
1       busy       shadow writes from an arm until the copy ends, arm or
                   disarm after the commit has fired, a host arm while a set
                   is not checked, every weight block
                   request while the flash loader holds the weight block,
                   writes to the flash block's lower half and flash buffer
                   reads while a flash command or the fallback load runs
2       missing    an unaligned or unmapped address, a write to a read-only
                   register, a shadow access with the address at 13,522 or
                   above, a write to the histogram window
3       aborted    a request that meets a reset of the logic behind it (see
                   the reset chapter), a ``core`` request while ``core`` is
                   seen in reset, a shadow write while the weight state is
                   unknown, and a histogram or flash request that is not
                   answered within 255 ``ctrl`` cycles
======  =========  ===========================================================

The read data of a write reply, and of any reply with a status other than
0, is zero.

Address map
-----------

Every register is 32 bits wide.

==================  ============================  ==================  ===================
Addresses           Block                         Answered by         Reply, ``ctrl``
                                                                      cycles
==================  ============================  ==================  ===================
``0x0000-0x00FC``   Card                          register block      1
``0x0010``          Quadrant                      ``core``            16 at most
``0x0100-0x04FC``   Core configuration and        ``core``            16 at most
                    status
``0x0300-0x03FC``   Weights                       weight loader       5 or 18 at most
``0x0500-0x05FC``   DAQ                           register block      1, status words 2
``0x0600-0x06FC``   Ethernet                      register block      1, status words 2
``0x0700-0x07FC``   Flash                         flash loader        2
``0x4000-0x53FC``   z histograms                  histogram unit      about 6, see below
==================  ============================  ==================  ===================

Other addresses, including ``0x0800-0x3FFC`` and ``0x5400-0xFFFC``, answer
status 2 in one cycle.

Card registers
--------------

==========  ======  ==============  ==========================================================
Address     Access  Reset           Content
==========  ======  ==============  ==========================================================
``0x0000``  RO      ``0x5A565458``  Identity
``0x0004``  RO      ``VERSION``     Version
``0x0008``  RW      0               Control, see below
``0x000C``  RO      \               Status, see below
``0x0010``  RW      0               Quadrant ``Q`` in bits [1:0], held in ``core``
``0x0014``  RW      0               Scratch, 32 bits
``0x0018``  RW      0               LED lamp test, bits [3:0], see Status LEDs
``0x001C``  RW      0               Error flags, bits [2:0]. Writing 1 to a bit clears it.
==========  ======  ==============  ==========================================================

Other addresses from ``0x0020`` to ``0x00FC`` answer status 2. The unused
bits of ``0x0018`` and ``0x001C`` read zero.

Control register:

====  ===================================================================
Bit   Meaning
====  ===================================================================
0     ``core`` link reset, held while set
1     ``core`` datapath reset, held while set
2     Write 1 for an ``eth_rx`` reset. It starts 1,024 cycles after the
      write and lasts 16 cycles. Reads 1 until the reset is over.
3     Write 1 for an ``eth_tx`` reset, timed as bit 2
4     Histogram clear. A write of 1 raises the request for 16 ``ctrl``
      cycles from the cycle after the write, and the bit reads 1 for as
      long. A write of 1 while it is high does not extend it.
====  ===================================================================

The clear request passes a two-flop synchronizer into ``core`` and comes
out of ``zt_control`` as ``hist_clear``, high for 37 to 40 ``core``
cycles. Its rising edge clears the z histograms exactly as a rising edge
of ``0x0500`` bit 0 does (DAQ chapter), and the two can be used in any
mix. Bit 4 needs no second write, and it works while ``0x0500`` bit 0 is
held at 1.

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
7          Core clock aligned (``core_aligned``)
[26:16]    ``link_locked``
=========  ==============================================================

Every status bit passes a two-flop synchronizer, so it lags its source by
up to three ``ctrl`` cycles, and bits of one read may come from different
``core`` cycles.

Status LEDs
-----------

``zt_leds`` drives the four LED pins from ``ctrl`` flops, so an LED is
lit while its pin is high. Every pattern is cut from one free-running
counter that starts at zero when the ``ctrl`` reset ends. A tick is
``2^LED_TICK_LOG2`` ``ctrl`` cycles (41.9 ms) and a beat is 32 ticks
(1.34 s). Ticks are numbered 0 to 31 inside the beat, and tick 0 starts in
the first cycle after the reset. The pins change one ``ctrl`` cycle after
the counter or the state behind them. The clock, link and run state is the
status register's own synchronized copy, so LEDs 0 to 2 follow their
sources within four ``ctrl`` cycles, and LED 3 lights within eight cycles
of an error. During the ``ctrl`` reset all four LEDs are dark.

===  ====  ==============================  =================================  =====================
LED  Pin   Lit                             Blinking                           Dark
===  ====  ==============================  =================================  =====================
0    A14   Clocks good: PLL A and PLL B    Clocks not good: lit in ticks 0    ``ctrl`` in reset
           locked and the core clock       to 3 of every 8, dark in the
           aligned (status bits 0, 1 and   other 4 (3.0 Hz)
           7), but dark in ticks 0 and 1
           of every beat (heartbeat)
1    C14   All eleven input links locked   At least one link locked but not   No link locked
                                           all: lit in ticks 0 to 7 of every
                                           16, dark in the other 8 (1.5 Hz)
2    D14   Run active                      Accepts arriving: lit in even      Run stopped and no
                                           ticks, dark in odd ticks           accepts
                                           (11.9 Hz)
3    E14   At least one error flag set     \                                  No error flag set
===  ====  ==============================  =================================  =====================

For LED 2 the accept counter (``0x0580`` bits [15:0], as the DAQ status
bundle brings it into ``ctrl``) is compared with its value at the end of
the previous tick, in the last cycle of every tick. When it has changed,
LED 2 blinks for the next two ticks and then shows the run state again.
One accept in a run therefore darkens LED 2 for exactly one tick, and
accepts in every tick keep it blinking whatever the run state. A change
of the counter by a datapath reset, or by the bundle after a reset, counts
as activity too.

The error flags are read at ``0x001C``, and a write of 1 to a bit clears
it. A flag that is set again in the cycle of the write stays set. The
``ctrl`` reset clears all three.

===  ======================================================================
Bit  Set by
===  ======================================================================
0    An input link losing lock: a bit of ``link_locked`` (status bits
     [26:16]) falls. A rescan requested through ``0x0100`` or ``0x0208``
     counts as a loss.
1    A CRC error on an input link: the lowest bit of a CRC error counter
     changes (``0x01A8 + 4s`` bit 0 for superlayer ``s``, ``0x01CC`` bit 0
     for the 2D link, ``0x0284`` bit 0 for the timing link).
2    The flash fallback load ending with a result of 3 to 7 (``0x0780``
     bits [7:4]).
===  ======================================================================

Bits 0 and 1 ignore every change while ``ctrl`` sees the link reset and in
the first 7 ``ctrl`` cycles after the ``ctrl`` reset, because a link reset
drops the locks and clears the counters, and the synchronizers start from
zero. A change is judged two ``ctrl`` cycles after it is seen, so one that
reaches ``ctrl`` a cycle ahead of the link reset is ignored too. The CRC
counter bits cross on a synchronizer of their own in ``zt_leds``. A
counter that moves twice within about three ``ctrl`` cycles looks
unchanged, which cannot happen on one link, because its frames are at
least 200 ns (10 ``ctrl`` cycles) apart.

The lamp test at ``0x0018`` lights LED ``k`` while bit ``k`` is set,
whatever the LED shows otherwise. For example, a write of ``0xF`` lights
all four and a write of 0 returns them to their states. The ``ctrl`` reset
clears it.

Configuration and status words in core
--------------------------------------

The configuration words of every ``core`` block live only in ``core``.
Each write goes both into the flops that drive the ports and into a LUT RAM
copy that answers reads, which is far smaller than a read mux over the
flops. A read therefore returns exactly what the units see. The copy is
written from the registered word select a cycle after the request and
read over the three cycles before the reply, which keeps both out of the
cycle in which the request arrives. The words are
zero after configuration and keep their value through every reset, the
``core`` link reset included. A link reset also follows a PLL A unlock or a
divider realignment that the host did not ask for, and the grid takes its
centring offset from these words at the first timing frame after it, about
30 us later, so a cleared word would set the grid at offset 0 before any
host could write it again. Word ``n`` of a block
is at the block's base address plus ``4n`` and drives element ``n`` of the
block's port.

==================  ======  =====  ==========  ===============================
Addresses           Access  Words  Reset       Port
==================  ======  =====  ==========  ===============================
``0x0100-0x013C``   RW      16     0           ``link_config``
``0x0180-0x01FC``   RO      32     \           ``link_status``
``0x0200-0x023C``   RW      16     0           ``grid_config``
``0x0280-0x02BC``   RO      16     \           ``grid_status``
``0x0400-0x041C``   RW      8      0           ``hitmem_config``
``0x0420-0x043C``   RW      8      0           ``track_config``
``0x0480-0x04BC``   RO      16     \           ``hitmem_status``
``0x04C0-0x04FC``   RO      16     \           ``track_status``
==================  ======  =====  ==========  ===============================

Addresses inside these blocks but outside the table (for example ``0x0140``
or ``0x02C0``) answer status 2.

A status read registers its word select in the cycle the request arrives.
Every status word then passes a 32-bit flop that is held clear unless its
word is selected, and the selected word is the OR of all 80 flops. The
clear uses the flop's own synchronous reset, so the select costs no LUT and
only the OR tree is left, about a third of a LUT for every status bit
against one for a mux tree. The 2,560 gating flops are the price.

The gating flops are placed next to their sources all over the die, so the
tree is cut once. Each group of 16 words (link status words 0 to 15 and 16 to 31,
grid, hit memory, track path) is ORed into a register in the cycle after
the gate, and the five group registers are ORed as the reply is taken,
three ``core`` cycles after the request. The reply holds the word as it
stood two cycles after the request.

DAQ and Ethernet blocks
-----------------------

The DAQ and Ethernet units live outside ``core`` or cross their own clock
domains, so their blocks are kept in ``ctrl``. Each block is split as the
``core`` blocks are. The lower half holds eight read-write configuration
words, which drive ``daq_config`` or ``eth_config`` as ``ctrl`` flops, and
the upper half eight read-only status words taken from ``daq_status`` or
``eth_status``. As in ``core``, the configuration words are read back from
a LUT RAM copy, and the status words are selected through flops held clear
unless selected, so a status read is answered in two cycles. The
configuration words return to their reset values on a ``ctrl`` reset.

==================  ======  =====  =====================================
Addresses           Access  Words  Port
==================  ======  =====  =====================================
``0x0500-0x051C``   RW      8      ``daq_config``, reset ``DAQ_CONFIG_RESET``
``0x0580-0x059C``   RO      8      ``daq_status``
``0x0600-0x061C``   RW      8      ``eth_config``, reset ``ETH_CONFIG_RESET``
``0x0680-0x069C``   RO      8      ``eth_status``
==================  ======  =====  =====================================

Other addresses of the two blocks answer status 2. The default
``ETH_CONFIG_RESET`` holds the reset values of the Ethernet chapter's
register table (``0x025A5400``, ``0x00000001``, ``0xC0A80132``, 0, 0, 0,
``0x00005A55``, 0 for words 0 to 7). The meaning of each word is given in the
DAQ and Ethernet chapters.

Histogram window
----------------

A read of ``0x4000 + 4a`` with ``a`` below 1,280 reads bin ``a % 64`` of
sector ``a / 64``. The register block presents ``hist_read_valid`` for one
cycle with ``hist_read_addr = a``, and replies with ``hist_read_data`` in the
cycle after ``hist_read_done``. The histogram unit must take a request in
the cycle in which ``hist_read_valid`` is high, and must answer each request
once. It reads a bin until two reads agree, which takes about six cycles.
If no answer comes within 255 cycles the read is answered with status 3
and the port is free again. An answer that comes later is ignored, but the
histogram unit may then still be busy and drop the next request, which
times out in turn. Writes to the window and reads from ``0x5400`` to
``0x5FFC`` answer status 2 without a request.

Register crossing
-----------------

A register in ``core`` is read or written by a request that crosses as one
bundle (``zt_sync_bundle``). It is executed in ``core`` in the cycle it
arrives, its reply is taken a fixed number of cycles later (three for the
configuration and status words, two in the weight loader), and it is
answered inside a state word that ``core`` sends back without pause through
a second bundle. The state word carries a one-bit tag of the last executed
request, its status and read data, and a few side bits (the commit state in
the loader). The ``ctrl`` side toggles the tag for every request and takes
the first state word that shows the new tag. Both halves clear the tag on a
reset of either side, so a reply from before a reset never matches. A
request arriving while ``core`` is seen in reset is taken and answered with
status 3 at once, and a request that is waiting when the reset is seen is
answered with status 3.

==================================  =========  =========
Reply time, ``ctrl`` cycles         Bound      Measured
==================================  =========  =========
Card, DAQ and Ethernet registers    2          2
Core configuration or status word   16         13
Shadow address or data              5          4
Commit, weight status, CRC          18         14
==================================  =========  =========

The bound for a ``core`` word adds up one ``ctrl`` cycle to send, the
forward bundle and the execution (8 ``core`` cycles), one state word that
may already be in flight (4 ``ctrl`` plus 4 ``core`` cycles), the state
word that carries the reply (4 ``ctrl`` cycles) and one cycle in each
sequencer, 16.0 ``ctrl`` cycles in all. The loader adds one ``ctrl`` cycle
of its own and a second ``core`` cycle before the reply is taken, 17.4 in
all. The expected CRCs and the checked sets are answered in ``ctrl`` like
the shadow address. The measured figures are the longest seen in ``tb_control`` with seed
1 (see Verification), which fails if a bound is exceeded.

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
                    A host arm is refused with status 1 unless every set is
                    checked (see Set check).
``0x030C``  RO      Weight status. Bit 0 armed, bit 1 commit fired (drain or copy),
                    bit 2 weights ready, bit 3 every set checked, bit 4 the last
                    host arm was refused.
``0x0310``  RW      Expected CRC-32 of set ``n`` at ``0x0310 + 4n``, ``n`` = 0 to 19,
                    and of the global tables at ``0x0360``. Reads 0 until written
                    after a ``ctrl`` reset.
``0x0364``  RO      Checked sets. Bit ``n`` for set ``n``, bit 20 for the tables.
``0x0380``  RO      CRC-32 of set ``n`` at ``0x0380 + 4n``, ``n`` = 0 to 19
``0x03D0``  RO      CRC-32 of the global tables (store words 13,440 to 13,521)
==========  ======  ============================================================

A shadow data access with the address at 13,522 or above answers status 2
and leaves the address unchanged. A shadow write is refused with status 1
from the arm until the copy ends, and with status 3 while the weight state
is unknown after a reset. Shadow reads are always allowed, because the
``ctrl`` port of the store never disturbs the copy. While the flash loader
holds the weight block (see the flash fallback), every host request to
``0x0300-0x03FC`` is answered 1 at once and has no effect.

Shadow store
------------

The store holds the 13,522 words of the store layout in the track
arithmetic chapter, 18 bits each, in a dual-clock memory of 14 EBRs. The
EBRs are paired as 2,048 x 9 each, so the store is seven blocks of 2,048
words. On both ports every block has a flop behind its EBRs that is held
clear unless its block is read, and the word read is the OR of the seven. The ``ctrl`` port reads and
writes, the ``core`` port only reads, and the two ports never meet on a
word. The ``ctrl`` side writes only while its copy of the commit state,
taken from the latest state word, shows no commit. ``core`` reads only
after the commit has fired. An arm reaches ``core`` and is answered before
the next request is taken, and the state word that answers it already shows
the commit, so no shadow write can follow an arm that ``core`` has not seen.
The lock is released only by a state word sent after the copy has ended.

Commit and copy
---------------

The commit state lives in ``core`` and has three states: idle, armed and
fired. An arm moves idle to armed. A disarm moves armed to idle. In a
``core`` cycle where the commit is armed, the run state is known,
``run_active`` is low, the datapath is not in reset and no commit command
arrives or acts, the commit fires. A commit command acts one ``core`` cycle
after it arrives, which keeps the compare of its write data out of the fire
path. An arm or disarm that arrives while the commit has fired is answered
1 and dropped, even if the copy ends in that cycle.

The run state is the run-active bit of the timing frames. A link reset
clears ``run_active``, and it stays low until the first timing frame after
the reset is presented, which takes the timing relock (about 30 us). In
that time ``run_active`` cannot tell a stopped run from an unknown one, so
the loader treats the run as active until the state is known. The state is
known from the cycle after the grid is numbered (status ``0x0280`` bit 2,
``grid_numbered`` in the grid chapter), because the frame that numbers the
grid is the one that loads ``run_active``. The register block takes that bit
from ``grid_status`` word 0 and passes it to the loader as ``run_known``. A
datapath reset and a ``ctrl`` reset leave the run state known.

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
specified. The CRC of a set can be read from the third cycle after its last word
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

Set check
---------

The card refuses to commit a store that differs from what the host meant to
load. Before it writes a set, the host writes the CRC that it expects the
card to publish for that set into the set's expected CRC register
(``0x0310 + 4n``, the tables at ``0x0360``). The loader then follows the
shadow writes in ``ctrl``:

- a write to the first word of a set (word ``672n``, or 13,440 for the
  tables) starts a pass over that set and clears its checked bit;
- a write to the next word of the set continues the pass;
- the write of the set's last word ends the pass, and the set is checked
  when the CRC of the pass equals its expected CRC;
- any other shadow write ends the pass and clears every checked bit.

The pass CRC is the set CRC above, formed from the write data. A pass that
ends has written every word of its set exactly once, in order, so its CRC
is that of the words the store holds, and the check is exact. It adds no
time to a load. We chose it over a read-back of the store through the
``ctrl`` port, which would take 13,522 ``ctrl`` cycles (270 us) after every
load and would no longer fit the bring-up of the top-level testbench. The
price is that a set must be written whole, from its first word, and a
write out of order (for example a request that runs again after a refusal,
or a shadow read in the middle of a set, which moves the address) costs a
new load of every set.

A write of an expected CRC clears the checked bit of its set, so the host
writes the expected CRC first and the set after it. Bit 3 of the weight
status is the AND of the 21 checked bits. A host arm while it is clear is
answered 1, has no effect, and sets bit 4, which the next arm that is
passed on clears. For example, a host that writes set 3 with one bit
flipped in word 2,021 reads ``0x0364`` as ``0x1FFFF7`` and gets status 1 for
the arm, while the active weights and their CRCs stay as they were. After
it writes set 3 again, the mask reads ``0x1FFFFF`` and the arm is taken.
Sets that were not written keep their checked bit, so a host may load one
set during a run and arm.

The checked bits, bit 4 and the validity of the expected CRCs clear on a
``ctrl`` reset, so after one the host must write the expected CRCs and the
whole store again before an arm is taken, unless the fallback load has
armed (below). A ``core`` link or datapath reset leaves them, so an arm
after a link reset goes through without a new load. A shadow write that is
refused has no effect on the pass. The checks are not tied to the commit,
so a store committed once can be armed again as long as no set has been
written since.

The flash loader's arm is not checked, because the loader forms the image
CRC from the same words it writes and arms only when the word count and
that CRC are right (Flash fallback). Its writes run passes like any other
without a valid expected CRC. When its arm is passed on, every set counts
as checked, since the store then holds the verified image. A host shadow
write or expected CRC write clears a set's check as described above. After
a link reset, for example one that applies a new centring offset, the host
can therefore arm again and copy the fallback weights without rewriting the
store.

Flash fallback
--------------

After every ``ctrl`` reset the flash loader reads the fallback weight image
from the configuration flash and, if it is good, writes it into the shadow
store and arms a commit through the weight block, exactly as a host would.
Every rule of the arm, the busy refusal, the drain and the copy therefore
holds for the fallback too. On the card the ``ctrl`` reset comes only from
the lock of PLL B, so this is the power-up load.

The image is placed at byte address ``FLASH_IMAGE_ADDR`` (``0x400000`` by
default, above one uncompressed configuration image of the LFE5U-85F) and
takes 40,578 bytes. Every field is stored most significant byte first.

================  =====  =======================================================
Byte offset       Bytes  Content
================  =====  =======================================================
0                 4      Magic ``0x5A564657``
4                 4      Word count, 13,522 (``0x000034D2``)
``8 + 3k``        3      Store word ``k`` in bits [17:0], ``k`` = 0 to 13,521.
                         Bits [23:18] are written as zero and ignored.
40,574            4      CRC-32 of the 13,522 store words
================  =====  =======================================================

The image CRC is the CRC of the set CRCs, taken over all 13,522 words in
store order, 18 bits each, most significant bit first. A store of zero
words has the image CRC ``7978C4A9``, and a store of ``3FFFF`` words has
``8D9BBC10``.

The load runs in these steps:

1. The loader reads the flash status register (instruction ``05``) until
   its busy bit is clear, because a program or erase that a reset cut short
   may still run inside the flash. A status of ``FF`` means that nothing
   drives MISO, and the load ends with result 7.
2. It starts a read (``03``) at the image address and checks the magic and
   the word count. A wrong header ends the load with result 3. Up to here
   the weight block has not been touched.
3. With the flash still selected and its clock stopped, the loader claims
   the weight block and reads the weight status. If a commit is armed or
   fired, or the weights are ready, the load ends with result 2 and nothing
   is written. Otherwise it writes 0 to the shadow address.
4. Every store word is written to the shadow data register as soon as its
   third byte has arrived. The CRC is formed from the words as they are
   read.
5. If the CRC read from the flash differs, the load ends with result 4. The
   store then holds the image but no commit is armed.
6. Otherwise the loader arms the commit and the load ends with result 1.
   The commit fires at the next run stop, or at once when the run is
   stopped.

A request that is answered 3 (a ``core`` link reset, or the weight state
not yet known after the ``ctrl`` reset) is sent again after 64 ``ctrl``
cycles, with no limit. Any other refusal of a shadow write or of the arm
ends the load with result 6. When the load ends for any reason the weight
block is released. If it ends without arming a commit, the weights stay not
ready and every track stays flagged until the host loads weights.

======  =========================================================================
Result  Meaning
======  =========================================================================
0       load running
1       image loaded and commit armed
2       skipped, because weights were ready or a commit was armed or running
3       wrong magic or word count
4       CRC mismatch
5       the flash stayed busy for ``2^FLASH_WIP_TIMEOUT_LOG2`` cycles
6       shadow write or arm refused with status 1 or 2
7       no flash, the status register read ``FF``
======  =========================================================================

The SPI clock runs at half the ``ctrl`` clock (25 MHz). A byte takes 19
``ctrl`` cycles, so a good image loads in about 16 ms (798,000 ``ctrl``
cycles in ``tb_flash``, seed 1). The weights are then ready one commit
(113.7 us) after the load ends, if the run is stopped.

Flash block
-----------

The host reaches the flash through the flash block. It writes the flash
address and, for a program, up to 64 bytes into the page buffer, then
writes a command and polls the status word until bit 0 is clear.

==========  ======  =========  =============================================================
Address     Access  Reset      Content
==========  ======  =========  =============================================================
``0x0700``  RW      0          Flash byte address, bits [23:0]
``0x0704``  RW      0          Command. A write starts it, see below. Reads the last
                               command written.
``0x0740``  RW      \          Page buffer, 16 words at ``0x0740 + 4n``. Byte ``k`` of a
                               transfer is word ``k / 4``, bits
                               ``[31 - 8(k % 4) : 24 - 8(k % 4)]``.
``0x0780``  RO      \          Flash status. Bit 0 command running, bit 1 fallback load
                               running, bit 2 the last program or erase did not end (no
                               ready status within the time-out, or no flash), bits [7:4]
                               fallback result, bits [15:8] last flash status register
                               byte read
``0x0784``  RO      0          Store words written by the fallback load
``0x0788``  RO      \          CRC of the image words read by the fallback load
``0x078C``  RO      \          ``FLASH_IMAGE_ADDR``
==========  ======  =========  =============================================================

Other addresses of the block answer status 2. The buffer keeps its content
through a ``ctrl`` reset but is not specified after power-up.

Command word:

=========  ========================================================================
Bits       Meaning
=========  ========================================================================
[3:0]      1 read, 2 page program, 3 sector erase, 4 read the status register.
           Other codes are stored and start nothing.
[13:8]     Number of bytes minus one for a read or a program (1 to 64 bytes)
=========  ========================================================================

============  ================================================================================
Command       SPI transactions
============  ================================================================================
Read          ``03``, address, the bytes into buffer bytes 0 onwards
Page program  ``06``, then ``02``, address, buffer bytes 0 onwards, then ``05`` until the busy
              bit is clear. The flash wraps inside its 256-byte page, so a program must not
              cross a page boundary.
Sector erase  ``06``, then ``20`` and the address of any byte of the 4 KB sector, then
              ``05`` until the busy bit is clear
Status        ``05``, one byte into status bits [15:8]
============  ================================================================================

The SPI port runs in mode 0. ``flash_mosi`` changes with the falling clock
edge, and ``flash_miso`` is sampled at the ``ctrl`` edge that ends the high
phase of the clock, half a period after the flash has shifted the bit out,
which gives the widest setup window. Chip select stays high for at least 8
``ctrl`` cycles (160 ns) between transactions, and the clock is low
whenever chip select changes. The interface budget is assumed, not
measured: of the 40 ns clock period, the clock path through ``USRMCLK`` to
the pin, the flash clock-to-output delay (8 ns assumed) and the MISO path to
its flop must leave room for the flop's setup, and the hold margin is the
sum of the two pad and routing delays. The ``USRMCLK`` path is not timed by
nextpnr out of context.

Requests that meet
------------------

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
Shadow write while a commit is armed, the   Refused with status 1. The store and the
pipeline drains or the copy runs            shadow address are unchanged.
Arm while the pipeline drains or the copy   Refused with status 1. The copy goes on.
runs
Disarm after the commit fired (drain or     Refused with status 1. The copy goes on to
copy)                                       the end.
Disarm that reaches ``core`` in the cycle   The disarm wins and the commit does not
the commit would fire                       fire.
Arm or disarm with nothing to do            Answered done, no change.
Host arm while a set is not checked         Refused with status 1, weight status
                                            bit 4 set, no effect in ``core``.
Shadow write in the middle of a pass,       The pass ends and every checked bit
out of order                                clears.
Expected CRC written during a pass of its   The set's checked bit clears, and the
set                                         pass ends against the new value.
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
Host weight block request while the flash   Status 1 at once, no effect. The loader
loader holds the weight block               holds it from step 3 of the load to its end.
Flash loader claims the weight block while  The host request is answered as usual. The
a host weight request is open               loader takes the block in the first cycle in
                                            which no host weight request is open.
Host write to ``0x0700-0x077C`` during the  Status 1, no effect. Reads are answered.
fallback load or a command
Host buffer read during a command           Status 1
``ctrl`` reset during the fallback load     The load starts again from step 1. Words
                                            written before stay in the store and are
                                            written again. A commit that the load had
                                            armed survives in ``core``, so the new load
                                            ends with result 2 and the commit runs.
``ctrl`` reset during a host command        Chip select rises at once. A read or status
                                            command is lost. A program cut inside a byte
                                            is ignored by the flash, and one cut on a byte
                                            boundary programs the bytes received. An
                                            erase that the flash has taken goes on inside
                                            it, and the fallback load waits for it in
                                            step 1. The host must check the flash content.
Access in the first cycle after a ``ctrl``  Answered as usual. The flash status reads
reset                                       ``0x00000002`` (load running), flash writes
                                            are refused with 1, and weight block requests
                                            go through until step 3, where a shadow write
                                            may still be answered 3.
``core`` link reset during the load         Shadow writes are answered 3 and sent again,
                                            so the load completes after the reset. A link
                                            reset after the arm clears the commit, and
                                            the weights stay not ready until the host
                                            arms again (the store already holds the image).
Datapath reset during the load              No effect on the load. The armed commit waits
                                            for the end of the reset.
Histogram read meets a ``ctrl`` reset       No reply. A late ``hist_read_done`` is ignored.
Histogram unit does not answer              Status 3 after 255 cycles.
==========================================  ====================================================

Ports of zt_registers and zt_flash_loader
-----------------------------------------

``zt_registers`` has every port of ``zt_control`` except the flash pins
and ``led``, and ``hist_clear`` is its ``ctrl`` request (16 cycles high)
rather than the synchronized level. It gives the LED driver the status
register value (``card_status``), the lamp-test bits (``lamp_test``) and a
one-cycle clear mask (``error_clear``) for each write to ``0x001C``, and
takes ``error_flags`` back. It also has the two ports that connect it to
the flash loader inside ``zt_control``:

==============================  =====  ====  ===============================================
Port                            Width  Dir   Meaning
==============================  =====  ====  ===============================================
``flash_req_valid``             1      out   flash block request, one cycle, ``ctrl``
``flash_req_write``             1      out
``flash_req_addr``              8      out   offset into ``0x0700``
``flash_req_wdata``             32     out
``flash_rsp_valid``             1      in    one-cycle reply
``flash_rsp_status``            2      in
``flash_rsp_rdata``             32     in
``load_claim``                  1      in    the flash loader wants the weight block
``load_grant``                  1      out   the flash loader holds the weight block
``load_req_valid``              1      in    weight block request, one cycle, only while
                                             ``load_grant`` is high
``load_req_write``              1      in
``load_req_addr``               8      in    offset into ``0x0300``
``load_req_wdata``              32     in
``load_rsp_valid``              1      out   one-cycle reply
``load_rsp_status``             2      out
``load_rsp_rdata``              32     out
==============================  =====  ====  ===============================================

Every input that was added to ``zt_registers`` with the DAQ, Ethernet,
flash, histogram and LED ports, and ``core_aligned``, has an idle default
(zero), so an instance that leaves them open still works. Its flash block and histogram reads then
answer status 3 after 255 cycles, and its DAQ and Ethernet status words
read zero. ``zt_flash_loader`` has the other side of the flash block and
weight block ports (named ``request_*``, ``reply_*`` and ``load_*``), the
flash pins, ``flash_clock`` for ``USRMCLK`` and ``fallback_result`` (the
result field of ``0x0780``) for the LED driver.

``zt_weight_loader`` has the same clocks and resets, ``run_active``,
``copy_word``, ``weights_ready`` and ``commit_pending``, the ``core`` input
``run_known`` (the run state is known, see the commit), and a request port
of the same form as the register port (``request_*``, ``reply_*``) with
an 8-bit offset into the weight block in place of the address. Its ``ctrl``
input ``arm_unchecked`` marks a request from the flash loader, whose arm
is not checked.

Verification
------------

``tests/unit/control/run.sh`` lints the RTL with Verilator ``-Wall``, runs
the four testbenches once in Icarus (``-g2012``, four-state) and in
Verilator (``--binary --timing``) with three seeds each, and checks the CRC
values read from the card against ``crc_reference.py`` after every
``tb_control`` run. Both clocks drift by a few ps per half period on
independent random walks.

``tb_control`` drives ``zt_registers`` and checks, in order: the card
registers and status 2 cases, the control bits (datapath and link resets,
the delayed Ethernet reset pulses), write and read-back of every
configuration word and the quadrant with the ``core`` output ports, every
status word, a second request held on the port while the first is pending,
the reset values, write and read-back of the DAQ and Ethernet
configuration words against their ports, their status words, the gaps of
both blocks, the flash block request and reply, 40 histogram reads
(including bins 0 and 1,279) against a histogram stand-in that answers
after 2 to 9 cycles, one request per read, status 2 for writes, unaligned
and unmapped histogram addresses, status 3 from a silent histogram unit
and the next read after it, the length of the histogram clear, a load of
all 13,522 shadow words and read-back of 120 of them, arm while the run is
active, busy refusal, disarm, arm again, the commit at run stop with the
120-cycle drain and every one of the 13,522 broadcast words checked
against the image in its exact cycle, the commit firing within two
``core`` cycles of the run stop and never while the run is active or its
state unknown, arm and
disarm refused during the copy, the set check (an arm refused with no
expected CRC, and with the expected CRCs written after the load, the whole
store written in one sequence checking all 21 sets, bit 0 flipped in words
671, 672, 13,439, 13,440 and 13,521 each leaving only its own set unchecked
with the arm refused, a write out of order clearing every set, a set left
after 10 words while the next is written, a new expected CRC clearing its
set and a wrong one keeping it clear, and the loads needed again after the
``ctrl`` resets), the 21 CRC values against a SystemVerilog
reference and, in the script, against the Python reference, a pending read
answered 3 at a link reset, the release time after a link reset, 12 rounds
each of ``ctrl``, link and datapath resets in mid-traffic with an access in
the first cycle after each reset ends, the DAQ and Ethernet configuration
back at its reset values after the ``ctrl`` resets, and a copy cut by a
link reset with an arm after it that must read armed and not fired while
the run state is unknown, a copy cut by a datapath reset with an arm
during the reset, and a ``ctrl`` reset during a copy. The copy monitor also
checks that no copy word appears in a link reset and that
``weights_ready`` rises only after a complete copy. The testbench stands in
for the grid's numbered bit, which falls with the link reset and rises
2,000 ``core`` cycles after it (500 in ``tb_flash``).

``tb_flash`` drives ``zt_control`` with an SPI flash model of its own
(``spi_flash_model.sv``: instructions ``03``, ``02``, ``20``, ``06`` and
``05``, busy for 20 us after a program and 200 us after an erase, and a
count of protocol errors and of instructions sent while busy). The
time-out is set to ``2^16`` cycles. It checks, in order: a good image
loaded at power-up with result 1, 13,522 words written, the image CRC,
weight block requests and flash writes refused with 1 during the load, the
commit and every copy word, the 21 set CRCs, weight status ``0x0C`` and
all 21 sets checked; a ``ctrl`` reset with the
weights ready (result 2, weights untouched); an erase, a 64-byte read of
the erased sector, a 64-byte program from the buffer, a command and a
buffer write refused while the program runs, read-back through the buffer
and in the model, a 3-byte read at an odd address, the status command and
an unknown command; a corrupt word (result 4, no commit, weights not
ready), a wrong magic and a wrong word count (result 3, no word written);
a ``ctrl`` reset after 4,000 words with accesses in the first cycle after
it (flash status, a refused command, a shadow write answered 0 or 3) and
the complete load and copy after it; a ``core`` link reset after 6,000
words and the complete load after it; a ``ctrl`` reset in the middle of a
host erase, the load after the erase ends, and no instruction sent to the
busy flash; after that load a link reset of 1 us, a host arm taken
without a new store load, the copy and its 21 set CRCs, then an expected
CRC write, a first-word write and an out-of-order write each clearing the
checks as the set check says, with the arm refused after them; no flash (result 7 within 1,000 cycles, weight block never
taken). The model must see no protocol error.

``tb_leds`` drives ``zt_control`` without a flash and with
``LED_TICK_LOG2 = 4`` (16-cycle ticks, 512-cycle beats) and records the
LED pins every ``ctrl`` cycle. It checks, in order: status bit 7 with the
core clock aligned and not; write and read-back of ``0x0018``; error flag
2 after the failed fallback load (result 7), LED 3 lit, and the clear of
one bit by a write of 1 and not by a write to the others; the run lengths
of LED 0 with the clocks good, with the core clock not aligned and with
PLL A unlocked; LED 1 with no link, one link, ten links and all eleven
locked; LED 2 stopped and running, one accept giving one dark tick of 16
cycles, and accepts every 10 cycles giving 16-cycle runs; flag 0 for a
lock loss on each of the eleven links and flag 1 for a CRC bit change on
each of them; no flag in 40 link resets that drop every lock and clear
every counter from 2 ``core`` cycles before to 5 after the reset, nor in
a link reset through the control register; the lamp test of all LEDs and
of LED 2 alone; and all LEDs dark in a ``ctrl`` reset with the flags and
the lamp test cleared after it. Judging a lock loss in the cycle it is
seen, without the two-cycle delay, makes the link reset rounds fail, and
a heartbeat of three dark ticks fails the LED 0 check.

``tb_cdc`` runs both FIFOs, both bundles and the pulse crossing between a
122 MHz and a 50 MHz clock with 200 resets on one side at a time. It checks
that every value received is newer than the previous one (no replay), was
written after the last reset began (nothing old survives), that ready and
valid stay low while either side is in reset, that no pulse is delivered
twice, and that every crossing still delivers after the last reset (no
hang).

The results are in the control test run record.
