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
  logic [1:0]        move_phase;
  logic              moving;
  logic              extend;

  always_comb begin
    seen_offset = (frame_end ? -4'sd4 : count == 6'd0 ? 4'sd0 : 4'sd4)
                + $signed({2'b00, found_slip}) - $signed({2'b00, reference_slip});
  end

  assign moving = move_left != 8'd0 || move_phase != 2'd0;
  assign extend = tap_good && run_length != 8'd0 && tap_offset == run_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= ACQUIRE;
      count          <= '0;
      slip           <= '0;
      frames         <= '0;
      headers        <= '0;
      candidate      <= 1'b0;
      reference_slip <= '0;
      window_open    <= 1'b0;
      tap_good       <= 1'b0;
      tap_offset     <= '0;
      run_offset     <= '0;
      run_start      <= '0;
      run_length     <= '0;
      best_start     <= '0;
      best_length    <= '0;
      move_left      <= '0;
      move_phase     <= '0;
      tap            <= '0;
      delay_loadn    <= 1'b0;
      delay_move     <= 1'b0;
      lock_losses    <= '0;
    end else begin
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;
      count       <= frame_end ? '0 : count + 6'd1;
      if (frame_end && frames != 3'd7)
        frames <= frames + 3'd1;

      // Tap moves, MOVE high for two cycles and low for two
      if (moving) begin
        move_phase <= move_phase + 2'd1;
        delay_move <= move_phase <= 2'd1;
        if (move_phase == 2'd1) begin
          move_left <= move_left - 8'd1;
          tap       <= tap + 7'd1;
        end
      end

      case (state)
        ACQUIRE: begin
          if (!candidate && found_any) begin
            slip      <= found_slip;
            count     <= 6'd1;
            candidate <= 1'b1;
          end else if (candidate && count == 6'd0) begin
            candidate <= 1'b0;
            if (found[slip]) begin
              state          <= SCAN;
              reference_slip <= slip;
              window_open    <= 1'b0;
              run_length     <= '0;
              best_length    <= '0;
              tap            <= '0;
              delay_loadn    <= 1'b0;
            end
          end
          if (frames == 3'd4 && !moving) begin
            frames    <= '0;
            candidate <= 1'b0;
            if (tap >= 7'd112) begin
              tap         <= '0;
              delay_loadn <= 1'b0;
            end else
              move_left <= 8'd16;
          end
        end

        SCAN: begin
          if (frame_end) begin
            window_open <= 1'b1;
            tap_good    <= 1'b0;
          end
          if ((frame_end || count <= 6'd1) && found_any &&
              seen_offset >= -4'sd3 && seen_offset <= 4'sd3) begin
            tap_good   <= 1'b1;
            tap_offset <= seen_offset;
          end
          if (count == 6'd2 && window_open) begin
            window_open <= 1'b0;
            if (extend)
              run_length <= run_length + 8'd1;
            else begin
              if (run_length > best_length) begin
                best_start  <= run_start;
                best_length <= run_length;
              end
              run_start  <= tap;
              run_length <= {7'd0, tap_good};
              run_offset <= tap_offset;
            end
            if (tap == 7'd127 || delay_cflag)
              state <= CLOSE;
            else
              move_left <= 8'd1;
          end
        end

        CLOSE: begin
          if (run_length > best_length) begin
            best_start  <= run_start;
            best_length <= run_length;
          end
          state <= PLACE;
        end

        PLACE: begin
          if (best_length < 8'(MIN_EYE)) begin
            state       <= ACQUIRE;
            frames      <= '0;
            tap         <= '0;
            delay_loadn <= 1'b0;
          end else begin
            state       <= HUNT;
            frames      <= '0;
            tap         <= '0;
            delay_loadn <= 1'b0;
            move_left   <= 8'(best_start) + (best_length >> 1);
          end
        end

        HUNT: begin
          if (moving)
            frames <= '0;
          else if (found_any) begin
            state   <= VERIFY;
            slip    <= found_slip;
            count   <= 6'd1;
            headers <= 3'd1;
          end
        end

        VERIFY: begin
          if (count == 6'd0) begin
            if (!found[slip])
              state <= HUNT;
            else if (headers == 3'(GOOD_HEADERS - 1)) begin
              state   <= LOCKED;
              headers <= '0;
            end else
              headers <= headers + 3'd1;
          end
        end

        LOCKED: begin
          frames <= '0;
          if (count == 6'd0) begin
            if (found[slip])
              headers <= '0;
            else if (headers == 3'(BAD_HEADERS - 1)) begin
              state       <= ACQUIRE;
              headers     <= '0;
              frames      <= '0;
              candidate   <= 1'b0;
              tap         <= '0;
              delay_loadn <= 1'b0;
              lock_losses <= lock_losses + 8'd1;
            end else
              headers <= headers + 3'd1;
          end
        end

        default: state <= ACQUIRE;
      endcase

      // A lane that finds no lock within eight frames starts over
      if ((state == HUNT || state == VERIFY) && frames == 3'd7) begin
        state       <= ACQUIRE;
        frames      <= '0;
        candidate   <= 1'b0;
        tap         <= '0;
        delay_loadn <= 1'b0;
      end

      if (rescan) begin
        state       <= ACQUIRE;
        frames      <= '0;
        candidate   <= 1'b0;
        move_left   <= '0;
        move_phase  <= '0;
        delay_move  <= 1'b0;
        tap         <= '0;
        delay_loadn <= 1'b0;
      end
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
