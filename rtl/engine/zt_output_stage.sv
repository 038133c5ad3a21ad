// Output stage shared by the four engines. It takes one engine's output sums
// and the track's range words at most every 4 cycles, applies tanh through
// its own dual-port table, and scales the two activations to z and theta on
// one multiplier, z first and theta a cycle later.
module zt_output_stage
  import zt_pkg::*;
#(
  parameter int    SIDE_WIDTH = 16,
  parameter        TANH_FILE  = "rtl/engine/tanh16.hex"
) (
  input  logic                                 clk,
  input  logic                                 rst,

  input  logic [NUM_SLOTS-1:0]                 in_valid,
  input  logic [NUM_SLOTS-1:0][27:0]           in_sum0,
  input  logic [NUM_SLOTS-1:0][27:0]           in_sum1,
  input  logic [NUM_SLOTS-1:0][3:0][17:0]      in_range,
  input  logic [NUM_SLOTS-1:0][SIDE_WIDTH-1:0] in_side,

  output logic                                 out_valid,
  output logic signed [15:0]                   out_z,
  output logic [15:0]                          out_theta,
  output logic [SIDE_WIDTH-1:0]                out_side
);

  localparam int STAGES = 8;

  // Range words
  localparam int ZC = 0;
  localparam int ZH = 1;
  localparam int TC = 2;
  localparam int TH = 3;

  // Track pipeline valid bits
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], |in_valid};
  end

  // Engine select. An engine holds its outputs at zero outside out_valid,
  // so an OR selects the one engine presenting sums.
  logic [27:0]           sum0_any;
  logic [27:0]           sum1_any;
  logic [3:0][17:0]      range_any;
  logic [SIDE_WIDTH-1:0] side_any;

  always_comb begin
    sum0_any = '0;
    sum1_any = '0;
    range_any = '0;
    side_any = '0;
    for (int e = 0; e < NUM_SLOTS; e++) begin
      sum0_any = sum0_any | in_sum0[e];
      sum1_any = sum1_any | in_sum1[e];
      range_any = range_any | in_range[e];
      side_any = side_any | in_side[e];
    end
  end

  logic signed [27:0]    sum [2];
  logic [3:0][17:0]      range_word [STAGES:1];
  logic [SIDE_WIDTH-1:0] side [STAGES:1];

  always_ff @(posedge clk) begin
    sum[0] <= sum0_any;
    sum[1] <= sum1_any;
    range_word[1] <= range_any;
    side[1] <= side_any;
    for (int n = 2; n <= STAGES; n++) begin
      range_word[n] <= range_word[n-1];
      side[n] <= side[n-1];
    end
  end

  // Activation
  logic [27:0] magnitude [2];
  logic [1:0]  negative [3];
  logic [9:0]  index [2];
  logic [15:0] table_value [2];
  logic [15:0] value_q [2];
  word18_t     activation [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      negative[0][k] <= sum[k] < 0;
      magnitude[k] <= (sum[k] < 0) ? 28'(-sum[k]) : 28'(sum[k]);
      activation[k] <= negative[2][k] ? -word18_t'(value_q[k]) : word18_t'(value_q[k]);
    end
    negative[1] <= negative[0];
    negative[2] <= negative[1];
    value_q[0] <= table_value[0];
    value_q[1] <= table_value[1];
  end

  for (genvar k = 0; k < 2; k++) begin : gen_index
    assign index[k] = (magnitude[k][27:18] != '0) ? 10'd1023 : magnitude[k][17:8];
  end

  zt_tanh_rom #(
    .TABLE_FILE (TANH_FILE)
  ) tanh_table (
    .clk     (clk),
    .index_a (index[0]),
    .index_b (index[1]),
    .value_a (table_value[0]),
    .value_b (table_value[1])
  );

  // Range scaling, z in the first cycle and theta in the next. The
  // multiplier runs without its pipeline register to save a cycle.
  word18_t            theta_activation;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] scaled;

  always_ff @(posedge clk)
    if (valid[5])
      theta_activation <= activation[1];

  zt_mult18 #(
    .PIPELINE (1'b0)
  ) mult (
    .clk   (clk),
    .a     (valid[5] ? activation[0] : theta_activation),
    .b     (valid[5] ? range_word[5][ZH] : range_word[6][TH]),
    .clear (1'b0),
    .p     (product)
  );

  // Centre for the next cycle's product, chosen a cycle early
  logic [17:0] centre;

  always_ff @(posedge clk)
    centre <= valid[6] ? range_word[6][ZC] : range_word[7][TC];

  assign scaled = 21'($signed(centre)) + 21'($signed(product[35:16]));

  // Clamp, from the top bits rather than with comparators
  always_ff @(posedge clk) begin
    if (valid[7]) begin
      if (scaled[20:15] == 6'b000000 || scaled[20:15] == 6'b111111)
        out_z <= scaled[15:0];
      else
        out_z <= scaled[20] ? -16'sd32768 : 16'sd32767;
    end
    if (valid[8]) begin
      if (scaled[20])
        out_theta <= 16'd0;
      else if (scaled[19:16] != 4'd0)
        out_theta <= 16'd65535;
      else
        out_theta <= scaled[15:0];
    end
    out_side <= side[STAGES];
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid[STAGES];
  end

endmodule
