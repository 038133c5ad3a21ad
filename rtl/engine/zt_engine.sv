// Network engine for one track slot. Every 24 cycles its 27 lanes form one
// track's 30 hidden sums, the first 27 as one node a lane over the streamed
// inputs and the last three spread over all lanes from a copy of the inputs.
// The sums are held while a dual-port table applies tanh, and in the next
// window the same lanes form the previous track's output products and
// biases, which a pipelined tree adds into the two output sums.
module zt_engine
  import zt_pkg::*;
#(
  parameter int    SIDE_WIDTH = 16,
  parameter        TANH_FILE  = "rtl/engine/tanh16.hex"
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [5:0]            start,
  input  word18_t               x_in,
  input  logic [4:0]            set_in,
  input  logic [SIDE_WIDTH-1:0] side_in,

  input  copy_word_t            copy_in,

  output logic                  out_valid,
  output logic signed [27:0]    out_sum0,
  output logic signed [27:0]    out_sum1,
  output logic [3:0][17:0]      out_range,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic                  copy_error
);

  localparam int LANES = NUM_LANES;
  localparam int RAMS  = 14;

  // Slots of a lane's window
  localparam int SLOT_BIAS   = 0;
  localparam int SLOT_OUTPUT = 19;
  localparam int SLOT_SHARED = 22;

  // start is six identical flops. Bits 0 to 2 drive the lane groups and the
  // others the phase, the weight address and the chains, because a single
  // start flop drove more than a hundred loads over all three DSP rows.
  localparam int START_PHASE   = 3;
  localparam int START_ADDRESS = 4;
  localparam int START_CHAIN   = 5;

  // Input registers
  logic                  start_q;
  word18_t               x_q;
  logic [SIDE_WIDTH-1:0] side_q;

  always_ff @(posedge clk) begin
    x_q <= x_in;
    side_q <= side_in;
    if (rst)
      start_q <= 1'b0;
    else
      start_q <= start[START_PHASE];
  end

  // Window phase, one-hot, bit 0 in the cycle after start. The one-hot form
  // keeps the control decodes to a LUT or two, because a binary phase fanned
  // out through wide decodes was the slowest path of the engine.
  // The phase stays a flop of its own. Its bit 0 has the same D input as the
  // load copies below, and synthesis would otherwise merge it into one of
  // them and route every user of the phase to that lane group.
  (* replica *) logic [23:0] phase_hot;
  logic [23:0]      phase_turn;
  logic [23:0]      phase_hot_next;
  logic [23:0]      chain_phase_next;
  logic [2:0][23:0] lane_phase_next;

  assign phase_turn = {phase_hot[22:0], phase_hot[23]};
  assign phase_hot_next = (start[START_PHASE] || rst) ? 24'd1 : phase_turn;
  assign chain_phase_next = (start[START_CHAIN] || rst) ? 24'd1 : phase_turn;

  for (genvar g = 0; g < 3; g++) begin : gen_group_phase
    assign lane_phase_next[g] = (start[g] || rst) ? 24'd1 : phase_turn;
  end

  always_ff @(posedge clk)
    phase_hot <= phase_hot_next;

  // Registered copies of the wide phase decodes, one per lane, three lanes,
  // input position, track word or port. Each would otherwise drive several
  // hundred flops across all three DSP rows.
  logic [LANES-1:0] acc_last_replica;
  logic [8:0]       hold_load_replica;
  logic             hold_extra_replica;
  logic [2:0]       track_shift_replica;
  logic [8:0]       input_shift_replica;
  logic [1:0]       out_load_replica;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      acc_last_replica[l] <= phase_hot[22] || phase_hot[1] || phase_hot[3];
    for (int t = 0; t < 9; t++)
      hold_load_replica[t] <= phase_hot_next[0];
    hold_extra_replica <= phase_hot_next[9];
    for (int n = 0; n < 3; n++)
      track_shift_replica[n] <= phase_hot_next[0];
    for (int m = 0; m < 9; m++)
      input_shift_replica[m] <= chain_phase_next[m + 2] || chain_phase_next[m + 11]
                                || chain_phase_next[SLOT_OUTPUT + 1];
  end

  // Tracks in flight, one a window. The range words of a track are read
  // through port 27 after its start and join it at the next window.
  logic [2:0]            track_valid;
  logic [SIDE_WIDTH-1:0] track_side [3];
  logic [3:0][17:0]      track_range [1:2];
  logic [3:0][17:0]      range_read;

  always_ff @(posedge clk) begin
    if (track_shift_replica[0]) begin
      track_side[0] <= side_q;
      for (int n = 1; n < 3; n++)
        track_side[n] <= track_side[n-1];
    end
    if (track_shift_replica[1])
      track_range[1] <= range_read;
    if (track_shift_replica[2])
      track_range[2] <= track_range[1];
    if (rst)
      track_valid <= '0;
    else if (phase_hot[0])
      track_valid <= {track_valid[1:0], start_q};
  end

  // Set bases, current track and previous track. The base is 24 times the
  // set, written as shift and add because synthesis otherwise puts the
  // product into a MULT18X18D of its own in front of the register.
  logic [8:0] base_start;
  logic [8:0] base_current;
  logic [8:0] base_previous;
  logic [8:0] base_output;
  logic [8:0] base_shared;

  assign base_start = {set_in, 4'd0} + {1'b0, set_in, 3'd0};

  always_ff @(posedge clk) begin
    if (phase_hot_next[0]) begin
      base_previous <= base_current;
      if (start[START_PHASE])
        base_current <= base_start;
    end
    base_output <= base_previous + 9'(SLOT_OUTPUT);
    base_shared <= base_current + 9'(SLOT_SHARED);
  end

  // Copy words in store order
  logic        word_valid;
  logic [4:0]  word_set;
  logic        word_first;
  logic [17:0] word_data;
  logic        count_valid;
  logic        count_first;

  /* verilator lint_off PINCONNECTEMPTY */
  zt_copy_follow follow (
    .clk         (clk),
    .rst         (rst),
    .copy_in     (copy_in),
    .word_valid  (word_valid),
    .word_set    (word_set),
    .word_offset (),
    .word_first  (word_first),
    .word_data   (word_data),
    .count_valid (count_valid),
    .count_first (count_first),
    .order_error (copy_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Position of the word within its set, counted as the words go by
  typedef enum logic [1:0] {
    REGION_W1,
    REGION_B1,
    REGION_W2,
    REGION_REST
  } region_e;

  region_e    region_q;
  logic [5:0] rest_q;
  logic [5:0] rest_index;
  logic [4:0] node_q;
  logic [4:0] input_q;
  logic       output_q;
  logic       input_last_q;
  logic       node_last_q;
  region_e    region;
  logic [4:0] node;
  logic [4:0] input_index;
  logic       output_index;
  region_e    region_step;
  logic [5:0] rest_step;
  logic [4:0] node_step;
  logic [4:0] input_step;
  logic       output_step;
  logic       input_last_step;
  logic       node_last_step;

  always_comb begin
    rest_index = rest_q;
    if (word_first) begin
      region = REGION_W1;
      node = '0;
      input_index = '0;
      output_index = 1'b0;
    end else begin
      region = region_q;
      node = node_q;
      input_index = input_q;
      output_index = output_q;
    end
  end

  // Next position after a word that does not start a set. The compares
  // with the last input and node are kept as flags beside the counters.
  always_comb begin
    region_step = region_q;
    rest_step = (region_q == REGION_REST) ? rest_q + 6'd1 : 6'd0;
    node_step = node_q;
    input_step = input_q;
    output_step = output_q;
    input_last_step = input_last_q;
    node_last_step = node_last_q;
    case (region_q)
      REGION_W1: begin
        input_last_step = input_q == 5'(NUM_INPUTS - 2);
        if (input_last_q) begin
          input_step = '0;
          node_step = node_last_q ? 5'd0 : node_q + 5'd1;
          node_last_step = node_q == 5'(NUM_HIDDEN - 2);
          if (node_last_q)
            region_step = REGION_B1;
        end else begin
          input_step = input_q + 5'd1;
        end
      end
      REGION_B1, REGION_W2: begin
        node_last_step = node_q == 5'(NUM_HIDDEN - 2);
        if (node_last_q) begin
          node_step = '0;
          if (region_q == REGION_B1)
            region_step = REGION_W2;
          else if (output_q)
            region_step = REGION_REST;
          else
            output_step = 1'b1;
        end else begin
          node_step = node_q + 5'd1;
        end
      end
      default: ;
    endcase
  end

  // The first word of a set is input 0 of node 0 in W1, so the position
  // after it is a constant. The follower's copy of word_first then only
  // selects between that and the step, close to one LUT from the counters.
  always_ff @(posedge clk)
    if (count_valid) begin
      if (count_first) begin
        region_q <= REGION_W1;
        rest_q <= '0;
        node_q <= '0;
        input_q <= 5'd1;
        output_q <= 1'b0;
        input_last_q <= 1'b0;
        node_last_q <= 1'b0;
      end else begin
        region_q <= region_step;
        rest_q <= rest_step;
        node_q <= node_step;
        input_q <= input_step;
        output_q <= output_step;
        input_last_q <= input_last_step;
        node_last_q <= node_last_step;
      end
    end

  // Lane port and slot of the word. Port 27 is the spare read port of the
  // last memory, which holds the biases of nodes 27 to 29. Node and input
  // are split by nine with small tables first, so that the placement needs
  // only five-bit adders.
  function automatic logic [1:0] div9(input logic [4:0] value);
    logic [1:0] result;
    result = '0;
    for (int v = 0; v < 32; v++)
      if (value == 5'(v))
        result = 2'(v / 9);
    return result;
  endfunction

  function automatic logic [3:0] mod9(input logic [4:0] value);
    logic [3:0] result;
    result = '0;
    for (int v = 0; v < 32; v++)
      if (value == 5'(v))
        result = 4'(v % 9);
    return result;
  endfunction

  logic        word_used;
  logic        word_rest_used;
  logic [4:0]  word_rest_port;
  logic [4:0]  word_rest_slot;
  region_e     word_region;
  logic [4:0]  word_node;
  logic [1:0]  word_node_div9;
  logic [3:0]  word_node_mod9;
  logic [4:0]  word_input;
  logic        word_input_div9;
  logic [3:0]  word_input_mod9;
  logic        word_output;
  logic [8:0]  word_base;
  logic [17:0] word_value;
  logic        place_valid;
  logic [4:0]  place_port;
  logic [4:0]  place_slot;
  logic [8:0]  place_base;
  logic [17:0] place_data;
  logic [4:0]  group_base;

  always_ff @(posedge clk) begin
    word_region <= region;
    word_node <= node;
    word_node_div9 <= word_first ? 2'd0 : div9(node_q);
    word_node_mod9 <= word_first ? 4'd0 : mod9(node_q);
    word_input <= input_index;
    word_input_div9 <= !word_first && div9(input_q) != 2'd0;
    word_input_mod9 <= word_first ? 4'd0 : mod9(input_q);
    word_output <= output_index;
    word_base <= {word_set, 4'd0} + {1'b0, word_set, 3'd0};
    word_value <= word_data;

    // B2 goes to lanes 18 and 21 for output slot 20, ZC, ZH, TC and TH to
    // slots 0 to 3 of port 27
    word_rest_used <= 1'b1;
    word_rest_port <= 5'd27;
    word_rest_slot <= 5'(rest_index - 6'(OFS_RANGE - OFS_B2));
    case (rest_index)
      6'd0: begin
        word_rest_port <= 5'd18;
        word_rest_slot <= 5'(SLOT_OUTPUT + 1);
      end
      6'd1: begin
        word_rest_port <= 5'd21;
        word_rest_slot <= 5'(SLOT_OUTPUT + 1);
      end
      6'(OFS_RANGE - OFS_B2), 6'(OFS_RANGE - OFS_B2 + 1),
      6'(OFS_RANGE - OFS_B2 + 2), 6'(OFS_RANGE - OFS_B2 + 3): ;
      default: word_rest_used <= 1'b0;
    endcase

    if (rst)
      word_used <= 1'b0;
    else
      word_used <= word_valid;
  end

  always_comb begin
    case (word_node_mod9)
      4'd0:    group_base = 5'd0;
      4'd1:    group_base = 5'd9;
      default: group_base = 5'd18;
    endcase
  end

  always_ff @(posedge clk) begin
    place_data <= word_value;
    place_base <= word_base;
    case (word_region)
      REGION_W1: begin
        if (word_node_div9 != 2'd3) begin
          place_port <= word_node;
          place_slot <= word_input + 5'd1;
        end else begin
          place_port <= group_base + 5'(word_input_mod9);
          place_slot <= word_input_div9 ? 5'(SLOT_SHARED + 1) : 5'(SLOT_SHARED);
        end
      end
      REGION_B1: begin
        if (word_node_div9 != 2'd3) begin
          place_port <= word_node;
          place_slot <= 5'(SLOT_BIAS);
        end else begin
          place_port <= 5'd27;
          place_slot <= 5'd16 + 5'(word_node_mod9);
        end
      end
      REGION_REST: begin
        place_port <= word_rest_port;
        place_slot <= word_rest_slot;
      end
      default: begin
        if (word_node_div9 != 2'd3) begin
          place_port <= (word_output ? 5'd9 : 5'd0) + 5'(word_node_mod9);
          place_slot <= 5'(SLOT_OUTPUT) + 5'(word_node_div9);
        end else begin
          place_port <= (word_output ? 5'd21 : 5'd18) + 5'(word_node_mod9);
          place_slot <= 5'(SLOT_OUTPUT);
        end
      end
    endcase
    if (rst)
      place_valid <= 1'b0;
    else
      place_valid <= word_used && (word_region != REGION_REST || word_rest_used);
  end

  // Memory addresses. A copy word takes port A of its memory for one cycle,
  // and both reads of that memory hold. Tracks in flight during a copy are
  // flagged by the weight loader, so their sums need not be right.
  // The address of slot 0 is formed from set_in in the start cycle, so
  // set_in and start must come straight from registers. Every later slot
  // steps the address by one, except that the output slots jump to the
  // previous track's set and the shared slots jump back.
  logic [9:0]       addr_a_q;
  logic [9:0]       addr_b_q;
  logic [RAMS-1:0]  write_q;
  logic [17:0]      write_data_q;
  logic [8:0]       read_addr;

  always_comb begin
    if (start[START_ADDRESS])
      read_addr = base_start;
    else if (phase_hot[SLOT_OUTPUT - 1])
      read_addr = base_output;
    else if (phase_hot[SLOT_SHARED - 1])
      read_addr = base_shared;
    else if (phase_hot[WINDOW_CYCLES - 1])
      read_addr = base_current;
    else
      read_addr = addr_b_q[8:0] + 9'd1;
  end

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

  // Lane weight memories, read through the EBR output registers
  word18_t weight_q [LANES+1];

  for (genvar r = 0; r < RAMS; r++) begin : gen_ram
    zt_weight_ram ram (
      .clk        (clk),
      .addr_a     (addr_a_q),
      .addr_b     (addr_b_q),
      .write      (write_q[r]),
      .write_data (write_data_q),
      .read_a     (weight_q[2*r]),
      .read_b     (weight_q[2*r+1])
    );
  end

  // Input delay, with a copy of its second stage for each lane group
  word18_t          x_delay [2];
  logic [2:0][17:0] stream_replica;

  always_ff @(posedge clk) begin
    x_delay[0] <= x_q;
    x_delay[1] <= x_delay[0];
    for (int g = 0; g < 3; g++)
      stream_replica[g] <= x_delay[0];
  end

  // Operand chains, one for each position m shared by lanes m, m+9 and m+18.
  // The input chain takes x[m] and x[9+m] as they stream past. The operand
  // chain takes h[m], h[9+m] and h[18+m] from the tanh pipeline and then,
  // while the lanes read its head in slots 19 to 23, x[m] and x[9+m] from
  // the input chain behind them.
  word18_t input_chain [9][2];
  word18_t operand_chain [9][3];
  word18_t hidden_extra [3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++)
      if (input_shift_replica[m]) begin
        input_chain[m][1] <= x_delay[1];
        input_chain[m][0] <= input_chain[m][1];
      end
  end

  // Accumulate controls. Products of unused slots are cleared in the
  // multiplier's output register, and the accumulator is cleared by its
  // flip-flops' synchronous reset after the last slot of each segment.
  logic clear_partial;
  logic clear_last;
  logic clear_none;

  // Slot phase - 4 for the clears and phase - 5 for the accumulators
  always_ff @(posedge clk) begin
    clear_partial <= phase_hot[0] || phase_hot[23];
    clear_last <= phase_hot[0];
    clear_none <= phase_hot[0] || phase_hot[23] || phase_hot[22];
  end

  // MAC lanes. A segment's sum appears in acc_sum in the cycle after its
  // last product.
  logic signed [27:0] acc_sum [LANES];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam bit EXTRA = l >= 18 && l < 24;
    localparam bit OUTPUT_BIAS = l == 18 || l == 21;
    localparam int EXTRA_NODE = EXTRA ? (l - 18) % 3 : 0;
    localparam int GROUP = l / 9;

    logic               take_bias_replica;
    logic               take_chain_replica;
    logic               take_extra_replica;
    word18_t            operand_replica;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic               clear;
    logic signed [27:0] acc;
    logic signed [27:0] acc_next;

    // Every lane registers its own operand beside its multiplier, because a
    // multiplexer shared by three DSP rows did not fit the cycle on the card.
    // The selects of slot c are copies of phase c + 1, a cycle ahead of the
    // operand register, so a start off the 24-cycle grid or a reset gives a
    // wrong operand in the next cycle. That slot lies before the bias slot of
    // the new track, and the accumulator clear drops its product.
    always_ff @(posedge clk) begin
      take_bias_replica <= lane_phase_next[GROUP][SLOT_BIAS + 1]
                           || (OUTPUT_BIAS && lane_phase_next[GROUP][SLOT_OUTPUT + 2]);
      take_extra_replica <= EXTRA && lane_phase_next[GROUP][SLOT_OUTPUT + 1];
      take_chain_replica <= (!EXTRA && lane_phase_next[GROUP][SLOT_OUTPUT + 1])
                            || (!OUTPUT_BIAS && lane_phase_next[GROUP][SLOT_OUTPUT + 2])
                            || lane_phase_next[GROUP][SLOT_OUTPUT + 3]
                            || lane_phase_next[GROUP][SLOT_SHARED + 1]
                            || lane_phase_next[GROUP][0];
    end

    always_ff @(posedge clk)
      if (take_bias_replica)
        operand_replica <= 18'sd65536;
      else if (take_chain_replica)
        operand_replica <= operand_chain[l % 9][0];
      else if (take_extra_replica)
        operand_replica <= hidden_extra[EXTRA_NODE];
      else
        operand_replica <= stream_replica[l / 9];

    if (l == 18 || l == 21) begin : gen_output_bias
      assign clear = clear_last;
    end else if (EXTRA) begin : gen_extra
      assign clear = clear_partial;
    end else if (l >= 24) begin : gen_short
      assign clear = clear_none;
    end else begin : gen_full
      assign clear = 1'b0;
    end

    zt_mult18 mult (
      .clk   (clk),
      .a     (operand_replica),
      .b     (weight_q[l]),
      .clear (clear),
      .p     (product)
    );

    assign acc_next = acc + 28'($signed(product[35:12]));

    always_ff @(posedge clk) begin
      acc_sum[l] <= acc_next;
      if (acc_last_replica[l])
        acc <= '0;
      else
        acc <= acc_next;
    end
  end

  // Bias of nodes 27 to 29 from port 27
  word18_t shared_bias [3];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++)
      if (phase_hot[18 + g])
        shared_bias[g] <= weight_q[27];
    for (int k = 0; k < 4; k++)
      if (phase_hot[2 + k])
        range_read[k] <= weight_q[27];
  end

  // Adder tree. Each nine-lane group sums to node 27 + g for the shared
  // slots. For the output slots, lanes 0 to 8 and 18 to 20 sum to o[0], and
  // lanes 9 to 17 and 21 to 23 to o[1]. A lane's share of either is at most
  // two products of 2^22, so 25 bits carry it.
  logic signed [24:0] part [LANES];
  logic signed [25:0] level1 [3][6];
  logic signed [26:0] level2 [3][3];
  logic signed [27:0] level3 [3][2];
  logic signed [27:0] level4 [3];
  logic signed [27:0] output_tail [2];

  always_comb
    for (int l = 0; l < LANES; l++)
      part[l] = acc_sum[l][24:0];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      level1[g][0] <= 26'(part[9*g+0]) + 26'(part[9*g+1]);
      level1[g][1] <= 26'(part[9*g+2]) + 26'(part[9*g+3]);
      level1[g][2] <= 26'(part[9*g+4]) + 26'(part[9*g+5]);
      level1[g][3] <= 26'(part[9*g+6]) + 26'(part[9*g+7]);
      level1[g][4] <= 26'(part[9*g+8]);
      level2[g][0] <= 27'(level1[g][0]) + 27'(level1[g][1]);
      level2[g][1] <= 27'(level1[g][2]) + 27'(level1[g][3]);
      level2[g][2] <= 27'(level1[g][4]);
    end
    level1[2][0] <= 26'(part[18]) + 26'(part[19]);
    level1[2][1] <= 26'(part[20]);
    level1[2][2] <= 26'(part[21]) + 26'(part[22]);
    level1[2][3] <= 26'(part[23]);
    level1[2][4] <= 26'(part[24]) + 26'(part[25]);
    level1[2][5] <= 26'(part[26]);
    level2[2][0] <= 27'(level1[2][0]) + 27'(level1[2][1]);
    level2[2][1] <= 27'(level1[2][2]) + 27'(level1[2][3]);
    level2[2][2] <= 27'(level1[2][4]) + 27'(level1[2][5]);

    for (int g = 0; g < 2; g++) begin
      level3[g][0] <= 28'(level2[g][0]) + 28'(level2[g][1]);
      level3[g][1] <= 28'(level2[g][2]) + (28'(shared_bias[g]) <<< 4);
    end
    level3[2][0] <= 28'(level2[2][0]) + 28'(level2[2][1]);
    level3[2][1] <= 28'(level2[2][2]) + (28'(shared_bias[2]) <<< 4);

    for (int g = 0; g < 3; g++)
      level4[g] <= level3[g][0] + level3[g][1];

    // Last lane of each group and its three extra lanes, for the outputs
    for (int g = 0; g < 2; g++)
      output_tail[g] <= 28'(level1[g][4]) + 28'(level1[2][2*g]) + 28'(level1[2][2*g+1]);
  end

  // Hidden sums. The holding register keeps only what the tanh index
  // needs: the sign, a flag for sums outside [-2^18, 2^18), bits 17 to 8,
  // and whether bits 7 to 0 are zero, which decides the carry when a
  // negative sum is negated. That is 13 bits a node instead of 28.
  function automatic logic [12:0] hold_code(input logic signed [27:0] a);
    logic outside;
    outside = !(&a[27:18] || !(|a[27:18]));
    return {a[27], outside, a[17:8], a[7:0] == 8'd0};
  endfunction

  logic [12:0] sum [NUM_HIDDEN];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (hold_load_replica[l / 3])
        sum[l] <= hold_code(acc_sum[l]);
    if (hold_extra_replica)
      for (int g = 0; g < 3; g++)
        sum[27+g] <= hold_code(level4[g]);
  end

  // Activation, two nodes a cycle for 15 steps. Port A takes the nodes of
  // positions 0 to 4 and port B those of positions 5 to 8 and then nodes 27
  // to 29, each position in node order, so the chains fill in order.
  logic [12:0] sum_a [15];
  logic [12:0] sum_b [15];

  for (genvar n = 0; n < 15; n++) begin : gen_order
    assign sum_a[n] = sum[9 * (n / 5) + n % 5];
    assign sum_b[n] = (n < 12) ? sum[9 * (n / 4) + 5 + n % 4] : sum[15 + n];
  end

  // Chains written by a step: bits 0 to 8 are the position chains, bits 9
  // to 11 the registers of nodes 27 to 29
  function automatic logic [11:0] chain_target(input logic [3:0] s);
    logic [11:0] mask;
    mask = '0;
    mask[s % 5] = 1'b1;
    if (s < 4'd12)
      mask[5 + s % 4] = 1'b1;
    else
      mask[9 + s - 12] = 1'b1;
    return mask;
  endfunction

  logic [3:0]  step_replica [4];
  logic [11:0] chain_write_q;
  logic [11:0] chain_write [4];
  logic [8:0]  chain_shift_replica;
  logic [8:0]  chain_refill_replica;
  logic [12:0] pick [2];
  logic [10:0] pick_magnitude [2];
  logic [11:0] magnitude [2];
  logic [1:0]  negative [3];
  logic [9:0]  index [2];
  logic [15:0] table_value [2];
  logic [15:0] value_q [2];
  word18_t     activation [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      step_replica[k] <= 4'd0;
    chain_write_q <= '0;
    for (int v = 0; v < 15; v++)
      if (phase_hot[v]) begin
        for (int k = 0; k < 4; k++)
          step_replica[k] <= 4'(v);
        chain_write_q <= chain_target(4'(v));
      end
  end

  // Magnitude of the sum shifted right by 8, up to 1024
  always_comb
    for (int k = 0; k < 2; k++)
      if (pick[k][12])
        pick_magnitude[k] = {1'b0, ~pick[k][10:1]} + 11'(pick[k][0]);
      else
        pick_magnitude[k] = {1'b0, pick[k][10:1]};

  always_ff @(posedge clk) begin
    // One step copy for each half of each pick
    pick[0][5:0] <= sum_a[step_replica[0]][5:0];
    pick[0][12:6] <= sum_a[step_replica[1]][12:6];
    pick[1][5:0] <= sum_b[step_replica[2]][5:0];
    pick[1][12:6] <= sum_b[step_replica[3]][12:6];
    chain_write[0] <= chain_write_q;
    for (int n = 1; n < 4; n++)
      chain_write[n] <= chain_write[n-1];

    for (int k = 0; k < 2; k++) begin
      negative[0][k] <= pick[k][12];
      magnitude[k] <= {pick[k][11], pick_magnitude[k]};
    end
    negative[1] <= negative[0];
    negative[2] <= negative[1];
    value_q[0] <= table_value[0];
    value_q[1] <= table_value[1];
  end

  always_comb
    for (int k = 0; k < 2; k++)
      activation[k] = negative[2][k] ? -word18_t'(value_q[k]) : word18_t'(value_q[k]);

  // Chain writes, and a shift after each read of slots 19 to 22
  always_ff @(posedge clk)
    for (int m = 0; m < 9; m++) begin
      chain_refill_replica[m] <= |chain_phase_next[SLOT_SHARED+1:SLOT_OUTPUT+1];
      chain_shift_replica[m] <= |chain_phase_next[SLOT_SHARED+1:SLOT_OUTPUT+1] || chain_write[2][m];
    end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 9; m++)
      if (chain_shift_replica[m]) begin
        if (chain_refill_replica[m])
          operand_chain[m][2] <= input_chain[m][0];
        else
          operand_chain[m][2] <= (m < 5) ? activation[0] : activation[1];
        operand_chain[m][1] <= operand_chain[m][2];
        operand_chain[m][0] <= operand_chain[m][1];
      end
    for (int e = 0; e < 3; e++)
      if (chain_write[3][9 + e])
        hidden_extra[e] <= activation[1];
  end

  for (genvar k = 0; k < 2; k++) begin : gen_index
    assign index[k] = (magnitude[k][11] || magnitude[k][10]) ? 10'd1023 : magnitude[k][9:0];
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

  // Output sums, zero outside out_valid so that the output stage can OR
  // the four engines together. Each is a three-input sum of the second tree
  // level, one LUT and one carry chain deep, which saves a register stage.
  // Only out_valid sees rst, which keeps the reset off some 150 flops. A
  // track cut by rst can therefore leave its sums on the ports for one
  // cycle with out_valid low.
  logic               out_load;
  logic signed [27:0] out_next [2];

  assign out_load = phase_hot[5] && track_valid[2];

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      out_load_replica[p] <= phase_hot_next[5] && track_valid[2];

  always_comb
    for (int g = 0; g < 2; g++)
      out_next[g] = 28'(level2[g][0]) + 28'(level2[g][1]) + output_tail[g];

  always_ff @(posedge clk) begin
    out_valid <= out_load && !rst;
    if (out_load_replica[0]) begin
      out_sum0 <= out_next[0];
      out_sum1 <= out_next[1];
    end else begin
      out_sum0 <= '0;
      out_sum1 <= '0;
    end
    if (out_load_replica[1]) begin
      out_range <= track_range[2];
      out_side <= track_side[2];
    end else begin
      out_range <= '0;
      out_side <= '0;
    end
  end

endmodule
