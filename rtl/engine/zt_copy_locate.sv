// Splits a copy broadcast address into set number and offset within the set
module zt_copy_locate
  import zt_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  copy_word_t copy_in,
  output logic       word_valid,
  output logic [4:0] word_set,
  output logic [9:0] word_offset,
  output logic [17:0] word_data
);

  copy_word_t  copy_q;
  logic        set_valid;
  logic [4:0]  set_q;
  logic [13:0] addr_q;
  logic [17:0] data_q;
  logic [4:0]  set_count;

  always_comb begin
    set_count = '0;
    for (int k = 1; k < NUM_SETS; k++)
      if (copy_q.addr >= 14'(k * SET_WORDS))
        set_count = set_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    copy_q <= copy_in;
    set_q <= set_count;
    addr_q <= copy_q.addr;
    data_q <= copy_q.data;
    word_set <= set_q;
    word_offset <= 10'(addr_q - 14'(set_q) * 14'(SET_WORDS));
    word_data <= data_q;
    if (rst) begin
      copy_q.valid <= 1'b0;
      set_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      set_valid <= copy_q.valid && copy_q.addr < 14'(TABLE_BASE);
      word_valid <= set_valid;
    end
  end

endmodule
