// Bit slip, frame lock and eye bookkeeping of one lane.
// The lane looks for the sync field at all four bit offsets. The link's
// scanner steps the sampling tap of all its lanes together, and each lane
// notes at every tap whether its sync still lands within three bits of the
// boundary it found first. The longest run of taps with the same offset is
// the lane's eye, and its middle becomes the lane's own tap.

module zt_lane_rx #(
  parameter int FRAME        = 60,
  parameter int GOOD_HEADERS = 3,
  parameter int BAD_HEADERS  = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] nibble,

  input  logic       restart,
  input  logic       scanning,
  input  logic       evaluate,
  input  logic       closing,
  input  logic       hunting,
  input  logic       steady,
  input  logic [6:0] scan_tap,

  output logic       acquired,
  output logic       ready,
  output logic       lost,
  output logic       placed,

  output logic [3:0] data,
  output logic       start,
  output logic       header,
  output logic       locked,
  output logic [1:0] slip,
  output logic [6:0] centre,
  output logic [6:0] eye_width
);

  import zt_pkg::SYNC;

  // Sync search at all four bit offsets, registered from the incoming nibble
  // so that found matches the history register in every cycle
  logic [15:0] history;
  logic [15:0] history_next;
  logic [3:0]  found;
  logic        found_any;
  logic [1:0]  found_slip;

  assign history_next = {history[11:0], nibble};

  always_ff @(posedge clk) begin
    history <= history_next;
    for (int s = 0; s < 4; s++)
      found[s] <= history_next[15-s -: 12] == SYNC;
  end

  always_comb begin
    found_any  = |found;
    found_slip = found[0] ? 2'd0 : found[1] ? 2'd1 : found[2] ? 2'd2 : 2'd3;
  end

  // Lane state
  typedef enum logic [1:0] {SEARCH, HUNT, VERIFY, LOCKED} state_t;

  state_t     state;
  logic [5:0] count;
  logic [2:0] headers;
  logic       candidate;
  logic       frame_end;
  logic       at_header;
  logic       after_header;
  logic       before_end;
  logic       take;
  logic       confirm;

  assign before_end = count == 6'(FRAME - 2);
  assign take       = found_any && (state == SEARCH && !candidate && !acquired || state == HUNT && hunting);
  assign confirm    = at_header && found[slip];

  // Frame position flags follow the counter in their own registers
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      slip  <= '0;
    end else if (take) begin
      count <= 6'd1;
      slip  <= found_slip;
    end else
      count <= frame_end ? '0 : count + 6'd1;

    at_header    <= rst || !take && frame_end;
    after_header <= !rst && (take || at_header);
    frame_end    <= !rst && !take && before_end;
  end

  always_ff @(posedge clk) begin
    if (rst || restart)
      state <= SEARCH;
    else
      case (state)
        SEARCH: if (hunting) state <= HUNT;
        HUNT:   if (take) state <= VERIFY;
        VERIFY:
          if (at_header && !found[slip])
            state <= HUNT;
          else if (at_header && headers == 3'(GOOD_HEADERS - 1))
            state <= LOCKED;
        default: ;
      endcase

    if (rst || restart || state == LOCKED && confirm || state == VERIFY && at_header && headers == 3'(GOOD_HEADERS - 1))
      headers <= '0;
    else if (take)
      headers <= 3'd1;
    else if (at_header && (state == VERIFY || state == LOCKED))
      headers <= headers + 3'd1;

    // First boundary, kept through the scan
    if (rst || restart || state != SEARCH)
      candidate <= 1'b0;
    else if (candidate && at_header)
      candidate <= 1'b0;
    else if (take)
      candidate <= 1'b1;

    lost <= !rst && !restart && state == LOCKED && at_header && !found[slip] &&
            headers == 3'(BAD_HEADERS - 1);

    if (rst || restart)
      acquired <= 1'b0;
    else if (state == SEARCH && candidate && confirm)
      acquired <= 1'b1;
  end

  // Result of the current tap. A sync seen in the three-cycle window is
  // registered first and taken into tap_good a cycle later, which ready
  // still covers because it is registered as well.
  logic [1:0]        reference_slip;
  logic              window_open;
  logic              tap_good;
  logic signed [3:0] tap_offset;
  logic signed [3:0] slip_offset;
  logic signed [3:0] seen_offset;
  logic              seen_near;
  logic              seen_good;
  logic signed [3:0] seen_value;

  always_comb begin
    slip_offset = $signed({2'b00, found_slip}) - $signed({2'b00, reference_slip});
    seen_offset = (frame_end ? -4'sd4 : at_header ? 4'sd0 : 4'sd4) + slip_offset;
    seen_near   = frame_end ? slip_offset >= 4'sd1 : at_header ? 1'b1 : slip_offset <= -4'sd1;
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH && candidate && confirm)
      reference_slip <= slip;

    if (!scanning || evaluate)
      window_open <= 1'b0;
    else if (before_end && !ready && steady)
      window_open <= 1'b1;

    if (!scanning || evaluate)
      ready <= 1'b0;
    else if (window_open && count == 6'd2)
      ready <= 1'b1;

    seen_good  <= window_open && (frame_end || at_header || after_header) && found_any && seen_near;
    seen_value <= seen_offset;

    if (seen_good) begin
      tap_good   <= 1'b1;
      tap_offset <= seen_value;
    end else if (before_end && !ready)
      tap_good <= 1'b0;
  end

  // Longest run of taps with one offset. The run compares are registered,
  // which holds because the scanner evaluates a cycle after every lane is
  // ready and stays in its close state for three cycles.
  logic signed [3:0] run_offset;
  logic [6:0]        run_start;
  logic [6:0]        run_length;
  logic [6:0]        best_start;
  logic [6:0]        best_length;
  logic              extend;
  logic              longer;
  logic              closing_q;

  always_ff @(posedge clk) begin
    extend    <= tap_good && run_length != 7'd0 && tap_offset == run_offset;
    longer    <= run_length > best_length;
    closing_q <= closing;

    if (!scanning && !closing)
      run_length <= '0;
    else if (evaluate) begin
      if (extend)
        run_length <= run_length + 7'd1;
      else begin
        run_start  <= scan_tap;
        run_length <= {6'd0, tap_good};
        run_offset <= tap_offset;
      end
    end

    if (rst || restart)
      best_length <= '0;
    else if ((evaluate && !extend || closing && closing_q) && longer) begin
      best_start  <= run_start;
      best_length <= run_length;
    end

    centre <= best_start + (best_length >> 1);
  end

  assign eye_width = best_length;

  // The shared tap counts up from zero, so the lane stops at its centre
  logic reached;

  always_ff @(posedge clk)
    if (rst || restart || closing)
      reached <= 1'b0;
    else if (scan_tap == centre)
      reached <= 1'b1;

  assign placed = reached || scan_tap == centre;

  // Aligned output, taken two nibbles after the sync search position to
  // save two cycles, so the frame start is two counts ahead as well
  always_ff @(posedge clk) begin
    data   <= history[4'd7 - {2'b00, slip} -: 4];
    start  <= before_end;
    header <= state == LOCKED && confirm;
    if (rst)
      locked <= 1'b0;
    else
      locked <= state == LOCKED && !restart;
  end

endmodule
