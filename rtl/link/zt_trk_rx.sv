// 2D-finder link receiver with its latency buffer.
// The four lanes are joined into 64-bit words, which go into one of two
// frame buffers while the CRC-16 runs a word at a time. Each buffer keeps
// the age of its frame. One cycle before grid phase 0 we pick the frame
// whose age lies within twelve cycles of the programmed delay and read it
// out at the fixed grid phases, so a header can be shown two cycles after
// it was written. The verdict follows at phase 20, and the timing link's
// window check one window later, when its frame is presented.

module zt_trk_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        rescan,

  input  logic [15:0] nibble,
  output logic [3:0]  delay_loadn,
  output logic [3:0]  delay_move,
  output logic [3:0]  delay_direction,
  input  logic [3:0]  delay_cflag,

  input  logic [4:0]  grid_phase,
  input  logic [5:0]  buffer_delay,
  input  logic [5:0]  slot_age,
  input  logic [2:0]  slot_margin,

  input  logic        timing_locked,
  input  logic        timing_ok,
  input  logic [15:0] timing_window,

  output logic        trk_word_valid,
  output logic [2:0]  trk_word_index,
  output logic [63:0] trk_word,
  output logic        trk_check_valid,
  output logic        trk_present,
  output logic        trk_crc_ok,
  output logic        trk_in_slot,
  output logic [15:0] trk_window,
  output logic        trk_timing_valid,
  output logic        trk_timing_ok,

  output logic        link_locked,
  output logic        skew_error,
  output logic [15:0] crc_errors,
  output logic [15:0] late_frames,
  output logic [15:0] missing_frames,
  output logic [15:0] timing_mismatches,
  output logic [5:0]  arrival_age,
  output logic [3:0]  lane_locked,
  output logic [7:0]  lane_slip,
  output logic [27:0] lane_tap,
  output logic [27:0] lane_eye,
  output logic [7:0]  link_losses
);

  import zt_link_pkg::*;

  logic        word_valid;
  logic [3:0]  word_index;
  logic [63:0] word;

  zt_link_rx #(.LANES(4), .FRAME(24)) link (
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
    .skew_error      (skew_error),
    .header          (),
    .header_slip     (),
    .lane_locked     (lane_locked),
    .lane_slip       (lane_slip),
    .lane_tap        (lane_tap),
    .lane_eye        (lane_eye),
    .losses          (link_losses)
  );

  // Frame buffers
  logic [63:0] buffer [0:15];
  logic [63:0] buffer_out;
  logic        found, read_found;
  logic        fill_bank;
  logic        target;
  logic        read_bank;
  logic [2:0]  read_index;

  assign target = word_index == 4'd0 ? !fill_bank : fill_bank;

  always_ff @(posedge clk) begin
    if (word_valid)
      buffer[{target, word_index[2:0]}] <= word;
    if (rst || !read_found)
      buffer_out <= '0;
    else
      buffer_out <= buffer[{read_bank, read_index}];
  end

  // Per-buffer state
  logic [1:0]  arrived;
  logic [1:0]  complete;
  logic [1:0]  passed;
  logic [5:0]  age [2];
  logic [15:0] number [2];

  // CRC-16 a word at a time. The data and state parts are formed in two
  // cycles because the CRC is linear, which keeps the XOR trees shallow.
  function automatic logic [15:0] crc16_bits(input logic [15:0] crc, input logic [63:0] data,
                                             input int bits);
    logic [15:0] c;
    c = crc;
    for (int i = 63; i > 63 - bits; i--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  function automatic logic [255:0] state_masks(input int bits);
    logic [15:0] column;
    for (int j = 0; j < 16; j++) begin
      column = crc16_bits(16'(1 << j), 64'd0, bits);
      for (int i = 0; i < 16; i++)
        state_masks[16 * i + j] = column[i];
    end
  endfunction

  function automatic logic [1023:0] data_masks(input int bits);
    logic [15:0] column;
    for (int d = 0; d < 64; d++) begin
      column = crc16_bits(16'h0000, 64'(1) << d, bits);
      for (int i = 0; i < 16; i++)
        data_masks[64 * i + d] = column[i];
    end
  endfunction

  localparam logic [255:0]  STATE_64 = state_masks(64);
  localparam logic [255:0]  STATE_48 = state_masks(48);
  localparam logic [1023:0] DATA_64  = data_masks(64);
  localparam logic [1023:0] DATA_48  = data_masks(48);

  function automatic logic [15:0] state_part(input logic [15:0] x, input logic [255:0] masks);
    for (int i = 0; i < 16; i++)
      state_part[i] = ^(x & masks[16 * i +: 16]);
  endfunction

  // The last word leaves out its own CRC field, bits 15 to 0
  function automatic logic [15:0] data_part(input logic [63:0] x, input logic last);
    for (int i = 0; i < 16; i++)
      data_part[i] = ^(x & (last ? DATA_48[64 * i +: 64] : DATA_64[64 * i +: 64]));
  endfunction

  logic [15:0] crc;
  logic [15:0] crc_data;
  logic        crc_step;
  logic        crc_last;
  logic        compare;
  logic [15:0] crc_received;
  logic        intact;
  logic [3:0]  next_index;

  always_ff @(posedge clk) begin
    compare  <= 1'b0;
    crc_step <= word_valid && link_locked;
    if (word_valid) begin
      crc_last <= word_index == 4'd5;
      crc_data <= data_part(word, word_index == 4'd5);
    end
    if (crc_step) begin
      crc     <= (crc_last ? state_part(crc, STATE_48) : state_part(crc, STATE_64)) ^ crc_data;
      compare <= crc_last;
    end
    if (compare || !link_locked || word_valid && word_index == 4'd0)
      crc <= 16'hFFFF;

    for (int b = 0; b < 2; b++)
      if (age[b] != 6'd63)
        age[b] <= age[b] + 6'd1;

    if (word_valid) begin
      next_index <= word_index + 4'd1;
      if (word_index == 4'd0) begin
        fill_bank         <= !fill_bank;
        intact            <= 1'b1;
        arrived[target]   <= 1'b1;
        complete[target]  <= 1'b0;
        age[target]       <= '0;
        number[target]    <= {word[51:48], word[35:32], word[19:16], word[3:0]};
      end else if (word_index != next_index)
        intact <= 1'b0;
      if (word_index == 4'd5)
        crc_received <= word[15:0];
    end

    if (compare) begin
      complete[fill_bank] <= intact;
      passed[fill_bank]   <= crc == crc_received;
    end

    if (rst) begin
      crc_step  <= 1'b0;
      compare   <= 1'b0;
      intact    <= 1'b0;
      fill_bank <= 1'b0;
      arrived   <= '0;
      complete  <= '0;
      passed    <= '0;
      age[0]    <= 6'd63;
      age[1]    <= 6'd63;
    end
  end

  // Frame choice for the next window
  logic [6:0] span_low;
  logic [6:0] span_high;
  logic [1:0] in_span;
  logic [1:0] in_span_q;
  logic [5:0] age_then_q [2];
  logic [6:0] age_then [2];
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
      age_then[b] = 7'(age[b]) + 7'd2;
      in_span[b]  = arrived[b] && age[b] != 6'd63 &&
                    age_then[b] >= span_low && age_then[b] <= span_high;
    end
  end

  // One cycle ahead of the choice, to keep the age compare off its path
  always_ff @(posedge clk) begin
    in_span_q <= in_span;
    for (int b = 0; b < 2; b++)
      age_then_q[b] <= age_then[b][5:0];
  end

  // The header is read in the cycle of the choice, so the choice goes
  // straight to the read address there and is registered for the rest.
  // Phase decodes are registered a cycle ahead, so the read address starts
  // from local flops.
  logic       choosing;
  logic [4:0] phase_ahead;

  assign phase_ahead = grid_phase >= 5'd22 ? grid_phase - 5'd22 : grid_phase + 5'd2;

  always_ff @(posedge clk) begin
    choosing   <= grid_phase == 5'd22;
    read_index <= 3'(phase_ahead >> 2);
  end

  assign read_found   = choosing ? |in_span_q : found;
  assign read_bank    = choosing ? in_span_q[1] : chosen;

  // The verdict is copied when the frame is chosen or when its CRC ends,
  // whichever is later, because the buffer may be refilled before phase 20
  logic        shown_complete;
  logic        shown_passed;
  logic [15:0] shown_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      found          <= 1'b0;
      chosen         <= 1'b0;
      shown_complete <= 1'b0;
      shown_passed   <= 1'b0;
    end else if (choosing) begin
      found          <= |in_span_q;
      chosen         <= in_span_q[1];
      chosen_age     <= in_span_q[1] ? age_then_q[1] : age_then_q[0];
      shown_complete <= in_span_q[1] ? complete[1] : complete[0];
      shown_passed   <= in_span_q[1] ? passed[1] : passed[0];
      shown_number   <= in_span_q[1] ? number[1] : number[0];
    end
    if (!rst && compare && fill_bank == read_bank) begin
      shown_complete <= intact;
      shown_passed   <= crc == crc_received;
    end
  end

  assign slot_ok = chosen_age >= slot_low && chosen_age <= slot_high;

  // Presentation at grid phases 0, 4, ..., 20
  logic [4:0] phase_next;

  assign phase_next = grid_phase == 5'd23 ? 5'd0 : grid_phase + 5'd1;

  always_ff @(posedge clk) begin
    trk_word_valid <= !rst && phase_next[1:0] == 2'd0 && phase_next <= 5'd20;
    if (phase_next[1:0] == 2'd0)
      trk_word_index <= 3'(phase_next >> 2);
  end

  assign trk_word = buffer_out;

  // Verdict during phase 20, straight from the registers of the choice and
  // the CRC, so the track slots can register it at phase 20 as before
  logic        verdict_ok, window_passed;
  logic [15:0] tag, last_window;

  assign verdict_ok      = found && shown_complete && shown_passed;
  assign tag             = verdict_ok ? shown_number : last_window + 16'd1;
  assign trk_window      = tag;
  assign trk_present     = found;
  assign trk_crc_ok      = verdict_ok;
  assign trk_in_slot     = found && slot_ok;

  // Registered, so the verdict strobe cannot appear in the first cycle after
  // a link reset even when that cycle is phase 20
  always_ff @(posedge clk)
    trk_check_valid <= !rst && grid_phase == 5'd19;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_window    <= 16'hFFFF;
      window_passed  <= 1'b0;
      crc_errors     <= '0;
      late_frames    <= '0;
      missing_frames <= '0;
      arrival_age    <= '0;
    end else if (trk_check_valid) begin
      last_window   <= tag;
      window_passed <= verdict_ok;
      if (found)
        arrival_age <= chosen_age;
      if (found && !verdict_ok)
        crc_errors <= crc_errors + 16'd1;
      if (found && !slot_ok)
        late_frames <= late_frames + 16'd1;
      if (!found && link_locked)
        missing_frames <= missing_frames + 16'd1;
    end
  end

  // Window check against the timing frame, which is presented at phase 19
  // of the next window, against the number of the frame shown before. The
  // mismatch counter takes its enable from a register, a cycle later.
  logic timing_check;
  logic timing_same;
  logic timing_mismatch;

  always_ff @(posedge clk) begin
    timing_check     <= grid_phase == 5'd18;
    trk_timing_valid <= 1'b0;
    timing_mismatch  <= 1'b0;
    if (rst) begin
      trk_timing_ok     <= 1'b0;
      timing_mismatches <= '0;
    end else begin
      if (timing_check) begin
        trk_timing_valid <= 1'b1;
        trk_timing_ok    <= timing_locked && timing_ok && timing_same;
        timing_mismatch  <= window_passed && timing_locked && timing_ok && !timing_same;
      end
      if (timing_mismatch)
        timing_mismatches <= timing_mismatches + 16'd1;
    end
  end

  assign timing_same = timing_window == last_window;

endmodule
