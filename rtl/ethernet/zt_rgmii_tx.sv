// RGMII transmit pins in eth_tx. The clock leaves through an ODDRX1F like
// the data, so it is edge aligned and the PHY adds the 2 ns delay.
module zt_rgmii_tx (
  input  logic       clk,
  input  logic       tx_enable,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);

  logic [4:0] pin, rise, fall;

  assign rise = {tx_enable, tx_data[3:0]};
  assign fall = {tx_enable, tx_data[7:4]};

  for (genvar i = 0; i < 5; i++) begin : g_data
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(rise[i]), .D1(fall[i]), .Q(pin[i]));
  end

  assign rgmii_txd    = pin[3:0];
  assign rgmii_tx_ctl = pin[4];

  ODDRX1F u_clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
