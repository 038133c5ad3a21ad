// Multi-flop synchronizer for levels
module zt_sync_bit #(
  parameter int         WIDTH       = 1,
  parameter int         STAGES      = 2,
  parameter logic       RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The first stage samples another clock domain. The attributes keep the
  // chain as plain flops so that no logic is packed between the stages.
  (* async_reg = "true", keep = "true" *)
  logic [STAGES-1:0][WIDTH-1:0] chain;

  always_ff @(posedge clk or posedge reset)
    if (reset)
      chain <= {STAGES * WIDTH{RESET_VALUE}};
    else
      chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];

endmodule
