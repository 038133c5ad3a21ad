// Superlayer link receiver: two lanes, CRC-32 check and hit staging.
// A frame's 13 hit slots are written into one half of a staging memory as
// they arrive. Once its CRC word has passed, that half is read out on the
// hit write port, one slot every 4 cycles, while the next frame fills the
// other half. A failed frame is never read out and reloads the unclean
// counter, which must run down to zero before the link counts as clean.

module zt_sl_rx #(
  parameter int SUPERLAYER = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        datapath_reset,
  input  logic        clearing,
  input  logic [1:0]  quadrant,
  input  logic [4:0]  grid_phase,
  input  logic [7:0]  unclean_load,
  input  logic        rescan,

  input  logic [7:0]  nibble,
  output logic [1:0]  delay_loadn,
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction,
  input  logic [1:0]  delay_cflag,

  output logic        hit_valid,
  output logic [8:0]  hit_segment,
  output logic [12:0] hit_window,
  output logic [7:0]  hit_drift,

  output logic        link_locked,
  output logic        link_clean,
  output logic        skew_error,
  output logic [7:0]  unclean_count,
  output logic [15:0] crc_errors,
  output logic [15:0] format_errors,
  output logic [15:0] dropped_hits,
  output logic [1:0]  lane_locked,
  output logic [3:0]  lane_slip,
  output logic [13:0] lane_tap,
  output logic [13:0] lane_eye,
  output logic [7:0]  link_losses
);

  import zt_link_pkg::*;

  localparam int N    = zt_pkg::seg_count(SUPERLAYER);
  localparam int HALF = N / 2;

  logic        word_valid;
  logic [3:0]  word_index;
  logic [31:0] word;

  zt_link_rx #(.LANES(2), .FRAME(60)) link (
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

  // First segment of the card's half for each quadrant
  function automatic logic [8:0] first_segment(input logic [1:0] q);
    return 9'(((int'(q) * N / 4 - N / 8) % N + N) % N);
  endfunction

  // Slot decoding
  logic [1:0]  kind;
  logic [8:0]  segment;
  logic [9:0]  relative;
  logic        in_range;
  logic        keep;
  logic        kind_bad;

  always_comb begin
    kind     = word[31:30];
    segment  = word[29:21];
    in_range = segment < 9'(N);
    relative = {1'b0, segment} - {1'b0, first_segment(quadrant)};
    if (relative[9])
      relative = relative + 10'(N);
    kind_bad = kind[1];
    keep     = kind == zt_pkg::HIT_HIT && in_range && relative < 10'(HALF);
  end

  // Staging memory, two halves of 16 slots
  logic [30:0] stage [0:31];
  logic        fill_bank;
  logic [30:0] stage_out;
  logic        read_bank;
  logic [3:0]  read_index;

  always_ff @(posedge clk) begin
    if (word_valid && word_index >= 4'd1 && word_index <= 4'd13)
      stage[{fill_bank, word_index}] <= {keep, word[29:0]};
    stage_out <= stage[{read_bank, read_index}];
  end

  // Frame checks
  logic [31:0] crc;
  logic [31:0] crc_word;
  logic [2:0]  crc_steps;
  logic [31:0] crc_received;
  logic        check;
  logic        intact;
  logic [3:0]  next_index;
  logic        header_bad;
  logic [3:0]  frame_number;
  logic        sequence_known;
  logic        sequence_bad;
  logic [3:0]  frame_format;
  logic [3:0]  frame_dropped;
  logic        verdict;
  logic        good;
  logic        armed;

  always_ff @(posedge clk) begin
    if (crc_steps != 3'd0) begin
      crc       <= crc32_step(crc, crc_word[31:24]);
      crc_word  <= {crc_word[23:0], 8'h00};
      crc_steps <= crc_steps - 3'd1;
    end
    check <= 1'b0;

    if (word_valid) begin
      next_index <= word_index + 4'd1;
      if (word_index == 4'd0) begin
        intact        <= 1'b1;
        crc           <= 32'hFFFFFFFF;
        header_bad    <= word[19:16] != 4'(SUPERLAYER);
        sequence_bad  <= sequence_known && word[3:0] != frame_number + 4'd1;
        frame_number      <= word[3:0];
        frame_format  <= '0;
        frame_dropped <= '0;
      end else begin
        if (word_index != next_index)
          intact <= 1'b0;
        if (word_index <= 4'd13) begin
          if (kind_bad || kind == zt_pkg::HIT_HIT && !in_range)
            frame_format <= frame_format + 4'd1;
          else if (kind == zt_pkg::HIT_HIT && !keep)
            frame_dropped <= frame_dropped + 4'd1;
        end
      end
      if (word_index <= 4'd13) begin
        crc_word  <= word;
        crc_steps <= 3'd4;
      end else begin
        crc_received <= word;
        check        <= word_index == 4'd14;
      end
    end

    if (rst) begin
      crc_steps      <= '0;
      check          <= 1'b0;
      intact         <= 1'b0;
      sequence_known <= 1'b0;
    end else if (check)
      sequence_known <= intact && crc == crc_received && !header_bad;
  end

  assign verdict = check && !rst;
  assign good    = intact && crc == crc_received && !header_bad;

  // Counters and the unclean count
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_errors    <= '0;
      format_errors <= '0;
      dropped_hits  <= '0;
      fill_bank     <= 1'b0;
    end else if (verdict) begin
      if (good) begin
        format_errors <= format_errors + 16'(frame_format) + 16'(sequence_bad);
        dropped_hits  <= dropped_hits + 16'(frame_dropped);
        fill_bank     <= !fill_bank;
      end else if (intact && crc != crc_received)
        crc_errors <= crc_errors + 16'd1;
      else if (intact)
        format_errors <= format_errors + 16'd1;
    end

    if (rst || !link_locked || datapath_reset || clearing || verdict && !good) begin
      unclean_count <= unclean_load;
      armed         <= 1'b0;
    end else begin
      if (verdict)
        armed <= 1'b1;
      if (armed && grid_phase == 5'd0 && unclean_count != 8'd0)
        unclean_count <= unclean_count - 8'd1;
    end
  end

  assign link_clean = unclean_count == 8'd0;

  // Read-out of a passed frame, one slot every 4 cycles
  logic       reading;
  logic [1:0] read_phase;

  always_ff @(posedge clk) begin
    hit_valid <= 1'b0;
    if (rst) begin
      reading    <= 1'b0;
      read_phase <= '0;
      read_index <= 4'd1;
      read_bank  <= 1'b0;
    end else if (verdict && good) begin
      reading    <= 1'b1;
      read_phase <= '0;
      read_index <= 4'd1;
      read_bank  <= fill_bank;
    end else if (reading) begin
      read_phase <= read_phase + 2'd1;
      if (read_phase == 2'd1)
        hit_valid <= stage_out[30] && !datapath_reset;
      if (read_phase == 2'd3) begin
        read_index <= read_index + 4'd1;
        if (read_index == 4'd13)
          reading <= 1'b0;
      end
    end
  end

  assign hit_segment = stage_out[29:21];
  assign hit_window  = stage_out[20:8];
  assign hit_drift   = stage_out[7:0];

endmodule
