// Behavioural model of the ECP5 USRMCLK for simulation
//
// The configuration clock pin has no port, so a testbench reads it here as
// mclk. USRMCLKTS high floats the pin.
`timescale 1ns/1ps
module USRMCLK (
  input  USRMCLKI,
  input  USRMCLKTS
);

  wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
