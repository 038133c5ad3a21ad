// Track path from the 2D frame to the engine inputs
module zt_track_path
  import zt_pkg::*;
  import zt_track_pkg::*;
#(
  parameter int HITMEM_LATENCY = 8
) (
  input  logic                 clk,
  input  logic                 link_rst,
  input  logic                 dp_rst,
  input  logic [4:0]           grid_phase,
  input  logic [1:0]           quadrant,
  input  logic                 count_clear,

  input  logic [63:0]          frame_word,
  input  logic                 frame_crc_ok,
  input  logic                 frame_in_slot,
  input  logic                 timing_locked,
  input  logic                 timing_mismatch,
  input  logic                 weights_ready,
  input  logic                 commit_pending,
  input  copy_word_t           copy,
  input  logic [8:0]           link_clean,

  output logic [8:0]           mem_query_valid,
  output logic [8:0][8:0]      mem_query_centre,
  output logic [8:0][20:0]     mem_query_time,
  input  logic [8:0]           answer_valid,
  input  logic [8:0]           answer_found,
  input  logic [8:0][7:0]      answer_time,
  input  logic [8:0][3:0]      answer_pos,

  output logic [3:0]           eng_start,
  output logic [3:0]           eng_valid,
  output logic [3:0][17:0]     eng_x,
  output logic [3:0][4:0]      eng_set,
  output logic [3:0][43:0]     eng_side,
  output logic [35:0]          late_hit_mask,
  output logic [3:0]           late_unclean,

  output logic                 record_valid,
  output window_record_t       record,

  output logic [31:0]          count_renumbered,
  output logic [31:0]          count_schedule
);

  logic [3:0]     track_valid;
  track_record_t  track;
  logic           event_valid, weights_ok, frame_valid, renumbered;
  logic [20:0]    event_time;
  logic [15:0]    frame_window;
  logic [8:0]     frame_flags;

  // Every unit decodes its own copy of the grid phase, as in the core
  logic [4:0] slots_phase, mux_phase;

  zt_phase_follow slots_follow (.clk, .grid_phase, .phase(slots_phase));
  zt_phase_follow mux_follow (.clk, .grid_phase, .phase(mux_phase));

  zt_track_slots slots (
    .clk, .rst(link_rst), .grid_phase(slots_phase), .frame_word, .frame_crc_ok, .frame_in_slot,
    .timing_locked, .timing_mismatch, .weights_ready, .commit_pending, .track_valid, .track,
    .event_valid, .event_time, .weights_ok, .frame_valid, .frame_window, .frame_flags,
    .record, .renumbered
  );
  assign record_valid = frame_valid;

  // The active banks follow the copy through a datapath reset, so the
  // decoder sits on the link reset.
  logic [NUM_SLOTS-1:0]       param_valid;
  logic [NUM_SLOTS-1:0][1:0]  param_target;
  logic [NUM_SLOTS-1:0][8:0]  param_addr;
  logic [NUM_SLOTS-1:0][35:0] param_data;

  zt_track_copy #(.COPIES(NUM_SLOTS)) copier (
    .clk, .rst(link_rst), .copy, .param_valid, .param_target, .param_addr, .param_data
  );

  logic [3:0]       query_valid, answer_missing;
  logic [3:0][3:0]  query_sl;
  logic [3:0][8:0]  query_centre;
  logic [3:0][20:0] query_time;

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_slot
    track_side_t side;
    word18_t     x;
    logic [4:0]  phase;

    zt_phase_follow follow (.clk, .grid_phase, .phase);

    zt_preprocessor #(.SLOT(k), .HITMEM_LATENCY(HITMEM_LATENCY)) preprocessor (
      .clk, .rst(dp_rst), .grid_phase(phase), .quadrant, .param_valid(param_valid[k]),
      .param_target(param_target[k]), .param_addr(param_addr[k]), .param_data(param_data[k]),
      .track_valid(track_valid[k]), .track, .event_valid, .event_time, .weights_ok,
      .frame_valid, .frame_window, .frame_flags, .query_valid(query_valid[k]),
      .query_sl(query_sl[k]), .query_centre(query_centre[k]), .query_time(query_time[k]),
      .answer_valid, .answer_found, .answer_time, .answer_pos, .link_clean,
      .eng_start(eng_start[k]), .eng_valid(eng_valid[k]), .eng_x(x), .eng_set(eng_set[k]),
      .eng_side(side), .late_hit_mask(late_hit_mask[9 * k +: 9]),
      .late_unclean(late_unclean[k]), .answer_missing(answer_missing[k])
    );
    assign eng_x[k]    = x;
    assign eng_side[k] = side;
  end

  logic query_dropped;

  zt_query_mux mux (
    .clk, .rst(dp_rst), .grid_phase(mux_phase), .query_valid, .query_sl, .query_centre, .query_time,
    .mem_query_valid, .mem_query_centre, .mem_query_time, .query_dropped
  );

  // Counters
  always_ff @(posedge clk) begin
    count_renumbered <= count_renumbered + 32'(renumbered);
    count_schedule   <= count_schedule + 32'(|answer_missing || query_dropped);
    if (link_rst || count_clear) begin
      count_renumbered <= '0;
      count_schedule   <= '0;
    end
  end

endmodule
