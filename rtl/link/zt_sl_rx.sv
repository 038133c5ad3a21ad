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
  output logic [11:0] crc_errors,
  output logic [9:0]  format_errors,
  output logic [9:0]  dropped_hits,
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

  // Bounds of the card's half for each quadrant, from its first segment
  function automatic int first_segment(input int q);
    return ((q * N / 4 - N / 8) % N + N) % N;
  endfunction

  localparam logic [8:0] LOW0  = 9'(first_segment(0));
  localparam logic [8:0] LOW1  = 9'(first_segment(1));
  localparam logic [8:0] LOW2  = 9'(first_segment(2));
  localparam logic [8:0] LOW3  = 9'(first_segment(3));
  localparam logic [8:0] HIGH0 = 9'((first_segment(0) + HALF) % N);
  localparam logic [8:0] HIGH1 = 9'((first_segment(1) + HALF) % N);
  localparam logic [8:0] HIGH2 = 9'((first_segment(2) + HALF) % N);
  localparam logic [8:0] HIGH3 = 9'((first_segment(3) + HALF) % N);

  logic [8:0] low;
  logic [8:0] high;

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0:    begin low <= LOW0; high <= HIGH0; end
      2'd1:    begin low <= LOW1; high <= HIGH1; end
      2'd2:    begin low <= LOW2; high <= HIGH2; end
      default: begin low <= LOW3; high <= HIGH3; end
    endcase
  end

  // Slot decoding
  logic [1:0] kind;
  logic [8:0] segment;
  logic       in_range;
  logic       above_low;
  logic       below_high;
  logic [1:0] verdict_code;

  localparam logic [1:0] SLOT_IDLE    = 2'd0;
  localparam logic [1:0] SLOT_KEEP    = 2'd1;
  localparam logic [1:0] SLOT_DROP    = 2'd2;
  localparam logic [1:0] SLOT_BAD     = 2'd3;

  always_comb begin
    kind       = word[31:30];
    segment    = word[29:21];
    in_range   = segment < 9'(N);
    above_low  = segment >= low;
    below_high = segment < high;
    if (kind[1] || kind == zt_pkg::HIT_HIT && !in_range)
      verdict_code = SLOT_BAD;
    else if (kind != zt_pkg::HIT_HIT)
      verdict_code = SLOT_IDLE;
    else if (low < high ? above_low && below_high : above_low || below_high)
      verdict_code = SLOT_KEEP;
    else
      verdict_code = SLOT_DROP;
  end

  // Staging memory, two halves of 16 slots. While a frame is read out the
  // writes go to the other half, so the read-write collision logic that
  // Yosys would add behind the EBR output is left out.
  (* ram_style = "block", no_rw_check *)
  logic [31:0] stage [0:31];
  logic        fill_bank;
  logic [31:0] stage_out;
  logic        read_bank;
  logic [3:0]  read_index;

  always_ff @(posedge clk) begin
    if (word_valid && word_index >= 4'd1 && word_index <= 4'd13)
      stage[{fill_bank, word_index}] <= {verdict_code, word[29:0]};
    stage_out <= stage[{read_bank, read_index}];
  end

  // Frame checks, CRC-32 a byte a cycle from the word, which the link holds
  // for 4 cycles. The CRC is complete in the cycle its word arrives, so the
  // compare is registered there and the verdict keeps its cycle.
  logic [31:0] crc;
  logic [2:0]  crc_steps;
  logic        crc_match;
  logic        check;
  logic        intact;
  logic [3:0]  next_index;
  logic        header_bad;
  logic [3:0]  frame_number;
  logic        frame_number_known;
  logic        frame_number_bad;
  logic        verdict;
  logic        good;
  logic        armed;

  // The three later bytes of a word come from a shift register rather than
  // a byte select on the word, to keep the select out of the CRC step
  logic [23:0] crc_pending;
  logic        crc_first;
  logic [7:0]  crc_byte;

  assign crc_first = word_valid && word_index <= 4'd13;
  assign crc_byte  = crc_steps != 3'd0 ? crc_pending[23:16] : word[31:24];

  always_ff @(posedge clk) begin
    if (crc_steps != 3'd0 || crc_first)
      crc <= crc32_step(crc, crc_byte);
    else if (check || !link_locked)
      crc <= 32'hFFFFFFFF;
    if (crc_steps != 3'd0) begin
      crc_pending <= crc_pending << 8;
      crc_steps   <= crc_steps - 3'd1;
    end
    if (crc_first)
      crc_pending <= word[23:0];
    check <= 1'b0;

    if (word_valid) begin
      next_index <= word_index + 4'd1;
      if (word_index == 4'd0) begin
        intact           <= 1'b1;
        header_bad       <= word[19:16] != 4'(SUPERLAYER);
        frame_number_bad <= frame_number_known && word[3:0] != frame_number + 4'd1;
        frame_number     <= word[3:0];
      end else if (word_index != next_index)
        intact <= 1'b0;
      if (word_index <= 4'd13)
        crc_steps <= 3'd3;
      else begin
        crc_match <= crc == word;
        check     <= word_index == 4'd14;
      end
    end

    if (rst) begin
      crc_steps          <= '0;
      check              <= 1'b0;
      intact             <= 1'b0;
      frame_number_known <= 1'b0;
    end else if (check)
      frame_number_known <= good;
  end

  assign verdict = check && !rst;
  assign good    = intact && crc_match && !header_bad;

  // Counters and the unclean count
  logic       reading;
  logic [1:0] read_phase;

  // Slot fields one cycle after the memory, whose output is slow
  logic [31:0] slot;

  always_ff @(posedge clk)
    slot <= stage_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_errors    <= '0;
      format_errors <= '0;
      dropped_hits  <= '0;
      fill_bank     <= 1'b0;
    end else begin
      if (verdict && good)
        fill_bank <= !fill_bank;
      if (verdict && intact && !crc_match)
        crc_errors <= crc_errors + 12'd1;
      if (verdict && (good && frame_number_bad || intact && crc_match && header_bad) ||
          reading && read_phase == 2'd2 && slot[31:30] == SLOT_BAD)
        format_errors <= format_errors + 10'd1;
      if (reading && read_phase == 2'd2 && slot[31:30] == SLOT_DROP)
        dropped_hits <= dropped_hits + 10'd1;
    end

    // link_clean is registered from the counter's next value, so it goes to
    // the preprocessors across the die straight from a flop
    if (rst || !link_locked || datapath_reset || clearing || verdict && !good) begin
      unclean_count <= unclean_load;
      link_clean    <= unclean_load == 8'd0;
      armed         <= 1'b0;
    end else begin
      if (verdict)
        armed <= 1'b1;
      if (armed && grid_phase == 5'd0 && unclean_count != 8'd0) begin
        unclean_count <= unclean_count - 8'd1;
        link_clean    <= unclean_count == 8'd1;
      end
    end
  end

  // Read-out of a passed frame, one slot every 4 cycles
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
      if (read_phase == 2'd2)
        hit_valid <= slot[31:30] == SLOT_KEEP && !datapath_reset;
      if (read_phase == 2'd3) begin
        read_index <= read_index + 4'd1;
        if (read_index == 4'd13)
          reading <= 1'b0;
      end
    end
  end

  assign hit_segment = slot[29:21];
  assign hit_window  = slot[20:8];
  assign hit_drift   = slot[7:0];

endmodule
