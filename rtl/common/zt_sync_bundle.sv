// Handshake crossing for a bundle of bits. The source word is captured in a
// holding register when it is taken and stays there until the destination
// has acknowledged it, so the destination samples a stable word. The reset
// rules are those of zt_sync_pulse.
module zt_sync_bundle #(
  parameter int WIDTH  = 32,
  parameter int STAGES = 2
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_side_reset,

  input  logic             dest_clk,
  input  logic             dest_reset,
  output logic             dest_valid,
  output logic [WIDTH-1:0] dest_data,
  output logic             dest_side_reset
);

  logic             arrived;
  logic [WIDTH-1:0] hold;

  zt_sync_pulse #(.STAGES(STAGES)) u_pulse (
    .source_clk, .source_reset, .source_pulse(source_valid), .source_ready,
    .source_side_reset,
    .dest_clk, .dest_reset, .dest_pulse(arrived), .dest_side_reset);

  // Holding register
  always_ff @(posedge source_clk or posedge source_side_reset)
    if (source_side_reset)
      hold <= '0;
    else if (source_valid && source_ready)
      hold <= source_data;

  // Capture in the destination
  always_ff @(posedge dest_clk or posedge dest_side_reset)
    if (dest_side_reset) begin
      dest_valid <= 1'b0;
      dest_data  <= '0;
    end else begin
      dest_valid <= arrived;
      if (arrived)
        dest_data <= hold;
    end

endmodule
