// Track preprocessor for one track slot
//
// A track record arrives once a window at step 0, where step counts grid
// cycles from the slot's own record phase. The nine superlayers then go
// through two token pipelines two cycles apart: the front one forms the
// crossing, the window centre and the hit-memory query, and the back one
// scales the answer into two network inputs and feeds the engine. The
// single multiplier alternates between the two, taking omega * K[s] on
// odd steps and t * S[s] on even steps, so a track never waits for it.
module zt_preprocessor
  import zt_pkg::*;
  import zt_track_pkg::*;
#(
  parameter int SLOT           = 0,
  parameter int FIRST_PHASE    = 9,
  parameter int HITMEM_LATENCY = 8,
  parameter int START_COPIES   = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [4:0]           grid_phase,
  input  logic [1:0]           quadrant,

  input  logic                 param_valid,
  input  logic [1:0]           param_target,
  input  logic [8:0]           param_addr,
  input  logic [35:0]          param_data,

  input  logic                 track_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  track_record_t        track,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 event_valid,
  input  logic [20:0]          event_time,
  input  logic                 weights_ok,
  input  logic                 frame_valid,
  input  logic [15:0]          frame_window,
  input  logic [8:0]           frame_flags,

  output logic                 query_valid,
  output logic [3:0]           query_sl,
  output logic [8:0]           query_centre,
  output logic [20:0]          query_time,

  input  logic [8:0]           answer_valid,
  input  logic [8:0]           answer_found,
  input  logic [8:0][7:0]      answer_time,
  input  logic [8:0][3:0]      answer_pos,
  input  logic [8:0]           link_clean,

  output logic [START_COPIES-1:0] eng_start,
  output logic                 eng_valid,
  output word18_t              eng_x,
  output logic [4:0]           eng_set,
  output track_side_t          eng_side,
  output logic [8:0]           late_hit_mask,
  output logic                 late_unclean,

  output logic                 answer_missing
);

  localparam int L           = HITMEM_LATENCY;
  localparam int WAIT        = 2 * SLOT;
  localparam int CLEAN_STEP  = 8 + WAIT;
  localparam int ANSWER_STEP = 8 + WAIT + L;
  localparam int BACK_STEP   = 14 + L + (L % 2);
  localparam bit BYPASS      = ANSWER_STEP == BACK_STEP;

  // The back registers are copied from the front ones, which bounds L
  if (L < 2 || L > 10) begin : g_bad_latency
    $fatal(1, "zt_preprocessor: HITMEM_LATENCY %0d outside 2..10", L);
  end

  function automatic int wrap(input int value);
    return ((value % WINDOW_CYCLES) + WINDOW_CYCLES) % WINDOW_CYCLES;
  endfunction

  // Step decodes are registered from the grid phase one cycle ahead, so
  // that each is a single table lookup between two flops. The tables are
  // indexed by the current phase and hold the decode of the next step.
  function automatic int next_step(input int phase);
    return wrap(phase + 1 - FIRST_PHASE - 4 * SLOT);
  endfunction

  // Nine events two cycles apart from step `start`, and the superlayer of
  // each, which is the offset halved in every step
  typedef logic [5*WINDOW_CYCLES-1:0] burst_table_t;

  function automatic burst_table_t burst_table(input int start);
    int offset;
    for (int p = 0; p < WINDOW_CYCLES; p++) begin
      offset = wrap(next_step(p) - start);
      burst_table[5 * p +: 5] = {offset % 2 == 0 && offset <= 16, 4'(offset / 2)};
    end
  endfunction

  // One-hot superlayer of a burst table in the steps that `go` marks
  typedef logic [NUM_SL*WINDOW_CYCLES-1:0] pick_table_t;

  function automatic pick_table_t pick_table(input burst_table_t burst, input logic [WINDOW_CYCLES-1:0] go);
    for (int p = 0; p < WINDOW_CYCLES; p++)
      for (int i = 0; i < NUM_SL; i++)
        pick_table[NUM_SL * p + i] = go[p] && burst[5 * p +: 4] == 4'(i);
  endfunction

  function automatic logic [WINDOW_CYCLES-1:0] go_bits(input burst_table_t burst, input bit value);
    for (int p = 0; p < WINDOW_CYCLES; p++)
      go_bits[p] = burst[5 * p + 4] == value;
  endfunction

  function automatic logic [WINDOW_CYCLES-1:0] step_table(input int at);
    for (int p = 0; p < WINDOW_CYCLES; p++)
      step_table[p] = next_step(p) == wrap(at);
  endfunction

  // Per-superlayer constants as lookups, so that no variable multiply or
  // divide reaches synthesis
  function automatic logic [9:0] count_of(input logic [3:0] sl);
    count_of = '0;
    for (int i = 0; i < NUM_SL; i++)
      if (sl == 4'(i))
        count_of = 10'(seg_count(i));
  endfunction

  function automatic logic [3:0] ratio(input logic [3:0] sl);
    ratio = '0;
    for (int i = 0; i < NUM_SL; i++)
      if (sl == 4'(i))
        ratio = 4'(seg_count(i) / 32);
  endfunction

  localparam burst_table_t FRONT_TABLE  = burst_table(1);
  localparam burst_table_t CROSS_TABLE  = burst_table(0);
  localparam burst_table_t BACK_TABLE   = burst_table(BACK_STEP);
  localparam burst_table_t SCALE_TABLE  = burst_table(BACK_STEP - 2);
  localparam burst_table_t CLEAN_TABLE  = burst_table(CLEAN_STEP);
  localparam burst_table_t ANSWER_TABLE = burst_table(ANSWER_STEP);
  localparam pick_table_t  ANSWER_PICK  = pick_table(ANSWER_TABLE, go_bits(ANSWER_TABLE, 1'b1));
  localparam pick_table_t  TIME_PICK    = pick_table(BACK_TABLE, go_bits(FRONT_TABLE, 1'b0));

  localparam logic [WINDOW_CYCLES-1:0] AT_QUERY_TIME = step_table(6);
  localparam logic [WINDOW_CYCLES-1:0] AT_UNCLEAN    = step_table(31);
  localparam logic [WINDOW_CYCLES-1:0] AT_SET        = step_table(BACK_STEP - 3);
  localparam logic [WINDOW_CYCLES-1:0] AT_BACK       = step_table(BACK_STEP - 2);
  localparam logic [WINDOW_CYCLES-1:0] AT_SIDE       = step_table(BACK_STEP + 2);
  localparam logic [WINDOW_CYCLES-1:0] AT_LATE       = step_table(BACK_STEP + 19);

  // Step decodes
  logic       front_go, back_go, clean_go, answer_go;
  logic [3:0] front_sl, cross_sl, back_sl, scale_sl, clean_sl, answer_sl;
  logic       at_query_time, at_unclean, at_set, at_back, at_side, at_late;
  logic [NUM_SL-1:0] answer_pick, time_pick;

  always_ff @(posedge clk) begin
    {front_go, front_sl}   <= FRONT_TABLE[5 * grid_phase +: 5];
    cross_sl               <= CROSS_TABLE[5 * grid_phase +: 4];
    {back_go, back_sl}     <= BACK_TABLE[5 * grid_phase +: 5];
    scale_sl               <= SCALE_TABLE[5 * grid_phase +: 4];
    {clean_go, clean_sl}   <= CLEAN_TABLE[5 * grid_phase +: 5];
    {answer_go, answer_sl} <= ANSWER_TABLE[5 * grid_phase +: 5];
    answer_pick            <= ANSWER_PICK[NUM_SL * grid_phase +: NUM_SL];
    time_pick              <= TIME_PICK[NUM_SL * grid_phase +: NUM_SL];
    at_query_time          <= AT_QUERY_TIME[grid_phase];
    at_unclean             <= AT_UNCLEAN[grid_phase];
    at_set                 <= AT_SET[grid_phase];
    at_back                <= AT_BACK[grid_phase];
    at_side                <= AT_SIDE[grid_phase];
    at_late                <= AT_LATE[grid_phase];
  end

  // Active bank. A read can meet a write only during a copy, while every
  // track is flagged, so the memories go without the collision bypass that
  // synthesis would put behind the slow EBR output.
  logic [4:0]  sector_table [64];
  logic [17*NUM_SL-1:0] crossing;
  (* no_rw_check *) logic [8:0]  window_mem [512];
  (* no_rw_check *) logic [16:0] scale_mem [512];
  (* no_rw_check *) logic [35:0] default_mem [512];
  logic [8:0]  scale_addr;
  logic [16:0] scale_word, scale_q;
  logic [8:0]  window_addr, default_addr;
  logic [8:0]  window_word;
  logic [35:0] default_word;

  always_ff @(posedge clk) begin
    if (param_valid && param_target == PARAM_TABLE)
      sector_table[param_addr[5:0]] <= param_data[4:0];
    if (param_valid && param_target == PARAM_WINDOW) begin
      window_mem[param_addr] <= param_data[25:17];
      scale_mem[param_addr]  <= param_data[16:0];
    end
    if (param_valid && param_target == PARAM_DEFAULT)
      default_mem[param_addr] <= param_data;
    window_word  <= window_mem[window_addr];
    scale_word   <= scale_mem[scale_addr];
    scale_q      <= scale_word;
    default_word <= default_mem[default_addr];
  end

  // K[s] in flip-flops, because a LUT RAM read is too slow in front of
  // the multiplier. A K word has an address below 9, so only the low four
  // bits take part in the write enable.
  for (genvar i = 0; i < NUM_SL; i++) begin : g_crossing
    always_ff @(posedge clk)
      if (param_valid && param_target == PARAM_CROSS && param_addr[3:0] == 4'(i))
        crossing[17 * i +: 17] <= param_data[16:0];
  end

  // Sector lookup
  logic [4:0] table_sector;
  logic       in_quadrant;
  assign in_quadrant  = track.phi[12:11] == quadrant;
  assign table_sector = sector_table[{track.phi[10:9], track.omega[12:9]}];

  // Front track registers
  logic               f_present, f_used, f_event_valid, f_weights_ok;
  logic [4:0]         f_sector;
  logic [3:0]         f_id;
  logic signed [12:0] f_omega;
  logic [12:0]        f_phi;
  logic [20:0]        f_event_time;
  logic [15:0]        f_window;
  logic [8:0]         f_frame_flags;

  always_ff @(posedge clk) begin
    if (track_valid) begin
      f_present     <= track.present;
      f_omega       <= track.omega;
      f_phi         <= track.phi;
      f_id          <= track.id;
      f_event_valid <= event_valid;
      f_event_time  <= event_time;
      f_weights_ok  <= weights_ok;
      f_sector      <= in_quadrant ? table_sector : 5'd31;
      f_used        <= in_quadrant && table_sector < 5'(NUM_SETS);
    end
    if (frame_valid) begin
      f_window      <= frame_window;
      f_frame_flags <= frame_flags;
    end
    if (rst)
      f_present <= 1'b0;
  end

  logic [4:0] f_set;
  logic       f_live;
  assign f_set  = f_present && f_used ? f_sector : 5'd0;
  assign f_live = f_present && f_used && f_event_valid;

  // Drift scales are read two cycles ahead and registered, because the
  // EBR output is too slow to feed the multiplier directly.
  assign scale_addr = {eng_set, scale_sl};

  logic                f1_valid, f2_valid, f3_valid, f4_valid, f5_valid;
  logic                f1_live, f2_live, f3_live, f4_live, f5_live;
  logic [3:0]          f1_sl, f2_sl, f3_sl, f4_sl, f5_sl;
  logic signed [17:0]  mul_a, mul_b;
  logic signed [35:0]  mul_p;
  logic [16:0]         c_phi;
  logic signed [11:0]  v_sum;
  logic [8:0]          centre, centre_query;

  // K[s] is picked a cycle ahead, off the path into the multiplier
  logic [16:0] crossing_pick;
  always_ff @(posedge clk) begin
    crossing_pick <= '0;
    for (int i = 0; i < NUM_SL; i++)
      if (cross_sl == 4'(i))
        crossing_pick <= crossing[17 * i +: 17];
  end

  // Multiplier and its operand select
  logic [7:0]  b_time_pick;
  logic [7:0]  ans_time [NUM_SL];
  logic        ans_found [NUM_SL];
  logic [3:0]  ans_pos [NUM_SL];
  logic        b_found_pick;
  logic [3:0]  b_pos_pick;
  logic [L:0]  expect_answer;

  // The latest slot takes its answers straight off the bus, one cycle
  // earlier than the answer registers could give them. The time goes
  // through a one-hot AND-OR instead of a select on back_sl, because it
  // comes from hit memories all over the die. It is zero while front_go
  // and outside the nine superlayers.
  always_comb begin
    if (BYPASS) begin
      b_time_pick = '0;
      for (int i = 0; i < NUM_SL; i++)
        b_time_pick = b_time_pick | (time_pick[i] ? answer_time[i] : 8'd0);
      b_found_pick = expect_answer[L] && answer_valid[back_sl] && answer_found[back_sl];
      b_pos_pick   = answer_pos[back_sl];
    end else begin
      b_time_pick  = front_go ? 8'd0 : ans_time[back_sl];
      b_found_pick = ans_found[back_sl];
      b_pos_pick   = ans_pos[back_sl];
    end
  end

  // The answer time is ORed in rather than selected, which saves a level
  // on the path from the answer bus
  always_comb begin
    if (front_go) begin
      mul_a = 18'(f_omega);
      mul_b = {1'b0, crossing_pick};
    end else begin
      mul_a = '0;
      mul_b = {1'b0, scale_q};
    end
    mul_a[7:0] = mul_a[7:0] | b_time_pick;
  end

  // The operand and product registers are those of the MULT18X18D, because
  // Yosys leaves them in the fabric and the route to the block then limits
  // the clock.
  zt_mult18 #(.PIPELINE(1'b0)) multiplier (
    .clk   (clk),
    .a     (mul_a),
    .b     (mul_b),
    .clear (1'b0),
    .p     (mul_p)
  );

  assign window_addr = {f_set, f1_sl};

  logic signed [18:0] crossing_pos;
  logic signed [10:0] crossing_seg;
  logic [8:0]         window_offset;
  logic [9:0]         count;
  assign crossing_pos = signed'({2'b00, c_phi}) - 19'(mul_p >>> 14);

  // phi * M[s] by shift and add over two cycles, to keep the multiplier free
  logic [3:0]  phi_ratio;
  logic [16:0] phi_low, phi_high;
  assign phi_ratio = ratio(front_sl);

  always_ff @(posedge clk) begin
    phi_low  <= (phi_ratio[0] ? 17'(f_phi) : 17'd0) + (phi_ratio[1] ? 17'(f_phi) << 1 : 17'd0);
    phi_high <= (phi_ratio[2] ? 17'(f_phi) << 2 : 17'd0) + (phi_ratio[3] ? 17'(f_phi) << 3 : 17'd0);
  end

  always_ff @(posedge clk) begin
    f1_valid <= front_go && !rst;
    f1_live  <= f_live;
    f1_sl    <= front_sl;
    f2_valid <= f1_valid && !rst;
    f2_live  <= f1_live;
    f2_sl    <= f1_sl;
    f3_valid <= f2_valid && !rst;
    f3_live  <= f2_live;
    f3_sl    <= f2_sl;
    f4_valid <= f3_valid && !rst;
    f4_live  <= f3_live;
    f4_sl    <= f3_sl;

    f5_valid <= f4_valid && !rst;
    f5_live  <= f4_live;
    f5_sl    <= f4_sl;

    count         <= count_of(f3_sl);
    c_phi         <= phi_low + phi_high;
    crossing_seg  <= 11'(crossing_pos >>> 8);
    window_offset <= window_word;
    v_sum         <= 12'(crossing_seg) + 12'(window_offset);

    if (v_sum < 0)
      centre <= 9'(v_sum + 12'(count));
    else if (v_sum < 12'(count))
      centre <= 9'(v_sum);
    else if (v_sum < 12'({count, 1'b0}))
      centre <= 9'(v_sum - 12'(count));
    else
      centre <= 9'(v_sum - 12'({count, 1'b0}));

    // The hit memory turns the centre into its card-local address itself
    centre_query <= centre;
  end

  // Query slot wait
  logic [20:0] q_time_hold;
  always_ff @(posedge clk)
    if (at_query_time)
      q_time_hold <= f_event_time;

  logic       f6_valid;
  logic [3:0] f6_sl;

  always_ff @(posedge clk) begin
    f6_valid <= f5_valid && f5_live && !rst;
    f6_sl    <= f5_sl;
  end

  if (WAIT == 0) begin : g_no_wait
    assign query_valid  = f6_valid && !rst;
    assign query_sl     = f6_sl;
    assign query_centre = centre_query;
  end else begin : g_wait
    logic       wait_valid [WAIT];
    logic [3:0] wait_sl [WAIT];
    logic [8:0] wait_centre [WAIT];

    always_ff @(posedge clk) begin
      wait_valid[0]  <= f6_valid && !rst;
      wait_sl[0]     <= f6_sl;
      wait_centre[0] <= centre_query;
      for (int j = 1; j < WAIT; j++) begin
        wait_valid[j]  <= wait_valid[j-1] && !rst;
        wait_sl[j]     <= wait_sl[j-1];
        wait_centre[j] <= wait_centre[j-1];
      end
    end

    assign query_valid  = wait_valid[WAIT-1] && !rst;
    assign query_sl     = wait_sl[WAIT-1];
    assign query_centre = wait_centre[WAIT-1];
  end

  assign query_time = q_time_hold;

  // Link clean at the query, answer L cycles after
  logic unclean_acc, unclean_track;

  always_ff @(posedge clk) begin
    expect_answer <= {expect_answer[L-1:0], query_valid};
    if (clean_go)
      unclean_acc <= !link_clean[clean_sl] || (clean_sl != 4'd0 && unclean_acc);
    if (at_unclean)
      unclean_track <= unclean_acc;
    if (rst)
      expect_answer <= '0;
  end

  // answer_missing takes answer_valid through a one-hot AND-OR rather than
  // a select on answer_sl, because the bus comes from all over the die
  always_ff @(posedge clk) begin
    if (answer_go) begin
      ans_found[answer_sl] <= expect_answer[L] && answer_valid[answer_sl] && answer_found[answer_sl];
      ans_time[answer_sl]  <= answer_time[answer_sl];
      ans_pos[answer_sl]   <= answer_pos[answer_sl];
    end
    answer_missing <= expect_answer[L] && |(answer_pick & ~answer_valid) && !rst;
  end

  // Back track registers
  logic        b_present;
  logic [4:0]  b_sector;
  logic [3:0]  b_id;
  logic [15:0] b_window;
  logic [8:0]  b_flags;

  always_ff @(posedge clk) begin
    if (at_back) begin
      b_present <= f_present;
      b_sector  <= f_sector;
      b_id      <= f_id;
      b_window  <= f_window;
      b_flags   <= f_frame_flags;
      b_flags[FLAG_WEIGHTS]   <= !f_weights_ok;
      b_flags[FLAG_QUADRANT]  <= !f_used;
      b_flags[FLAG_EVENTTIME] <= !f_event_valid;
    end
    if (at_set)
      eng_set <= f_set;
    if (rst)
      b_present <= 1'b0;
  end

  // Back pipeline: input scaling and engine feed
  logic       b1_valid, b2_valid, b3_valid;
  logic [3:0] b1_sl, b2_sl;
  logic       b1_found, b2_found;
  logic [3:0] b1_pos, b2_pos;
  logic [8:0] hit_mask;
  word18_t    pos_hold;

  // Identical start flops, one for each group of engine loads. Each copy
  // is a register of its own, because Yosys merged the equal bits of one
  // kept register into a single flop.
  logic start_next;

  for (genvar n = 0; n < START_COPIES; n++) begin : gen_start
    logic start_replica;

    always_ff @(posedge clk)
      start_replica <= start_next;

    assign eng_start[n] = start_replica;
  end

  // The EBR output is slow, so the default word is read a cycle early and
  // registered before the input select.
  logic [35:0] default_q;
  assign default_addr = {eng_set, back_sl};
  always_ff @(posedge clk)
    default_q <= default_word;

  // The clamp and the offset of 65536 act on the top bits only, so they
  // need no carry chain after the multiplier.
  logic [18:0] drift_scaled;
  logic        drift_over;
  word18_t     drift_in, pos_in;
  assign drift_scaled = mul_p[24:6];
  assign drift_over   = drift_scaled[18] || (drift_scaled[17] && |drift_scaled[16:0]);

  always_comb begin
    drift_in = drift_over ? 18'sd65536 : {2'(drift_scaled[17:16] - 2'd1), drift_scaled[15:0]};
    pos_in = 18'(signed'({1'b0, b2_pos}) - 5'sd8) <<< 13;
    if (!b2_found) begin
      drift_in = default_q[35:18];
      pos_in   = default_q[17:0];
    end
  end

  assign start_next = b2_valid && b2_sl == 4'd0 && !rst;

  always_ff @(posedge clk) begin
    b1_valid <= back_go && !rst;
    b1_sl    <= back_sl;
    b1_found <= b_found_pick;
    b1_pos   <= b_pos_pick;
    b2_valid <= b1_valid && !rst;
    b2_sl    <= b1_sl;
    b2_found <= b1_found;
    b2_pos   <= b1_pos;
    b3_valid <= b2_valid && !rst;

    if (b2_valid) begin
      eng_x    <= drift_in;
      pos_hold <= pos_in;
      hit_mask[b2_sl] <= b2_found;
    end else begin
      eng_x    <= pos_hold;
    end

    eng_valid <= (b2_valid || b3_valid) && !rst;

    // The engine samples the side information with start, before the last
    // answers and clean samples of the track exist. Hit mask and the unclean
    // flag therefore go to the formatter on their own, from x[17] on.
    if (at_side) begin
      eng_side.present  <= b_present;
      eng_side.sector   <= b_present ? b_sector : 5'd0;
      eng_side.id       <= b_id;
      eng_side.hit_mask <= '0;
      eng_side.window   <= b_window;
      eng_side.flags    <= b_flags;
    end
    if (at_late) begin
      late_hit_mask <= hit_mask;
      late_unclean  <= unclean_track;
    end
    if (rst) begin
      late_hit_mask    <= '0;
      late_unclean     <= 1'b0;
      eng_side.present <= 1'b0;
      eng_valid        <= 1'b0;
    end
  end

endmodule
