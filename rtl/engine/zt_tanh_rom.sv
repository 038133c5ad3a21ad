// tanh16 table, one EBR read through both ports
module zt_tanh_rom #(
  parameter TABLE_FILE = "rtl/engine/tanh16.hex"
) (
  input  logic        clk,
  input  logic [9:0]  index_a,
  input  logic [9:0]  index_b,
  output logic [15:0] value_a,
  output logic [15:0] value_b
);

  logic [17:0] table_mem [0:1023];

  initial $readmemh(TABLE_FILE, table_mem);

  always_ff @(posedge clk) begin
    value_a <= table_mem[index_a][15:0];
    value_b <= table_mem[index_b][15:0];
  end

endmodule
