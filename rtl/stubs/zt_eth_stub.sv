// RGMII and PHY management held idle until the Ethernet unit exists
module zt_eth_stub (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_reset_n,
  input  logic       phy_int_n
);

  // PHY held in reset, transmitter idle, management bus released
  assign rgmii_txc    = 1'b0;
  assign rgmii_txd    = 4'h0;
  assign rgmii_tx_ctl = 1'b0;
  assign mdc          = 1'b0;
  assign mdio         = 1'bz;
  assign phy_reset_n  = 1'b0;

  logic unused;
  assign unused = ^{rgmii_rxc, rgmii_rxd, rgmii_rx_ctl, phy_int_n};

endmodule
