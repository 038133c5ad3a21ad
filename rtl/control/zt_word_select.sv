// Binary mux tree that selects one of a power-of-two number of words
module zt_word_select #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = 4
) (
  input  logic [(1 << INDEX_BITS)-1:0][WIDTH-1:0] words,
  input  logic [INDEX_BITS-1:0]                   index,
  output logic [WIDTH-1:0]                        word
);

  localparam int COUNT = 1 << INDEX_BITS;

  // Heap order. Node n has children 2n and 2n + 1, and leaf COUNT + i is
  // word i, so the index bits pick a path from the most significant down.
  logic [2*COUNT-1:1][WIDTH-1:0] node;

  for (genvar i = 0; i < COUNT; i++) begin : g_leaf
    assign node[COUNT + i] = words[i];
  end

  for (genvar n = 1; n < COUNT; n++) begin : g_node
    localparam int DEPTH = $clog2(n + 1) - 1;
    assign node[n] = index[INDEX_BITS - 1 - DEPTH] ? node[2*n + 1] : node[2*n];
  end

  assign word    = node[1];

endmodule
