// Lanes of one link, deskewed by their frame position and joined into words.
// Every lane locks on its own. From the frame positions we find the lane
// whose header came last and delay every other lane by its lead, up to
// MAX_SKEW cycles, so all lanes give the same word at the same cycle.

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
  output logic [8*LANES-1:0]    lane_losses
);

  localparam int HALF = FRAME / 2;

  logic [3:0]        lane_data   [LANES];
  logic [5:0]        lane_pos    [LANES];
  // Only lane 0 marks headers for the grid
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]  lane_header;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar l = 0; l < LANES; l++) begin : lanes
    zt_lane_rx #(.FRAME(FRAME)) lane (
      .clk             (clk),
      .rst             (rst),
      .nibble          (nibble[4*l +: 4]),
      .rescan          (rescan),
      .delay_loadn     (delay_loadn[l]),
      .delay_move      (delay_move[l]),
      .delay_direction (delay_direction[l]),
      .delay_cflag     (delay_cflag[l]),
      .data            (lane_data[l]),
      .pos             (lane_pos[l]),
      .header          (lane_header[l]),
      .locked          (lane_locked[l]),
      .slip            (lane_slip[2*l +: 2]),
      .tap             (lane_tap[7*l +: 7]),
      .eye_width       (lane_eye[7*l +: 7]),
      .lock_losses     (lane_losses[8*l +: 8])
    );
  end

  assign header      = lane_header[0];
  assign header_slip = lane_slip[1:0];

  // Lead of each lane over lane 0, folded into half a frame either way
  logic signed [7:0] lead     [LANES];
  logic signed [7:0] lead_min;
  logic [2:0]        delay    [LANES];
  logic              skew_bad;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lead[l] = $signed({2'b00, lane_pos[l]}) - $signed({2'b00, lane_pos[0]});
      if (lead[l] < 0)
        lead[l] = lead[l] + 8'(FRAME);
      if (lead[l] >= 8'(HALF))
        lead[l] = lead[l] - 8'(FRAME);
    end
    lead_min = lead[0];
    for (int l = 1; l < LANES; l++)
      if (lead[l] < lead_min)
        lead_min = lead[l];
  end

  always_ff @(posedge clk) begin
    skew_bad <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      delay[l] <= 3'(lead[l] - lead_min);
      if (lead[l] - lead_min > 8'(MAX_SKEW))
        skew_bad <= 1'b1;
    end
  end

  // Delay lines
  logic [4*(MAX_SKEW+1)-1:0] line [LANES];
  logic [3:0]                aligned [LANES];
  logic [5:0]                pos_0;
  logic [5:0]                link_pos;
  logic                      ready;
  logic                      ready_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      line[l]    <= {line[l][4*MAX_SKEW-1:0], lane_data[l]};
      aligned[l] <= line[l][4*delay[l] +: 4];
    end
    pos_0    <= lane_pos[0];
    link_pos <= (pos_0 >= 6'(delay[0])) ? pos_0 - 6'(delay[0]) : pos_0 + 6'(FRAME) - 6'(delay[0]);
    ready    <= &lane_locked && !skew_bad;
    ready_q  <= ready;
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
