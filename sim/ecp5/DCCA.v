// Behavioural model of the ECP5 DCCA global clock buffer for simulation
//
// Assumed figures: no delay from CLKI to CLKO. CE is taken as a plain gate
// (CLKO low while CE is low); the card ties CE high, so the glitch-free
// enable of the primitive is not modelled.
`timescale 1ns/1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
