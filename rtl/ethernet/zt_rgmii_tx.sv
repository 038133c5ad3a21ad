// RGMII transmit pins in eth_tx. The clock leaves through an ODDRX1F like
// the data, so it is edge aligned and the PHY adds the 2 ns delay.
module zt_rgmii_tx #(
  parameter bit FABRIC_DDR = 1'b0
) (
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

  // Fabric flops replace the ODDRX1F only out of context
  if (FABRIC_DDR) begin : g_fabric
    logic [4:0] rise_value, fall_held, fall_value;

    always_ff @(posedge clk) begin
      rise_value <= rise;
      fall_held  <= fall;
    end

    always_ff @(negedge clk)
      fall_value <= fall_held;

    assign pin       = clk ? rise_value : fall_value;
    assign rgmii_txc = clk;
  end else begin : g_iologic
    for (genvar i = 0; i < 5; i++) begin : g_data
      ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(rise[i]), .D1(fall[i]), .Q(pin[i]));
    end

    ODDRX1F u_clock (.SCLK(clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));
  end

  assign rgmii_txd    = pin[3:0];
  assign rgmii_tx_ctl = pin[4];

endmodule
