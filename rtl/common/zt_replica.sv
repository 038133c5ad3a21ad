// Registered copy of a signal for one unit
module zt_replica #(
  parameter int              WIDTH  = 1,
  parameter int              STAGES = 1,
  parameter logic [WIDTH-1:0] INIT  = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synthesis would merge copies with the same input into one flop and
  // undo the replication. flow/synth.py keeps every flop whose name ends
  // in _replica, so each unit gets its own chain that the placer can put
  // next to it.
  // Power-up value, so a copy of a reset starts asserted
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0][WIDTH-1:0] stage_replica = {STAGES{INIT}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    stage_replica[0] <= d;
    for (int s = 1; s < STAGES; s++)
      stage_replica[s] <= stage_replica[s - 1];
  end

  assign q = stage_replica[STAGES-1];

endmodule
