// Behavioural model of the ECP5 ECLKSYNCB for simulation
//
// Assumed figures: no insertion delay. STOP is sampled on the falling edge
// of ECLKI, so the output stops and restarts without a runt pulse.
`timescale 1ns/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  reg stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
