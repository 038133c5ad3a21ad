// Timing link receiver with its latency buffer.
// The 96-bit frame is gathered from one lane and checked with its CRC-8.
// Its command fields go into one of two buffers that age from the CRC
// verdict on, and at grid phase 19 the buffer whose age sits within twelve
// cycles of the programmed delay is presented until the next phase 19.
// Phase 19 is the latest that the 2D receiver's window check can use.

module zt_timing_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rescan,

  input  logic [3:0]  nibble,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        delay_cflag,

  input  logic [4:0]  grid_phase,
  input  logic [5:0]  buffer_delay,
  input  logic [5:0]  slot_age,
  input  logic [2:0]  slot_margin,

  output logic        header,
  output logic [1:0]  header_slip,
  output logic        verdict,
  output logic        verdict_good,

  output logic        tim_present,
  output logic        tim_ok,
  output logic [15:0] tim_window,
  output logic        tim_accept,
  output logic [15:0] tim_accept_window,
  output logic        tim_counter_reset,
  output logic        tim_run_start,
  output logic        tim_run_stop,
  output logic        tim_run_active,
  output logic        tim_datapath_reset,

  output logic        link_locked,
  output logic [15:0] crc_errors,
  output logic [15:0] late_frames,
  output logic [15:0] missing_frames,
  output logic [5:0]  arrival_age,
  output logic [1:0]  lane_slip,
  output logic [6:0]  lane_tap,
  output logic [6:0]  lane_eye,
  output logic [7:0]  link_losses
);

  import zt_link_pkg::*;

  logic        word_valid;
  logic [3:0]  word_index;
  logic [15:0] word;

  zt_link_rx #(.LANES(1), .FRAME(24)) link (
    .clk             (clk),
    .rst             (rst),
    .nibble          (nibble),
    .rescan          (rescan),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word            (word),
    .locked          (link_locked),
    .skew_error      (),
    .header          (header),
    .header_slip     (header_slip),
    .lane_locked     (),
    .lane_slip       (lane_slip),
    .lane_tap        (lane_tap),
    .lane_eye        (lane_eye),
    .losses          (link_losses)
  );

  // Frame and CRC-8, 4 bits a cycle from the word, which the link holds for 4 cycles
  logic [67:0] gathered;
  logic [37:0] frame_fields;
  logic [7:0]  crc_received;
  logic [7:0]  crc;
  logic [1:0]  chunk;
  logic        crc_active;
  logic        crc_last;
  logic        compare;
  logic        intact;
  logic [3:0]  next_index;

  always_ff @(posedge clk) begin
    compare <= 1'b0;
    if (crc_active) begin
      crc   <= crc8_step(crc, word[15 - 4*chunk -: 4]);
      chunk <= chunk + 2'd1;
      if (chunk == 2'd3 || chunk == 2'd1 && crc_last)
        crc_active <= 1'b0;
      compare <= chunk == 2'd1 && crc_last;
    end else if (word_valid) begin
      crc        <= crc8_step(crc, word[15:12]);
      chunk      <= 2'd1;
      crc_active <= 1'b1;
      crc_last   <= word_index == 4'd5;
    end else if (compare || !link_locked)
      crc <= 8'h00;

    if (word_valid) begin
      gathered   <= {gathered[51:0], word};
      next_index <= word_index + 4'd1;
      if (word_index == 4'd0)
        intact <= 1'b1;
      else if (word_index != next_index)
        intact <= 1'b0;
      if (word_index == 4'd5) begin
        frame_fields <= gathered[67:30];
        crc_received <= word[7:0];
      end
    end

    if (rst) begin
      crc_active <= 1'b0;
      compare    <= 1'b0;
      intact    <= 1'b0;
    end
  end

  assign verdict      = compare;
  assign verdict_good = compare && intact && crc == crc_received;

  // Two buffers of command fields, aging from the verdict
  logic        fill_bank;
  logic [37:0] fields [2];
  logic [1:0]  passed;
  logic [5:0]  age [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      if (age[b] != 6'd63)
        age[b] <= age[b] + 6'd1;
    if (verdict) begin
      fields[fill_bank] <= frame_fields;
      passed[fill_bank] <= verdict_good;
      age[fill_bank]    <= '0;
      fill_bank         <= !fill_bank;
    end
    if (rst) begin
      fill_bank <= 1'b0;
      passed    <= '0;
      age[0]    <= 6'd63;
      age[1]    <= 6'd63;
    end
  end

  // Choice for the next window
  logic [6:0] span_low;
  logic [6:0] span_high;
  logic [6:0] age_then [2];
  logic [1:0] in_span;
  logic [1:0] in_span_q;
  logic [5:0] age_then_q [2];
  logic       found;
  logic       chosen;
  logic [5:0] chosen_age;
  logic       slot_ok;

  // The span and slot bounds come from register words placed far across the
  // die, so they are formed in registers here. A new word takes effect one
  // cycle later.
  logic [5:0] slot_low;
  logic [5:0] slot_high;

  always_ff @(posedge clk) begin
    span_low  <= 7'(buffer_delay) - 7'd12;
    span_high <= 7'(buffer_delay) + 7'd11;
    slot_low  <= slot_age - 6'(slot_margin);
    slot_high <= slot_age + 6'(slot_margin);
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      age_then[b] = 7'(age[b]) + 7'd3;
      in_span[b]  = age[b] != 6'd63 && age_then[b] >= span_low && age_then[b] <= span_high;
    end
  end

  // One cycle ahead of the choice, to keep the age compare off its path
  always_ff @(posedge clk) begin
    in_span_q <= in_span;
    for (int b = 0; b < 2; b++)
      age_then_q[b] <= age_then[b][5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found  <= 1'b0;
      chosen <= 1'b0;
    end else if (grid_phase == 5'd17) begin
      found      <= |in_span_q;
      chosen     <= in_span_q[1];
      chosen_age <= in_span_q[1] ? age_then_q[1] : age_then_q[0];
    end
  end

  assign slot_ok = chosen_age >= slot_low && chosen_age <= slot_high;

  // Presentation at phase 19, in time for the 2D verdict of the same window
  logic        usable;
  logic [37:0] shown;

  assign usable = found && passed[chosen];
  assign shown  = fields[chosen];

  always_ff @(posedge clk) begin
    tim_present       <= 1'b0;
    tim_accept        <= 1'b0;
    tim_counter_reset <= 1'b0;
    tim_run_start     <= 1'b0;
    tim_run_stop      <= 1'b0;
    if (rst) begin
      tim_ok             <= 1'b0;
      tim_window         <= '0;
      tim_accept_window  <= '0;
      tim_run_active     <= 1'b0;
      tim_datapath_reset <= 1'b0;
      crc_errors         <= '0;
      late_frames        <= '0;
      missing_frames     <= '0;
      arrival_age        <= '0;
    end else if (grid_phase == 5'd18) begin
      tim_ok <= usable && slot_ok;
      if (found)
        arrival_age <= chosen_age;
      if (found && !passed[chosen])
        crc_errors <= crc_errors + 16'd1;
      if (found && !slot_ok)
        late_frames <= late_frames + 16'd1;
      if (!found && link_locked)
        missing_frames <= missing_frames + 16'd1;
      if (usable) begin
        tim_present        <= 1'b1;
        tim_accept         <= shown[37];
        tim_counter_reset  <= shown[36];
        tim_run_start      <= shown[35];
        tim_run_stop       <= shown[34];
        tim_datapath_reset <= shown[33];
        tim_run_active     <= shown[32];
        tim_window         <= shown[31:16];
        tim_accept_window  <= shown[15:0];
      end
    end
  end

endmodule
