// Out-of-context wrappers at the card's parameters, with a register on every input
module ooc_track_path
  import zt_pkg::*;
  import zt_track_pkg::*;
(
  input  logic             clk,
  input  logic             link_rst,
  input  logic             dp_rst,
  input  logic [4:0]       grid_phase,
  input  logic [1:0]       quadrant,
  input  logic             count_clear,
  input  logic [63:0]      frame_word,
  input  logic [5:0]       frame_status,
  input  copy_word_t       copy,
  input  logic [8:0]       link_clean,
  input  logic [8:0]       answer_valid,
  input  logic [8:0]       answer_found,
  input  logic [8:0][7:0]  answer_time,
  input  logic [8:0][3:0]  answer_pos,

  output logic [8:0]       mem_query_valid,
  output logic [8:0][8:0]  mem_query_centre,
  output logic [8:0][20:0] mem_query_time,
  output logic [3:0]       eng_start,
  output logic [3:0]       eng_valid,
  output logic [3:0][17:0] eng_x,
  output logic [3:0][4:0]  eng_set,
  output logic [3:0][43:0] eng_side,
  output logic [35:0]      late_hit_mask,
  output logic [3:0]       late_unclean,
  output logic             record_valid,
  output window_record_t   record,
  output logic [31:0]      count_renumbered,
  output logic [31:0]      count_schedule
);

  logic             link_rst_q, dp_rst_q, count_clear_q;
  logic [4:0]       grid_phase_q;
  logic [1:0]       quadrant_q;
  logic [63:0]      frame_word_q;
  logic [5:0]       frame_status_q;
  copy_word_t       copy_q;
  logic [8:0]       link_clean_q, answer_valid_q, answer_found_q;
  logic [8:0][7:0]  answer_time_q;
  logic [8:0][3:0]  answer_pos_q;

  always_ff @(posedge clk) begin
    link_rst_q     <= link_rst;
    dp_rst_q       <= dp_rst;
    count_clear_q  <= count_clear;
    grid_phase_q   <= grid_phase;
    quadrant_q     <= quadrant;
    frame_word_q   <= frame_word;
    frame_status_q <= frame_status;
    copy_q         <= copy;
    link_clean_q   <= link_clean;
    answer_valid_q <= answer_valid;
    answer_found_q <= answer_found;
    answer_time_q  <= answer_time;
    answer_pos_q   <= answer_pos;
  end

  zt_track_path #(.HITMEM_LATENCY(10)) path (
    .clk              (clk),
    .link_rst         (link_rst_q),
    .dp_rst           (dp_rst_q),
    .grid_phase       (grid_phase_q),
    .quadrant         (quadrant_q),
    .count_clear      (count_clear_q),
    .frame_word       (frame_word_q),
    .frame_crc_ok     (frame_status_q[0]),
    .frame_in_slot    (frame_status_q[1]),
    .timing_locked    (frame_status_q[2]),
    .timing_mismatch  (frame_status_q[3]),
    .weights_ready    (frame_status_q[4]),
    .commit_pending   (frame_status_q[5]),
    .copy             (copy_q),
    .link_clean       (link_clean_q),
    .mem_query_valid  (mem_query_valid),
    .mem_query_centre (mem_query_centre),
    .mem_query_time   (mem_query_time),
    .answer_valid     (answer_valid_q),
    .answer_found     (answer_found_q),
    .answer_time      (answer_time_q),
    .answer_pos       (answer_pos_q),
    .eng_start        (eng_start),
    .eng_valid        (eng_valid),
    .eng_x            (eng_x),
    .eng_set          (eng_set),
    .eng_side         (eng_side),
    .late_hit_mask    (late_hit_mask),
    .late_unclean     (late_unclean),
    .record_valid     (record_valid),
    .record           (record),
    .count_renumbered (count_renumbered),
    .count_schedule   (count_schedule)
  );

endmodule

module ooc_preprocessor
  import zt_pkg::*;
  import zt_track_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [4:0]      grid_phase,
  input  logic [1:0]      quadrant,
  input  logic            param_valid,
  input  logic [1:0]      param_target,
  input  logic [8:0]      param_addr,
  input  logic [35:0]     param_data,
  input  logic            track_valid,
  input  track_record_t   track,
  input  logic            event_valid,
  input  logic [20:0]     event_time,
  input  logic            weights_ok,
  input  logic            frame_valid,
  input  logic [15:0]     frame_window,
  input  logic [8:0]      frame_flags,
  input  logic [8:0]      answer_valid,
  input  logic [8:0]      answer_found,
  input  logic [8:0][7:0] answer_time,
  input  logic [8:0][3:0] answer_pos,
  input  logic [8:0]      link_clean,

  output logic            query_valid,
  output logic [3:0]      query_sl,
  output logic [8:0]      query_centre,
  output logic [20:0]     query_time,
  output logic            eng_start,
  output logic            eng_valid,
  output word18_t         eng_x,
  output logic [4:0]      eng_set,
  output track_side_t     eng_side,
  output logic [8:0]      late_hit_mask,
  output logic            late_unclean,
  output logic            answer_missing
);

  logic            rst_q, param_valid_q, track_valid_q, event_valid_q, weights_ok_q, frame_valid_q;
  logic [4:0]      grid_phase_q;
  logic [1:0]      quadrant_q, param_target_q;
  logic [8:0]      param_addr_q, frame_flags_q, answer_valid_q, answer_found_q, link_clean_q;
  logic [35:0]     param_data_q;
  track_record_t   track_q;
  logic [20:0]     event_time_q;
  logic [15:0]     frame_window_q;
  logic [8:0][7:0] answer_time_q;
  logic [8:0][3:0] answer_pos_q;

  always_ff @(posedge clk) begin
    rst_q          <= rst;
    grid_phase_q   <= grid_phase;
    quadrant_q     <= quadrant;
    param_valid_q  <= param_valid;
    param_target_q <= param_target;
    param_addr_q   <= param_addr;
    param_data_q   <= param_data;
    track_valid_q  <= track_valid;
    track_q        <= track;
    event_valid_q  <= event_valid;
    event_time_q   <= event_time;
    weights_ok_q   <= weights_ok;
    frame_valid_q  <= frame_valid;
    frame_window_q <= frame_window;
    frame_flags_q  <= frame_flags;
    answer_valid_q <= answer_valid;
    answer_found_q <= answer_found;
    answer_time_q  <= answer_time;
    answer_pos_q   <= answer_pos;
    link_clean_q   <= link_clean;
  end

  // Slot 3 takes its answers straight off the bus, the tightest case
  zt_preprocessor #(.SLOT(3), .HITMEM_LATENCY(10)) preprocessor (
    .clk            (clk),
    .rst            (rst_q),
    .grid_phase     (grid_phase_q),
    .quadrant       (quadrant_q),
    .param_valid    (param_valid_q),
    .param_target   (param_target_q),
    .param_addr     (param_addr_q),
    .param_data     (param_data_q),
    .track_valid    (track_valid_q),
    .track          (track_q),
    .event_valid    (event_valid_q),
    .event_time     (event_time_q),
    .weights_ok     (weights_ok_q),
    .frame_valid    (frame_valid_q),
    .frame_window   (frame_window_q),
    .frame_flags    (frame_flags_q),
    .query_valid    (query_valid),
    .query_sl       (query_sl),
    .query_centre   (query_centre),
    .query_time     (query_time),
    .answer_valid   (answer_valid_q),
    .answer_found   (answer_found_q),
    .answer_time    (answer_time_q),
    .answer_pos     (answer_pos_q),
    .link_clean     (link_clean_q),
    .eng_start      (eng_start),
    .eng_valid      (eng_valid),
    .eng_x          (eng_x),
    .eng_set        (eng_set),
    .eng_side       (eng_side),
    .late_hit_mask  (late_hit_mask),
    .late_unclean   (late_unclean),
    .answer_missing (answer_missing)
  );

endmodule
