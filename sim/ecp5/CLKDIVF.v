// Behavioural model of the ECP5 CLKDIVF for simulation, divide by 2 only
//
// Assumed figures: no delay from CLKI to CDIVX. CDIVX is low while RST is
// high and rises on the first qualifying CLKI rising edge after RST falls.
// The plusarg clkdivf_phase (0 or 1, default 0) picks which edges qualify:
// those whose count since the start of simulation is even (0) or odd (1).
// A PLL that starts its output on a reference edge therefore gives a CDIVX
// that rises on the reference edges (0) or one CLKI period later (1).
// The first CLKI rising edge at which a new ALIGNWD pulse is high is
// skipped, which slips CDIVX by one CLKI period whatever the pulse width.
`timescale 1ns/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  integer phase;
  reg     parity = 1'b0;
  reg     started = 1'b0;
  reg     divided = 1'b0;
  reg     align_last = 1'b0;

  initial begin
    if (!$value$plusargs("clkdivf_phase=%d", phase))
      phase = 0;
    if (DIV != "2.0")
      $display("ERROR: CLKDIVF %m: only DIV \"2.0\" is modelled");
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      started <= 1'b0;
      divided <= 1'b0;
    end else if (ALIGNWD && !align_last) begin
      divided <= divided;
    end else if (!started) begin
      if (parity == phase[0]) begin
        started <= 1'b1;
        divided <= 1'b1;
      end
    end else begin
      divided <= ~divided;
    end
  end

  always @(posedge CLKI) begin
    parity     <= ~parity;
    align_last <= ALIGNWD;
  end

  assign CDIVX = divided;

endmodule
