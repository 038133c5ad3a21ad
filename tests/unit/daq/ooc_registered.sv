// The DAQ units with a register on every core input, as the card drives them
module ooc_z_histograms
  import zt_track_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        result_valid,
  input  logic [15:0] result_z,
  input  track_side_t result_side,
  input  logic [15:0] z_low,
  input  logic [3:0]  width_log2,
  input  logic        clear,
  input  logic        clear_request,
  output logic        clearing,
  output logic [15:0] count_dropped,
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,
  input  logic        hist_read_valid,
  input  logic [10:0] hist_read_addr,
  output logic [31:0] hist_read_data,
  output logic        hist_read_done
);

  logic        core_reset_q, result_valid_q, clear_q, clear_request_q;
  logic [15:0] result_z_q, z_low_q;
  track_side_t result_side_q;
  logic [3:0]  width_log2_q;

  always_ff @(posedge core_clk) begin
    core_reset_q    <= core_reset;
    result_valid_q  <= result_valid;
    result_z_q      <= result_z;
    result_side_q   <= result_side;
    z_low_q         <= z_low;
    width_log2_q    <= width_log2;
    clear_q         <= clear;
    clear_request_q <= clear_request;
  end

  zt_z_histograms histograms (
    .core_clk        (core_clk),
    .core_reset      (core_reset_q),
    .result_valid    (result_valid_q),
    .result_z        (result_z_q),
    .result_side     (result_side_q),
    .z_low           (z_low_q),
    .width_log2      (width_log2_q),
    .clear           (clear_q),
    .clear_request   (clear_request_q),
    .clearing        (clearing),
    .count_dropped   (count_dropped),
    .ctrl_clk        (ctrl_clk),
    .ctrl_reset      (ctrl_reset),
    .hist_read_valid (hist_read_valid),
    .hist_read_addr  (hist_read_addr),
    .hist_read_data  (hist_read_data),
    .hist_read_done  (hist_read_done)
  );

endmodule

module ooc_daq_ring
  import zt_pkg::*;
  import zt_track_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [4:0]        grid_phase,
  input  logic              frame_word_valid,
  input  logic [2:0]        frame_word_index,
  input  logic [63:0]       frame_word,
  input  logic              frame_valid,
  input  logic [15:0]       frame_window,
  input  logic [8:0]        frame_flags,
  input  logic              timing_check_valid,
  input  logic              timing_check_ok,
  input  logic [3:0]        input_start,
  input  logic [3:0]        input_valid,
  input  logic [3:0][17:0]  input_x,
  input  logic [3:0][15:0]  input_window,
  input  logic              result_valid,
  input  track_side_t       result_side,
  input  logic              sent_valid,
  input  result_word_t      sent_word,
  input  logic              accept,
  input  logic [15:0]       accept_window,
  output logic              readout_valid,
  input  logic              readout_ready,
  output logic [31:0]       readout_data,
  output logic              readout_last,
  input  logic              readout_reset,
  output logic [7:0][31:0]  status
);

  logic             rst_q, frame_word_valid_q, frame_valid_q, timing_check_valid_q, timing_check_ok_q;
  logic             result_valid_q, sent_valid_q, accept_q, readout_ready_q;
  logic [3:0]       rst_input_q, input_start_q, input_valid_q;
  logic [4:0]       grid_phase_q;
  logic [2:0]       frame_word_index_q;
  logic [63:0]      frame_word_q;
  logic [15:0]      frame_window_q, accept_window_q;
  logic [8:0]       frame_flags_q;
  logic [3:0][17:0] input_x_q;
  logic [3:0][15:0] input_window_q;
  track_side_t      result_side_q;
  result_word_t     sent_word_q;

  always_ff @(posedge clk) begin
    rst_q                <= rst;
    rst_input_q          <= {4{rst}};
    grid_phase_q         <= grid_phase;
    frame_word_valid_q   <= frame_word_valid;
    frame_word_index_q   <= frame_word_index;
    frame_word_q         <= frame_word;
    frame_valid_q        <= frame_valid;
    frame_window_q       <= frame_window;
    frame_flags_q        <= frame_flags;
    timing_check_valid_q <= timing_check_valid;
    timing_check_ok_q    <= timing_check_ok;
    input_start_q        <= input_start;
    input_valid_q        <= input_valid;
    input_x_q            <= input_x;
    input_window_q       <= input_window;
    result_valid_q       <= result_valid;
    result_side_q        <= result_side;
    sent_valid_q         <= sent_valid;
    sent_word_q          <= sent_word;
    accept_q             <= accept;
    accept_window_q      <= accept_window;
    readout_ready_q      <= readout_ready;
  end

  zt_daq_ring ring (
    .clk                (clk),
    .rst                (rst_q),
    .rst_input          (rst_input_q),
    .grid_phase         (grid_phase_q),
    .frame_word_valid   (frame_word_valid_q),
    .frame_word_index   (frame_word_index_q),
    .frame_word         (frame_word_q),
    .frame_valid        (frame_valid_q),
    .frame_window       (frame_window_q),
    .frame_flags        (frame_flags_q),
    .timing_check_valid (timing_check_valid_q),
    .timing_check_ok    (timing_check_ok_q),
    .input_start        (input_start_q),
    .input_valid        (input_valid_q),
    .input_x            (input_x_q),
    .input_window       (input_window_q),
    .result_valid       (result_valid_q),
    .result_side        (result_side_q),
    .sent_valid         (sent_valid_q),
    .sent_word          (sent_word_q),
    .accept             (accept_q),
    .accept_window      (accept_window_q),
    .readout_valid      (readout_valid),
    .readout_ready      (readout_ready_q),
    .readout_data       (readout_data),
    .readout_last       (readout_last),
    .readout_reset      (readout_reset),
    .status             (status)
  );

endmodule
