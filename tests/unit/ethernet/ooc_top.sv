// Out-of-context wrapper: the management line stays inside, where its tristate becomes logic
module zt_ethernet_ooc (
  input  logic             rgmii_rxc,
  input  logic             eth_rx_reset,
  input  logic [3:0]       rgmii_rxd,
  input  logic             rgmii_rx_ctl,
  input  logic             eth_tx_clk,
  input  logic             eth_tx_reset,
  output logic             rgmii_txc,
  output logic [3:0]       rgmii_txd,
  output logic             rgmii_tx_ctl,
  output logic             mdc,
  output logic             mdio_seen,
  output logic             phy_reset_n,
  input  logic             phy_int_n,
  input  logic             ctrl_clk,
  input  logic             ctrl_reset,
  output logic             reg_req_valid,
  input  logic             reg_req_ready,
  output logic             reg_req_write,
  output logic [15:0]      reg_req_addr,
  output logic [31:0]      reg_req_wdata,
  input  logic             reg_rsp_valid,
  input  logic [31:0]      reg_rsp_rdata,
  input  logic [1:0]       reg_rsp_status,
  input  logic [7:0][31:0] eth_config,
  output logic [7:0][31:0] eth_status,
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             readout_valid,
  output logic             readout_ready,
  input  logic [31:0]      readout_data,
  input  logic             readout_last,
  output logic             readout_reset
);

  wire mdio;

  zt_ethernet #(.FABRIC_DDR(1'b1)) u_ethernet (.*);

  assign mdio_seen = mdio;

endmodule
