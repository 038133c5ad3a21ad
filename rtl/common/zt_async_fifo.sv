// Dual-clock FIFO with gray-coded pointers. Each pointer crosses as a gray
// code through a synchronizer, and a word is read only after the write
// pointer that covers it has crossed, so the word is stable while it is
// read. A reset on either side is carried into the other side and empties
// the FIFO on both sides at once, so nothing written before the reset is
// read after it.
module zt_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter int STAGES     = 2
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_side_reset,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_side_reset
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  logic read_reset_at_write;
  logic write_reset_at_read;

  // Reset bridges
  zt_reset_sync #(.STAGES(STAGES + 1)) u_write_bridge (
    .clk(write_clk), .async_reset(read_reset), .reset(read_reset_at_write));
  zt_reset_sync #(.STAGES(STAGES + 1)) u_read_bridge (
    .clk(read_clk), .async_reset(write_reset), .reset(write_reset_at_read));

  assign write_side_reset = write_reset | read_reset_at_write;
  assign read_side_reset  = read_reset | write_reset_at_read;

  logic [WIDTH-1:0] memory [DEPTH];

  // Write half
  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_seen;
  logic                write_active;
  logic                full;

  zt_sync_bit #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(STAGES)) u_read_pointer_sync (
    .clk(write_clk), .reset(write_side_reset), .d(read_gray), .q(read_gray_seen));

  assign full = write_gray == {~read_gray_seen[DEPTH_LOG2 -: 2],
                               read_gray_seen[DEPTH_LOG2-2:0]};
  assign write_ready = write_active && !full;

  always_ff @(posedge write_clk)
    if (write_valid && write_ready)
      memory[write_binary[DEPTH_LOG2-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_side_reset)
    if (write_side_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_active <= 1'b0;
    end else begin
      write_active <= 1'b1;
      if (write_valid && write_ready) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
      end
    end

  // Read half
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] write_gray_seen;
  logic                read_active;

  zt_sync_bit #(.WIDTH(DEPTH_LOG2 + 1), .STAGES(STAGES)) u_write_pointer_sync (
    .clk(read_clk), .reset(read_side_reset), .d(write_gray), .q(write_gray_seen));

  assign read_valid = read_active && (read_gray != write_gray_seen);
  assign read_data  = memory[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or posedge read_side_reset)
    if (read_side_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_active <= 1'b0;
    end else begin
      read_active <= 1'b1;
      if (read_valid && read_ready) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= to_gray(read_binary + 1'b1);
      end
    end

endmodule
