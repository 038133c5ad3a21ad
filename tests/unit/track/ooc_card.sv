// Formatter at the card's parameters, with a register on every input
module ooc_card_formatter
  import zt_pkg::*;
  import zt_track_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic [4:0]     grid_phase,
  input  logic           dp_reset,
  input  logic           record_valid,
  input  window_record_t record,
  input  result_word_t   result,
  input  logic [35:0]    late_hit_mask,
  input  logic [3:0]     late_unclean,
  input  logic           late_timing_valid,
  input  logic           late_timing_ok,
  input  logic [11:0]    status,
  output logic [15:0]    tx_data,
  output logic [3:0]     tx_clock,
  output logic [31:0]    count_valid,
  output logic           sent_valid,
  output result_word_t   sent_word
);

  logic           rst_q, dp_reset_q, record_valid_q, late_timing_valid_q, late_timing_ok_q;
  logic [4:0]     grid_phase_q;
  window_record_t record_q;
  result_word_t   result_q;
  logic [35:0]    late_hit_mask_q;
  logic [3:0]     late_unclean_q;
  logic [11:0]    status_q;

  always_ff @(posedge clk) begin
    rst_q               <= rst;
    grid_phase_q        <= grid_phase;
    dp_reset_q          <= dp_reset;
    record_valid_q      <= record_valid;
    record_q            <= record;
    result_q            <= result;
    late_hit_mask_q     <= late_hit_mask;
    late_unclean_q      <= late_unclean;
    late_timing_valid_q <= late_timing_valid;
    late_timing_ok_q    <= late_timing_ok;
    status_q            <= status;
  end

  zt_formatter #(
    .PINS_TO_GRID (LATENCY - 2 - 101),
    .RESULT_PHASE (6),
    .LATE_STEP    (44)
  ) formatter (
    .clk                (clk),
    .rst                (rst_q),
    .grid_phase         (grid_phase_q),
    .dp_reset           (dp_reset_q),
    .record_valid       (record_valid_q),
    .record             (record_q),
    .result             (result_q),
    .late_hit_mask      (late_hit_mask_q),
    .late_unclean       (late_unclean_q),
    .late_timing_valid  (late_timing_valid_q),
    .late_timing_ok     (late_timing_ok_q),
    .timing_locked      (status_q[0]),
    .weights_ready      (status_q[1]),
    .link_clean         (status_q[10:2]),
    .trk_locked         (status_q[11]),
    .count_clear        (1'b0),
    .tx_data            (tx_data),
    .tx_clock           (tx_clock),
    .count_present      (),
    .count_valid        (count_valid),
    .count_frames       (),
    .count_reset_frames (),
    .count_mismatch     (),
    .count_flag         (),
    .last_window        (),
    .sent_valid         (sent_valid),
    .sent_word          (sent_word)
  );

endmodule
