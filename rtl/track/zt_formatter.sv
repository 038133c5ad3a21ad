// Result frame formatter and transmit gearbox
//
// The frame runs on its own count of the grid, so the first header nibble
// is always in the output register at TX_PHASE. It leaves the pins the 2D
// arrival age plus 109 to 110 cycles (set by the lane phases) after the
// first bit of its 2D frame on the latest lane, which is LATENCY cycles as
// the RTL counts them for an arrival age of 4. Each word is built
// one cycle before it enters the gearbox, and the CRC-16 takes it whole at
// that point. The window record from the track slots gives the header and,
// while the datapath is in reset or draining afterwards, the present bits
// of the flagged words, because the datapath results are void then.
module zt_formatter
  import zt_pkg::*;
  import zt_track_pkg::*;
#(
  parameter int PINS_TO_GRID         = 8,
  parameter int TX_PRIMITIVE_LATENCY = 2,
  parameter int TRACK_PHASE          = 9,
  parameter int RESULT_PHASE         = 21,
  parameter int RECORD_PHASE         = 21,
  parameter int LATE_STEP            = 42,
  parameter int TIMING_PHASE         = 20
) (
  input  logic           clk,
  input  logic           rst,
  input  logic [4:0]     grid_phase,
  input  logic           dp_reset,

  input  logic           record_valid,
  input  window_record_t record,
  input  result_word_t   result,
  // Left unconnected, the unclean input flags every track rather than none
  input  logic [35:0]    late_hit_mask = '0,
  input  logic [3:0]     late_unclean = '1,
  // Window check of the timing link, one window after the record
  input  logic           late_timing_valid = 1'b0,
  input  logic           late_timing_ok = 1'b1,

  input  logic           timing_locked,
  input  logic           weights_ready,
  input  logic [8:0]     link_clean,
  input  logic           trk_locked,
  input  logic           count_clear,

  output logic [15:0]    tx_data,
  output logic [3:0]     tx_clock,

  output logic [31:0]    count_present,
  output logic [31:0]    count_valid,
  output logic [31:0]    count_frames,
  output logic [31:0]    count_reset_frames,
  output logic [31:0]    count_mismatch,
  output logic [255:0]   count_flag,
  output logic [15:0]    last_window,

  // Every result word as it is sent, one cycle after it is built
  output logic           sent_valid,
  output result_word_t   sent_word
);

  localparam int HEADER_CYCLE = LATENCY - PINS_TO_GRID - TX_PRIMITIVE_LATENCY;
  localparam int TX_PHASE     = HEADER_CYCLE % WINDOW_CYCLES;
  localparam int RECORD_AGE   = (HEADER_CYCLE - 3 - RECORD_PHASE - 1) / WINDOW_CYCLES;
  localparam int SHADOW       = HEADER_CYCLE + 1 - TRACK_PHASE;
  localparam int RESULT_WAIT  = (HEADER_CYCLE + 1 - RESULT_PHASE) % WINDOW_CYCLES;
  localparam int LATE_CYCLE   = TRACK_PHASE + LATE_STEP;
  localparam int LATE_INDEX   = (LATE_CYCLE - RECORD_PHASE - 1) / WINDOW_CYCLES;
  localparam int LATE_GAP     = ((RECORD_PHASE - LATE_CYCLE) % WINDOW_CYCLES + WINDOW_CYCLES) % WINDOW_CYCLES;
  localparam bit LATE_BAD     = LATE_INDEX != (LATE_CYCLE + 12 - RECORD_PHASE - 1) / WINDOW_CYCLES
                                || LATE_INDEX > RECORD_AGE || LATE_CYCLE <= RECORD_PHASE
                                || (LATE_GAP % 4 == 0 && LATE_GAP <= 12);

  localparam bit TIMING_BAD   = TIMING_PHASE == RECORD_PHASE || RECORD_AGE < 1;

  if (LATENCY > 119 || RECORD_AGE < 0 || LATE_BAD || TIMING_BAD) begin : g_bad_timing
    $fatal(1, "zt_formatter: latency %0d cannot be met", LATENCY);
  end

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [63:0] data, input int bits);
    logic [15:0] c;
    c = crc;
    for (int i = 63; i > 63 - bits; i--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  // The CRC is linear, so every step below is a set of parity functions
  // with masks worked out at elaboration. Yosys builds those as balanced
  // XOR trees, which the unrolled bit loop did not give.
  function automatic logic [255:0] state_masks(input int bits);
    logic [15:0] column;
    for (int j = 0; j < 16; j++) begin
      column = crc16(16'(1 << j), 64'd0, bits);
      for (int i = 0; i < 16; i++)
        state_masks[16 * i + j] = column[i];
    end
  endfunction

  function automatic logic [511:0] data_masks(input int first, input int bits);
    logic [15:0] column;
    for (int d = 0; d < 32; d++) begin
      column = crc16(16'h0000, 64'(1) << (first + d), bits);
      for (int i = 0; i < 16; i++)
        data_masks[32 * i + d] = column[i];
    end
  endfunction

  function automatic logic [15:0] parity16(input logic [15:0] x, input logic [255:0] masks);
    for (int i = 0; i < 16; i++)
      parity16[i] = ^(x & masks[16 * i +: 16]);
  endfunction

  function automatic logic [15:0] parity32(input logic [31:0] x, input logic [511:0] masks);
    for (int i = 0; i < 16; i++)
      parity32[i] = ^(x & masks[32 * i +: 32]);
  endfunction

  localparam logic [255:0] STATE_64  = state_masks(64);
  localparam logic [255:0] STATE_32  = state_masks(32);
  localparam logic [255:0] STATE_16  = state_masks(16);
  localparam logic [511:0] DATA_HIGH = data_masks(32, 64);
  localparam logic [511:0] DATA_LOW  = data_masks(0, 64);
  localparam logic [511:0] DATA_TAIL = data_masks(32, 16);
  localparam logic [15:0]  START_64  = crc16(16'hFFFF, 64'd0, 64);

  // Frame count fc, 0 when the first header nibble is in tx_data. Its
  // decodes are registered from the grid phase one cycle ahead, because
  // the word build behind them takes the rest of the cycle. When the grid
  // is set and jumps, they are wrong for one cycle, before any frame counts.
  typedef struct packed {
    logic       build;
    logic       header;
    logic [2:0] build_word;
    logic       load;
    logic [1:0] nibble;
    logic       tail;
    logic       crc_step;
    logic       crc_start;
  } frame_decode_t;

  function automatic frame_decode_t frame_decode(input int phase);
    int fc;
    fc = (phase + 1 + WINDOW_CYCLES - TX_PHASE) % WINDOW_CYCLES;
    frame_decode.build      = fc % 4 == 1;
    frame_decode.header     = fc == 21;
    frame_decode.build_word = fc == 21 ? 3'd0 : 3'(fc / 4 + 1);
    frame_decode.load       = fc % 4 == 2;
    frame_decode.nibble     = 2'(fc + 1);
    frame_decode.tail       = fc == 16;
    frame_decode.crc_step   = fc % 4 == 3;
    frame_decode.crc_start  = fc == 23;
  endfunction

  localparam int FRAME_BITS = $bits(frame_decode_t);

  typedef logic [FRAME_BITS*WINDOW_CYCLES-1:0] frame_table_t;

  function automatic frame_table_t frame_table();
    for (int p = 0; p < WINDOW_CYCLES; p++)
      frame_table[FRAME_BITS * p +: FRAME_BITS] = frame_decode(p);
  endfunction

  localparam frame_table_t FRAME_TABLE = frame_table();

  frame_decode_t        frame, frame_next;
  logic                 build, load;
  logic [2:0]           build_word;
  logic [1:0]           nibble;
  logic [NUM_SLOTS-1:0] at_late, at_result;

  assign frame_next = FRAME_TABLE[FRAME_BITS * grid_phase +: FRAME_BITS];

  always_ff @(posedge clk) begin
    frame <= frame_next;
    for (int k = 0; k < NUM_SLOTS; k++) begin
      at_late[k]   <= grid_phase == 5'((LATE_CYCLE + 4 * k + WINDOW_CYCLES - 1) % WINDOW_CYCLES);
      at_result[k] <= grid_phase == 5'((RESULT_PHASE + 4 * k + WINDOW_CYCLES - 1) % WINDOW_CYCLES);
    end
  end

  assign build      = frame.build;
  assign build_word = frame.build_word;
  assign load       = frame.load;
  assign nibble     = frame.nibble;

  // Window records
  window_record_t history [RECORD_AGE + 1];
  window_record_t frame_record;

  // Hit masks and unclean flags join the record of their window when the
  // preprocessors have them, at phase (TRACK_PHASE + LATE_STEP + 4k) mod 24.
  logic [35:0] late_mask_history [RECORD_AGE + 1];
  logic [3:0]  late_unclean_history [RECORD_AGE + 1];
  logic [35:0] frame_mask;
  logic [3:0]  frame_unclean;
  logic        timing_history [RECORD_AGE + 1];

  // The record history has no reset because it runs through the link reset.
  // Until the first records have filled it after power-up, words are sent
  // empty so that no unknown history reaches the lanes. A frame takes the
  // flag with its record at the header, because the history can fill
  // between the header and the first result word.
  /* verilator lint_off PROCASSINIT */
  logic [7:0]  primed_count = '0;
  logic        frame_primed = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        primed;
  assign primed = primed_count > 8'(RECORD_AGE);
  always_ff @(posedge clk)
    if (record_valid && !primed)
      primed_count <= primed_count + 8'd1;

  always_ff @(posedge clk) begin
    if (record_valid) begin
      history[0]              <= record;
      late_mask_history[0]    <= '0;
      late_unclean_history[0] <= '0;
      for (int i = 1; i <= RECORD_AGE; i++) begin
        history[i]              <= history[i - 1];
        late_mask_history[i]    <= late_mask_history[i - 1];
        late_unclean_history[i] <= late_unclean_history[i - 1];
      end
    end
    if (record_valid) begin
      timing_history[0] <= 1'b0;
      for (int i = 1; i <= RECORD_AGE; i++)
        timing_history[i] <= timing_history[i - 1];
    end else if (late_timing_valid && !late_timing_ok)
      timing_history[0] <= 1'b1;
    for (int k = 0; k < NUM_SLOTS; k++)
      if (at_late[k]) begin
        late_mask_history[LATE_INDEX][9 * k +: 9] <= late_hit_mask[9 * k +: 9];
        late_unclean_history[LATE_INDEX][k]       <= late_unclean[k];
      end
  end

  // Result words at their fixed phases. With no wait the word is built
  // from the output stage in the cycle it is presented.
  result_word_t slot_result [NUM_SLOTS];
  always_ff @(posedge clk)
    for (int k = 0; k < NUM_SLOTS; k++)
      if (at_result[k])
        slot_result[k] <= result;

  // Datapath reset and drain
  // The flag is registered, so it covers resets up to the cycle before a
  // word is built, which is after its result was captured. The link reset
  // only sets the flag and clears the counters, and the gearbox keeps
  // framing through it, so the receiver downstream stays locked.
  logic [6:0] shadow_count;
  logic       shadow;

  always_ff @(posedge clk) begin
    shadow <= dp_reset || shadow_count != 7'd0 || rst;
    if (dp_reset)
      shadow_count <= 7'(SHADOW);
    else if (shadow_count != 7'd0)
      shadow_count <= shadow_count - 7'd1;
    if (rst)
      shadow_count <= 7'(SHADOW);
  end

  // Word assembly
  result_word_t slot_word;
  logic         slot_mismatch;
  logic [15:0]  status;
  logic [63:0]  word_built;

  // The frame registers keep running through the link reset so the lanes
  // never stop, so they take power-up values instead of a reset. Without
  // them the first frame's CRC would start from an unknown state.
  /* verilator lint_off PROCASSINIT */
  logic [63:0]  next_word = '0, tx_word = '0;
  logic [15:0]  crc = '0, crc_tail = '0, status_q = '0, status_tail = '0;
  logic [15:0]  status_part = '0, data_high = '0, data_low = '0;
  /* verilator lint_on PROCASSINIT */

  // Slot fields, selected a cycle ahead
  // The fields of the slot being built are taken from the next values of
  // the frame registers and registered, so the slot multiplexers are off the
  // path into next_word. The same holds for the stored results.
  window_record_t header_record;
  logic           frame_load, primed_next;
  logic [3:0]     present_next, unclean_next;
  logic [15:0]    id_next;
  logic [35:0]    mask_next;
  logic [1:0]     slot_next;
  result_word_t   stored_next, slot_stored;
  logic [8:0]     slot_mask;
  logic [3:0]     slot_id;
  logic           slot_unclean, slot_present;
  /* verilator lint_off PROCASSINIT */
  logic           slot_keep = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign frame_load = frame.header;
  assign slot_next  = 2'(frame_next.build_word - 3'd1);

  always_comb begin
    present_next = frame_load ? header_record.present : frame_record.present;
    id_next      = frame_load ? header_record.id : frame_record.id;
    primed_next  = frame_load ? primed : frame_primed;
    mask_next    = frame_load ? late_mask_history[RECORD_AGE] : frame_mask;
    unclean_next = frame_load ? late_unclean_history[RECORD_AGE] : frame_unclean;
    stored_next  = at_result[slot_next] ? result : slot_result[slot_next];
  end

  always_ff @(posedge clk) begin
    slot_mask    <= mask_next[9 * slot_next +: 9];
    slot_unclean <= unclean_next[slot_next];
    slot_present <= present_next[slot_next];
    slot_id      <= id_next[4 * slot_next +: 4];
    slot_keep    <= present_next[slot_next] && primed_next;
    slot_stored  <= stored_next;
  end

  always_comb begin
    result_word_t r;
    logic [8:0]   flags;
    r          = RESULT_WAIT == 0 ? result : slot_stored;
    r.hit_mask = slot_mask;
    flags      = r.flags;
    flags[FLAG_UNCLEAN] = flags[FLAG_UNCLEAN] || slot_unclean;
    flags[FLAG_CRC]     = flags[FLAG_CRC] || frame_record.crc_failed;
    flags[FLAG_LATE]    = flags[FLAG_LATE] || frame_record.late;
    flags[FLAG_TIMING]  = flags[FLAG_TIMING] || frame_record.timing_bad;
    slot_mismatch = !shadow && r.present != slot_present;
    if (shadow) begin
      r     = '0;
      flags = '0;
      flags[FLAG_CRC]    = frame_record.crc_failed;
      flags[FLAG_LATE]   = frame_record.late;
      flags[FLAG_TIMING] = frame_record.timing_bad;
      flags[FLAG_RESET]  = 1'b1;
      flags[FLAG_UNCLEAN] = slot_unclean;
    end
    r.present  = slot_present;
    r.id       = slot_id;
    flags[8]   = 1'b0;
    r.flags    = flags;
    r.valid    = flags == 9'd0;
    r.reserved = '0;
    if (!slot_keep)
      r = '0;
    slot_word = r;
  end

  window_record_t oldest_record;
  logic [15:0]    header_window;
  assign oldest_record = history[RECORD_AGE];
  always_comb begin
    header_record = oldest_record;
    header_record.timing_bad = oldest_record.timing_bad || timing_history[RECORD_AGE];
  end
  assign header_window = primed ? header_record.window : '0;

  assign status = {dp_reset, timing_locked, weights_ready, link_clean, trk_locked, 3'd0};

  always_comb begin
    case (build_word)
      3'd0: word_built = {SYNC, header_window[15:12], SYNC, header_window[11:8],
                          SYNC, header_window[7:4],   SYNC, header_window[3:0]};
      3'd5: word_built = {32'd0, status_tail, parity16(crc_tail, STATE_16) ^ status_part};
      default: word_built = slot_word;
    endcase
  end

  always_ff @(posedge clk) begin
    if (build) begin
      next_word <= word_built;
      if (build_word == 3'd0) begin
        frame_record  <= header_record;
        frame_primed  <= primed;
        frame_mask    <= late_mask_history[RECORD_AGE];
        frame_unclean <= late_unclean_history[RECORD_AGE];
      end
    end
    status_q <= status;
    // The CRC is linear, so the data and state parts of each word are
    // formed in separate cycles to keep the XOR trees shallow.
    if (frame.tail) begin
      status_tail <= status_q;
      status_part <= parity32({status_q, 16'd0}, DATA_TAIL);
      crc_tail    <= parity16(crc, STATE_32);
    end
    if (load) begin
      tx_word   <= next_word;
      data_high <= parity32(next_word[63:32], DATA_HIGH);
      data_low  <= parity32(next_word[31:0], DATA_LOW);
    end
    if (frame.crc_step)
      crc <= (frame.crc_start ? START_64 : parity16(crc, STATE_64)) ^ data_high ^ data_low;
    tx_data  <= {tx_word[63 - 4 * nibble -: 4], tx_word[47 - 4 * nibble -: 4],
                 tx_word[31 - 4 * nibble -: 4], tx_word[15 - 4 * nibble -: 4]};
    tx_clock <= 4'b1010;
  end

  // The word counters add the sent word one cycle after it is built,
  // because the word logic leaves no time for a carry chain behind it.
  logic counted, counted_mismatch;

  always_ff @(posedge clk) begin
    sent_valid       <= build && build_word >= 3'd1 && build_word <= 3'd4 && !rst;
    sent_word        <= slot_word;
    counted          <= build && build_word >= 3'd1 && build_word <= 3'd4 && !rst && !count_clear;
    counted_mismatch <= slot_mismatch;
  end

  // Counters
  always_ff @(posedge clk) begin
    if (counted) begin
      count_present  <= count_present + 32'(sent_word.present);
      count_valid    <= count_valid + 32'(sent_word.valid);
      count_mismatch <= count_mismatch + 32'(counted_mismatch);
    end
    if (build && build_word == 3'd0) begin
      count_frames       <= count_frames + 32'd1;
      count_reset_frames <= count_reset_frames + 32'(shadow);
    end
    if (build && build_word == 3'd1)
      last_window <= frame_record.window;
    if (rst || count_clear) begin
      count_present      <= '0;
      count_valid        <= '0;
      count_frames       <= '0;
      count_reset_frames <= '0;
      count_mismatch     <= '0;
    end
  end

  logic [7:0] word_flags;
  assign word_flags = sent_word.flags[7:0];

  for (genvar i = 0; i < 8; i++) begin : g_flag_count
    always_ff @(posedge clk) begin
      if (counted)
        count_flag[32 * i +: 32] <= count_flag[32 * i +: 32] + 32'(word_flags[i]);
      if (rst || count_clear)
        count_flag[32 * i +: 32] <= '0;
    end
  end

endmodule
