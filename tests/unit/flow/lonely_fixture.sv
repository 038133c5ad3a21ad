// Flops with lonely and shared enables and synchronous resets
module zt_lonely_fixture (
  input  logic       clk,
  input  logic [7:0] a,
  input  logic       shared_enable, lonely_enable, shared_reset, small_reset, lonely_reset,
  output logic [3:0] shared_q,
  output logic       lonely_enable_q,
  output logic [7:0] shared_reset_q,
  output logic [1:0] small_reset_q,
  output logic       lonely_reset_q
);

  always_ff @(posedge clk) begin
    if (shared_enable)
      shared_q <= a[3:0];
    if (lonely_enable)
      lonely_enable_q <= a[0] ^ a[1];
    // Eight flops fill a logic tile and keep their reset
    if (shared_reset)
      shared_reset_q <= '0;
    else
      shared_reset_q <= a ^ {a[0], a[7:1]};
    // Two flops: fewer than a tile holds
    if (small_reset)
      small_reset_q <= '0;
    else
      small_reset_q <= a[5:4] & a[7:6];
    if (lonely_reset)
      lonely_reset_q <= 1'b0;
    else
      lonely_reset_q <= a[1] & a[2];
  end

endmodule
