Pins and banks
==============

The pin file ``constraints/pins.lpf`` holds one ``LOCATE`` and one
``IOBUF`` line for each top-level port and nothing else. It was written
once and is frozen, because the board layout starts from it.
``tools/check_frozen.py`` compares its SHA-256 with the value committed in
the script, and CI fails on any change. A fault found later is reported,
never fixed in place.

All LVDS lanes sit on the left and right banks at 2.5 V, Ethernet and the
LEDs on the top banks at 3.3 V, and the configuration flash on bank 8 at
3.3 V. The input links come in on the left and the result link leaves on
the right, so the data crosses the die once.

Bank plan
---------

======  =====  ========================================================  ============
Bank    VCCIO  Use                                                       Used
======  =====  ========================================================  ============
7       2.5 V  ``ref_clk``, timing link, 2D-finder link, superlayers     14 of 16
               0 to 3 (``sl_rx[7:0]``)                                   pairs
6       2.5 V  superlayers 4 to 8 (``sl_rx[17:8]``)                      10 of 16
                                                                         pairs
2       2.5 V  result link, four lanes and the forwarded clock, on A/B   5 of 9 A/B
               pairs                                                     pairs
3       2.5 V  unused                                                    0
0       3.3 V  RGMII receive, MDC, MDIO, PHY reset and interrupt         10 pins
1       3.3 V  RGMII transmit, four LEDs                                 10 pins
8       3.3 V  flash chip select, data in, data out                      3 pins
======  =====  ========================================================  ============

Every link keeps its lanes in one bank. The 60 MHz reference is on A4,
the true pin of the upper-left PLL's dedicated input, so PLL A is fed
without the global network. The RGMII receive clock is on B11, a
primary clock pin (PCLKT0_0). The flash uses the configuration pins
(CSSPIN, MOSI on D0, MISO on D1), and its clock leaves through
``USRMCLK``.

LVDS inputs use the on-chip 100 ohm differential termination
(``DIFFRESISTOR=100``), so the board must not fit its own termination at
the receiver. LVDS outputs are true LVDS drivers, which exist only on the
A/B pairs of the side banks.

Spare pairs are B2/C2 and F2/E2 in bank 7, N3/M3, L3/L2, N2/M1, L1/N1,
P1/P2 and P3/P4 (the lower-left PLL input) in bank 6, and the A/B pairs
of bank 3 and the rest of bank 2. C18/D17, the upper-right PLL input, is
left free.

Pin table
---------

LVDS ports are declared on their true pin (A or C). The complement is
implied by the I/O standard. Sites are Trellis row and column with the
PIO letter.

================  ===  ======  ====  =========  ========================  ================
Port              Pin  Compl.  Bank  Site       Function                  Standard
================  ===  ======  ====  =========  ========================  ================
``ref_clk``       A4   A5      7     R11C0 A    ULC_GPLL0T_IN             LVDS 100 ohm
``tim_rx``        B5   C5      7     R11C0 C                              LVDS 100 ohm
``trk_rx[0]``     C4   B4      7     R14C0 A                              LVDS 100 ohm
``trk_rx[1]``     A3   B3      7     R14C0 C                              LVDS 100 ohm
``trk_rx[2]``     E4   D5      7     R17C0 A                              LVDS 100 ohm
``trk_rx[3]``     C3   D3      7     R17C0 C                              LVDS 100 ohm
``sl_rx[0]``      F4   E3      7     R20C0 A                              LVDS 100 ohm
``sl_rx[1]``      E5   F5      7     R20C0 C                              LVDS 100 ohm
``sl_rx[2]``      A2   B1      7     R35C0 A                              LVDS 100 ohm
``sl_rx[3]``      C1   D1      7     R38C0 A                              LVDS 100 ohm
``sl_rx[4]``      D2   E1      7     R38C0 C                              LVDS 100 ohm
``sl_rx[5]``      H4   G5      7     R41C0 A    GR_PCLK7_1                LVDS 100 ohm
``sl_rx[6]``      H5   H3      7     R41C0 C    GR_PCLK7_0                LVDS 100 ohm
``sl_rx[7]``      G3   F3      7     R44C0 A    PCLKT7_1                  LVDS 100 ohm
``sl_rx[8]``      G2   F1      6     R47C0 A    PCLKT6_1                  LVDS 100 ohm
``sl_rx[9]``      H2   G1      6     R47C0 C    PCLKT6_0                  LVDS 100 ohm
``sl_rx[10]``     J4   J5      6     R50C0 A    GR_PCLK6_0                LVDS 100 ohm
``sl_rx[11]``     J3   K3      6     R50C0 C    GR_PCLK6_1                LVDS 100 ohm
``sl_rx[12]``     K2   J1      6     R53C0 A                              LVDS 100 ohm
``sl_rx[13]``     H1   K1      6     R53C0 C                              LVDS 100 ohm
``sl_rx[14]``     K4   K5      6     R56C0 A                              LVDS 100 ohm
``sl_rx[15]``     L4   L5      6     R56C0 C                              LVDS 100 ohm
``sl_rx[16]``     M4   N5      6     R83C0 A                              LVDS 100 ohm
``sl_rx[17]``     N4   P5      6     R83C0 C                              LVDS 100 ohm
``res_clk``       D18  E17     2     R14C126 A                            LVDS
``res_tx[0]``     F17  G18     2     R17C126 A                            LVDS
``res_tx[1]``     H18  H17     2     R20C126 A                            LVDS
``res_tx[2]``     C20  D19     2     R35C126 A                            LVDS
``res_tx[3]``     E20  F19     2     R38C126 A                            LVDS
``rgmii_rxc``     B11          0     R0C65 A    PCLKT0_0                  LVCMOS33
``rgmii_rx_ctl``  C11          0     R0C65 B    PCLKC0_0                  LVCMOS33
``rgmii_rxd[0]``  A10          0     R0C63 A    PCLKT0_1                  LVCMOS33
``rgmii_rxd[1]``  A11          0     R0C63 B    PCLKC0_1                  LVCMOS33
``rgmii_rxd[2]``  B10          0     R0C60 B    GR_PCLK0_0                LVCMOS33
``rgmii_rxd[3]``  A9           0     R0C60 A    GR_PCLK0_1                LVCMOS33
``rgmii_txc``     A12          1     R0C76 A                              LVCMOS33 fast
``rgmii_tx_ctl``  A13          1     R0C76 B                              LVCMOS33 fast
``rgmii_txd[0]``  B13          1     R0C78 A                              LVCMOS33 fast
``rgmii_txd[1]``  C13          1     R0C78 B                              LVCMOS33 fast
``rgmii_txd[2]``  D13          1     R0C80 A                              LVCMOS33 fast
``rgmii_txd[3]``  E13          1     R0C80 B                              LVCMOS33 fast
``mdc``           C10          0     R0C58 B                              LVCMOS33
``mdio``          B9           0     R0C58 A                              LVCMOS33 pull-up
``phy_reset_n``   D10          0     R0C56 A                              LVCMOS33
``phy_int_n``     E10          0     R0C56 B                              LVCMOS33 pull-up
``led[0]``        A14          1     R0C83 A                              LVCMOS33
``led[1]``        C14          1     R0C83 B                              LVCMOS33
``led[2]``        D14          1     R0C85 A                              LVCMOS33
``led[3]``        E14          1     R0C85 B                              LVCMOS33
``flash_cs_n``    R2           8     R95C15 A   HOLDN/DI/BUSY/CSSPIN/CEN  LVCMOS33
``flash_mosi``    W2           8     R95C11 B   D0/MOSI/IO0               LVCMOS33
``flash_miso``    V2           8     R95C11 A   D1/MISO/IO1               LVCMOS33 pull-up
================  ===  ======  ====  =========  ========================  ================

Checks
------

``tools/check_pins.py`` reads the pin file, the port table of the design
structure chapter and the Trellis database (iodb.json, package CABGA381).
It fails on an unparsed line, a missing or extra port, an I/O standard
that differs from the port table, an unknown pin, a pin used twice
(complements included), a differential port on a complement pin, an
unbonded complement, an LVDS output off an A/B pair, a bank outside the
plan above, mixed VCCIO in one bank, and a clock, PLL or flash port on a
pin without the needed function. ``tests/unit/top/run.sh`` shows it
failing on eleven seeded faults.

The placement proof (``make pinproof``) synthesizes ``flow/pin_proof.sv``,
which drives every port through the primitives of the real top level:
DELAYF and IDDRX2F on all 23 input lanes, ODDRX2F on the result lanes and
the forwarded clock, IDDRX1F and ODDRX1F on RGMII, both PLLs, ECLKSYNCB,
ECLKBRIDGECS, CLKDIVF and USRMCLK. nextpnr placed, routed and packed it
on the frozen pin file. What nextpnr said about the edge clocks is in the
clock plan.

Not checked
-----------

nextpnr sets no VCCIO for banks 6 and 7, which hold only LVDS inputs, and
its LPF reader has no bank command, so the bitstream leaves those fuses
at their default. Whether the on-chip termination depends on that
setting was not checked against a device.
