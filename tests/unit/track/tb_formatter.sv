// Result frames from the track slots and formatter: layout, CRC, window
// numbering after failed 2D frames and through a link reset, flags, reset
// drain and output phase
`timescale 1ns/1ps
module tb_formatter;
  import zt_pkg::*;
  import zt_track_pkg::*;

  localparam int WINDOWS      = 120;
  localparam int BASE         = 48;
  localparam int HEADER_CYCLE = LATENCY - 8 - 2;
  localparam int SHADOW       = HEADER_CYCLE + 1 - 9;

  logic clk = 1'b0;
  always #4.1667 clk = !clk;

  int         cycle = 0;
  logic [4:0] grid_phase = '0;
  logic       rst;

  // Link reset at start-up and again over windows 70 and 71
  localparam int LINK_RESET_FROM = BASE + 70 * 24 + 15;
  localparam int LINK_RESET_TO   = BASE + 72 * 24 + 3;

  assign rst = cycle < 4 || (cycle >= LINK_RESET_FROM && cycle < LINK_RESET_TO);

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    grid_phase <= grid_phase == 5'd23 ? 5'd0 : grid_phase + 5'd1;
  end

  // Windows
  logic [15:0]  header [WINDOWS];
  logic         crc_ok [WINDOWS];
  logic         in_slot [WINDOWS];
  logic         tim_ok [WINDOWS];
  logic         late_ok [WINDOWS];
  logic [15:0]  number [WINDOWS];
  logic         present [WINDOWS][4];
  logic [3:0]   ids [WINDOWS][4];
  logic [63:0]  results [WINDOWS][4];
  logic [8:0]   late_mask [WINDOWS][4];
  logic         late_flag [WINDOWS][4];
  logic         in_reset [WINDOWS];

  initial begin
    logic [15:0] last;
    int seed;
    seed = 7;
    void'($urandom(seed));
    last = 16'hFFFF;
    for (int w = 0; w < WINDOWS; w++) begin
      header[w]  = (w % 9 == 5) ? 16'($urandom) : 16'(16'h7FF0 + w);
      crc_ok[w]  = !(w % 7 == 3 || w == 40 || w == 41);
      in_slot[w] = w % 11 != 6;
      tim_ok[w]  = w % 13 != 8;
      late_ok[w] = w % 17 != 12;
      in_reset[w] = BASE + 24 * w + 20 >= LINK_RESET_FROM && BASE + 24 * w + 20 < LINK_RESET_TO;
      number[w]  = crc_ok[w] && !in_reset[w] ? header[w] : last + 16'd1;
      last       = number[w];
      for (int k = 0; k < 4; k++) begin
        result_word_t r;
        present[w][k] = ($urandom % 8) != 0;
        ids[w][k]     = 4'($urandom);
        r             = {$urandom, $urandom};
        r.present     = present[w][k];
        r.flags       = ($urandom % 3 == 0) ? 9'($urandom) : 9'd0;
        r.valid       = 1'b1;
        results[w][k] = r;
        late_mask[w][k] = 9'($urandom);
        late_flag[w][k] = ($urandom % 5) == 0;
      end
    end
  end

  // Datapath reset over windows 30 to 33, and status inputs
  logic       dp_reset;
  int         last_reset = -1000;
  logic       timing_locked, weights_ready, trk_locked;
  logic [8:0] link_clean;
  logic [15:0] status_at [BASE * 2 + WINDOWS * 24 + 400];

  assign dp_reset = cycle >= BASE + 30 * 24 + 5 && cycle < BASE + 33 * 24 + 10;

  always @(posedge clk) begin
    timing_locked <= cycle % 50 != 7;
    weights_ready <= cycle % 70 < 60;
    trk_locked    <= cycle % 90 != 11;
    link_clean    <= cycle % 40 == 3 ? 9'h1F7 : 9'h1FF;
  end

  always @(negedge clk) begin
    status_at[cycle] = {dp_reset, timing_locked, weights_ready, link_clean, trk_locked, 3'd0};
    if (dp_reset || rst)
      last_reset = cycle;
  end

  // 2D frame words as the link presents them
  logic [63:0] frame_word;
  logic        frame_crc_ok, frame_in_slot;
  always_comb begin
    int w, p;
    w = (cycle - BASE) / 24;
    p = (cycle - BASE) % 24;
    frame_word    = '0;
    frame_crc_ok  = 1'b1;
    frame_in_slot = 1'b1;
    if (cycle >= BASE && w < WINDOWS) begin
      if (p < 4)
        frame_word = {SYNC, header[w][15:12], SYNC, header[w][11:8], SYNC, header[w][7:4], SYNC, header[w][3:0]};
      else if (p >= 8)
        frame_word = {present[w][(p - 8) / 4], 26'd0, ids[w][(p - 8) / 4], 33'd0};
      if (p == 20) begin
        frame_crc_ok  = crc_ok[w];
        frame_in_slot = in_slot[w];
      end
    end
  end

  logic timing_window_ok;
  always_comb begin
    int w;
    w = (cycle - BASE) / 24;
    timing_window_ok = cycle < BASE || w >= WINDOWS || tim_ok[w];
  end

  // Window check of the timing link, phase 20 of the next window
  logic late_timing_valid, late_timing_ok;
  always_comb begin
    int d, w;
    d = cycle - BASE - 24 - 20;
    w = d / 24;
    late_timing_valid = d >= 0 && d % 24 == 0 && w < WINDOWS;
    late_timing_ok    = !late_timing_valid || late_ok[w];
  end

  // Output stage stand-in, slot k of window w at w's phase 0 + 93 + 4k
  result_word_t result;
  always_comb begin
    int d, w, k;
    d = cycle - BASE - 93;
    result = '0;
    if (d >= 0) begin
      w = d / 24;
      k = (d % 24) / 4;
      if (w < WINDOWS && k < 4)
        result = results[w][k];
    end
  end

  // Preprocessor stand-in for hit masks and unclean flags, valid from
  // cycle 51 + 4k of their window on
  logic [35:0] late_hit_mask;
  logic [3:0]  late_unclean;
  always_comb begin
    int d, w;
    late_hit_mask = '0;
    late_unclean  = '0;
    for (int k = 0; k < 4; k++) begin
      d = cycle - BASE - 51 - 4 * k;
      if (d >= 0 && d / 24 < WINDOWS) begin
        w = d / 24;
        late_hit_mask[9 * k +: 9] = late_mask[w][k];
        late_unclean[k]           = late_flag[w][k];
      end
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
    .clk, .rst, .grid_phase, .frame_word, .frame_crc_ok, .frame_in_slot,
    .timing_locked(1'b1), .timing_mismatch(!timing_window_ok), .weights_ready(1'b1),
    .commit_pending(1'b0), .track_valid, .track, .event_valid, .event_time, .weights_ok,
    .frame_valid, .frame_window, .frame_flags, .record, .renumbered
  );

  logic [15:0]  tx_data;
  logic [3:0]   tx_clock;
  logic [31:0]  count_present, count_valid, count_frames, count_reset_frames, count_mismatch;
  logic [255:0] count_flag;
  logic [15:0]  last_window;

  zt_formatter formatter (
    .clk, .rst, .grid_phase, .dp_reset, .record_valid(frame_valid), .record, .result,
    .late_hit_mask, .late_unclean, .late_timing_valid, .late_timing_ok,
    .timing_locked, .weights_ready, .link_clean, .trk_locked, .count_clear(1'b0),
    .tx_data, .tx_clock, .count_present, .count_valid, .count_frames, .count_reset_frames,
    .count_mismatch, .count_flag, .last_window
  );

  // Receiver
  function automatic logic [15:0] crc16(input logic [383:0] frame);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 383; i >= 16; i--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  // Word counters, kept like the formatter's: a word built at cycle b is
  // added at b + 1 unless the link reset is asserted in either cycle, and
  // the reset clears them.
  int tally_present = 0;
  int tally_valid = 0;
  int tally_flag [8];
  initial for (int i = 0; i < 8; i++) tally_flag[i] = 0;

  function automatic bit link_reset_at(input int at);
    return at < 4 || (at >= LINK_RESET_FROM && at < LINK_RESET_TO);
  endfunction

  int errors = 0;
  int frames_checked = 0;
  int flagged_reset = 0;
  int renumbered_seen = 0;
  int link_reset_frames = 0;
  logic [383:0] frame;

  always @(posedge clk) begin
    int d, w, c, word_index;
    d = cycle - BASE - HEADER_CYCLE;
    if (cycle > 8 && tx_clock !== 4'b1010) begin
      $display("ERROR cycle %0d: forwarded clock %b", cycle, tx_clock);
      errors++;
    end
    if (d >= 0 && d / 24 < WINDOWS) begin
      w = d / 24;
      c = d % 24;
      word_index = c / 4;
      for (int k = 0; k < 4; k++)
        frame[383 - 64 * word_index - 16 * k - 4 * (c % 4) -: 4] = tx_data[15 - 4 * k -: 4];
      if (c == 23)
        check_frame(w, frame);
    end
  end

  task automatic check_frame(input int w, input logic [383:0] f);
    logic [63:0] expect_header, got, want;
    logic [15:0] status;
    int          build;
    expect_header = {SYNC, number[w][15:12], SYNC, number[w][11:8], SYNC, number[w][7:4], SYNC, number[w][3:0]};
    if (f[383 -: 64] !== expect_header) begin
      $display("ERROR window %0d: header %h, expected %h", w, f[383 -: 64], expect_header);
      errors++;
    end
    for (int k = 0; k < 4; k++) begin
      result_word_t r;
      logic [8:0] flags, sent_flags;
      build = BASE + w * 24 + HEADER_CYCLE + 1 + 4 * k;
      r = results[w][k];
      r.hit_mask = late_mask[w][k];
      flags = r.flags & 9'h0FF;
      flags[FLAG_UNCLEAN] = flags[FLAG_UNCLEAN] || late_flag[w][k];
      flags[FLAG_CRC]     = flags[FLAG_CRC] || !crc_ok[w] || in_reset[w];
      flags[FLAG_LATE]    = flags[FLAG_LATE] || !in_slot[w] || in_reset[w];
      flags[FLAG_TIMING]  = flags[FLAG_TIMING] || !tim_ok[w] || !late_ok[w];
      if (build - last_reset_before(build - 1) <= SHADOW + 1) begin
        r = '0;
        flags = '0;
        flags[FLAG_RESET]  = 1'b1;
        flags[FLAG_CRC]    = !crc_ok[w] || in_reset[w];
        flags[FLAG_LATE]   = !in_slot[w] || in_reset[w];
        flags[FLAG_TIMING] = !tim_ok[w] || !late_ok[w];
        flags[FLAG_UNCLEAN] = late_flag[w][k];
        flagged_reset++;
      end
      r.present = present[w][k] && !in_reset[w];
      r.id = ids[w][k];
      r.flags = flags;
      r.valid = flags == 0;
      r.reserved = '0;
      if (!r.present) r = '0;
      want = r;
      if (link_reset_at(build) || link_reset_at(build + 1)) begin
        tally_present = 0;
        tally_valid   = 0;
        for (int i = 0; i < 8; i++)
          tally_flag[i] = 0;
      end else begin
        tally_present += int'(r.present);
        tally_valid   += int'(r.valid);
        sent_flags = r.flags;
        for (int i = 0; i < 8; i++)
          tally_flag[i] += int'(sent_flags[i]);
      end
      got  = f[319 - 64 * k -: 64];
      if (got !== want) begin
        $display("ERROR window %0d slot %0d: result %h, expected %h", w, k, got, want);
        errors++;
      end
    end
    build  = BASE + w * 24 + HEADER_CYCLE + 15;
    status = status_at[build];
    if (f[63:32] !== 32'd0 || f[31:16] !== status) begin
      $display("ERROR window %0d: trailer %h, expected status %h", w, f[63:16], status);
      errors++;
    end
    if (f[15:0] !== crc16(f)) begin
      $display("ERROR window %0d: CRC %h, expected %h", w, f[15:0], crc16(f));
      errors++;
    end
    if (count_present !== 32'(tally_present) || count_valid !== 32'(tally_valid)
        || count_mismatch !== 32'd0) begin
      $display("ERROR window %0d: present, valid and mismatch counts %0d %0d %0d, expected %0d %0d 0",
               w, count_present, count_valid, count_mismatch, tally_present, tally_valid);
      errors++;
    end
    for (int i = 0; i < 8; i++)
      if (count_flag[32 * i +: 32] !== 32'(tally_flag[i])) begin
        $display("ERROR window %0d: flag %0d count %0d, expected %0d", w, i, count_flag[32 * i +: 32],
                 tally_flag[i]);
        errors++;
      end
    if (!crc_ok[w] || in_reset[w]) renumbered_seen++;
    if (in_reset[w]) link_reset_frames++;
    frames_checked++;
  endtask

  // Reset cycles are kept as a list, so the check sees the last one at or
  // before a build cycle even after later resets
  int reset_cycles [$];
  always @(negedge clk)
    if (dp_reset || rst)
      reset_cycles.push_back(cycle);

  function automatic int last_reset_before(input int at);
    int found;
    found = -1000;
    foreach (reset_cycles[i])
      if (reset_cycles[i] <= at)
        found = reset_cycles[i];
    return found;
  endfunction

  initial begin
    wait (cycle == BASE + (WINDOWS + 5) * 24);
    if (frames_checked != WINDOWS) begin
      $display("ERROR: %0d of %0d frames checked", frames_checked, WINDOWS);
      errors++;
    end
    if (flagged_reset == 0 || renumbered_seen == 0 || link_reset_frames != 2) begin
      $display("ERROR: reset drain, renumbering or link reset not exercised");
      errors++;
    end
    if (errors == 0)
      $display("PASS tb_formatter: %0d frames, %0d words flagged by reset, %0d renumbered, %0d taken in a link reset",
               frames_checked, flagged_reset, renumbered_seen, link_reset_frames);
    else
      $display("FAIL tb_formatter: %0d errors", errors);
    $finish;
  end

endmodule
