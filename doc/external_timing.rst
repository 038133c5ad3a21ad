External interface timing
=========================

The card has six external interfaces with timing of their own: the 23 LVDS
input lanes, the result link with its forwarded clock, RGMII receive and
transmit, the SPI port of the configuration flash and the 60 MHz reference.
None of them has been measured on a board. Each budget below starts from the
bit period and takes off what the sender, the board and the card use, and a
figure marked (A) is assumed until a data sheet or a board measurement
replaces it. Two of the assumed FPGA figures are the examples that the
Lattice technical note "ECP5 and ECP5-5G High-Speed I/O Interface" gives
for generic DDR X2 interfaces at their maximum edge clock of 400 MHz
(sections on the receive centred and transmit aligned interfaces), which we
take to hold at 240 MHz. We call it the I/O note below. nextpnr times none of these pin paths, because the pin file
carries no input or output constraints and the I/O registers sit in the
IOLOGIC.

LVDS input lanes
----------------

Every input lane runs at 480 Mb/s, so a bit lasts 2,083 ps. The lanes carry
no clock. Each lane passes a DELAYF of 128 taps and an IDDRX2F clocked by
``eclk_left``, and the link receiver finds the lane's eye by stepping the
taps through a scan and counting at how many taps the sync field is seen at
the same bit offset (link chapter). It then places the tap at the centre of
the longest run. A run shorter than 16 taps restarts the link. So the scan
measures the eye as the sampler sees it, with the sampler's own setup and
hold window already taken out.

=========================================================  ===========
Item                                                       ps
=========================================================  ===========
Bit period at 480 Mb/s                                     2,083
DELAYF tap step (A, taken from our primitive model)        25
Scan range, 128 taps                                       3,200
IDDRX2F setup plus hold at ``eclk`` (A, 0.32 ns each, the  640
centred GDDRX2 receive figure of the I/O note)
Smallest eye the receiver accepts, 16 taps                 400
Sender jitter, cable ISI and crosstalk left for the link   1,043
(2,083 less 640 less 400)
Tap placement error, one tap (A)                           25
Margin on each side after placement, at the smallest eye   175
(8 taps less one)
=========================================================  ===========

The scan range of 3,200 ps is more than 1.5 bits, so a scan always contains
one whole eye. The lanes of one link may differ by up to 7 ``core`` cycles
(58 ns), which the deskew takes out, and the bit offset within a nibble is
found by the sync search. A locked lane follows a slow phase wander of
its sender with the DELAYF taps (links chapter), about 30 ppm on the 2D and
timing links and 24 ppm on a superlayer link, and wraps by one bit at the
ends of its tap range. A faster wander brings the eye edge onto the
sampling point, and the lane loses lock after four bad headers and the link
scans again (about 70 us for a superlayer link, 30 us for the 2D and timing
links), with its tracks flagged meanwhile. The eye width and tap fields of
the link status words show the margin lane by lane (``0x01D0 + 4s``,
``0x01F4``, ``0x01F8``, ``0x0280``).

What was checked. The link unit testbench samples each lane with random
values within 150 ps of a bit edge and locks every lane at random phases and
up to 6 bits of skew, and the top-level testbench drives the lanes through
our own DELAYF and IDDRX2F models. Neither says anything about the real tap
step, the IDDRX2F window or the board.

Result link
-----------

The four result lanes and the forwarded clock leave through ODDRX2F
primitives on true LVDS drivers in bank 2, on the right-side edge clock
``eclk_right``. The clock lane sends ``1010`` in every ``core`` cycle, so it
is a 240 MHz clock whose edges coincide with the data transitions, and the
downstream receiver must shift its sampling point by half a bit
(1,042 ps), as our testbench does.

=========================================================  ===========
Item                                                       ps
=========================================================  ===========
Bit period                                                 2,083
Output skew between ODDRX2F outputs of one bank (A, the    +/-160
aligned GDDRX2 transmit figure of the I/O note)
Board skew, clock pair to any data pair (A)                +/-100
Window left for the downstream receiver, its setup and     1,563
hold and its own clock shift (2,083 less 2 x 260)
=========================================================  ===========

Every output primitive takes ``SCLK`` from ``core_clk``, which is divided
from the left edge clock, and ``ECLK`` from the bridged right edge clock.
nextpnr does not time the hand-over between the two inside ODDRX2F, and our
models give the bridge no delay, so the skew between ``core_clk`` and
``eclk_right`` at bank 2 is unanalysed. It does not move the data against
the forwarded clock, because both pass the same kind of primitive on the
same edge clock, but it can make the word hand-over fail inside every
output primitive at once.

RGMII
-----

The Ethernet chapter owns the RGMII budget and we repeat it here. Each edge
carries 4 bits at 125 MHz, a bit period of 4.0 ns on each edge. The PHY must
add its internal 2 ns delay on both clocks.

===============================================  ===================  ===================
Item                                             Transmit             Receive
===============================================  ===================  ===================
Clock delay inside the PHY                       2.0 ns (A)           2.0 ns (A)
Skew between clock and data at the PHY pins      +/-0.50 ns required  data valid 1.2 ns
                                                                      before and after
                                                                      the edge (A)
FPGA output skew, ODDRX1F to ODDRX1F, bank 1     +/-0.35 ns (A)
Board skew, clock to data                        +/-0.10 ns (A)       +/-0.10 ns (A)
Skew budget left                                 0.05 ns
Clock insertion at the IDDRX1F less the data                          -0.9 to +0.9 ns
input delay, allowed range                                            with 0.2 ns setup
                                                                      and hold (A)
===============================================  ===================  ===================

The transmit side leaves 0.05 ns, which is too thin to rely on without the
data sheets. The receive side is open. ``rgmii_rxc`` enters on the primary
clock pin B11 and reaches the IDDRX1F through the primary clock network,
whose insertion delay nextpnr does not report for I/O registers. If it
exceeds the data path by more than 0.9 ns, a DELAYF on the five receive
inputs can delay the data by up to 3.2 ns (A). The receive FIFO tolerates a
``rgmii_rxc`` within 1% of ``eth_tx``, and the Ethernet unit test swept it
between 7.984 and 8.016 ns.

Configuration flash
-------------------

The flash runs in SPI mode 0 at 25 MHz, half the ``ctrl`` clock, so the SPI
clock period is 40 ns. Its clock leaves through ``USRMCLK`` on the
configuration clock pin, and ``flash_mosi`` and ``flash_cs_n`` come straight
from ``ctrl`` flops (control chapter).

======================================================  =========
Item                                                    ns
======================================================  =========
SPI clock period                                        40.0
MOSI launched on the falling clock edge, sampled by     20.0
the flash on the rising edge, half a period later
Flash input setup plus hold (A)                         5.0
Skew between the ``USRMCLK`` path and the MOSI pad      5.0
path (A)
MOSI margin (20.0 less 5.0 less 5.0)                    10.0
MISO sampled half a period after the flash shifts it    20.0
``USRMCLK`` path to the flash pin (A)                   5.0
Flash clock to output (A)                               8.0
MISO pad and route to its flop plus setup (A)           4.0
MISO margin (20.0 less 5.0 less 8.0 less 4.0)           3.0
Chip select high between transactions, 8 ``ctrl``       160
cycles
======================================================  =========

The ``USRMCLK`` path is not timed by nextpnr, and none of the flash figures
comes from a data sheet, so the 3 ns on the MISO side is the figure to check
first. Halving the SPI clock would add 20 ns to both margins at the cost of
a fallback load of about 32 ms instead of 16 ms. The flash unit test uses a
behavioural flash model without delays.

60 MHz reference
----------------

The reference enters on A4, the dedicated input of the upper-left PLL, as
LVDS with on-chip termination, and feeds PLL A without the global network.
PLL B takes the same reference. The reference clocks the card's links
indirectly, since every input lane and the 2D and timing frames are
mesochronous with it, so three relations matter.

* Input jitter at the PLL. The budget of the PLL's input jitter tolerance
  and output jitter is not known (A) and is not part of the lane budget
  above, where all sender and card jitter is taken from the measured eye.
* Divider phase check. The two marker clocks toggle 2.08 and 6.25 ns after
  each reference edge, halfway between two possible rising ``core`` edges,
  so the sampling margin is 2.08 ns on each side less the skew between the
  marker and ``core_clk`` clock trees and the path to the sampler. The
  routed crossing check bounds the path and the fabric part of the skew,
  but not the ECLKSYNCB and CLKDIVF delays in front of ``core_clk``
  (crossings chapter). A sample that is wrong only delays alignment by one
  check.
* Grid phase. The timing frame picks one of the 12 reference periods of a
  window for grid phase 0. With the margin centred at 3 or 4 bits, the
  timing frame's bit time may move 3 bits (6.25 ns) earlier or 4 bits
  (8.33 ns) later against the reference before the grid moves by two cycles
  at the next link reset (grid chapter). A move of the timing sender against
  the reference larger than that must be followed by re-centring ``C``.
