// Behavioural model of the ECP5 IDDRX2F for simulation
//
// Assumed figures: D is sampled on both edges of ECLK, and SCLK must be
// ECLK divided by 2 with its rising edges on ECLK rising edges. The four
// bits sampled in one SCLK period, starting at its rising edge, appear on
// Q0 (earliest) to Q3 at the ECLK falling edge that follows the next SCLK
// rising edge, so fabric registers on SCLK take them two SCLK periods after
// the first bit was sampled. RST clears the outputs. ALIGNWD is not
// modelled and is reported if it is ever asserted.
`timescale 1ns/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q0,
  output Q1,
  output Q2,
  output Q3
);

  reg [3:0] samples  = 4'b0000;
  reg [3:0] captured = 4'b0000;
  reg [3:0] word     = 4'b0000;
  reg       word_edge = 1'b0;

  // SCLK only changes on ECLK rising edges, so it is read on falling edges
  always @(ECLK) begin
    samples <= {samples[2:0], D};
    if (ECLK) begin
      if (word_edge)
        captured <= samples;
    end else begin
      word_edge <= ~SCLK;
      if (RST)
        word <= 4'b0000;
      else if (SCLK)
        word <= captured;
    end
  end

  always @(posedge ALIGNWD)
    $display("ERROR: IDDRX2F %m: ALIGNWD is not modelled");

  assign {Q0, Q1, Q2, Q3} = word;

endmodule
