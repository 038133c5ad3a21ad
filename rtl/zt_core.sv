// Trigger datapath in the core clock domain.
// The link receivers turn lane nibbles into hits, 2D frames and timing
// commands, locked to the event-window grid. Each 2D frame fills four track
// slots, and slot k runs through preprocessor k, which queries the nine hit
// memories in fixed slots, and engine k. The shared output stage hands z and
// theta to the formatter, which sends the result frame a fixed number of
// cycles after the 2D frame arrived.
module zt_core
  import zt_pkg::*;
  import zt_track_pkg::*;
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
  output logic [3:0]        res_clock_nibble,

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
  output logic              timing_datapath_reset,

  // DAQ ring and histograms
  input  logic [7:0][31:0]  daq_config      = '0,
  output logic [7:0][31:0]  daq_status,
  output logic              readout_valid,
  input  logic              readout_ready   = 1'b0,
  output logic [31:0]       readout_data,
  output logic              readout_last,
  input  logic              readout_reset   = 1'b1,
  input  logic              ctrl_clk        = 1'b0,
  input  logic              ctrl_reset      = 1'b1,
  input  logic              hist_read_valid = 1'b0,
  input  logic [10:0]       hist_read_addr  = '0,
  output logic [31:0]       hist_read_data,
  output logic              hist_read_done,
  input  logic              hist_clear      = 1'b0
);

  // Configuration words
  logic [5:0]  trk_buffer_delay, tim_buffer_delay, trk_slot_age, tim_slot_age;
  logic [2:0]  trk_slot_margin, tim_slot_margin;
  logic [7:0]  unclean_load;
  logic [10:0] rescan;
  logic [6:0]  centre;

  assign rescan           = {grid_config[2][0], link_config[0][9:0]};
  assign unclean_load     = link_config[1][7:0];
  assign trk_buffer_delay = link_config[2][5:0];
  assign trk_slot_margin  = link_config[2][10:8];
  assign trk_slot_age     = link_config[2][21:16];
  assign centre           = grid_config[0][6:0];
  assign tim_buffer_delay = grid_config[1][5:0];
  assign tim_slot_margin  = grid_config[1][10:8];
  assign tim_slot_age     = grid_config[1][21:16];

  // Event-window grid
  logic [4:0]  grid_phase;
  logic [15:0] grid_window;
  logic        grid_set, grid_numbered, phase_mismatch;
  logic [6:0]  grid_margin;
  logic [15:0] phase_errors, window_errors;
  logic [7:0]  ref_errors;

  // Per-unit copies of the resets and the grid phase
  // Every unit takes its resets and its phase from flops of its own, which
  // the placer puts next to it, so no reset or phase decode crosses the die
  // in one cycle. All reset copies are COPY_STAGES deep, so the units leave
  // reset in the order of the reset chapter, COPY_STAGES cycles after the
  // synchronizers. The phase copies equal grid_phase in every cycle.
  logic tim_link_reset, grid_link_reset, trk_link_reset, slots_link_reset;
  logic formatter_link_reset, hist_link_reset, copy_reset;
  logic mux_reset, stage_reset, formatter_datapath_reset, daq_reset;
  logic [4:0] tim_phase, trk_phase, slots_phase, mux_phase, formatter_phase, daq_phase;

  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_tim_link_reset       (.clk(clk), .d(link_reset), .q(tim_link_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_grid_link_reset      (.clk(clk), .d(link_reset), .q(grid_link_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_trk_link_reset       (.clk(clk), .d(link_reset), .q(trk_link_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_slots_link_reset     (.clk(clk), .d(link_reset), .q(slots_link_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_formatter_link_reset (.clk(clk), .d(link_reset), .q(formatter_link_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_hist_link_reset      (.clk(clk), .d(link_reset), .q(hist_link_reset));

  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_copy_reset      (.clk(clk), .d(link_reset), .q(copy_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_mux_reset       (.clk(clk), .d(datapath_reset), .q(mux_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_stage_reset     (.clk(clk), .d(datapath_reset), .q(stage_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_formatter_reset (.clk(clk), .d(datapath_reset), .q(formatter_datapath_reset));
  zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_daq_reset       (.clk(clk), .d(datapath_reset), .q(daq_reset));
  // One more copy for each input channel of the DAQ ring, which sit by the
  // channels' block RAMs
  logic [3:0] daq_input_reset;
  zt_replica #(.WIDTH(4), .STAGES(COPY_STAGES), .INIT(4'hF)) u_daq_input_reset (.clk(clk), .d({4{datapath_reset}}), .q(daq_input_reset));

  zt_phase_follow #(.STAGES(COPY_STAGES)) u_tim_phase       (.clk(clk), .grid_phase(grid_phase), .phase(tim_phase));
  zt_phase_follow #(.STAGES(COPY_STAGES)) u_trk_phase       (.clk(clk), .grid_phase(grid_phase), .phase(trk_phase));
  zt_phase_follow #(.STAGES(COPY_STAGES)) u_slots_phase     (.clk(clk), .grid_phase(grid_phase), .phase(slots_phase));
  zt_phase_follow #(.STAGES(COPY_STAGES)) u_mux_phase       (.clk(clk), .grid_phase(grid_phase), .phase(mux_phase));
  zt_phase_follow #(.STAGES(COPY_STAGES)) u_formatter_phase (.clk(clk), .grid_phase(grid_phase), .phase(formatter_phase));
  zt_phase_follow #(.STAGES(COPY_STAGES)) u_daq_phase       (.clk(clk), .grid_phase(grid_phase), .phase(daq_phase));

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
    .rst               (tim_link_reset),
    .rescan            (rescan[10]),
    .nibble            (tim_nibble),
    .delay_loadn       (delay_loadn[22]),
    .delay_move        (delay_move[22]),
    .delay_direction   (delay_direction[22]),
    .delay_cflag       (delay_cflag[22]),
    .grid_phase        (tim_phase),
    .buffer_delay      (tim_buffer_delay),
    .slot_age          (tim_slot_age),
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
    .rst               (grid_link_reset),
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
  logic        trk_word_valid, trk_check_valid, trk_present, trk_crc_ok, trk_in_slot;
  logic        trk_timing_valid, trk_timing_ok;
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
    .rst               (trk_link_reset),
    .rescan            (rescan[9]),
    .nibble            (trk_nibble),
    .delay_loadn       (delay_loadn[21:18]),
    .delay_move        (delay_move[21:18]),
    .delay_direction   (delay_direction[21:18]),
    .delay_cflag       (delay_cflag[21:18]),
    .grid_phase        (trk_phase),
    .buffer_delay      (trk_buffer_delay),
    .slot_age          (trk_slot_age),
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
    .trk_window        (trk_window),
    .trk_timing_valid  (trk_timing_valid),
    .trk_timing_ok     (trk_timing_ok),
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
  logic [NUM_SL-1:0][11:0] sl_crc_errors;
  logic [NUM_SL-1:0][9:0]  sl_format_errors, sl_dropped;
  logic [NUM_SL-1:0]       clearing;
  logic [NUM_SL-1:0]       clear_pass;
  logic [NUM_SL-1:0][15:0] out_of_half_count;
  logic [NUM_SL-1:0]       query_early_flag, hit_early_flag;
  logic [8:0]              mem_query_valid;
  logic [8:0][8:0]         mem_query_centre;
  logic [8:0][20:0]        mem_query_time;
  logic [8:0]              answer_valid, answer_found;
  logic [8:0][7:0]         answer_time;
  logic [8:0][3:0]         answer_pos;

  for (genvar s = 0; s < NUM_SL; s++) begin : g_sl
    logic [1:0]  lane_locked;
    logic [3:0]  lane_slip;
    logic [13:0] lane_tap, lane_eye;
    logic [7:0]  link_losses;
    logic        sl_link_reset, sl_datapath_reset, hitmem_reset, hitmem_write_reset, hitmem_query_reset;
    logic [4:0]  sl_phase;

    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_sl_link_reset     (.clk(clk), .d(link_reset), .q(sl_link_reset));
    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_sl_datapath_reset (.clk(clk), .d(datapath_reset), .q(sl_datapath_reset));
    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_hitmem_reset      (.clk(clk), .d(datapath_reset), .q(hitmem_reset));
    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_hitmem_write_reset (.clk(clk), .d(datapath_reset), .q(hitmem_write_reset));
    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_hitmem_query_reset (.clk(clk), .d(datapath_reset), .q(hitmem_query_reset));

    // The receiver holds its unclean counters on its own datapath reset or
    // the clear pass flop. Its reset copy equals the hit memory's in every
    // cycle, so this is the hit memory's clearing without the combinational
    // OR, which was placed across the die in closure run 8.
    zt_phase_follow #(.STAGES(COPY_STAGES)) u_sl_phase (.clk(clk), .grid_phase(grid_phase), .phase(sl_phase));

    zt_sl_rx #(.SUPERLAYER(s)) u_sl_rx (
      .clk             (clk),
      .rst             (sl_link_reset),
      .datapath_reset  (sl_datapath_reset),
      .clearing        (clear_pass[s]),
      .quadrant        (quadrant),
      .grid_phase      (sl_phase),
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

    assign link_status[s]      = {7'd0, link_losses, sl_unclean[s], lane_slip, lane_locked,
                                  sl_skew_error[s], sl_clean[s], sl_locked[s]};
    assign link_status[10 + s] = {sl_dropped[s], sl_format_errors[s], sl_crc_errors[s]};
    assign link_status[20 + s] = {4'd0, lane_eye[13:7], lane_eye[6:0], lane_tap[13:7], lane_tap[6:0]};

    // Hit memory
    logic [15:0] writes, duplicates, out_of_half;
    logic        query_early, hit_early;

    zt_hit_memory #(.SUPERLAYER(s)) u_hit_memory (
      .clk                (clk),
      .rst                (hitmem_reset),
      .rst_write          (hitmem_write_reset),
      .rst_query          (hitmem_query_reset),
      .quadrant           (quadrant),
      .hit_valid          (hit_valid[s]),
      .hit_segment        (hit_segment[s]),
      .hit_window         (hit_window[s]),
      .hit_drift          (hit_drift[s]),
      .query_valid        (mem_query_valid[s]),
      .query_centre       (mem_query_centre[s]),
      .query_time         (mem_query_time[s]),
      .answer_valid       (answer_valid[s]),
      .answer_found       (answer_found[s]),
      .answer_time        (answer_time[s]),
      .answer_pos         (answer_pos[s]),
      .copy_word          (copy_word),
      .clearing           (clearing[s]),
      .clear_pass         (clear_pass[s]),
      .status_writes      (writes),
      .status_duplicates  (duplicates),
      .status_out_of_half (out_of_half),
      .status_query_early (query_early),
      .status_hit_early   (hit_early)
    );

    assign hitmem_status[s]     = {duplicates, writes};
    assign out_of_half_count[s] = out_of_half;
    assign query_early_flag[s]  = query_early;
    assign hit_early_flag[s]    = hit_early;
  end

  // The hit memory drives clearing from its reset input without a flop, so
  // it is registered before it reaches the status word select.
  logic [NUM_SL-1:0] clearing_held;

  always_ff @(posedge clk)
    clearing_held <= clearing;

  assign hitmem_status[9]  = {out_of_half_count[1], out_of_half_count[0]};
  assign hitmem_status[10] = {out_of_half_count[3], out_of_half_count[2]};
  assign hitmem_status[11] = {out_of_half_count[5], out_of_half_count[4]};
  assign hitmem_status[12] = {out_of_half_count[7], out_of_half_count[6]};
  assign hitmem_status[13] = {16'd0, out_of_half_count[8]};
  assign hitmem_status[14] = {23'd0, clearing_held};
  assign hitmem_status[15] = {7'd0, hit_early_flag, 7'd0, query_early_flag};

  assign link_locked = {tim_locked, trk_locked, sl_locked};

  // Status words
  assign link_status[9]  = {4'd0, trk_link_losses, trk_age, trk_lane_slip, trk_lane_locked,
                            trk_skew_error, trk_locked};
  assign link_status[19] = {trk_late, trk_crc_errors};
  assign link_status[29] = {4'd0, trk_lane_eye[13:7], trk_lane_eye[6:0], trk_lane_tap[13:7],
                            trk_lane_tap[6:0]};
  assign link_status[30] = {4'd0, trk_lane_eye[27:21], trk_lane_eye[20:14], trk_lane_tap[27:21],
                            trk_lane_tap[20:14]};
  assign link_status[31] = {trk_timing_mismatches, trk_missing};

  assign grid_status[0] = {3'd0, grid_margin, tim_lane_eye, tim_lane_tap, tim_lane_slip,
                           timing_datapath_reset, run_active, phase_mismatch, grid_numbered,
                           grid_set, tim_locked};
  assign grid_status[1] = {phase_errors, tim_crc_errors};
  assign grid_status[2] = {tim_missing, tim_late};
  assign grid_status[3] = {2'd0, tim_age, 3'd0, grid_phase, grid_window};
  assign grid_status[4] = {tim_link_losses, ref_errors, window_errors};
  for (genvar w = 5; w < 16; w++) begin : g_grid_status_spare
    assign grid_status[w] = '0;
  end

  // Track slots
  logic [3:0]     track_valid;
  track_record_t  track;
  logic           event_valid, weights_ok, frame_valid, renumbered;
  logic [20:0]    event_time;
  logic [15:0]    frame_window;
  logic [8:0]     frame_flags;
  window_record_t record;

  zt_track_slots u_track_slots (
    .clk             (clk),
    .rst             (slots_link_reset),
    .grid_phase      (slots_phase),
    .frame_word      (trk_word),
    .frame_crc_ok    (trk_crc_ok),
    .frame_in_slot   (trk_in_slot),
    .timing_locked   (tim_locked),
    .timing_mismatch (1'b0),
    .weights_ready   (weights_ready),
    .commit_pending  (commit_pending),
    .track_valid     (track_valid),
    .track           (track),
    .event_valid     (event_valid),
    .event_time      (event_time),
    .weights_ok      (weights_ok),
    .frame_valid     (frame_valid),
    .frame_window    (frame_window),
    .frame_flags     (frame_flags),
    .record          (record),
    .renumbered      (renumbered)
  );

  // Sector parameters from the weight copy
  logic [NUM_SLOTS-1:0]       param_valid;
  logic [NUM_SLOTS-1:0][1:0]  param_target;
  logic [NUM_SLOTS-1:0][8:0]  param_addr;
  logic [NUM_SLOTS-1:0][35:0] param_data;

  zt_track_copy #(.COPIES(NUM_SLOTS)) u_track_copy (
    .clk          (clk),
    .rst          (copy_reset),
    .copy         (copy_word),
    .param_valid  (param_valid),
    .param_target (param_target),
    .param_addr   (param_addr),
    .param_data   (param_data)
  );

  // Preprocessors and engines, one per track slot
  localparam int SIDE_WIDTH = $bits(track_side_t);
  localparam int HITMEM_LATENCY = zt_hitmem_pkg::HITMEM_LATENCY;
  localparam int TRACK_PHASE    = 9;
  localparam int BACK_STEP      = 14 + HITMEM_LATENCY + HITMEM_LATENCY % 2;
  localparam int ENGINE_LATENCY = 55;
  localparam int STAGE_LATENCY  = 9;
  localparam int ENGINE_STARTS  = 6;

  // Cycles from phase 0 of the window whose 2D header is shown
  localparam int INPUT_CYCLE  = TRACK_PHASE + BACK_STEP + 3;
  localparam int RESULT_CYCLE = INPUT_CYCLE + ENGINE_LATENCY + STAGE_LATENCY;

  logic [3:0]                       query_valid, eng_start, eng_valid, answer_missing;
  logic [3:0][8:0]                  late_hit_mask;
  logic [3:0]                       late_unclean;
  logic [3:0][3:0]                  query_sl;
  logic [3:0][8:0]                  query_centre;
  logic [3:0][20:0]                 query_time;
  logic [3:0]                       engine_valid, engine_copy_error;
  logic [3:0][27:0]                 engine_sum0, engine_sum1;
  logic [3:0][3:0][17:0]            engine_range;
  logic [3:0][SIDE_WIDTH-1:0]       engine_side;

  // Start flops of each preprocessor, six for its engine and eng_start for
  // the DAQ ring
  logic [3:0][ENGINE_STARTS-1:0] eng_start_copies;
  word18_t     [3:0] eng_x;
  logic        [3:0][4:0] eng_set;
  track_side_t [3:0] eng_side;

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_slot
    logic       preprocessor_reset, engine_reset;
    logic [4:0] preprocessor_phase;

    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_preprocessor_reset (.clk(clk), .d(datapath_reset), .q(preprocessor_reset));
    zt_replica #(.STAGES(COPY_STAGES), .INIT(1'b1)) u_engine_reset       (.clk(clk), .d(datapath_reset), .q(engine_reset));
    zt_phase_follow #(.STAGES(COPY_STAGES)) u_preprocessor_phase (.clk(clk), .grid_phase(grid_phase), .phase(preprocessor_phase));


    zt_preprocessor #(
      .SLOT           (k),
      .FIRST_PHASE    (TRACK_PHASE),
      .HITMEM_LATENCY (HITMEM_LATENCY),
      .START_COPIES   (ENGINE_STARTS + 1)
    ) u_preprocessor (
      .clk            (clk),
      .rst            (preprocessor_reset),
      .grid_phase     (preprocessor_phase),
      .quadrant       (quadrant),
      .param_valid    (param_valid[k]),
      .param_target   (param_target[k]),
      .param_addr     (param_addr[k]),
      .param_data     (param_data[k]),
      .track_valid    (track_valid[k]),
      .track          (track),
      .event_valid    (event_valid),
      .event_time     (event_time),
      .weights_ok     (weights_ok),
      .frame_valid    (frame_valid),
      .frame_window   (frame_window),
      .frame_flags    (frame_flags),
      .query_valid    (query_valid[k]),
      .query_sl       (query_sl[k]),
      .query_centre   (query_centre[k]),
      .query_time     (query_time[k]),
      .answer_valid   (answer_valid),
      .answer_found   (answer_found),
      .answer_time    (answer_time),
      .answer_pos     (answer_pos),
      .link_clean     (sl_clean),
      .eng_start      ({eng_start[k], eng_start_copies[k]}),
      .eng_valid      (eng_valid[k]),
      .eng_x          (eng_x[k]),
      .eng_set        (eng_set[k]),
      .eng_side       (eng_side[k]),
      .answer_missing (answer_missing[k]),
      .late_hit_mask  (late_hit_mask[k]),
      .late_unclean   (late_unclean[k])
    );

    zt_engine #(.SIDE_WIDTH(SIDE_WIDTH)) u_engine (
      .clk        (clk),
      .rst        (engine_reset),
      .start      (eng_start_copies[k]),
      .x_in       (eng_x[k]),
      .set_in     (eng_set[k]),
      .side_in    (eng_side[k]),
      .copy_in    (copy_word),
      .out_valid  (engine_valid[k]),
      .out_sum0   (engine_sum0[k]),
      .out_sum1   (engine_sum1[k]),
      .out_range  (engine_range[k]),
      .out_side   (engine_side[k]),
      .copy_error (engine_copy_error[k])
    );
  end

  // Query slots of the hit memories
  logic query_dropped;

  zt_query_mux u_query_mux (
    .clk              (clk),
    .rst              (mux_reset),
    .grid_phase       (mux_phase),
    .query_valid      (query_valid),
    .query_sl         (query_sl),
    .query_centre     (query_centre),
    .query_time       (query_time),
    .mem_query_valid  (mem_query_valid),
    .mem_query_centre (mem_query_centre),
    .mem_query_time   (mem_query_time),
    .query_dropped    (query_dropped)
  );

  // Output stage
  logic                   stage_valid;
  logic signed [15:0]     stage_z;
  logic [15:0]            stage_theta;
  logic [SIDE_WIDTH-1:0]  stage_side;

  zt_output_stage #(.SIDE_WIDTH(SIDE_WIDTH)) u_output_stage (
    .clk        (clk),
    .rst        (stage_reset),
    .in_valid   (engine_valid),
    .in_sum0    (engine_sum0),
    .in_sum1    (engine_sum1),
    .in_range   (engine_range),
    .in_side    (engine_side),
    .out_valid  (stage_valid),
    .out_z      (stage_z),
    .out_theta  (stage_theta),
    .out_side   (stage_side)
  );

  // Result word. The formatter builds it into the frame in the cycle the
  // output stage presents it, because out_side holds for that cycle only.
  result_word_t result;
  track_side_t  result_side;

  assign result_side = track_side_t'(stage_side);

  always_comb begin
    result.valid    = result_side.flags == 9'd0;
    result.present  = result_side.present;
    result.sector   = result_side.sector;
    result.z        = stage_z;
    result.theta    = stage_theta;
    result.flags    = result_side.flags;
    result.hit_mask = result_side.hit_mask;
    result.id       = result_side.id;
    result.reserved = '0;
  end

  // Formatter
  // The header leaves HEADER_CYCLE after the 2D header is shown, so that
  // slot 0 is built in the cycle its result appears. PINS_TO_GRID is what
  // is left of LATENCY, and the host places the 2D frame to match it.
  localparam int TX_PRIMITIVE_LATENCY = 2;
  localparam int HEADER_CYCLE         = RESULT_CYCLE - 1;
  localparam int PINS_TO_GRID         = LATENCY - TX_PRIMITIVE_LATENCY - HEADER_CYCLE;
  localparam int RESULT_PHASE         = RESULT_CYCLE % WINDOW_CYCLES;
  localparam int LATE_STEP            = BACK_STEP + 20;

  logic [31:0]  count_present, count_valid, count_frames, count_reset_frames, count_mismatch;
  logic [255:0] count_flag;
  logic [15:0]  last_window;
  logic         sent_valid;
  result_word_t sent_word;

  zt_formatter #(
    .PINS_TO_GRID         (PINS_TO_GRID),
    .TX_PRIMITIVE_LATENCY (TX_PRIMITIVE_LATENCY),
    .TRACK_PHASE          (TRACK_PHASE),
    .RESULT_PHASE         (RESULT_PHASE),
    .RECORD_PHASE         (21),
    .LATE_STEP            (LATE_STEP),
    .TIMING_PHASE         (20)
  ) u_formatter (
    .clk                (clk),
    .rst                (formatter_link_reset),
    .grid_phase         (formatter_phase),
    .dp_reset           (formatter_datapath_reset),
    .record_valid       (frame_valid),
    .record             (record),
    .result             (result),
    .late_hit_mask      (late_hit_mask),
    .late_unclean       (late_unclean),
    .late_timing_valid  (trk_timing_valid),
    .late_timing_ok     (trk_timing_ok),
    .timing_locked      (tim_locked),
    .weights_ready      (weights_ready),
    .link_clean         (sl_clean),
    .trk_locked         (trk_locked),
    .count_clear        (track_config[0][0]),
    .tx_data            (res_nibble),
    .tx_clock           (res_clock_nibble),
    .count_present      (count_present),
    .count_valid        (count_valid),
    .count_frames       (count_frames),
    .count_reset_frames (count_reset_frames),
    .count_mismatch     (count_mismatch),
    .count_flag         (count_flag),
    .last_window        (last_window),
    .sent_valid         (sent_valid),
    .sent_word          (sent_word)
  );

  // DAQ snapshot ring
  logic [3:0][15:0] input_window;
  logic [7:0][31:0] ring_status;
  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_input_window
    assign input_window[k] = eng_side[k].window;
  end

  zt_daq_ring #(
    .INPUT_CYCLE  (INPUT_CYCLE),
    .RESULT_CYCLE (RESULT_CYCLE)
  ) u_daq_ring (
    .clk              (clk),
    .rst              (daq_reset),
    .rst_input        (daq_input_reset),
    .grid_phase       (daq_phase),
    .frame_word_valid (trk_word_valid),
    .frame_word_index (trk_word_index),
    .frame_word       (trk_word),
    .frame_valid      (frame_valid),
    .frame_window     (frame_window),
    .frame_flags      (frame_flags),
    .timing_check_valid (trk_timing_valid),
    .timing_check_ok    (trk_timing_ok),
    .input_start      (eng_start),
    .input_valid      (eng_valid),
    .input_x          (eng_x),
    .input_window     (input_window),
    .result_valid     (stage_valid),
    .result_side      (result_side),
    .sent_valid       (sent_valid),
    .sent_word        (sent_word),
    .accept           (tim_accept),
    .accept_window    (tim_accept_window),
    .readout_valid    (readout_valid),
    .readout_ready    (readout_ready),
    .readout_data     (readout_data),
    .readout_last     (readout_last),
    .readout_reset    (readout_reset),
    .status           (ring_status)
  );

  // z histograms of the tracks that leave valid
  track_side_t sent_side;
  logic        hist_clearing;
  logic [15:0] hist_dropped;

  always_comb begin
    sent_side          = '0;
    sent_side.present  = sent_word.present;
    sent_side.sector   = sent_word.sector;
    sent_side.id       = sent_word.id;
    sent_side.hit_mask = sent_word.hit_mask;
    sent_side.flags    = sent_word.flags;
  end

  zt_z_histograms u_z_histograms (
    .core_clk        (clk),
    .core_reset      (hist_link_reset),
    .result_valid    (sent_valid),
    .result_z        (sent_word.z),
    .result_side     (sent_side),
    .z_low           (daq_config[1][15:0]),
    .width_log2      (daq_config[1][19:16]),
    .clear           (daq_config[0][0]),
    .clear_request   (hist_clear),
    .clearing        (hist_clearing),
    .count_dropped   (hist_dropped),
    .ctrl_clk        (ctrl_clk),
    .ctrl_reset      (ctrl_reset),
    .hist_read_valid (hist_read_valid),
    .hist_read_addr  (hist_read_addr),
    .hist_read_data  (hist_read_data),
    .hist_read_done  (hist_read_done)
  );

  always_comb begin
    daq_status    = ring_status;
    daq_status[5] = {hist_dropped, 15'd0, hist_clearing};
  end

  // Track path status
  assign track_status[0] = count_frames;
  assign track_status[1] = count_present;
  assign track_status[2] = count_valid;
  assign track_status[3] = count_reset_frames;
  assign track_status[4] = count_mismatch;
  assign track_status[5] = {last_window, 4'd0, renumbered, query_dropped, answer_missing,
                            engine_copy_error, 2'b0};
  for (genvar w = 0; w < 8; w++) begin : g_flag_counts
    assign track_status[6 + w] = count_flag[32 * w +: 32];
  end

  // Renumbered frames and schedule errors, as counted in the track path
  logic [31:0] count_renumbered, count_schedule;

  always_ff @(posedge clk) begin
    count_renumbered <= count_renumbered + 32'(renumbered);
    count_schedule   <= count_schedule + 32'(|answer_missing || query_dropped);
    if (link_reset || track_config[0][0]) begin
      count_renumbered <= '0;
      count_schedule   <= '0;
    end
  end

  assign track_status[14] = count_renumbered;
  assign track_status[15] = count_schedule;

  logic unused;
  assign unused = ^{sl_dropped, sl_format_errors[8:1], trk_check_valid, trk_present, trk_window,
                    tim_run_start, tim_run_stop, hitmem_config, track_config[7:1], track_config[0][31:1],
                    link_config[15:3], link_config[2][31:22], link_config[2][15:11], link_config[2][7:6],
                    link_config[1][31:8], link_config[0][31:10], grid_config[15:3],
                    grid_config[2][31:1], grid_config[1][31:22], grid_config[1][15:11], grid_config[1][7:6],
                    grid_config[0][31:7], daq_config[7:2], daq_config[1][31:20], daq_config[0][31:1],
                    ring_status[5], sent_word.valid, sent_word.theta, sent_word.reserved};

endmodule
