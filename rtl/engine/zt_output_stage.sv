// Output stage shared by the four engines. It takes one engine's output sums
// at most every 4 cycles, adds the output biases of the track's set, applies
// tanh through its own dual-port table, and scales the two activations to z
// and theta on one multiplier, z first and theta a cycle later.
module zt_output_stage
  import zt_pkg::*;
#(
  parameter int    SIDE_WIDTH = 16,
  parameter        TANH_FILE  = "rtl/engine/tanh16.hex"
) (
  input  logic                                   clk,
  input  logic                                   rst,

  input  logic [NUM_SLOTS-1:0]                   in_valid,
  input  logic [NUM_SLOTS-1:0][27:0]             in_sum0,
  input  logic [NUM_SLOTS-1:0][27:0]             in_sum1,
  input  logic [NUM_SLOTS-1:0][4:0]              in_set,
  input  logic [NUM_SLOTS-1:0][SIDE_WIDTH-1:0]   in_side,

  input  copy_word_t                             copy_in,

  output logic                                   out_valid,
  output logic signed [15:0]                     out_z,
  output logic [15:0]                            out_theta,
  output logic [SIDE_WIDTH-1:0]                  out_side,
  output logic                                   copy_error
);

  localparam int STAGES = 10;

  // Set parameters, three word pairs a set at set * 3 + pair:
  // pair 0 holds B2[0] and B2[1], pair 1 ZC and ZH, pair 2 TC and TH
  logic        locate_valid;
  logic [4:0]  locate_set;
  logic [9:0]  locate_offset;
  logic [17:0] locate_data;

  /* verilator lint_off PINCONNECTEMPTY */
  zt_copy_follow follow (
    .clk         (clk),
    .rst         (rst),
    .copy_in     (copy_in),
    .word_valid  (locate_valid),
    .word_set    (locate_set),
    .word_offset (locate_offset),
    .word_first  (),
    .word_data   (locate_data),
    .order_error (copy_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        write_low;
  logic        write_high;
  logic [5:0]  write_addr;
  logic [17:0] write_data;
  logic [1:0]  write_pair;

  always_comb begin
    case (locate_offset)
      10'(OFS_B2), 10'(OFS_B2 + 1):       write_pair = 2'd0;
      10'(OFS_RANGE), 10'(OFS_RANGE + 1): write_pair = 2'd1;
      default:                            write_pair = 2'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    write_addr <= 6'(locate_set) * 6'd3 + 6'(write_pair);
    write_data <= locate_data;
    if (rst) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= locate_valid && (locate_offset == 10'(OFS_B2)
                || locate_offset == 10'(OFS_RANGE) || locate_offset == 10'(OFS_RANGE + 2));
      write_high <= locate_valid && (locate_offset == 10'(OFS_B2 + 1)
                 || locate_offset == 10'(OFS_RANGE + 1) || locate_offset == 10'(OFS_RANGE + 3));
    end
  end

  logic [17:0] low_mem [0:63];
  logic [17:0] high_mem [0:63];
  logic [5:0]  read_addr;
  word18_t     low_word;
  word18_t     high_word;

  always_ff @(posedge clk) begin
    if (write_low)
      low_mem[write_addr] <= write_data;
    if (write_high)
      high_mem[write_addr] <= write_data;
    low_word <= low_mem[read_addr];
    high_word <= high_mem[read_addr];
  end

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
  logic [4:0]            set_any;
  logic [SIDE_WIDTH-1:0] side_any;
  logic signed [27:0]    sum0;
  logic signed [27:0]    sum1;
  logic [5:0]            base;
  logic [SIDE_WIDTH-1:0] side [STAGES:1];

  always_comb begin
    sum0_any = '0;
    sum1_any = '0;
    set_any = '0;
    side_any = '0;
    for (int e = 0; e < NUM_SLOTS; e++) begin
      sum0_any = sum0_any | in_sum0[e];
      sum1_any = sum1_any | in_sum1[e];
      set_any = set_any | in_set[e];
      side_any = side_any | in_side[e];
    end
  end

  always_ff @(posedge clk) begin
    if (|in_valid) begin
      sum0 <= sum0_any;
      sum1 <= sum1_any;
      base <= 6'(set_any) * 6'd3;
    end
    side[1] <= side_any;
    for (int n = 2; n <= STAGES; n++)
      side[n] <= side[n-1];
  end

  // Parameter reads, one pair a cycle
  always_ff @(posedge clk) begin
    if (valid[1])
      read_addr <= base + 6'd1;
    else if (valid[2])
      read_addr <= base + 6'd2;
    else
      read_addr <= 6'(set_any) * 6'd3;
  end

  // Output bias
  logic signed [27:0] biased [2];

  always_ff @(posedge clk) begin
    biased[0] <= sum0 + (28'(low_word) <<< 4);
    biased[1] <= sum1 + (28'(high_word) <<< 4);
  end

  // Range words, held until the products are done
  word18_t z_centre, z_half, theta_centre, theta_half;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      z_centre <= low_word;
      z_half <= high_word;
    end
    if (valid[4]) begin
      theta_centre <= low_word;
      theta_half <= high_word;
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
      negative[0][k] <= biased[k] < 0;
      magnitude[k] <= (biased[k] < 0) ? 28'(-biased[k]) : 28'(biased[k]);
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
    if (valid[7])
      theta_activation <= activation[1];

  zt_mult18 #(
    .PIPELINE (1'b0)
  ) mult (
    .clk   (clk),
    .a     (valid[7] ? activation[0] : theta_activation),
    .b     (valid[7] ? z_half : theta_half),
    .clear (1'b0),
    .p     (product)
  );

  assign scaled = (valid[9] ? 21'(z_centre) : 21'(theta_centre)) + 21'($signed(product[35:16]));

  // Clamp, from the top bits rather than with comparators
  always_ff @(posedge clk) begin
    if (valid[9]) begin
      if (scaled[20:15] == 6'b000000 || scaled[20:15] == 6'b111111)
        out_z <= scaled[15:0];
      else
        out_z <= scaled[20] ? -16'sd32768 : 16'sd32767;
    end
    if (valid[10]) begin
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
