// Flops with lonely and shared enables and synchronous resets
module zt_lonely_fixture (
  input  logic       clk,
  input  logic [3:0] a,
  input  logic       shared_enable, lonely_enable, shared_reset, lonely_reset,
  output logic [3:0] shared_q,
  output logic       lonely_enable_q,
  output logic [1:0] shared_reset_q,
  output logic       lonely_reset_q
);

  always_ff @(posedge clk) begin
    if (shared_enable)
      shared_q <= a;
    if (lonely_enable)
      lonely_enable_q <= a[0] ^ a[1];
    if (shared_reset)
      shared_reset_q <= '0;
    else
      shared_reset_q <= a[3:2];
    if (lonely_reset)
      lonely_reset_q <= 1'b0;
    else
      lonely_reset_q <= a[1] & a[2];
  end

endmodule
