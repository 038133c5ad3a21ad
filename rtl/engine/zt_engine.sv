// Network engine for one track slot. Every 24 cycles its 27 lanes form one
// track's 30 hidden sums, the first 27 as one node a lane over the streamed
// inputs and the last three spread over all lanes from a copy of the inputs.
// The sums are held while a dual-port table applies tanh, and in the next
// window the same lanes form the previous track's 60 output products, which
// a pipelined tree adds into the two output sums.
module zt_engine
  import zt_pkg::*;
#(
  parameter int    SIDE_WIDTH = 16,
  parameter        TANH_FILE  = "rtl/engine/tanh16.hex"
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  start,
  input  word18_t               x_in,
  input  logic [4:0]            set_in,
  input  logic [SIDE_WIDTH-1:0] side_in,

  input  copy_word_t            copy_in,

  output logic                  out_valid,
  output logic signed [27:0]    out_sum0,
  output logic signed [27:0]    out_sum1,
  output logic [4:0]            out_set,
  output logic [SIDE_WIDTH-1:0] out_side
);

  localparam int LANES = NUM_LANES;
  localparam int RAMS  = 14;

  // Slots of a lane's window
  localparam int SLOT_BIAS   = 0;
  localparam int SLOT_OUTPUT = 19;
  localparam int SLOT_SHARED = 22;

  // Input registers
  logic                  start_q;
  word18_t               x_q;
  logic [4:0]            set_q;
  logic [SIDE_WIDTH-1:0] side_q;

  always_ff @(posedge clk) begin
    x_q <= x_in;
    set_q <= set_in;
    side_q <= side_in;
    if (rst)
      start_q <= 1'b0;
    else
      start_q <= start;
  end

  // Window phase, 0 in the cycle after start
  logic [4:0] phase_q;
  logic [4:0] phase;

  assign phase = start_q ? 5'd0 : phase_q;

  always_ff @(posedge clk) begin
    if (rst)
      phase_q <= 5'd0;
    else
      phase_q <= (phase == 5'd23) ? 5'd0 : phase + 5'd1;
  end

  function automatic logic [4:0] slot_before(input logic [4:0] p, input int lag);
    int value;
    value = int'(p) - lag;
    if (value < 0)
      value = value + WINDOW_CYCLES;
    return 5'(value);
  endfunction

  // Slots seen by the address, operand and accumulate stages
  logic [4:0] slot_addr;
  logic [4:0] slot_operand;
  logic [4:0] slot_acc;

  assign slot_addr    = slot_before(phase, 1);
  assign slot_operand = slot_before(phase, 2);
  assign slot_acc     = slot_before(phase, 6);

  // Tracks in flight, one a window
  logic [2:0]            track_valid;
  logic [4:0]            track_set [3];
  logic [SIDE_WIDTH-1:0] track_side [3];

  always_ff @(posedge clk) begin
    if (phase == 5'd0) begin
      track_set[0] <= set_q;
      track_side[0] <= side_q;
      for (int n = 1; n < 3; n++) begin
        track_set[n] <= track_set[n-1];
        track_side[n] <= track_side[n-1];
      end
    end
    if (rst)
      track_valid <= '0;
    else if (phase == 5'd0)
      track_valid <= {track_valid[1:0], start_q};
  end

  // Set bases, current track and previous track
  logic [8:0] base_current;
  logic [8:0] base_previous;

  always_ff @(posedge clk) begin
    if (phase == 5'd0) begin
      base_previous <= base_current;
      if (start_q)
        base_current <= 9'(set_q) * 9'd24;
    end
  end

  // Copy decode
  logic        locate_valid;
  logic [4:0]  locate_set;
  logic [9:0]  locate_offset;
  logic [17:0] locate_data;

  zt_copy_locate locate (
    .clk         (clk),
    .rst         (rst),
    .copy_in     (copy_in),
    .word_valid  (locate_valid),
    .word_set    (locate_set),
    .word_offset (locate_offset),
    .word_data   (locate_data)
  );

  // Offset to lane and slot, first step
  localparam logic [1:0] REGION_W1 = 2'd0;
  localparam logic [1:0] REGION_B1 = 2'd1;
  localparam logic [1:0] REGION_W2 = 2'd2;

  logic        map_valid;
  logic [1:0]  map_region;
  logic [4:0]  map_node;
  logic [9:0]  map_offset;
  logic [8:0]  map_base;
  logic [17:0] map_data;
  logic [4:0]  row_count;

  always_comb begin
    row_count = '0;
    for (int k = 1; k < NUM_HIDDEN; k++)
      if (locate_offset >= 10'(k * NUM_INPUTS))
        row_count = row_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    map_data <= locate_data;
    map_base <= 9'(locate_set) * 9'd24;
    if (locate_offset < 10'(OFS_B1)) begin
      map_region <= REGION_W1;
      map_node <= row_count;
      map_offset <= locate_offset;
    end else if (locate_offset < 10'(OFS_W2)) begin
      map_region <= REGION_B1;
      map_node <= 5'(locate_offset - 10'(OFS_B1));
      map_offset <= locate_offset;
    end else if (locate_offset < 10'(OFS_W2 + 30)) begin
      map_region <= REGION_W2;
      map_node <= 5'd0;
      map_offset <= locate_offset - 10'(OFS_W2);
    end else begin
      map_region <= REGION_W2;
      map_node <= 5'd1;
      map_offset <= locate_offset - 10'(OFS_W2 + 30);
    end
    if (rst)
      map_valid <= 1'b0;
    else
      map_valid <= locate_valid && locate_offset < 10'(OFS_B2);
  end

  // Offset to lane and slot, second step. Port 27 is the spare read port of
  // the last memory, which holds the biases of nodes 27 to 29.
  logic        place_valid;
  logic [4:0]  place_port;
  logic [4:0]  place_slot;
  logic [8:0]  place_base;
  logic [17:0] place_data;
  logic [4:0]  input_index;
  logic [4:0]  output_node;

  assign input_index = 5'(map_offset - 10'(map_node) * 10'(NUM_INPUTS));
  assign output_node = 5'(map_offset);

  always_ff @(posedge clk) begin
    place_data <= map_data;
    place_base <= map_base;
    case (map_region)
      REGION_W1: begin
        if (map_node < 5'd27) begin
          place_port <= map_node;
          place_slot <= input_index + 5'd1;
        end else if (input_index < 5'd9) begin
          place_port <= 5'(9 * (map_node - 5'd27)) + input_index;
          place_slot <= 5'(SLOT_SHARED);
        end else begin
          place_port <= 5'(9 * (map_node - 5'd27)) + input_index - 5'd9;
          place_slot <= 5'(SLOT_SHARED + 1);
        end
      end
      REGION_B1: begin
        if (map_node < 5'd27) begin
          place_port <= map_node;
          place_slot <= 5'(SLOT_BIAS);
        end else begin
          place_port <= 5'd27;
          place_slot <= 5'd16 + map_node - 5'd27;
        end
      end
      default: begin
        if (output_node < 5'd9) begin
          place_port <= 5'(9 * map_node) + output_node;
          place_slot <= 5'(SLOT_OUTPUT);
        end else if (output_node < 5'd18) begin
          place_port <= 5'(9 * map_node) + output_node - 5'd9;
          place_slot <= 5'(SLOT_OUTPUT + 1);
        end else if (output_node < 5'd27) begin
          place_port <= 5'(9 * map_node) + output_node - 5'd18;
          place_slot <= 5'(SLOT_OUTPUT + 2);
        end else begin
          place_port <= 5'd18 + 5'(3 * map_node) + output_node - 5'd27;
          place_slot <= 5'(SLOT_OUTPUT);
        end
      end
    endcase
    if (rst)
      place_valid <= 1'b0;
    else
      place_valid <= map_valid;
  end

  // Memory addresses. A copy word takes port A of its memory for one cycle,
  // and both reads of that memory hold. Tracks in flight during a copy are
  // flagged by the weight loader, so their sums need not be right.
  logic [9:0]       addr_a_q;
  logic [9:0]       addr_b_q;
  logic [RAMS-1:0]  write_q;
  logic [17:0]      write_data_q;
  logic [8:0]       read_addr;

  assign read_addr = ((slot_addr >= 5'(SLOT_OUTPUT) && slot_addr < 5'(SLOT_SHARED))
                      ? base_previous : base_current) + 9'(slot_addr);

  always_ff @(posedge clk) begin
    write_data_q <= place_data;
    addr_b_q <= {1'b1, read_addr};
    if (place_valid)
      addr_a_q <= {place_port[0], place_base + 9'(place_slot)};
    else
      addr_a_q <= {1'b0, read_addr};
    for (int r = 0; r < RAMS; r++)
      write_q[r] <= place_valid && !rst && place_port[4:1] == 4'(r);
  end

  // Lane weight memories
  word18_t weight [LANES+1];

  for (genvar r = 0; r < RAMS; r++) begin : gen_ram
    zt_weight_ram ram (
      .clk        (clk),
      .addr_a     (addr_a_q),
      .addr_b     (addr_b_q),
      .write      (write_q[r]),
      .write_data (write_data_q),
      .read_a     (weight[2*r]),
      .read_b     (weight[2*r+1])
    );
  end

  // Input delay and input copy
  word18_t x_delay [3];
  word18_t x_copy [NUM_INPUTS];

  always_ff @(posedge clk) begin
    x_delay[0] <= x_q;
    x_delay[1] <= x_delay[0];
    x_delay[2] <= x_delay[1];
    for (int i = 0; i < NUM_INPUTS; i++)
      if (phase == 5'(i + 3))
        x_copy[i] <= x_delay[2];
  end

  // Hidden activations of the previous track
  word18_t hidden [NUM_HIDDEN];

  // Operand buses, one for each position m shared by lanes m, m+9 and m+18
  word18_t operand_next [9];
  word18_t operand [9];
  word18_t extra_operand [6];

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      if (slot_operand == 5'(SLOT_BIAS))
        operand_next[m] = 18'sd65536;
      else if (slot_operand == 5'(SLOT_OUTPUT))
        operand_next[m] = hidden[m];
      else if (slot_operand == 5'(SLOT_OUTPUT + 1))
        operand_next[m] = hidden[9+m];
      else if (slot_operand == 5'(SLOT_OUTPUT + 2))
        operand_next[m] = hidden[18+m];
      else if (slot_operand == 5'(SLOT_SHARED))
        operand_next[m] = x_copy[m];
      else if (slot_operand == 5'(SLOT_SHARED + 1))
        operand_next[m] = x_copy[9+m];
      else
        operand_next[m] = x_delay[2];
    end
  end

  // Lanes 18 to 23 take hidden nodes 27 to 29 in their single output slot
  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++)
      operand[m] <= operand_next[m];
    for (int e = 0; e < 6; e++)
      if (slot_operand == 5'(SLOT_OUTPUT))
        extra_operand[e] <= hidden[27 + e % 3];
      else
        extra_operand[e] <= operand_next[e];
  end

  // Accumulate controls
  logic acc_first;
  logic acc_partial;
  logic acc_none;

  always_ff @(posedge clk) begin
    acc_first <= slot_before(phase, 5) == 5'(SLOT_BIAS)
              || slot_before(phase, 5) == 5'(SLOT_OUTPUT)
              || slot_before(phase, 5) == 5'(SLOT_SHARED);
    acc_partial <= slot_before(phase, 5) == 5'(SLOT_OUTPUT + 1)
                || slot_before(phase, 5) == 5'(SLOT_OUTPUT + 2);
    acc_none <= slot_before(phase, 5) >= 5'(SLOT_OUTPUT)
             && slot_before(phase, 5) < 5'(SLOT_SHARED);
  end

  // MAC lanes
  logic signed [27:0] acc [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    word18_t            lane_operand;
    logic signed [35:0] product;
    logic               enable;

    if (l >= 18 && l < 24) begin : gen_extra
      assign lane_operand = extra_operand[l-18];
      assign enable = !acc_partial;
    end else if (l >= 24) begin : gen_short
      assign lane_operand = operand[l-18];
      assign enable = !acc_none;
    end else begin : gen_full
      assign lane_operand = operand[l % 9];
      assign enable = 1'b1;
    end

    zt_mult18 mult (
      .clk (clk),
      .a   (lane_operand),
      .b   (weight[l]),
      .p   (product)
    );

    always_ff @(posedge clk)
      acc[l] <= (acc_first ? 28'sd0 : acc[l]) + (enable ? 28'($signed(product[35:12])) : 28'sd0);
  end

  // Bias of nodes 27 to 29 from port 27
  word18_t shared_bias [3];

  always_ff @(posedge clk)
    for (int g = 0; g < 3; g++)
      if (phase == 5'(19 + g))
        shared_bias[g] <= weight[27];

  // Adder tree. Each nine-lane group sums to node 27 + g for the shared
  // slots. For the output slots, lanes 0 to 8 and 18 to 20 sum to o[0], and
  // lanes 9 to 17 and 21 to 23 to o[1].
  logic signed [27:0] level1 [3][6];
  logic signed [27:0] level2 [3][3];
  logic signed [27:0] level3 [3][2];
  logic signed [27:0] level4 [3];
  logic               output_mode;

  assign output_mode = phase == 5'd6;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      level1[g][0] <= acc[9*g+0] + acc[9*g+1];
      level1[g][1] <= acc[9*g+2] + acc[9*g+3];
      level1[g][2] <= acc[9*g+4] + acc[9*g+5];
      level1[g][3] <= acc[9*g+6] + acc[9*g+7];
      level1[g][4] <= acc[9*g+8];
      level2[g][0] <= level1[g][0] + level1[g][1];
      level2[g][1] <= level1[g][2] + level1[g][3];
      level2[g][2] <= level1[g][4];
    end
    level1[2][0] <= acc[18] + acc[19];
    level1[2][1] <= acc[20];
    level1[2][2] <= acc[21] + acc[22];
    level1[2][3] <= acc[23];
    level1[2][4] <= acc[24] + acc[25];
    level1[2][5] <= acc[26];
    level2[2][0] <= level1[2][0] + level1[2][1];
    level2[2][1] <= level1[2][2] + level1[2][3];
    level2[2][2] <= level1[2][4] + level1[2][5];

    for (int g = 0; g < 2; g++) begin
      level3[g][0] <= level2[g][0] + level2[g][1];
      level3[g][1] <= level2[g][2] + (output_mode ? level2[2][g]
                                                  : 28'(shared_bias[g]) <<< 4);
    end
    level3[2][0] <= level2[2][0] + level2[2][1];
    level3[2][1] <= level2[2][2] + (28'(shared_bias[2]) <<< 4);

    for (int g = 0; g < 3; g++)
      level4[g] <= level3[g][0] + level3[g][1];
  end

  // Hidden sums
  logic signed [27:0] sum [NUM_HIDDEN];

  always_ff @(posedge clk) begin
    if (phase == 5'd1)
      for (int l = 0; l < LANES; l++)
        sum[l] <= acc[l];
    if (phase == 5'd10)
      for (int g = 0; g < 3; g++)
        sum[27+g] <= level4[g];
  end

  // Activation, two nodes a cycle, node s on port A and 15 + s on port B
  logic [3:0]         step_q;
  logic [3:0]         step [4];
  logic [4:0]         active;
  logic signed [27:0] pick [2];
  logic [27:0]        magnitude [2];
  logic [1:0]         negative [3];
  logic [9:0]         index [2];
  logic [15:0]        table_value [2];
  logic [15:0]        value_q [2];

  always_ff @(posedge clk) begin
    step_q <= (phase >= 5'd1 && phase <= 5'd15) ? 4'(phase - 5'd1) : 4'd0;
    if (rst)
      active <= '0;
    else
      active <= {active[3:0], phase >= 5'd1 && phase <= 5'd15};
  end

  always_ff @(posedge clk) begin
    pick[0] <= sum[step_q];
    pick[1] <= sum[15 + step_q];
    step[0] <= step_q;
    for (int n = 1; n < 4; n++)
      step[n] <= step[n-1];

    for (int k = 0; k < 2; k++) begin
      negative[0][k] <= pick[k] < 0;
      magnitude[k] <= (pick[k] < 0) ? 28'(-pick[k]) : 28'(pick[k]);
    end
    negative[1] <= negative[0];
    negative[2] <= negative[1];
    value_q[0] <= table_value[0];
    value_q[1] <= table_value[1];

    if (active[4]) begin
      hidden[step[3]] <= negative[2][0] ? -word18_t'(value_q[0]) : word18_t'(value_q[0]);
      hidden[15 + step[3]] <= negative[2][1] ? -word18_t'(value_q[1]) : word18_t'(value_q[1]);
    end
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

  // Output sums
  always_ff @(posedge clk) begin
    if (phase == 5'd8) begin
      out_sum0 <= level4[0];
      out_sum1 <= level4[1];
      out_set <= track_set[2];
      out_side <= track_side[2];
    end
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= phase == 5'd8 && track_valid[2];
  end

endmodule
