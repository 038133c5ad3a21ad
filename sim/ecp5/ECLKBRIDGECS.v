// Behavioural model of the ECP5 ECLKBRIDGECS for simulation
//
// Assumed figures: no delay across the bridge, so both sides see the same
// edge clock. The routed skew between the sides is not modelled.
`timescale 1ns/1ps
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
