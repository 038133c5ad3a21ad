// Follows the copy broadcast in store order and numbers each word by set and
// offset. The count restarts at address 0, and a word out of order sets
// order_error and is dropped until the next address 0. Every flop name ends
// in _replica, because the four engines' followers have the same inputs and
// synthesis would otherwise merge them into one that drives all four.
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
  output logic        count_valid,
  output logic        count_first,
  output logic        order_error
);

  copy_word_t  copy_replica;
  logic [13:0] next_addr_replica;
  logic        in_order_replica;
  logic        restart;
  logic        in_sequence;
  logic [4:0]  set_count_replica;
  logic [9:0]  offset_count_replica;
  logic        word_valid_replica;
  logic [4:0]  word_set_replica;
  logic [9:0]  word_offset_replica;
  logic        word_first_replica;
  // Duplicates of word_valid and word_first for the engine's position
  // counters, so that each flop can be placed beside its own loads
  logic        count_valid_replica;
  logic        count_first_replica;
  logic [17:0] word_data_replica;
  logic        order_error_replica;

  assign restart     = copy_replica.addr == '0;
  assign in_sequence = in_order_replica && copy_replica.addr == next_addr_replica;

  always_ff @(posedge clk) begin
    copy_replica <= copy_in;
    if (copy_replica.valid) begin
      next_addr_replica <= copy_replica.addr + 14'd1;
      if (restart) begin
        set_count_replica <= '0;
        offset_count_replica <= 10'd1;
      end else if (offset_count_replica == 10'(SET_WORDS - 1)) begin
        set_count_replica <= set_count_replica + 5'd1;
        offset_count_replica <= '0;
      end else begin
        offset_count_replica <= offset_count_replica + 10'd1;
      end
    end

    word_set_replica <= restart ? 5'd0 : set_count_replica;
    word_offset_replica <= restart ? 10'd0 : offset_count_replica;
    word_first_replica <= restart || offset_count_replica == '0;
    count_first_replica <= restart || offset_count_replica == '0;
    word_data_replica <= copy_replica.data;

    if (rst) begin
      copy_replica.valid <= 1'b0;
      in_order_replica <= 1'b0;
      word_valid_replica <= 1'b0;
      count_valid_replica <= 1'b0;
      order_error_replica <= 1'b0;
    end else begin
      if (copy_replica.valid)
        in_order_replica <= restart || in_sequence;
      word_valid_replica <= copy_replica.valid && (restart || in_sequence)
                            && (restart || set_count_replica < 5'(NUM_SETS));
      count_valid_replica <= copy_replica.valid && (restart || in_sequence)
                             && (restart || set_count_replica < 5'(NUM_SETS));
      if (copy_replica.valid && !restart && !in_sequence)
        order_error_replica <= 1'b1;
    end
  end

  assign word_valid  = word_valid_replica;
  assign word_set    = word_set_replica;
  assign word_offset = word_offset_replica;
  assign word_first  = word_first_replica;
  assign word_data   = word_data_replica;
  assign order_error = order_error_replica;
  assign count_valid = count_valid_replica;
  assign count_first = count_first_replica;

endmodule
