// Trigger datapath in the core clock domain.
// The link receivers turn lane nibbles into hits, 2D frames and timing
// commands, locked to the event-window grid, and the hit memories keep the
// hits. Preprocessors, engines, the output stage and the formatter join
// here as they are built.
// Until the formatter exists the result lanes send zeros.
module zt_core
  import zt_pkg::*;
(
  input  logic              clk,
  input  logic              link_reset,
  input  logic              datapath_reset,
  input  logic              ref_tick,

  // Lanes, nibble bit 3 earliest
  input  logic [71:0]       sl_nibble,
  input  logic [15:0]       trk_nibble,
  input  logic [3:0]        tim_nibble,
  output logic [22:0]       delay_loadn,
  output logic [22:0]       delay_move,
  output logic [22:0]       delay_direction,
  input  logic [22:0]       delay_cflag,
  output logic [15:0]       res_nibble,

  // Configuration and status
  input  logic [1:0]        quadrant,
  input  logic [15:0][31:0] link_config,
  output logic [31:0][31:0] link_status,
  input  logic [15:0][31:0] grid_config,
  output logic [15:0][31:0] grid_status,
  input  logic [7:0][31:0]  hitmem_config,
  input  logic [7:0][31:0]  track_config,
  output logic [15:0][31:0] hitmem_status,
  output logic [15:0][31:0] track_status,
  input  copy_word_t        copy_word,
  input  logic              weights_ready,
  input  logic              commit_pending,

  output logic [10:0]       link_locked,
  output logic              run_active,
  output logic              timing_datapath_reset
);

  // Configuration words
  logic [5:0]  trk_buffer_delay, tim_buffer_delay;
  logic [2:0]  trk_slot_margin, tim_slot_margin;
  logic [7:0]  unclean_load;
  logic [10:0] rescan;
  logic [6:0]  centre;

  assign trk_buffer_delay = link_config[0][5:0];
  assign trk_slot_margin  = link_config[0][10:8];
  assign tim_buffer_delay = link_config[0][21:16];
  assign tim_slot_margin  = link_config[0][26:24];
  assign unclean_load     = link_config[1][7:0];
  assign rescan           = link_config[2][10:0];
  assign centre           = grid_config[0][6:0];

  // Event-window grid
  logic [4:0]  grid_phase;
  logic [15:0] grid_window;
  logic        grid_set, grid_numbered, phase_mismatch;
  logic [6:0]  grid_margin;
  logic [15:0] phase_errors, window_errors;
  logic [7:0]  ref_errors;

  // Timing link
  logic        tim_header, tim_verdict, tim_good, tim_present, tim_ok;
  logic [1:0]  tim_header_slip;
  logic [15:0] tim_window, tim_accept_window;
  logic        tim_accept, tim_counter_reset, tim_run_start, tim_run_stop;
  logic        tim_locked;
  logic [15:0] tim_crc_errors, tim_late, tim_missing;
  logic [5:0]  tim_age;
  logic [1:0]  tim_lane_slip;
  logic [6:0]  tim_lane_tap, tim_lane_eye;
  logic [7:0]  tim_link_losses;

  zt_timing_rx u_timing_rx (
    .clk               (clk),
    .rst               (link_reset),
    .rescan            (rescan[10]),
    .nibble            (tim_nibble),
    .delay_loadn       (delay_loadn[22]),
    .delay_move        (delay_move[22]),
    .delay_direction   (delay_direction[22]),
    .delay_cflag       (delay_cflag[22]),
    .grid_phase        (grid_phase),
    .buffer_delay      (tim_buffer_delay),
    .slot_margin       (tim_slot_margin),
    .header            (tim_header),
    .header_slip       (tim_header_slip),
    .verdict           (tim_verdict),
    .verdict_good      (tim_good),
    .tim_present       (tim_present),
    .tim_ok            (tim_ok),
    .tim_window        (tim_window),
    .tim_accept        (tim_accept),
    .tim_accept_window (tim_accept_window),
    .tim_counter_reset (tim_counter_reset),
    .tim_run_start     (tim_run_start),
    .tim_run_stop      (tim_run_stop),
    .tim_run_active    (run_active),
    .tim_datapath_reset(timing_datapath_reset),
    .link_locked       (tim_locked),
    .crc_errors        (tim_crc_errors),
    .late_frames       (tim_late),
    .missing_frames    (tim_missing),
    .arrival_age       (tim_age),
    .lane_slip         (tim_lane_slip),
    .lane_tap          (tim_lane_tap),
    .lane_eye          (tim_lane_eye),
    .link_losses       (tim_link_losses)
  );

  zt_grid u_grid (
    .clk               (clk),
    .rst               (link_reset),
    .ref_tick          (ref_tick),
    .centre            (centre),
    .tim_header        (tim_header),
    .tim_slip          (tim_header_slip),
    .tim_locked        (tim_locked),
    .tim_verdict       (tim_verdict),
    .tim_good          (tim_good),
    .tim_present       (tim_present),
    .tim_window        (tim_window),
    .tim_counter_reset (tim_counter_reset),
    .grid_phase        (grid_phase),
    .grid_window       (grid_window),
    .grid_set          (grid_set),
    .grid_numbered     (grid_numbered),
    .margin            (grid_margin),
    .phase_mismatch    (phase_mismatch),
    .phase_errors      (phase_errors),
    .window_errors     (window_errors),
    .ref_errors        (ref_errors)
  );

  // 2D-finder link
  logic        trk_word_valid, trk_check_valid, trk_present, trk_crc_ok, trk_in_slot, trk_timing_ok;
  logic [2:0]  trk_word_index;
  logic [63:0] trk_word;
  logic [15:0] trk_window;
  logic        trk_locked, trk_skew_error;
  logic [15:0] trk_crc_errors, trk_late, trk_missing, trk_timing_mismatches;
  logic [5:0]  trk_age;
  logic [3:0]  trk_lane_locked;
  logic [7:0]  trk_lane_slip;
  logic [27:0] trk_lane_tap, trk_lane_eye;
  logic [7:0]  trk_link_losses;

  zt_trk_rx u_trk_rx (
    .clk               (clk),
    .rst               (link_reset),
    .rescan            (rescan[9]),
    .nibble            (trk_nibble),
    .delay_loadn       (delay_loadn[21:18]),
    .delay_move        (delay_move[21:18]),
    .delay_direction   (delay_direction[21:18]),
    .delay_cflag       (delay_cflag[21:18]),
    .grid_phase        (grid_phase),
    .buffer_delay      (trk_buffer_delay),
    .slot_margin       (trk_slot_margin),
    .timing_locked     (tim_locked),
    .timing_ok         (tim_ok),
    .timing_window     (tim_window),
    .trk_word_valid    (trk_word_valid),
    .trk_word_index    (trk_word_index),
    .trk_word          (trk_word),
    .trk_check_valid   (trk_check_valid),
    .trk_present       (trk_present),
    .trk_crc_ok        (trk_crc_ok),
    .trk_in_slot       (trk_in_slot),
    .trk_timing_ok     (trk_timing_ok),
    .trk_window        (trk_window),
    .link_locked       (trk_locked),
    .skew_error        (trk_skew_error),
    .crc_errors        (trk_crc_errors),
    .late_frames       (trk_late),
    .missing_frames    (trk_missing),
    .timing_mismatches (trk_timing_mismatches),
    .arrival_age       (trk_age),
    .lane_locked       (trk_lane_locked),
    .lane_slip         (trk_lane_slip),
    .lane_tap          (trk_lane_tap),
    .lane_eye          (trk_lane_eye),
    .link_losses       (trk_link_losses)
  );

  // Superlayer links
  logic [NUM_SL-1:0]       hit_valid;
  logic [NUM_SL-1:0][8:0]  hit_segment;
  logic [NUM_SL-1:0][12:0] hit_window;
  logic [NUM_SL-1:0][7:0]  hit_drift;
  logic [NUM_SL-1:0]       sl_locked, sl_clean, sl_skew_error;
  logic [NUM_SL-1:0][7:0]  sl_unclean;
  logic [NUM_SL-1:0][15:0] sl_crc_errors, sl_format_errors, sl_dropped;
  logic [NUM_SL-1:0]       clearing;

  for (genvar s = 0; s < NUM_SL; s++) begin : g_sl
    logic [1:0]  lane_locked;
    logic [3:0]  lane_slip;
    logic [13:0] lane_tap, lane_eye;
    logic [7:0]  link_losses;

    zt_sl_rx #(.SUPERLAYER(s)) u_sl_rx (
      .clk             (clk),
      .rst             (link_reset),
      .datapath_reset  (datapath_reset),
      .clearing        (clearing[s]),
      .quadrant        (quadrant),
      .grid_phase      (grid_phase),
      .unclean_load    (unclean_load),
      .rescan          (rescan[s]),
      .nibble          (sl_nibble[8 * s +: 8]),
      .delay_loadn     (delay_loadn[2 * s +: 2]),
      .delay_move      (delay_move[2 * s +: 2]),
      .delay_direction (delay_direction[2 * s +: 2]),
      .delay_cflag     (delay_cflag[2 * s +: 2]),
      .hit_valid       (hit_valid[s]),
      .hit_segment     (hit_segment[s]),
      .hit_window      (hit_window[s]),
      .hit_drift       (hit_drift[s]),
      .link_locked     (sl_locked[s]),
      .link_clean      (sl_clean[s]),
      .skew_error      (sl_skew_error[s]),
      .unclean_count   (sl_unclean[s]),
      .crc_errors      (sl_crc_errors[s]),
      .format_errors   (sl_format_errors[s]),
      .dropped_hits    (sl_dropped[s]),
      .lane_locked     (lane_locked),
      .lane_slip       (lane_slip),
      .lane_tap        (lane_tap),
      .lane_eye        (lane_eye),
      .link_losses     (link_losses)
    );

    assign link_status[s] = {sl_crc_errors[s], sl_unclean[s], 5'd0, sl_skew_error[s], sl_clean[s], sl_locked[s]};
    assign link_status[16 + s] = {8'd0, link_losses, lane_eye, lane_locked};

    logic lane_unused;
    assign lane_unused = ^{lane_slip, lane_tap};

    // Hit memory, no queries until the preprocessors exist
    logic [15:0] writes, duplicates, out_of_half;
    logic        query_early, hit_early, answer_valid, answer_found;
    logic [7:0]  answer_time;
    logic [3:0]  answer_pos;

    zt_hit_memory #(.SUPERLAYER(s)) u_hit_memory (
      .clk                (clk),
      .rst                (datapath_reset),
      .quadrant           (quadrant),
      .hit_valid          (hit_valid[s]),
      .hit_segment        (hit_segment[s]),
      .hit_window         (hit_window[s]),
      .hit_drift          (hit_drift[s]),
      .query_valid        (1'b0),
      .query_centre       (9'd0),
      .query_time         (21'd0),
      .answer_valid       (answer_valid),
      .answer_found       (answer_found),
      .answer_time        (answer_time),
      .answer_pos         (answer_pos),
      .copy_word          (copy_word),
      .clearing           (clearing[s]),
      .status_writes      (writes),
      .status_duplicates  (duplicates),
      .status_out_of_half (out_of_half),
      .status_query_early (query_early),
      .status_hit_early   (hit_early)
    );

    assign hitmem_status[s] = {duplicates, writes};

    logic memory_unused;
    assign memory_unused = ^{out_of_half, query_early, hit_early, answer_valid, answer_found,
                             answer_time, answer_pos};
  end

  for (genvar w = NUM_SL; w < 16; w++) begin : g_hitmem_status_spare
    assign hitmem_status[w] = '0;
  end

  assign link_locked = {tim_locked, trk_locked, sl_locked};

  // Status words
  assign link_status[9]  = {trk_crc_errors, trk_late};
  assign link_status[10] = {trk_missing, trk_timing_mismatches};
  assign link_status[11] = {tim_crc_errors, tim_late};
  assign link_status[12] = {tim_missing, 2'd0, trk_age, 2'd0, tim_age};
  assign link_status[13] = {trk_lane_locked, trk_skew_error, 11'd0, sl_format_errors[0]};
  assign link_status[14] = {trk_link_losses, trk_lane_slip, 16'd0};
  assign link_status[15] = {tim_link_losses, 1'b0, tim_lane_eye, 1'b0, tim_lane_tap, 6'd0, tim_lane_slip};
  for (genvar w = 25; w < 32; w++) begin : g_link_status_spare
    assign link_status[w] = '0;
  end

  assign grid_status[0] = {grid_window, 8'd0, grid_phase, grid_numbered, grid_set, phase_mismatch};
  assign grid_status[1] = {phase_errors, window_errors};
  assign grid_status[2] = {16'd0, ref_errors, 1'b0, grid_margin};
  for (genvar w = 3; w < 16; w++) begin : g_grid_status_spare
    assign grid_status[w] = '0;
  end

  // Units not built yet: track slots, preprocessors, engines, output stage, formatter
  assign track_status  = '0;
  assign res_nibble    = '0;

  logic unused;
  assign unused = ^{sl_dropped, sl_format_errors[8:1],
                    trk_word_valid, trk_word_index, trk_word, trk_check_valid, trk_present,
                    trk_crc_ok, trk_in_slot, trk_timing_ok, trk_window, trk_lane_tap,
                    trk_lane_eye, tim_accept, tim_accept_window, tim_run_start, tim_run_stop,
                    hitmem_config, track_config, weights_ready, commit_pending,
                    grid_config[15:1], link_config[15:3], link_config[2][31:11],
                    link_config[1][31:8], link_config[0][31:27], link_config[0][23:22],
                    link_config[0][15:11], link_config[0][7:6], grid_config[0][31:7]};

endmodule
