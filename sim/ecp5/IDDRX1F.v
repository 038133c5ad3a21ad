// Behavioural model of the ECP5 IDDRX1F for simulation
//
// Assumed figures: D is sampled on the rising and the falling edge of SCLK,
// and both samples of one SCLK period, starting at its rising edge, appear
// together on Q0 (rising) and Q1 (falling) at the next rising edge. RST
// clears the outputs.
`timescale 1ns/1ps
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  reg rise_sample;
  reg fall_sample;
  reg q0;
  reg q1;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    q0          = 1'b0;
    q1          = 1'b0;
  end

  always @(posedge SCLK) begin
    q0 <= RST ? 1'b0 : rise_sample;
    q1 <= RST ? 1'b0 : fall_sample;
    rise_sample <= D;
  end

  always @(negedge SCLK)
    fall_sample <= D;

  assign Q0 = q0;
  assign Q1 = q1;

endmodule
