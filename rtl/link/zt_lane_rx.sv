// One input lane: sampling-tap scan, bit slip and frame lock.
// After a reset or a loss of lock we first find any frame boundary, then
// step the DELAYF through all 128 taps, one tap per frame, and note at
// which taps the sync field still lands on that boundary (give or take a
// few bits). The longest run of taps with the same bit offset is the eye,
// and we park the tap in its middle, hunt for the sync again and lock.

module zt_lane_rx #(
  parameter int FRAME        = 60,
  parameter int GOOD_HEADERS = 3,
  parameter int BAD_HEADERS  = 4,
  parameter int MIN_EYE      = 16
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] nibble,
  input  logic       rescan,

  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  input  logic       delay_cflag,

  output logic [3:0] data,
  output logic [5:0] pos,
  output logic       header,
  output logic       locked,
  output logic [1:0] slip,
  output logic [6:0] tap,
  output logic [6:0] eye_width,
  output logic [7:0] lock_losses
);

  import zt_pkg::SYNC;

  typedef enum logic [2:0] {ACQUIRE, SCAN, CLOSE, PLACE, HUNT, VERIFY, LOCKED} state_t;

  state_t      state;
  logic [15:0] history;
  logic [3:0]  found;
  logic        found_any;
  logic [1:0]  found_slip;
  logic [5:0]  count;
  logic        frame_end;
  logic [2:0]  frames;
  logic [2:0]  headers;
  logic        candidate;

  // Sync search at all four bit offsets
  always_ff @(posedge clk)
    history <= {history[11:0], nibble};

  always_comb begin
    for (int s = 0; s < 4; s++)
      found[s] = history[15-s -: 12] == SYNC;
    found_any  = |found;
    found_slip = found[0] ? 2'd0 : found[1] ? 2'd1 : found[2] ? 2'd2 : 2'd3;
  end

  assign frame_end = count == 6'(FRAME - 1);

  // Scan bookkeeping
  logic [1:0]        reference_slip;
  logic              window_open;
  logic              tap_good;
  logic signed [3:0] tap_offset;
  logic signed [3:0] seen_offset;
  logic signed [3:0] run_offset;
  logic [6:0]        run_start;
  logic [7:0]        run_length;
  logic [6:0]        best_start;
  logic [7:0]        best_length;
  logic [7:0]        move_left;
  logic [7:0]        move_amount;
  logic [1:0]        move_phase;
  logic              moving;
  logic              extend;

  always_comb begin
    seen_offset = (frame_end ? -4'sd4 : count == 6'd0 ? 4'sd0 : 4'sd4)
                + $signed({2'b00, found_slip}) - $signed({2'b00, reference_slip});
  end

  assign moving = move_left != 8'd0 || move_phase != 2'd0;
  assign extend = tap_good && run_length != 8'd0 && tap_offset == run_offset;

  // Control strobes
  logic at_header;
  logic take;
  logic lose;
  logic hunt_timeout;
  logic no_eye;
  logic restart;
  logic acquired;
  logic acquire_timeout;
  logic evaluate;
  logic scan_done;
  logic place;
  logic load_tap;
  logic move_load;

  always_comb begin
    at_header       = count == 6'd0;
    take            = found_any && (state == ACQUIRE && !candidate || state == HUNT && !moving);
    lose            = state == LOCKED && at_header && !found[slip] && headers == 3'(BAD_HEADERS - 1);
    hunt_timeout    = (state == HUNT || state == VERIFY) && frames == 3'd7;
    no_eye          = state == PLACE && best_length < 8'(MIN_EYE);
    restart         = rescan || lose || hunt_timeout || no_eye;
    acquired        = state == ACQUIRE && candidate && at_header && found[slip];
    acquire_timeout = state == ACQUIRE && frames == 3'd4 && !moving;
    evaluate        = state == SCAN && count == 6'd2 && window_open;
    scan_done       = evaluate && (tap == 7'd127 || delay_cflag);
    place           = state == PLACE && !no_eye;
    load_tap        = rst || restart || acquired || place || acquire_timeout && tap >= 7'd112;
    move_load       = acquire_timeout && tap < 7'd112 || evaluate && !scan_done || place;
    move_amount     = place ? 8'(best_start) + (best_length >> 1) : state == ACQUIRE ? 8'd16 : 8'd1;
  end

  // Frame position and slip
  always_ff @(posedge clk) begin
    if (take) begin
      count <= 6'd1;
      slip  <= found_slip;
    end else
      count <= frame_end ? '0 : count + 6'd1;
  end

  // Lock state
  always_ff @(posedge clk) begin
    if (rst || restart)
      state <= ACQUIRE;
    else
      case (state)
        ACQUIRE: if (acquired) state <= SCAN;
        SCAN:    if (scan_done) state <= CLOSE;
        CLOSE:   state <= PLACE;
        PLACE:   state <= HUNT;
        HUNT:    if (take) state <= VERIFY;
        VERIFY:
          if (at_header && !found[slip])
            state <= HUNT;
          else if (at_header && headers == 3'(GOOD_HEADERS - 1))
            state <= LOCKED;
        LOCKED:  ;
        default: state <= ACQUIRE;
      endcase

    if (rst || restart || state == LOCKED && at_header && found[slip] || state == VERIFY && at_header && headers == 3'(GOOD_HEADERS - 1))
      headers <= '0;
    else if (take)
      headers <= 3'd1;
    else if (at_header && (state == VERIFY || state == LOCKED))
      headers <= headers + 3'd1;

    if (rst || restart || state != ACQUIRE || acquire_timeout || candidate && at_header)
      candidate <= 1'b0;
    else if (take)
      candidate <= 1'b1;

    if (rst || restart || acquired || acquire_timeout || take || place || state == LOCKED || state == HUNT && moving)
      frames <= '0;
    else if (frame_end && frames != 3'd7)
      frames <= frames + 3'd1;

    if (rst)
      lock_losses <= '0;
    else if (lose)
      lock_losses <= lock_losses + 8'd1;

    if (acquired)
      reference_slip <= slip;
  end

  // Tap moves, MOVE high for two cycles and low for two
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      move_left  <= '0;
      move_phase <= '0;
    end else if (move_load)
      move_left <= move_amount;
    else if (moving) begin
      move_phase <= move_phase + 2'd1;
      if (move_phase == 2'd1)
        move_left <= move_left - 8'd1;
    end

    if (load_tap)
      tap <= '0;
    else if (moving && move_phase == 2'd1)
      tap <= tap + 7'd1;

    delay_loadn <= !load_tap;
    delay_move  <= moving && !rst && !restart && move_phase <= 2'd1;
  end

  // Eye search, one tap per frame
  always_ff @(posedge clk) begin
    if (acquired || evaluate)
      window_open <= 1'b0;
    else if (state == SCAN && frame_end)
      window_open <= 1'b1;

    if (state == SCAN && (frame_end || count <= 6'd1) && found_any &&
        seen_offset >= -4'sd3 && seen_offset <= 4'sd3) begin
      tap_good   <= 1'b1;
      tap_offset <= seen_offset;
    end else if (frame_end)
      tap_good <= 1'b0;

    if (acquired)
      run_length <= '0;
    else if (evaluate) begin
      if (extend)
        run_length <= run_length + 8'd1;
      else begin
        run_start  <= tap;
        run_length <= {7'd0, tap_good};
        run_offset <= tap_offset;
      end
    end

    if (acquired)
      best_length <= '0;
    else if ((evaluate && !extend || state == CLOSE) && run_length > best_length) begin
      best_start  <= run_start;
      best_length <= run_length;
    end
  end

  // Aligned output
  always_ff @(posedge clk) begin
    data   <= history[4'd15 - {2'b00, slip} -: 4];
    pos    <= count;
    header <= state == LOCKED && count == 6'd0 && found[slip];
    if (rst)
      locked <= 1'b0;
    else
      locked <= state == LOCKED;
  end

  assign delay_direction = 1'b0;
  assign eye_width       = best_length[7] ? 7'd127 : best_length[6:0];

endmodule
