// Pulse crossing by request and acknowledge toggles. A pulse is taken only
// while source_ready is high, that is when both halves are out of reset and
// the previous pulse has been acknowledged. A reset on either side is
// carried into the other side and clears both halves at once, so a pulse in
// flight is dropped and never delivered twice.
module zt_sync_pulse #(
  parameter int STAGES = 2
) (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_pulse,
  output logic source_ready,
  output logic source_side_reset,

  input  logic dest_clk,
  input  logic dest_reset,
  output logic dest_pulse,
  output logic dest_side_reset
);

  logic dest_reset_at_source;
  logic source_reset_at_dest;

  // Reset bridges
  zt_reset_sync #(.STAGES(STAGES + 1)) u_source_bridge (
    .clk(source_clk), .async_reset(dest_reset), .reset(dest_reset_at_source));
  zt_reset_sync #(.STAGES(STAGES + 1)) u_dest_bridge (
    .clk(dest_clk), .async_reset(source_reset), .reset(source_reset_at_dest));

  assign source_side_reset = source_reset | dest_reset_at_source;
  assign dest_side_reset   = dest_reset | source_reset_at_dest;

  // Source half
  logic request;
  logic source_active;
  logic acknowledge;
  logic acknowledge_seen;

  always_ff @(posedge source_clk or posedge source_side_reset)
    if (source_side_reset) begin
      request       <= 1'b0;
      source_active <= 1'b0;
    end else begin
      source_active <= 1'b1;
      if (source_pulse && source_ready)
        request <= ~request;
    end

  zt_sync_bit #(.STAGES(STAGES)) u_acknowledge_sync (
    .clk(source_clk), .reset(source_side_reset), .d(acknowledge), .q(acknowledge_seen));

  assign source_ready = source_active && (acknowledge_seen == request);

  // Destination half
  logic request_seen;

  zt_sync_bit #(.STAGES(STAGES)) u_request_sync (
    .clk(dest_clk), .reset(dest_side_reset), .d(request), .q(request_seen));

  always_ff @(posedge dest_clk or posedge dest_side_reset)
    if (dest_side_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;

  assign dest_pulse = request_seen != acknowledge;

endmodule
