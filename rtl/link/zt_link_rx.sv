// Lanes of one link with their shared tap scanner, deskew and word assembly.
// The scanner first lets every lane find a frame boundary, then steps all
// taps together through the 128 DELAYF positions, parks each lane in the
// middle of its own eye and waits for every lane to lock. Lanes locked at
// different cycles are delayed to the latest one, up to MAX_SKEW cycles,
// so that all lanes give the same word at the same cycle.

module zt_link_rx #(
  parameter int LANES    = 2,
  parameter int FRAME    = 60,
  parameter int MAX_SKEW = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [4*LANES-1:0]    nibble,
  input  logic                  rescan,

  output logic [LANES-1:0]      delay_loadn,
  output logic [LANES-1:0]      delay_move,
  output logic [LANES-1:0]      delay_direction,
  input  logic [LANES-1:0]      delay_cflag,

  output logic                  word_valid,
  output logic [3:0]            word_index,
  output logic [16*LANES-1:0]   word,
  output logic                  locked,
  output logic                  skew_error,
  output logic                  header,
  output logic [1:0]            header_slip,

  output logic [LANES-1:0]      lane_locked,
  output logic [2*LANES-1:0]    lane_slip,
  output logic [7*LANES-1:0]    lane_tap,
  output logic [7*LANES-1:0]    lane_eye,
  output logic [7:0]            losses
);

  localparam int MIN_EYE = 16;

  // Lanes
  logic [3:0]        lane_data   [LANES];
  logic [LANES-1:0]  lane_start;
  logic [LANES-1:0]  lane_acquired;
  logic [LANES-1:0]  lane_ready;
  logic [LANES-1:0]  lane_lost;
  logic [LANES-1:0]  lane_placed;
  logic [LANES-1:0]  lane_narrow;
  logic [LANES-1:0]  lane_move;
  logic [LANES-1:0]  lane_direction;
  logic [6:0]        lane_position [LANES];
  logic [LANES-1:0]  scan_move;

  // Only lane 0 marks headers for the grid
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]  lane_header;
  /* verilator lint_on UNUSEDSIGNAL */

  logic       restart;
  logic       scanning;
  logic       evaluate;
  logic       closing;
  logic       hunting;
  logic       steady;
  logic [6:0] scan_tap;

  for (genvar l = 0; l < LANES; l++) begin : lanes
    zt_lane_rx #(.FRAME(FRAME)) lane (
      .clk       (clk),
      .rst       (rst),
      .nibble    (nibble[4*l +: 4]),
      .restart   (restart),
      .scanning  (scanning),
      .evaluate  (evaluate),
      .closing   (closing),
      .hunting   (hunting),
      .steady    (steady),
      .scan_tap  (scan_tap),
      .acquired  (lane_acquired[l]),
      .ready     (lane_ready[l]),
      .lost      (lane_lost[l]),
      .placed    (lane_placed[l]),
      .data      (lane_data[l]),
      .start     (lane_start[l]),
      .header    (lane_header[l]),
      .locked    (lane_locked[l]),
      .slip      (lane_slip[2*l +: 2]),
      .eye_width (lane_eye[7*l +: 7]),
      .track_move      (lane_move[l]),
      .track_direction (lane_direction[l]),
      .position        (lane_position[l])
    );
    assign lane_narrow[l] = lane_eye[7*l +: 7] < 7'(MIN_EYE);
    assign lane_tap[7*l +: 7] = hunting ? lane_position[l] : scan_tap;
  end

  assign header      = lane_header[0];
  assign header_slip = lane_slip[1:0];

  // Scanner shared by the lanes of the link
  typedef enum logic [2:0] {ACQUIRE, SCAN, CLOSE, PLACE, HUNT} scan_state_t;

  scan_state_t scan_state;
  logic [5:0]  ticker;
  logic [3:0]  frames;
  logic [6:0]  move_left;
  logic [1:0]  move_phase;
  logic [2:0]  quiet;
  logic [1:0]  close_count;
  logic        at_end;
  logic        narrow;
  logic        moving;
  logic        step;
  logic        timeout;
  logic        stuck;
  logic        scan_done;

  assign moving    = move_left != 7'd0 || move_phase != 2'd0;
  assign step      = moving && move_phase == 2'd1;
  assign steady    = quiet == 3'd7;
  assign scanning  = scan_state == SCAN;
  assign closing   = scan_state == CLOSE;
  assign hunting   = scan_state == HUNT;
  assign scan_done = evaluate && at_end;
  assign timeout   = scan_state == ACQUIRE && frames == 4'd4 && !moving;
  assign stuck     = hunting && frames == 4'd8;

  // Restart one cycle late, which keeps the lanes' lock checks off the
  // scanner's control path
  logic restart_step;
  logic rescan_q;
  logic rescan_edge;

  assign rescan_edge = rescan && !rescan_q;

  always_ff @(posedge clk) begin
    rescan_q     <= rst ? 1'b1 : rescan;
    restart      <= !rst && !restart && (rescan_edge || |lane_lost || stuck ||
                    scan_state == PLACE && !moving && narrow || timeout);
    restart_step <= !rst && !restart && timeout && scan_tap < 7'd112 &&
                    !(rescan_edge || |lane_lost || stuck);
  end

  // Lane results and range checks a cycle ahead of their use. A tap is
  // evaluated once, in the cycle after every lane is ready.
  always_ff @(posedge clk) begin
    evaluate  <= !rst && !restart && scanning && &lane_ready && !evaluate;
    at_end    <= scan_tap == 7'd127 || |delay_cflag;
    narrow    <= |lane_narrow;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ticker <= '0;
    else
      ticker <= ticker == 6'(FRAME - 1) ? '0 : ticker + 6'd1;

    if (rst || restart || scan_state != ACQUIRE && !hunting || &lane_locked)
      frames <= '0;
    else if (ticker == 6'd0)
      frames <= frames + 4'd1;

    if (rst)
      scan_state <= ACQUIRE;
    else if (restart)
      scan_state <= ACQUIRE;
    else
      case (scan_state)
        ACQUIRE: if (&lane_acquired) scan_state <= SCAN;
        SCAN:    if (scan_done) scan_state <= CLOSE;
        CLOSE:   if (close_count == 2'd2) scan_state <= PLACE;
        PLACE:   if (!moving) scan_state <= HUNT;
        default: ;
      endcase

    close_count <= closing ? close_count + 2'd1 : 2'd0;

    if (rst)
      losses <= '0;
    else if (|lane_lost)
      losses <= losses + 8'd1;
  end

  // Tap moves for every lane together, MOVE high for two cycles and low for two
  logic load_tap;

  assign load_tap = rst || restart && !restart_step ||
                    scan_state == ACQUIRE && &lane_acquired || closing;

  always_ff @(posedge clk) begin
    if (rst || restart && !restart_step) begin
      move_left  <= '0;
      move_phase <= '0;
    end else if (restart_step)
      move_left <= 7'd16;
    else if (evaluate && !scan_done)
      move_left <= 7'd1;
    else if (closing && close_count == 2'd2)
      move_left <= 7'd127;
    else if (moving) begin
      move_phase <= move_phase + 2'd1;
      if (move_phase == 2'd1)
        move_left <= move_left - 7'd1;
    end

    if (load_tap)
      scan_tap <= '0;
    else if (step)
      scan_tap <= scan_tap + 7'd1;

    if (rst || moving)
      quiet <= '0;
    else if (!steady)
      quiet <= quiet + 3'd1;
  end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      delay_loadn[l] <= !load_tap;
      scan_move[l]   <= moving && move_phase <= 2'd1 && !restart &&
                        (scan_state != PLACE || !lane_placed[l]);
    end

  // The scanner is idle while the lanes track, and a lane drives its moves
  // and direction only then
  assign delay_move      = scan_move | lane_move;
  assign delay_direction = lane_direction;

  // Deskew. Each lane counts the cycles since its own frame start until
  // every lane has started, and that count is its delay. A group that runs
  // past the longest delay is dropped, so a wrong pairing of frame starts
  // across a frame boundary cannot persist.
  logic [LANES-1:0] started;
  logic [2:0]       waiting [LANES];
  logic [2:0]       delay   [LANES];
  logic [LANES-1:0] too_late;
  logic             all_started;
  logic             over;
  logic             skew_bad;

  assign all_started = &(started | lane_start);

  always_comb
    for (int l = 0; l < LANES; l++)
      too_late[l] = started[l] && waiting[l] == 3'(MAX_SKEW - 1) && !all_started;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst || all_started || |too_late)
        started[l] <= 1'b0;
      else if (lane_start[l])
        started[l] <= 1'b1;

      if (rst || lane_start[l])
        waiting[l] <= '0;
      else if (started[l] && waiting[l] != 3'd7)
        waiting[l] <= waiting[l] + 3'd1;

      if (rst)
        delay[l] <= '0;
      else if (all_started)
        delay[l] <= lane_start[l] ? 3'd0 : waiting[l] + 3'd1;
    end

    if (rst) begin
      over     <= 1'b0;
      skew_bad <= 1'b0;
    end else if (|too_late) begin
      over     <= 1'b1;
      skew_bad <= 1'b1;
    end else if (all_started) begin
      over     <= 1'b0;
      skew_bad <= over;
    end
  end

  // Delay lines
  logic [4*(MAX_SKEW+1)-1:0] line [LANES];
  logic [3:0]                aligned [LANES];
  logic [5:0]                link_pos;
  logic                      ready;
  logic                      ready_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      line[l]    <= {line[l][4*MAX_SKEW-1:0], lane_data[l]};
      aligned[l] <= delay[l] == 3'd0 ? lane_data[l] : line[l][4*(delay[l]-3'd1) +: 4];
    end
    if (all_started)
      link_pos <= '0;
    else
      link_pos <= link_pos == 6'(FRAME - 1) ? '0 : link_pos + 6'd1;
    ready   <= &lane_locked && !skew_bad;
    ready_q <= ready;
  end

  // Words, first one at a frame start
  logic [15:0] gather [LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      gather[l] <= {gather[l][11:0], aligned[l]};
    word_valid <= 1'b0;
    if (link_pos[1:0] == 2'd3) begin
      for (int l = 0; l < LANES; l++)
        word[16*(LANES-1-l) +: 16] <= {gather[l][11:0], aligned[l]};
      word_index <= 4'(link_pos >> 2);
      word_valid <= locked && ready_q;
    end
    if (rst || !ready_q)
      locked <= 1'b0;
    else if (link_pos == 6'(FRAME - 1))
      locked <= 1'b1;
    if (rst)
      word_valid <= 1'b0;
    skew_error <= &lane_locked && skew_bad;
  end

endmodule
