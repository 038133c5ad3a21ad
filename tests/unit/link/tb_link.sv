// Link receive testbench: bit-level lanes into one superlayer receiver, the 2D receiver, the timing receiver and the grid
`timescale 1ps/1ps

module tb_link;

  import zt_link_pkg::*;

  // Time base
  localparam int  BIT_PS      = 2083;
  localparam int  CYCLE_PS    = 4 * BIT_PS;
  localparam int  TAP_PS      = 25;
  localparam int  LEAD_PS     = 64 * TAP_PS;
  localparam int  SL          = 3;
  localparam int  SL_N        = 224;
  localparam int  QUADRANT    = 1;
  localparam int  LANES       = 7;
  localparam int  MAX_SL      = 1200;
  localparam int  MAX_WIN     = 3000;
  localparam int  CENTRE      = 22;
  localparam int  TRK_DELAY   = 16;
  localparam int  TRK_SLOT    = 9;
  localparam int  TIM_DELAY   = 37;

  string test;
  typedef enum int {LOCK, CRC, DRIFT, DRIFT_SLOW, DRIFT_RANGE, WRAP, LANE_LOST, LINK_DOWN, LATE, UNCLEAN,
                    GRID, SKEW, FAST, UNKNOWN} scenario_e;
  scenario_e scenario;
  int    seed;
  int    edge_ps = 150;
  int    errors = 0;
  int    run_cycles;

  logic clk = 1'b0;
  always #(CYCLE_PS / 2) clk = !clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Frame content
  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned x;
    x = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [31:0] sl_slot(input int f, input int i);
    int unsigned r;
    logic [1:0] kind;
    logic [8:0] segment;
    r = mix(f, i);
    kind = r[3:0] < 4'd10 ? 2'b01 : r[3:0] == 4'd15 ? 2'b10 : 2'b00;
    segment = 9'((r >> 8) % SL_N);
    if (kind == 2'b01)
      return {kind, segment, 13'(f), 8'(i)};
    return {kind, 30'd0};
  endfunction

  function automatic bit sl_kept(input logic [31:0] slot);
    int relative;
    relative = (int'(slot[29:21]) - (QUADRANT * SL_N / 4 - SL_N / 8) + SL_N) % SL_N;
    return slot[31:30] == 2'b01 && relative < SL_N / 2;
  endfunction

  logic [31:0] sl_words  [0:MAX_SL*15-1];
  logic [63:0] trk_words [0:MAX_WIN*6-1];
  logic [95:0] tim_frame [0:MAX_WIN-1];
  bit          sl_bad    [0:MAX_SL-1];
  bit          trk_bad   [0:MAX_WIN-1];
  bit          tim_bad   [0:MAX_WIN-1];
  int          sl_kept_count [0:MAX_SL-1];

  task automatic build_frames();
    logic [31:0] c32;
    logic [15:0] c16;
    logic [7:0]  c8;
    logic [63:0] w;
    for (int f = 0; f < MAX_SL; f++) begin
      c32 = 32'hFFFFFFFF;
      sl_kept_count[f] = 0;
      for (int i = 0; i < 15; i++) begin
        if (i == 0)
          w[31:0] = {zt_pkg::SYNC, 4'(SL), zt_pkg::SYNC, 4'(f)};
        else if (i < 14)
          w[31:0] = sl_slot(f, i);
        else
          w[31:0] = c32;
        if (i >= 1 && i < 14 && sl_kept(w[31:0]))
          sl_kept_count[f]++;
        if (i < 14)
          for (int b = 0; b < 4; b++)
            c32 = crc32_step(c32, w[31-8*b -: 8]);
        sl_words[f*15+i] = w[31:0];
      end
      if (sl_bad[f])
        sl_words[f*15+6] = sl_words[f*15+6] ^ 32'h0000_0100;
    end
    for (int f = 0; f < MAX_WIN; f++) begin
      c16 = 16'hFFFF;
      for (int i = 0; i < 6; i++) begin
        int unsigned r;
        r = mix(f + 5000, i);
        case (i)
          0: w = {zt_pkg::SYNC, 4'(f >> 12), zt_pkg::SYNC, 4'(f >> 8),
                  zt_pkg::SYNC, 4'(f >> 4), zt_pkg::SYNC, 4'(f)};
          1: w = {1'b1, 21'(r), 42'd0};
          default: w = {r[0], 13'(r >> 1), 13'(r >> 14), 4'(r >> 27), 17'd0, 16'd0};
        endcase
        if (i == 5)
          w[15:0] = 16'd0;
        for (int b = 0; b < 4; b++)
          if (i < 5 || b < 3)
            c16 = crc16_step(c16, w[63-16*b -: 16]);
        if (i == 5)
          w[15:0] = c16;
        trk_words[f*6+i] = w;
      end
      if (trk_bad[f])
        trk_words[f*6+3] = trk_words[f*6+3] ^ 64'h1;
      tim_frame[f] = {zt_pkg::SYNC, 6'b000001, 16'(f), 16'(f > 3 ? f - 3 : 0), 38'd0, 8'd0};
      tim_frame[f][83] = mix(f, 77) % 8 == 0;
      c8 = 8'h00;
      for (int b = 0; b < 22; b++)
        c8 = crc8_step(c8, tim_frame[f][95-4*b -: 4]);
      tim_frame[f][7:0] = c8;
      if (tim_bad[f])
        tim_frame[f][70] = !tim_frame[f][70];
    end
  endtask

  // Lanes: 0-1 superlayer, 2-5 2D lanes 0-3, 6 timing
  // Phases in units of 0.01 ps. A lane moves by drift every cycle, and by a
  // triangle wander of wander_step a cycle between plus and minus
  // wander_amplitude.
  longint phase  [LANES];
  longint drift  [LANES];
  longint wander [LANES];
  longint wander_step [LANES];
  longint wander_amplitude = 100 * BIT_PS / 2;
  bit     wander_up [LANES];
  bit     dead   [LANES];
  int     tap    [LANES];
  int     tap_before [LANES];
  logic   move_q [LANES];

  function automatic bit lane_bit(input int lane, input longint k);
    longint f, b;
    if (k < 0 || dead[lane])
      return 1'($urandom);
    if (lane < 2) begin
      f = k / 240;
      b = k % 240;
      return sl_words[f*15 + b/16][31 - 16*lane - b%16];
    end else if (lane < 6) begin
      f = k / 96;
      b = k % 96;
      return trk_words[f*6 + b/16][63 - 16*(lane-2) - b%16];
    end
    f = k / 96;
    b = k % 96;
    return tim_frame[f][95 - b];
  endfunction

  function automatic logic [3:0] sample(input int lane, input int c);
    logic [3:0] n;
    longint s, t, k, offset;
    for (int i = 0; i < 4; i++) begin
      s = longint'(4 * c + i) * BIT_PS + LEAD_PS - (i * BIT_PS <= tap[lane] * TAP_PS ? tap_before[lane] : tap[lane]) * TAP_PS;
      t = s - (phase[lane] + wander[lane]) / 100;
      k = t >= 0 ? t / BIT_PS : (t - BIT_PS + 1) / BIT_PS;
      offset = t - k * BIT_PS;
      if (offset < edge_ps || offset >= BIT_PS - edge_ps)
        n[3-i] = 1'($urandom);
      else
        n[3-i] = lane_bit(lane, k);
    end
    return n;
  endfunction

  // Device under test
  logic        rst = 1'b1;
  logic        datapath_reset = 1'b0;
  logic        clearing = 1'b0;
  logic        ref_tick;
  logic [27:0] nibbles;
  logic [6:0]  loadn, move, direction, cflag;
  logic [7:0]  unclean_load = 8'd48;
  logic [6:0]  centre = 7'(CENTRE);
  logic [5:0]  trk_delay = 6'(TRK_DELAY);
  logic [5:0]  trk_slot = 6'(TRK_SLOT);
  logic [5:0]  tim_delay = 6'(TIM_DELAY);
  logic [5:0]  tim_slot = 6'(TIM_DELAY);

  logic [4:0]  grid_phase;
  logic [15:0] grid_window;
  logic        grid_set, grid_numbered;

  logic        hit_valid;
  logic [8:0]  hit_segment;
  logic [12:0] hit_window;
  logic [7:0]  hit_drift;
  logic        sl_locked, sl_clean, sl_skew;
  logic [7:0]  unclean_count;
  logic [11:0] sl_crc_errors;
  logic [9:0]  sl_format_errors, sl_dropped;
  logic [7:0]  sl_losses;

  zt_sl_rx #(.SUPERLAYER(SL)) sl (
    .clk (clk), .rst (rst), .datapath_reset (datapath_reset), .clearing (clearing),
    .quadrant (2'(QUADRANT)), .grid_phase (grid_phase), .unclean_load (unclean_load),
    .rescan (1'b0), .nibble (nibbles[7:0]),
    .delay_loadn (loadn[1:0]), .delay_move (move[1:0]), .delay_direction (direction[1:0]),
    .delay_cflag (cflag[1:0]),
    .hit_valid (hit_valid), .hit_segment (hit_segment), .hit_window (hit_window),
    .hit_drift (hit_drift),
    .link_locked (sl_locked), .link_clean (sl_clean), .skew_error (sl_skew),
    .unclean_count (unclean_count), .crc_errors (sl_crc_errors),
    .format_errors (sl_format_errors), .dropped_hits (sl_dropped),
    .lane_locked (), .lane_slip (), .lane_tap (), .lane_eye (), .link_losses (sl_losses)
  );

  logic        tim_header, tim_verdict, tim_good;
  logic [1:0]  tim_slip;
  logic        tim_present, tim_ok, tim_accept, tim_counter_reset;
  logic        tim_run_start, tim_run_stop, tim_run_active, tim_dp_reset;
  logic [15:0] tim_window, tim_accept_window;
  logic        tim_locked;
  logic [7:0]  tim_losses;
  logic [15:0] tim_crc_errors, tim_late, tim_missing;
  logic [5:0]  tim_age;

  zt_timing_rx tim (
    .clk (clk), .rst (rst), .rescan (1'b0), .nibble (nibbles[27:24]),
    .delay_loadn (loadn[6]), .delay_move (move[6]), .delay_direction (direction[6]),
    .delay_cflag (cflag[6]),
    .grid_phase (grid_phase), .buffer_delay (tim_delay), .slot_age (tim_slot), .slot_margin (3'd2),
    .header (tim_header), .header_slip (tim_slip), .verdict (tim_verdict),
    .verdict_good (tim_good),
    .tim_present (tim_present), .tim_ok (tim_ok), .tim_window (tim_window),
    .tim_accept (tim_accept), .tim_accept_window (tim_accept_window),
    .tim_counter_reset (tim_counter_reset), .tim_run_start (tim_run_start),
    .tim_run_stop (tim_run_stop), .tim_run_active (tim_run_active),
    .tim_datapath_reset (tim_dp_reset),
    .link_locked (tim_locked), .crc_errors (tim_crc_errors), .late_frames (tim_late),
    .missing_frames (tim_missing), .arrival_age (tim_age),
    .lane_slip (), .lane_tap (), .lane_eye (), .link_losses (tim_losses)
  );

  logic        trk_word_valid, trk_check_valid, trk_present, trk_crc_ok;
  logic        trk_in_slot, trk_timing_valid, trk_timing_ok;
  logic [2:0]  trk_word_index;
  logic [63:0] trk_word;
  logic [15:0] trk_window;
  logic        trk_locked, trk_skew;
  logic [15:0] trk_crc_errors, trk_late, trk_missing, trk_mismatches;
  logic [5:0]  trk_age;
  logic [7:0]  trk_losses;

  zt_trk_rx trk (
    .clk (clk), .rst (rst), .rescan (1'b0), .nibble (nibbles[23:8]),
    .delay_loadn (loadn[5:2]), .delay_move (move[5:2]), .delay_direction (direction[5:2]),
    .delay_cflag (cflag[5:2]),
    .grid_phase (grid_phase), .buffer_delay (trk_delay), .slot_age (trk_slot), .slot_margin (3'd2),
    .timing_locked (tim_locked), .timing_ok (tim_ok), .timing_window (tim_window),
    .trk_word_valid (trk_word_valid), .trk_word_index (trk_word_index), .trk_word (trk_word),
    .trk_check_valid (trk_check_valid), .trk_present (trk_present), .trk_crc_ok (trk_crc_ok),
    .trk_in_slot (trk_in_slot), .trk_window (trk_window), .trk_timing_valid (trk_timing_valid),
    .trk_timing_ok (trk_timing_ok),
    .link_locked (trk_locked), .skew_error (trk_skew), .crc_errors (trk_crc_errors),
    .late_frames (trk_late), .missing_frames (trk_missing),
    .timing_mismatches (trk_mismatches), .arrival_age (trk_age),
    .lane_locked (), .lane_slip (), .lane_tap (), .lane_eye (), .link_losses (trk_losses)
  );

  logic [6:0]  margin;
  logic        phase_mismatch;
  logic [15:0] phase_errors, window_errors;
  logic [7:0]  ref_errors;

  zt_grid grid (
    .clk (clk), .rst (rst), .ref_tick (ref_tick), .centre (centre),
    .tim_header (tim_header), .tim_slip (tim_slip), .tim_locked (tim_locked),
    .tim_verdict (tim_verdict), .tim_good (tim_good), .tim_present (tim_present),
    .tim_window (tim_window), .tim_counter_reset (tim_counter_reset),
    .grid_phase (grid_phase), .grid_window (grid_window), .grid_set (grid_set),
    .grid_numbered (grid_numbered), .margin (margin), .phase_mismatch (phase_mismatch),
    .phase_errors (phase_errors), .window_errors (window_errors), .ref_errors (ref_errors)
  );

  // Lane drivers and DELAYF models
  assign ref_tick = cycle % 2 == 0;

  // A tap change applies from the cycle in which MOVE rose, and the bits of
  // a cycle reach the lane in the next one, as with DELAYF and IDDRX2F on
  // the card. Bits that entered the delay line before the change keep the
  // old delay, so the first bit of that cycle, and as many more as the
  // delay is long, are still sampled at the old tap. The tap delays the
  // sample, as a delay line does, after a fixed lead of 64 taps.
  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      tap_before[l] = tap[l];
      if (!loadn[l])
        tap[l] = 0;
      else if (move[l] && !move_q[l]) begin
        if (!direction[l] && tap[l] < 127)
          tap[l]++;
        else if (direction[l] && tap[l] > 0)
          tap[l]--;
      end
      move_q[l] = move[l];
      cflag[l] <= tap[l] == 127;
      nibbles[4*l +: 4] <= sample(l, cycle);
      phase[l] = phase[l] + drift[l];
      if (wander_step[l] != 0) begin
        wander[l] = wander[l] + (wander_up[l] ? wander_step[l] : -wander_step[l]);
        if (wander[l] >= wander_amplitude)
          wander_up[l] = 1'b0;
        else if (wander[l] <= -wander_amplitude)
          wander_up[l] = 1'b1;
      end
    end
  end

  // Hit port checker
  int  last_frame = -1;
  int  last_slot  = 0;
  int  frame_hits = 0;
  int  hits_seen  = 0;
  int  last_hit_cycle = -10;
  bit  dirty_since = 1'b1;
  int  reset_cycle = -1000;

  always @(posedge clk) begin
    if (!sl_clean)
      dirty_since = 1'b1;
    if (datapath_reset)
      reset_cycle = cycle;
    if (hit_valid) begin
      int f, i;
      logic [31:0] slot;
      hits_seen++;
      f = int'(hit_window);
      i = int'(hit_drift);
      if (cycle - last_hit_cycle < 4)
        fail("hits closer than 4 cycles");
      last_hit_cycle = cycle;
      if (datapath_reset)
        fail("hit presented during datapath reset");
      if (i < 1 || i > 13 || f >= MAX_SL)
        fail($sformatf("hit with impossible slot %0d/%0d", f, i));
      else begin
        slot = sl_words[f*15+i];
        if (sl_bad[f])
          fail($sformatf("hit from failed frame %0d", f));
        if (!sl_kept(slot) || slot[29:21] != hit_segment)
          fail($sformatf("hit %0d/%0d does not match the sent slot", f, i));
        if (f < last_frame || f == last_frame && i <= last_slot)
          fail($sformatf("hit %0d/%0d out of order", f, i));
        if (f != last_frame) begin
          if (last_frame >= 0 && f == last_frame + 1 && frame_hits != sl_kept_count[last_frame] && cycle - reset_cycle > 130)
            fail($sformatf("frame %0d gave %0d of %0d hits", last_frame, frame_hits, sl_kept_count[last_frame]));
          for (int g = last_frame + 1; g < f && last_frame >= 0; g++)
            if (sl_kept_count[g] != 0 && !sl_bad[g] && !dirty_since)
              fail($sformatf("frame %0d lost while the link stayed clean", g));
          frame_hits = 0;
          dirty_since = !sl_clean;
        end
        frame_hits++;
        last_frame = f;
        last_slot  = i;
      end
    end
  end

  // The grid may move once, when it is set after a link reset
  int  set_cycle = 0;
  bit  grid_steady;
  bit  grid_set_q = 1'b0;

  // 2D presentation checker
  int  shown_frame = -1;
  int  trk_good_windows = 0;
  int  latency = -1;
  int  latency_changes = 0;
  int  last_tag = -1;
  int  header_cycle = 0;
  bit  trk_word_ok = 1'b1;
  bit  header_ok = 1'b0;
  bit  strict = 1'b1;

  always @(posedge clk) begin
    if (grid_set && !grid_set_q)
      set_cycle = cycle;
    grid_set_q = grid_set;
    grid_steady = cycle - set_cycle > 26;
    if (trk_word_valid) begin
      if (grid_phase != 5'(4 * trk_word_index) && grid_steady)
        fail($sformatf("2D word %0d shown at phase %0d", trk_word_index, grid_phase));
      if (trk_word_index == 3'd0) begin
        shown_frame = int'({trk_word[51:48], trk_word[35:32], trk_word[19:16], trk_word[3:0]});
        trk_word_ok = trk_word == 64'd0 || shown_frame < MAX_WIN && trk_word == trk_words[shown_frame*6];
        header_ok = trk_word != 64'd0 && trk_word_ok;
        header_cycle = cycle;
      end else if (trk_word != 64'd0 && shown_frame >= 0 && shown_frame < MAX_WIN)
        trk_word_ok = trk_word_ok && trk_word == trk_words[shown_frame*6 + trk_word_index];
    end
    // The timing frame of a window is presented in the next one
    if (trk_timing_valid && last_tag >= 0) begin
      if (trk_timing_ok != (tim_locked && tim_ok && int'(tim_window) == last_tag))
        fail("timing comparison flag wrong");
      if (trk_timing_ok && tim_bad[last_tag])
        fail("timing frame with a CRC error was used");
    end
    if (trk_check_valid) begin
      if (grid_phase != 5'd20 && grid_steady)
        fail("2D verdict outside phase 20");
      if (trk_crc_ok) begin
        trk_good_windows++;
        // The latency counts from the grid, which is set once after the reset
        if (latency >= 0 && latency != header_cycle - 24 * shown_frame && grid_steady) begin
          latency_changes++;
          $display("cycle %0d: 2D frame %0d shown with latency %0d, was %0d", cycle, shown_frame,
                   header_cycle - 24 * shown_frame, latency);
        end
        if (grid_set && grid_steady)
          latency = header_cycle - 24 * shown_frame;
        if (!trk_word_ok || trk_bad[shown_frame] || int'(trk_window) != shown_frame)
          fail($sformatf("2D frame %0d passed with wrong content or tag %0d", shown_frame, trk_window));
      end else begin
        if (strict && header_ok && trk_present && shown_frame >= 0 && !trk_bad[shown_frame] && trk_locked && latency >= 0 && trk_in_slot)
          fail($sformatf("good 2D frame %0d failed", shown_frame));
        if (last_tag >= 0 && int'(trk_window) != (last_tag + 1) % 65536)
          fail("failed 2D frame not tagged with the previous number plus one");
      end
      last_tag = int'(trk_window);
    end
    if (rst)
      last_tag = -1;
  end

  // Grid alignment
  int alignment = -1;
  int alignment_changes = 0;

  always @(posedge clk) begin
    if (grid_set) begin
      int a;
      a = (cycle - int'(grid_phase) + 24000) % 24;
      if (alignment >= 0 && a != alignment)
        alignment_changes++;
      alignment = a;
    end
  end

  // Unclean counter held at its load value
  bit held_q = 1'b1;

  always @(posedge clk) begin
    if (!rst && held_q && unclean_count != unclean_load)
      fail($sformatf("unclean counter at %0d while held", unclean_count));
    held_q <= rst || !sl_locked || datapath_reset || clearing;
  end

  // Registered clean flag against the counter
  always @(posedge clk)
    if (!rst && sl_clean !== (unclean_count == 8'd0))
      fail($sformatf("link clean %b with unclean counter at %0d", sl_clean, unclean_count));

  // Countdown only after a good frame that follows the last hold, by one a window
  bit good_since_hold = 1'b0;
  bit rst_q = 1'b1;
  int clean_cycles = 0;
  int timing_ok_windows = 0;
  logic [7:0] count_q = '0;
  logic [4:0] phase_q = '0;

  always @(posedge clk) begin
    if (!rst && count_q != unclean_count) begin
      if (unclean_count > count_q && unclean_count != unclean_load)
        fail("unclean counter raised to a value other than its load");
      if (unclean_count < count_q && (count_q - unclean_count != 1 || phase_q != 5'd0))
        fail("unclean counter stepped by more than one or off phase 0");
      if (unclean_count < count_q && !good_since_hold)
        fail("unclean counter ran down before a good frame");
    end
    if (held_q || sl.verdict && !sl.good)
      good_since_hold = 1'b0;
    else if (sl.verdict && sl.good)
      good_since_hold = 1'b1;
    count_q = unclean_count;
    phase_q = grid_phase;
    if (sl_clean && !rst)
      clean_cycles++;
    if (trk_timing_valid && trk_timing_ok)
      timing_ok_windows++;
    if (rst_q && (hit_valid || trk_word_valid || trk_check_valid || tim_present))
      fail($sformatf("transfer during link reset: hit %0d word %0d check %0d timing %0d",
                     hit_valid, trk_word_valid, trk_check_valid, tim_present));
    rst_q = rst;
  end

  // Scenario helpers
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic set_phases(input int max_skew_bits);
    longint base;
    base = longint'($urandom % 4000) * 100;
    phase[0] = base + longint'($urandom % (max_skew_bits * BIT_PS + 1)) * 100;
    phase[1] = base + longint'($urandom % (max_skew_bits * BIT_PS + 1)) * 100;
    base = 6 * CYCLE_PS * 100 + longint'($urandom % 4000) * 100;
    for (int l = 2; l < 6; l++)
      phase[l] = base + longint'($urandom % (max_skew_bits * BIT_PS + 1)) * 100;
    phase[6] = 100 * (2 * BIT_PS + 400);
  endtask

  task automatic report();
    $display("%s: sl locked %0d clean %0d crc %0d format %0d dropped %0d hits %0d losses %0h",
             test, sl_locked, sl_clean, sl_crc_errors, sl_format_errors, sl_dropped, hits_seen, sl_losses);
    $display("%s: trk locked %0d crc %0d late %0d missing %0d mismatch %0d age %0d good %0d latency %0d changes %0d",
             test, trk_locked, trk_crc_errors, trk_late, trk_missing, trk_mismatches, trk_age,
             trk_good_windows, latency, latency_changes);
    $display("%s: tim locked %0d crc %0d late %0d missing %0d age %0d grid set %0d margin %0d phase errors %0d window errors %0d ref errors %0d alignment %0d changes %0d",
             test, tim_locked, tim_crc_errors, tim_late, tim_missing, tim_age, grid_set, margin,
             phase_errors, window_errors, ref_errors, alignment, alignment_changes);
  endtask

  int changes [LANES];

  // Runs for n cycles with superlayer lane 0 and the timing lane drifting
  // later and 2D lane 1 earlier by 0.14 ps a cycle (17 ppm), and counts the
  // bit slip changes of the three
  task automatic watch_wraps(input int n, input int rate = 14);
    logic [1:0] slip_q [LANES];
    logic [1:0] slip_now [LANES];
    for (int l = 0; l < LANES; l++)
      changes[l] = 0;
    drift[0] = rate;
    drift[3] = -rate;
    drift[6] = rate;
    slip_q[0] = sl.link.lane_slip[1:0];
    slip_q[3] = trk.link.lane_slip[3:2];
    slip_q[6] = tim.link.lane_slip[1:0];
    repeat (n) begin
      @(posedge clk);
      slip_now[0] = sl.link.lane_slip[1:0];
      slip_now[3] = trk.link.lane_slip[3:2];
      slip_now[6] = tim.link.lane_slip[1:0];
      for (int l = 0; l < LANES; l += 3)
        if (slip_now[l] != slip_q[l]) begin
          changes[l]++;
          $display("cycle %0d: lane %0d slip %0d to %0d at tap %0d", cycle, l, slip_q[l], slip_now[l], tap[l]);
        end
      slip_q[0] = slip_now[0];
      slip_q[3] = slip_now[3];
      slip_q[6] = slip_now[6];
    end
    drift[0] = 0;
    drift[3] = 0;
    drift[6] = 0;
  endtask

  task automatic expect_true(input bit condition, input string what);
    if (!condition)
      fail(what);
  endtask

  // Scenarios
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "lock";
    scenario = test == "lock" ? LOCK : test == "crc" ? CRC : test == "drift" ? DRIFT :
               test == "drift_slow" ? DRIFT_SLOW :
               test == "drift_range" ? DRIFT_RANGE : test == "wrap" ? WRAP :
               test == "lane_lost" ? LANE_LOST : test == "link_down" ? LINK_DOWN :
               test == "late" ? LATE : test == "unclean" ? UNCLEAN : test == "grid" ? GRID :
               test == "skew" ? SKEW : test == "fast" ? FAST : UNKNOWN;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("edge_ps=%d", edge_ps));
    void'($urandom(seed));
    for (int l = 0; l < LANES; l++) begin
      phase[l] = 0;
      drift[l] = 0;
      wander[l] = 0;
      wander_step[l] = 0;
      wander_up[l] = 1'b1;
      dead[l] = 1'b0;
      tap[l] = 0;
      tap_before[l] = 0;
      move_q[l] = 1'b0;
    end
    for (int f = 0; f < MAX_SL; f++)
      sl_bad[f] = 1'b0;
    for (int f = 0; f < MAX_WIN; f++) begin
      trk_bad[f] = 1'b0;
      tim_bad[f] = 1'b0;
    end
    set_phases(6);
    run_cycles = 20000;

    case (scenario)
      CRC: begin
        sl_bad[250] = 1'b1;
        trk_bad[700] = 1'b1;
        tim_bad[720] = 1'b1;
      end
      LINK_DOWN: begin
        dead[0] = 1'b1;
        dead[6] = 1'b1;
      end
      UNCLEAN: begin
        sl_bad[400] = 1'b1;
        unclean_load = 8'd10;
        run_cycles = 30000;
      end
      LANE_LOST, LATE, GRID:
        run_cycles = 40000;
      DRIFT_RANGE:
        run_cycles = 70000;
      // The wander of the slow top-level case, a whole bit from end to end,
      // with every lane locked at one end of it, so that a lane must follow
      // a whole bit from where the scan put it. No jitter zone, as on the
      // card.
      DRIFT_SLOW: begin
        edge_ps = 0;
        run_cycles = 70000;
        for (int l = 0; l < LANES; l++) begin
          wander[l]    = l == 3 ? -wander_amplitude : wander_amplitude;
          wander_up[l] = l == 3;
        end
      end
      WRAP: begin
        edge_ps = 0;
        run_cycles = 70000;
      end
      DRIFT:
        run_cycles = 64000;
      FAST: begin
        centre    = 7'(CENTRE + 8);
        trk_delay = 6'd16;
        trk_slot  = 6'd7;
        tim_delay = 6'd39;
        tim_slot  = 6'd35;
      end
      SKEW: begin
        for (int l = 3; l < 6; l++)
          phase[l] = phase[2];
        phase[5] = phase[5] + 100 * 7 * CYCLE_PS;
        run_cycles = 24000;
      end
      default: ;
    endcase
    build_frames();

    wait_cycles(10);
    rst = 1'b0;

    case (scenario)
      LOCK: begin
        wait_cycles(run_cycles);
        expect_true(sl_locked && sl_clean && trk_locked && tim_locked && grid_set, "links not up");
        expect_true(sl_crc_errors == 0 && trk_crc_errors == 0 && tim_crc_errors == 0, "CRC errors");
        expect_true(trk_late == 0 && tim_late == 0 && phase_errors == 0 && ref_errors == 0, "slot or phase errors");
        expect_true(hits_seen > 100 && trk_good_windows > 100, "too little traffic");
        expect_true(latency_changes == 0 && alignment_changes == 0, "latency or grid moved");
        expect_true(trk_mismatches == 0 && window_errors == 0, "2D, timing and grid numbers disagree");
      end

      CRC: begin
        wait_cycles(run_cycles);
        expect_true(sl_crc_errors == 1 && trk_crc_errors == 1 && tim_crc_errors == 1,
                    "expected exactly one CRC error on each link");
        expect_true(trk_mismatches == 0, "2D and timing disagree");
        expect_true(sl_clean && latency_changes == 0, "link unclean or latency moved at the end");
      end

      // Every lane wanders by half a bit, more than the clean half-eye of 35
      // taps, at 0.24 tap a frame: 10 units a cycle (12 ppm) on the
      // superlayer lanes and 25 (30 ppm) on the 2D and timing lanes
      DRIFT: begin
        int sl_crc_start, trk_crc_start, tim_crc_start, windows_start, changes_start;
        int sl_step, fast_step;
        int tap_low [LANES];
        int tap_high [LANES];
        wait_cycles(14000);
        expect_true(sl_locked && sl_clean && trk_locked && tim_locked, "links not up before the wander");
        sl_crc_start  = int'(sl_crc_errors);
        trk_crc_start = int'(trk_crc_errors);
        tim_crc_start = int'(tim_crc_errors);
        windows_start = trk_good_windows;
        changes_start = latency_changes + alignment_changes;
        if (!$value$plusargs("sl_step=%d", sl_step))
          sl_step = 10;
        if (!$value$plusargs("fast_step=%d", fast_step))
          fast_step = 25;
        for (int l = 0; l < LANES; l++) begin
          wander_step[l] = l < 2 ? sl_step : fast_step;
          wander_up[l]   = l != 3;
          tap_low[l]     = tap[l];
          tap_high[l]    = tap[l];
        end
        repeat (run_cycles - 14000) begin
          @(posedge clk);
          for (int l = 0; l < LANES; l++) begin
            tap_low[l]  = tap[l] < tap_low[l] ? tap[l] : tap_low[l];
            tap_high[l] = tap[l] > tap_high[l] ? tap[l] : tap_high[l];
          end
        end
        for (int l = 0; l < LANES; l++) begin
          $display("drift: lane %0d tap %0d to %0d", l, tap_low[l], tap_high[l]);
          expect_true(tap_high[l] - tap_low[l] >= 6, $sformatf("lane %0d tap did not follow the eye", l));
        end
        expect_true(sl_losses == 0 && trk_losses == 0 && tim_losses == 0, "a lane lost lock under the wander");
        expect_true(int'(sl_crc_errors) == sl_crc_start && int'(trk_crc_errors) == trk_crc_start &&
                    int'(tim_crc_errors) == tim_crc_start, "frames failed under the wander");
        expect_true(sl_locked && sl_clean && trk_locked && tim_locked, "links not up after the wander");
        expect_true(trk_good_windows - windows_start > 1500, "2D windows missing under the wander");
        expect_true(latency_changes + alignment_changes == changes_start, "latency or grid moved under the wander");
      end

      DRIFT_SLOW: begin
        int sl_crc_start, trk_crc_start, tim_crc_start, windows_start;
        int tap_low [LANES];
        int tap_high [LANES];
        wait_cycles(20000);
        expect_true(sl_locked && sl_clean && trk_locked && tim_locked, "links not up in the wander");
        sl_crc_start  = int'(sl_crc_errors);
        trk_crc_start = int'(trk_crc_errors);
        tim_crc_start = int'(tim_crc_errors);
        windows_start = trk_good_windows;
        for (int l = 0; l < LANES; l++) begin
          wander_step[l] = l < 2 ? 13 : 19;
          tap_low[l]     = tap[l];
          tap_high[l]    = tap[l];
        end
        fork
          watch_wraps(run_cycles - 20000, 0);
          repeat (run_cycles - 20000) begin
            @(posedge clk);
            for (int l = 0; l < LANES; l++) begin
              tap_low[l]  = tap[l] < tap_low[l] ? tap[l] : tap_low[l];
              tap_high[l] = tap[l] > tap_high[l] ? tap[l] : tap_high[l];
            end
          end
        join
        for (int l = 0; l < LANES; l++)
          $display("drift_slow: lane %0d tap %0d to %0d", l, tap_low[l], tap_high[l]);
        $display("drift_slow: slip changes superlayer %0d 2D %0d", changes[0], changes[3]);
        expect_true(sl_losses == 0 && trk_losses == 0 && tim_losses == 0, "a lane lost lock in the wander");
        expect_true(int'(sl_crc_errors) == sl_crc_start && int'(trk_crc_errors) == trk_crc_start &&
                    int'(tim_crc_errors) == tim_crc_start, "frames failed in the wander");
        expect_true(sl_locked && sl_clean && trk_locked && tim_locked, "links not up after the wander");
        expect_true(trk_good_windows - windows_start > 2000, "2D windows missing in the wander");
        expect_true(latency_changes == 0 && alignment_changes == 0, "latency or grid moved");
      end

      // A steady drift of two bits runs one superlayer lane through the
      // lower end of its tap range and one 2D lane through the upper end.
      // Each wrap crosses the jitter zone, which costs frames, but no lane
      // loses lock.
      DRIFT_RANGE: begin
        int sl_crc_start, trk_crc_start;
        strict = 1'b0;
        wait_cycles(14000);
        expect_true(sl_locked && trk_locked, "links not up before the drift");
        sl_crc_start  = int'(sl_crc_errors);
        trk_crc_start = int'(trk_crc_errors);
        watch_wraps(run_cycles - 14000);
        expect_true(changes[0] >= 3 && changes[3] >= 3, "drift did not wrap the taps");
        expect_true(sl_losses == 0 && trk_losses == 0, "a lane lost lock at the end of its tap range");
        expect_true(sl_locked && trk_locked, "links not up after the drift");
        $display("drift_range: frames failed: superlayer %0d 2D %0d", int'(sl_crc_errors) - sl_crc_start,
                 int'(trk_crc_errors) - trk_crc_start);
        expect_true(latency_changes == 0 && alignment_changes == 0, "latency or grid moved");
      end

      // The same drift without a jitter zone: every wrap falls inside the
      // sync field and no frame is lost. The timing lane drifts as well, and
      // the grid must see its header move without a phase error.
      WRAP: begin
        int sl_crc_start, trk_crc_start, tim_crc_start, windows_start, headers_seen;
        wait_cycles(14000);
        expect_true(sl_locked && sl_clean && trk_locked, "links not up before the drift");
        sl_crc_start  = int'(sl_crc_errors);
        trk_crc_start = int'(trk_crc_errors);
        tim_crc_start = int'(tim_crc_errors);
        windows_start = trk_good_windows;
        headers_seen  = 0;
        fork
          watch_wraps(run_cycles - 14000);
          repeat (run_cycles - 14000) begin
            @(posedge clk);
            headers_seen += int'(tim_header);
          end
        join
        $display("wrap: timing header strobes %0d in %0d frames", headers_seen, (run_cycles - 14000) / 24);
        expect_true(headers_seen >= (run_cycles - 14000) / 24 * 95 / 100, "timing header strobes missing after a wrap");
        expect_true(changes[0] >= 3 && changes[3] >= 3 && changes[6] >= 2, "drift did not wrap the taps");
        expect_true(sl_losses == 0 && trk_losses == 0 && tim_losses == 0,
                    "a lane lost lock at the end of its tap range");
        expect_true(int'(sl_crc_errors) == sl_crc_start && int'(trk_crc_errors) == trk_crc_start &&
                    int'(tim_crc_errors) == tim_crc_start, "frames failed in a wrap");
        expect_true(phase_errors == 0 && tim_late == 0, "timing wrap seen as a phase error or a late frame");
        expect_true(sl_locked && sl_clean && trk_locked, "links not up after the drift");
        expect_true(trk_good_windows - windows_start > 2300, "2D windows missing in the drift");
        expect_true(latency_changes == 0 && alignment_changes == 0, "latency or grid moved");
      end

      LANE_LOST: begin
        strict = 1'b0;
        wait_cycles(14000);
        expect_true(sl_locked && sl_clean && trk_locked, "links not up before the loss");
        dead[1] = 1'b1;
        wait_cycles(1000);
        dead[4] = 1'b1;
        wait_cycles(500);
        dead[4] = 1'b0;
        wait_cycles(500);
        expect_true(!sl_clean, "link still clean with a lane lost");
        dead[1] = 1'b0;
        wait_cycles(run_cycles - 16000);
        expect_true(sl_locked && sl_clean && trk_locked, "links not back");
        expect_true(sl_losses == 8'd1, "lane loss not counted once");
        expect_true(latency_changes == 0 && alignment_changes == 0, "latency or grid moved");
      end

      LINK_DOWN: begin
        wait_cycles(run_cycles);
        expect_true(!sl_locked && !tim_locked && !grid_set && hits_seen == 0, "dead links came up");
        expect_true(clean_cycles == 0, "dead link reported clean");
        expect_true(timing_ok_windows == 0 && trk_good_windows > 100, "2D windows not flagged for timing");
      end

      LATE: begin
        wait_cycles(12000);
        expect_true(trk_locked && trk_late == 0, "2D link not up in its slot");
        for (int l = 2; l < 6; l++)
          phase[l] = phase[l] + 100 * 5 * CYCLE_PS;
        wait_cycles(run_cycles - 12000);
        expect_true(trk_locked && !trk_in_slot && trk_crc_ok && trk_late > 100, "late frames not flagged");
        expect_true(trk_age == 6'(TRK_SLOT - 5), "late frame age wrong");
        expect_true(latency_changes == 0, "late frames not held at the grid");
      end

      UNCLEAN: begin
        wait_cycles(14000);
        expect_true(sl_clean, "link not clean after lock");
        datapath_reset = 1'b1;
        wait_cycles(72);
        datapath_reset = 1'b0;
        clearing = 1'b1;
        expect_true(unclean_count == unclean_load, "not held in datapath reset");
        wait_cycles(120);
        clearing = 1'b0;
        wait_cycles(3000);
        expect_true(sl_clean, "link not clean after the datapath reset");
        wait_cycles(run_cycles - 14000 - 3192);
        expect_true(sl_crc_errors == 1 && sl_clean, "CRC failure not seen or link not clean again");
      end

      GRID: begin
        int first;
        wait_cycles(8000);
        first = alignment;
        expect_true(grid_set && first >= 0, "grid not set");
        for (int k = 0; k < 3; k++) begin
          rst = 1'b1;
          wait_cycles(20);
          phase[6] = phase[6] + 100 * BIT_PS * (k - 1);
          force grid.grid_phase = 5'($urandom % 24);
          @(posedge clk);
          release grid.grid_phase;
          rst = 1'b0;
          wait_cycles(6000);
          expect_true(grid_set && alignment == first && phase_errors == 0,
                      $sformatf("grid moved after link reset %0d", k));
          $display("grid: reset %0d timing shift %0d bits alignment %0d margin %0d", k, k - 1, alignment, margin);
          phase[6] = phase[6] - 100 * BIT_PS * (k - 1);
        end
        // Beyond the margin the choice moves to the next reference period
        rst = 1'b1;
        wait_cycles(20);
        phase[6] = phase[6] + 100 * BIT_PS * 5;
        rst = 1'b0;
        wait_cycles(6000);
        $display("grid: timing shift 5 bits alignment %0d (was %0d)", alignment, first);
        expect_true(grid_set && alignment != first, "a shift past the margin kept the grid");
      end

      FAST: begin
        wait_cycles(run_cycles);
        expect_true(trk_locked && trk_age == 6'd7 && trk_crc_errors == 0 && trk_late == 0 && tim_late == 0,
                    "2D frames not shown at the shortest delay");
        expect_true(trk_good_windows > 100 && trk_mismatches == 0 && latency_changes == 0,
                    "2D frames at the shortest delay wrong or moved");
      end

      SKEW: begin
        wait_cycles(12000);
        expect_true(trk_locked && !trk_skew && trk_crc_errors == 0 && trk_good_windows > 100,
                    "2D link not up with lane 3 seven cycles late");
        phase[5] = phase[5] + 100 * CYCLE_PS;
        wait_cycles(run_cycles - 12000);
        expect_true(!trk_locked && trk_skew, "eight cycles of skew not refused");
      end

      default: begin
        $display("unknown test %s", test);
        errors++;
      end
    endcase

    report();
    if (errors == 0)
      $display("PASS %s", test);
    else
      $display("FAIL %s with %0d errors", test, errors);
    $finish;
  end

endmodule
