// Track slots, copy decoder, four preprocessors and the query slots against
// generated vectors, with stub hit memories
`timescale 1ns/1ps
module tb_track;
  import zt_pkg::*;
  import zt_track_pkg::*;

  parameter int  L          = 8;
  localparam int BACK_STEP  = 14 + L + (L % 2);
  localparam int FIRST_PHASE_TB = 9;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_QUERY  = 16384;
  localparam int MAX_FEED   = 4096;

  logic clk = 1'b0;
  always #4.1667 clk = !clk;

  // Vectors
  string dir;
  logic [17:0] copy_data [STORE_WORDS];
  logic [63:0] v_word [MAX_CYCLES];
  logic [6:0]  v_flags [MAX_CYCLES];
  logic [8:0]  v_clean [MAX_CYCLES];
  logic [1:0]  q_slot [MAX_QUERY];
  logic [3:0]  q_sl [MAX_QUERY];
  logic [8:0]  q_centre [MAX_QUERY];
  logic [20:0] q_time [MAX_QUERY];
  logic        q_found [MAX_QUERY];
  logic [7:0]  q_t [MAX_QUERY];
  logic [3:0]  q_pos [MAX_QUERY];
  logic [1:0]  f_slot [MAX_FEED];
  logic [4:0]  f_set [MAX_FEED];
  logic [43:0] f_side [MAX_FEED];
  logic [9:0]  f_late [MAX_FEED];
  logic [17:0] f_x [MAX_FEED][18];
  int n_cycles, n_query, n_feed, quadrant_arg;

  initial begin
    int fd, code;
    logic [63:0] word;
    logic [3:0] a, b, c, d, e, g;
    logic [11:0] clean;
    if (!$value$plusargs("dir=%s", dir)) dir = "vectors";
    $readmemh({dir, "/copy.hex"}, copy_data);
    fd = $fopen({dir, "/counts.txt"}, "r");
    if (fd == 0) $fatal(1, "missing vectors in %s", dir);
    code = $fscanf(fd, "%d %d %d %d", n_cycles, n_query, n_feed, quadrant_arg);
    $fclose(fd);
    fd = $fopen({dir, "/cycles.hex"}, "r");
    for (int i = 0; i < n_cycles; i++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h %h %h", word, a, b, c, d, e, g, clean);
      v_word[i]  = word;
      v_flags[i] = {1'b0, g[0], e[0], d[0], c[0], b[0], a[0]};
      v_clean[i] = clean[8:0];
    end
    $fclose(fd);
    fd = $fopen({dir, "/queries.hex"}, "r");
    for (int i = 0; i < n_query; i++) begin
      logic [11:0] centre;
      logic [23:0] time_value;
      logic [7:0]  t;
      code = $fscanf(fd, "%h %h %h %h %h %h %h", a, b, centre, time_value, c, t, d);
      q_slot[i] = a[1:0]; q_sl[i] = b; q_centre[i] = centre[8:0]; q_time[i] = time_value[20:0];
      q_found[i] = c[0]; q_t[i] = t; q_pos[i] = d;
    end
    $fclose(fd);
    fd = $fopen({dir, "/feeds.hex"}, "r");
    for (int i = 0; i < n_feed; i++) begin
      logic [7:0]  set_number;
      logic [47:0] side;
      logic [19:0] x;
      logic [11:0] late;
      code = $fscanf(fd, "%h %h %h %h", a, set_number, side, late);
      f_slot[i] = a[1:0]; f_set[i] = set_number[4:0]; f_side[i] = side[43:0]; f_late[i] = late[9:0];
      for (int j = 0; j < 18; j++) begin
        code = $fscanf(fd, "%h", x);
        f_x[i][j] = x[17:0];
      end
    end
    $fclose(fd);
  end

  // Clock, grid and stimulus
  int          cycle = 0;
  int          start_cycle;
  logic [4:0]  grid_phase = '0;
  logic        rst = 1'b1;
  copy_word_t  copy;
  logic [63:0] frame_word;
  logic        frame_crc_ok, frame_in_slot, timing_locked, timing_mismatch;
  logic        weights_ready, commit_pending;
  logic [8:0]  link_clean;
  logic [1:0]  quadrant;

  assign start_cycle = ((STORE_WORDS + 60) / WINDOW_CYCLES + 1) * WINDOW_CYCLES;
  assign quadrant    = 2'(quadrant_arg);

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    grid_phase <= grid_phase == 5'd23 ? 5'd0 : grid_phase + 5'd1;
    if (cycle == 4) rst <= 1'b0;
  end

  always_comb begin
    int i;
    copy.valid = cycle >= 10 && cycle < 10 + STORE_WORDS;
    copy.addr  = 14'(cycle - 10);
    copy.data  = copy.valid ? copy_data[cycle - 10] : '0;
    i = cycle - start_cycle;
    if (i >= 0 && i < n_cycles) begin
      frame_word = v_word[i];
      {commit_pending, weights_ready, timing_mismatch, timing_locked, frame_in_slot, frame_crc_ok}
        = v_flags[i][5:0];
      link_clean = v_clean[i];
    end else begin
      frame_word = '0;
      {commit_pending, weights_ready, timing_mismatch, timing_locked, frame_in_slot, frame_crc_ok}
        = 6'b010111;
      link_clean = '1;
    end
  end

  // Units under test
  logic [3:0]     track_valid;
  track_record_t  track;
  logic           event_valid, weights_ok, frame_valid, renumbered;
  logic [20:0]    event_time;
  logic [15:0]    frame_window;
  logic [8:0]     frame_flags;
  window_record_t record;

  zt_track_slots slots (
    .clk, .rst, .grid_phase, .frame_word, .frame_crc_ok, .frame_in_slot, .timing_locked,
    .timing_mismatch, .weights_ready, .commit_pending, .track_valid, .track, .event_valid,
    .event_time, .weights_ok, .frame_valid, .frame_window, .frame_flags, .record, .renumbered
  );

  logic        param_valid;
  logic [1:0]  param_target;
  logic [8:0]  param_addr;
  logic [35:0] param_data;

  zt_track_copy copier (.clk, .rst, .copy, .param_valid, .param_target, .param_addr, .param_data);

  logic [3:0]       query_valid;
  logic [3:0][3:0]  query_sl;
  logic [3:0][8:0]  query_centre;
  logic [3:0][20:0] query_time;
  logic [8:0]       answer_valid, answer_found;
  logic [8:0][7:0]  answer_time;
  logic [8:0][3:0]  answer_pos;
  logic [3:0]       eng_start, eng_valid, answer_missing, late_unclean;
  logic [8:0]       late_hit_mask [4];
  word18_t          eng_x [4];
  logic [4:0]       eng_set [4];
  track_side_t      eng_side [4];

  for (genvar k = 0; k < 4; k++) begin : g_pre
    zt_preprocessor #(.SLOT(k), .HITMEM_LATENCY(L)) pre (
      .clk, .rst, .grid_phase, .quadrant, .param_valid, .param_target, .param_addr, .param_data,
      .track_valid(track_valid[k]), .track, .event_valid, .event_time, .weights_ok,
      .frame_valid, .frame_window, .frame_flags,
      .query_valid(query_valid[k]), .query_sl(query_sl[k]), .query_centre(query_centre[k]),
      .query_time(query_time[k]), .answer_valid, .answer_found, .answer_time, .answer_pos,
      .link_clean, .eng_start(eng_start[k]), .eng_valid(eng_valid[k]), .eng_x(eng_x[k]),
      .eng_set(eng_set[k]), .eng_side(eng_side[k]), .late_hit_mask(late_hit_mask[k]),
      .late_unclean(late_unclean[k]), .answer_missing(answer_missing[k])
    );
  end

  logic [8:0]       mem_query_valid;
  logic [8:0][8:0]  mem_query_centre;
  logic [8:0][20:0] mem_query_time;
  logic             query_dropped;

  zt_query_mux mux (
    .clk, .rst, .grid_phase, .query_valid, .query_sl, .query_centre, .query_time,
    .mem_query_valid, .mem_query_centre, .mem_query_time, .query_dropped
  );

  // Stub hit memories
  int         errors = 0;
  int         query_next [9];
  int         queries_seen = 0;
  logic [L-1:0] pipe_valid [9];
  logic [12:0]  pipe_data [9][L];

  initial for (int s = 0; s < 9; s++) begin
    query_next[s] = 0;
    pipe_valid[s] = '0;
  end

  for (genvar s = 0; s < 9; s++) begin : g_mem
    assign answer_valid[s] = pipe_valid[s][L-1];
    assign answer_found[s] = pipe_data[s][L-1][12];
    assign answer_time[s]  = pipe_data[s][L-1][11:4];
    assign answer_pos[s]   = pipe_data[s][L-1][3:0];
  end

  always @(posedge clk) begin
    for (int s = 0; s < 9; s++) begin
      logic [12:0] entry;
      int i;
      entry = '0;
      if (mem_query_valid[s]) begin
        i = query_next[s];
        while (i < n_query && q_sl[i] != 4'(s)) i++;
        if (i >= n_query) begin
          $display("ERROR cycle %0d: unexpected query to memory %0d", cycle, s);
          errors++;
        end else begin
          if (grid_phase != 5'((17 + 2 * s + 6 * q_slot[i]) % 24)) begin
            $display("ERROR cycle %0d: memory %0d query of slot %0d at phase %0d", cycle, s, q_slot[i], grid_phase);
            errors++;
          end
          if (mem_query_centre[s] != q_centre[i] || mem_query_time[s] != q_time[i]) begin
            $display("ERROR cycle %0d: memory %0d query %0d centre %0d time %h, expected %0d %h",
                     cycle, s, i, mem_query_centre[s], mem_query_time[s], q_centre[i], q_time[i]);
            errors++;
          end
          entry = {q_found[i], q_t[i], q_pos[i]};
          query_next[s] = i + 1;
          queries_seen++;
        end
      end
      pipe_valid[s] <= {pipe_valid[s][L-2:0], mem_query_valid[s]};
      for (int j = L - 1; j > 0; j--)
        pipe_data[s][j] <= pipe_data[s][j-1];
      pipe_data[s][0] <= entry;
    end
    if (query_dropped || |answer_missing) begin
      $display("ERROR cycle %0d: query dropped or answer missing", cycle);
      errors++;
    end
  end

  // Engine feed check
  int         feed_next [4];
  int         feeds_seen = 0;
  int         feed_index [4];
  int         feed_count [4];
  initial for (int k = 0; k < 4; k++) begin
    feed_next[k] = 0;
    feed_count[k] = -1;
  end

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      int i;
      if (eng_start[k] && cycle >= start_cycle + 30) begin
        i = feed_next[k];
        while (i < n_feed && f_slot[i] != 2'(k)) i++;
        feed_index[k] = i;
        feed_count[k] = 0;
        if (grid_phase != 5'((FIRST_PHASE_TB + 4 * k + BACK_STEP + 3) % 24)) begin
          $display("ERROR cycle %0d: slot %0d engine start at phase %0d", cycle, k, grid_phase);
          errors++;
        end
      end
      if (eng_valid[k] && feed_count[k] >= 0) begin
        i = feed_index[k];
        if (i < n_feed) begin
          if (eng_x[k] !== f_x[i][feed_count[k]]) begin
            $display("ERROR cycle %0d: slot %0d track %0d x[%0d] = %h, expected %h",
                     cycle, k, i, feed_count[k], eng_x[k], f_x[i][feed_count[k]]);
            errors++;
          end
          if (eng_set[k] !== f_set[i]) begin
            $display("ERROR cycle %0d: slot %0d track %0d set %0d, expected %0d", cycle, k, i, eng_set[k], f_set[i]);
            errors++;
          end
          if (feed_count[k] == 0 && eng_side[k] !== f_side[i]) begin
            $display("ERROR cycle %0d: slot %0d track %0d side %h, expected %h", cycle, k, i, eng_side[k], f_side[i]);
            errors++;
          end
          if (feed_count[k] == 17) begin
            if ({late_unclean[k], late_hit_mask[k]} !== f_late[i]) begin
              $display("ERROR cycle %0d: slot %0d track %0d late %h, expected %h", cycle, k, i,
                       {late_unclean[k], late_hit_mask[k]}, f_late[i]);
              errors++;
            end
            feed_next[k] = i + 1;
            feeds_seen++;
          end
        end
        feed_count[k] = feed_count[k] == 17 ? -1 : feed_count[k] + 1;
      end
    end
  end

  initial begin
    wait (n_cycles > 0);
    wait (cycle == start_cycle + n_cycles);
    if (queries_seen != n_query) begin
      $display("ERROR: %0d of %0d queries seen", queries_seen, n_query);
      errors++;
    end
    if (feeds_seen != n_feed) begin
      $display("ERROR: %0d of %0d tracks fed", feeds_seen, n_feed);
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_track: %0d tracks, %0d queries", feeds_seen, queries_seen);
    else
      $display("FAIL tb_track: %0d errors", errors);
    $finish;
  end

endmodule
