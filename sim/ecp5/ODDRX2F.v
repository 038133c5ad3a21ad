// Behavioural model of the ECP5 ODDRX2F for simulation
//
// Assumed figures: SCLK must be ECLK divided by 2 with its rising edges on
// ECLK rising edges. D0 to D3 are taken at the ECLK falling edge after an
// SCLK rising edge. D0 leaves on the next ECLK rising edge (the SCLK falling
// edge), D1 on the falling edge after it, D2 and D3 on the following
// rising and falling edges, so a word launched by fabric on an SCLK rising
// edge starts at the pin half an SCLK period later. RST drives Q low.
`timescale 1ns/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      SCLK,
  input      ECLK,
  input      RST,
  input      D0,
  input      D1,
  input      D2,
  input      D3,
  output reg Q
);

  reg [3:0] pending = 4'b0000;
  reg [3:0] sending = 4'b0000;
  reg       word_edge = 1'b0;

  initial Q = 1'b0;

  // SCLK only changes on ECLK rising edges, so it is read on falling edges
  always @(ECLK) begin
    if (RST) begin
      pending <= 4'b0000;
      sending <= 4'b0000;
      Q       <= 1'b0;
    end else if (ECLK) begin
      if (word_edge) begin
        sending <= pending;
        Q       <= pending[3];
      end else begin
        Q <= sending[1];
      end
    end else begin
      Q <= word_edge ? sending[2] : sending[0];
      if (SCLK)
        pending <= {D0, D1, D2, D3};
    end
    if (!ECLK)
      word_edge <= SCLK;
  end

endmodule
