// 2D frame to track slots, window numbering and frame flags
module zt_track_slots
  import zt_pkg::*;
  import zt_track_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [4:0]    grid_phase,

  input  logic [63:0]   frame_word,
  input  logic          frame_crc_ok,
  input  logic          frame_in_slot,
  input  logic          timing_locked,
  input  logic          timing_mismatch,
  input  logic          weights_ready,
  input  logic          commit_pending,

  output logic [3:0]    track_valid,
  output track_record_t track,
  output logic          event_valid,
  output logic [20:0]   event_time,
  output logic          weights_ok,

  output logic          frame_valid,
  output logic [15:0]   frame_window,
  output logic [8:0]    frame_flags,
  output window_record_t record,

  output logic          renumbered
);

  logic [15:0] header_window;
  logic [15:0] last_window;
  logic        frame_ok;

  // Set by the first record, in or out of reset. It survives the link reset,
  // so it takes a power-up value instead.
  /* verilator lint_off PROCASSINIT */
  logic        numbered = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [2:0]  present;
  logic [11:0] ids;

  // Phase decodes, registered from the phase one cycle ahead
  logic                 at_header, at_event, at_verdict;
  logic [NUM_SLOTS-1:0] at_record;

  always_ff @(posedge clk) begin
    at_header  <= grid_phase == 5'(WINDOW_CYCLES - 1);
    at_event   <= grid_phase == 5'd3;
    at_verdict <= grid_phase == 5'd19;
    for (int k = 0; k < NUM_SLOTS; k++)
      at_record[k] <= grid_phase == 5'(7 + 4 * k);
  end

  // Header and event-time words
  always_ff @(posedge clk) begin
    if (at_header)
      header_window <= {frame_word[51:48], frame_word[35:32], frame_word[19:16], frame_word[3:0]};
    if (at_event) begin
      event_valid <= frame_word[63];
      event_time  <= frame_word[62:42];
    end
  end

  // Track records, slot k at phase 8 + 4k
  always_ff @(posedge clk) begin
    track_valid <= '0;
    track       <= frame_word;
    weights_ok  <= weights_ready && !commit_pending;
    for (int k = 0; k < NUM_SLOTS; k++)
      if (at_record[k])
        track_valid[k] <= !rst;
    for (int k = 0; k < NUM_SLOTS - 1; k++)
      if (at_record[k]) begin
        present[k]    <= frame_word[63];
        ids[4*k +: 4] <= frame_word[36:33];
      end
  end

  // Verdict, slot check and numbering at phase 20
  logic [15:0] window_next;
  logic [8:0]  flags_next;
  assign frame_ok = frame_crc_ok && !rst;

  always_comb begin
    window_next = frame_ok ? header_window : last_window + 16'd1;
    flags_next  = '0;
    flags_next[FLAG_CRC]    = !frame_ok;
    flags_next[FLAG_LATE]   = !frame_in_slot || rst;
    flags_next[FLAG_TIMING] = !timing_locked || timing_mismatch;
  end

  // Records and numbering go on through a link reset, with no slot present,
  // so the result frames keep counting until the 2D headers return. Only
  // before the first record after configuration is the previous number
  // held at 0xFFFF.
  always_ff @(posedge clk) begin
    frame_valid <= 1'b0;
    renumbered  <= 1'b0;
    if (at_verdict) begin
      frame_valid       <= 1'b1;
      frame_window      <= window_next;
      frame_flags       <= flags_next;
      last_window       <= window_next;
      renumbered        <= !frame_ok && !rst;
      record.window     <= window_next;
      record.crc_failed <= !frame_ok;
      record.late       <= flags_next[FLAG_LATE];
      record.timing_bad <= flags_next[FLAG_TIMING];
      record.present    <= rst ? 4'd0 : {frame_word[63], present[2:0]};
      record.id         <= {frame_word[36:33], ids[11:0]};
      numbered          <= 1'b1;
    end else if (rst && !numbered)
      last_window <= 16'hFFFF;
  end

endmodule
