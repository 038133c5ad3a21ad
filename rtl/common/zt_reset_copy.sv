// Copy of a reset that asserts with its source and releases STAGES cycles later
module zt_reset_copy #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  // Asserts without a clock edge, because the crossings that take this copy
  // must refuse requests at once even while core_clk is stopped by a PLL A
  // unlock. The release goes through the chain, so it lands in the same
  // cycle as that of a zt_replica of the same depth. The _replica name keeps
  // the copies apart in synthesis.
  logic [STAGES-1:0] stage_replica;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stage_replica <= '1;
    else
      stage_replica <= {stage_replica[STAGES-2:0], 1'b0};

  assign reset_out = stage_replica[STAGES-1];

endmodule
