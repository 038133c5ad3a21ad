// A replica vector of one decode, a replica-attributed flop and plain flops
module zt_replica_fixture (
  input  logic       clk,
  input  logic       a, b,
  input  logic [5:0] x,
  output logic [5:0] y,
  output logic       z
);

  logic [2:0] select_replica;
  (* replica *) logic copy;

  always_ff @(posedge clk) begin
    select_replica <= {3{a & b}};
    copy <= a | b;
  end

  always_ff @(posedge clk) begin
    y[1:0] <= select_replica[0] ? x[1:0] : ~x[1:0];
    y[3:2] <= select_replica[1] ? x[3:2] : ~x[3:2];
    y[5:4] <= select_replica[2] ? x[5:4] : ~x[5:4];
    z <= copy ^ x[0];
  end

endmodule
