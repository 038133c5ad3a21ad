// Behavioural model of the ECP5 ODDRX1F for simulation
//
// Assumed figures: D0 and D1 are taken at the rising edge of SCLK. Q shows
// D0 from that rising edge and D1 from the falling edge that follows, so a
// clock sent with D0 = 1 and D1 = 0 has its edges where the data changes.
// RST holds Q low.
`timescale 1ns/1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg rise_value;
  reg fall_held;
  reg fall_value;

  initial begin
    rise_value = 1'b0;
    fall_held  = 1'b0;
    fall_value = 1'b0;
  end

  always @(posedge SCLK) begin
    rise_value <= RST ? 1'b0 : D0;
    fall_held  <= RST ? 1'b0 : D1;
  end

  always @(negedge SCLK)
    fall_value <= fall_held;

  assign Q = SCLK ? rise_value : fall_value;

endmodule
