// Lane weight memory, one EBR of 1024 x 18 with a read port for each of two lanes
module zt_weight_ram (
  input  logic        clk,
  input  logic [9:0]  addr_a,
  input  logic [9:0]  addr_b,
  input  logic        write,
  input  logic [17:0] write_data,
  output logic [17:0] read_a,
  output logic [17:0] read_b
);

  logic [17:0] mem [0:1023];

  // Both reads hold during a write. Yosys then packs the memory into one
  // DP16KD, because no read can collide with the write.
  always_ff @(posedge clk) begin
    if (write) begin
      mem[addr_a] <= write_data;
    end else begin
      read_a <= mem[addr_a];
      read_b <= mem[addr_b];
    end
  end

endmodule
