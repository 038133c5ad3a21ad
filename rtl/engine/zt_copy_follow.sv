// Follows the copy broadcast in store order and numbers each word by set and
// offset. The count restarts at address 0, and a word out of order sets
// order_error and is dropped until the next address 0.
module zt_copy_follow
  import zt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  copy_word_t  copy_in,
  output logic        word_valid,
  output logic [4:0]  word_set,
  output logic [9:0]  word_offset,
  output logic        word_first,
  output logic [17:0] word_data,
  output logic        order_error
);

  copy_word_t  copy_q;
  logic [13:0] next_addr;
  logic        in_order;
  logic        restart;
  logic [4:0]  set_count;
  logic [9:0]  offset_count;

  assign restart = copy_q.addr == '0;

  always_ff @(posedge clk) begin
    copy_q <= copy_in;
    if (copy_q.valid) begin
      next_addr <= copy_q.addr + 14'd1;
      if (restart) begin
        set_count <= '0;
        offset_count <= 10'd1;
      end else if (offset_count == 10'(SET_WORDS - 1)) begin
        set_count <= set_count + 5'd1;
        offset_count <= '0;
      end else begin
        offset_count <= offset_count + 10'd1;
      end
    end

    word_set <= restart ? 5'd0 : set_count;
    word_offset <= restart ? 10'd0 : offset_count;
    word_first <= restart || offset_count == '0;
    word_data <= copy_q.data;

    if (rst) begin
      copy_q.valid <= 1'b0;
      in_order <= 1'b0;
      word_valid <= 1'b0;
      order_error <= 1'b0;
    end else begin
      if (copy_q.valid)
        in_order <= restart || (in_order && copy_q.addr == next_addr);
      word_valid <= copy_q.valid && (restart || (in_order && copy_q.addr == next_addr))
                 && (restart || set_count < 5'(NUM_SETS));
      if (copy_q.valid && !restart && !(in_order && copy_q.addr == next_addr))
        order_error <= 1'b1;
    end
  end

endmodule
