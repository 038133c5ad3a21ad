// Event-window grid: a free-running 24-cycle phase and a window number.
// Phase 0 always falls on a cycle marked by ref_tick, the first core cycle
// of a 60 MHz reference period. The first good timing frame after a link
// reset picks which of the window's 12 reference periods holds phase 0,
// from the bit time of its sync field less the programmed centring offset.
// Later frames only check that choice. A link reset does not restart the
// counter, so a choice that comes out the same leaves the phase untouched.

module zt_grid (
  input  logic        clk,
  input  logic        rst,
  input  logic        ref_tick,
  input  logic [6:0]  centre,

  input  logic        tim_header,
  input  logic [1:0]  tim_slip,
  input  logic        tim_locked,
  input  logic        tim_verdict,
  input  logic        tim_good,
  input  logic        tim_present,
  input  logic [15:0] tim_window,
  input  logic        tim_counter_reset,

  output logic [4:0]  grid_phase,
  output logic [15:0] grid_window,
  output logic        grid_set,
  output logic        grid_numbered,

  output logic [6:0]  margin,
  output logic        phase_mismatch,
  output logic [15:0] phase_errors,
  output logic [15:0] window_errors,
  output logic [7:0]  ref_errors
);

  // Power-up values of the free-running counters
  initial begin
    grid_phase  = '0;
    grid_window = '0;
  end

  // Phase that the header strobe implies for the current cycle. The centring
  // offset is a register word that comes from far across the die, so it is
  // registered here and the candidate for each of the eight slip and
  // reference parity cases is formed a cycle ahead. A new offset takes
  // effect two cycles after it arrives.
  logic [6:0]      centre_q;
  logic [7:0]      centre_span;
  logic [7:0][4:0] candidate_of;
  logic            ref_odd;
  logic [7:0]      distance;

  function automatic logic [4:0] implied_next(input logic [1:0] slip, input logic odd, input logic [6:0] offset);
    logic signed [8:0] early;
    logic [6:0]        shifted;
    logic [3:0]        periods;
    logic [5:0]        implied_raw;
    logic [4:0]        implied;
    early       = 9'(slip) + (odd ? 9'sd4 : 9'sd0) - 9'(offset);
    shifted     = 7'(early + 9'sd103);
    periods     = 4'(shifted >> 3);
    implied_raw = 6'(odd) + 6'd48 - 6'(2 * periods);
    implied     = implied_raw >= 6'd24 ? 5'(implied_raw - 6'd24) : 5'(implied_raw);
    return implied == 5'd23 ? 5'd0 : implied + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    centre_q    <= centre;
    centre_span <= 8'(centre_q) + 8'd96;
    for (int c = 0; c < 8; c++)
      candidate_of[c] <= implied_next(2'(c >> 1), c[0], centre_q);
  end

  always_comb begin
    ref_odd  = !ref_tick;
    distance = centre_span - 8'(4 * grid_phase) - 8'(tim_slip);
    if (distance >= 8'd96)
      distance = distance - 8'd96;
  end

  // Candidate phase, kept running from the latest header strobe
  logic [4:0] candidate;
  logic       candidate_valid;

  always_ff @(posedge clk) begin
    candidate <= candidate == 5'd23 ? 5'd0 : candidate + 5'd1;
    if (tim_header) begin
      candidate       <= candidate_of[{tim_slip, ref_odd}];
      candidate_valid <= 1'b1;
    end
    if (rst || !tim_locked)
      candidate_valid <= 1'b0;
  end

  // Phase and window number
  logic wrap;
  logic restart;

  assign wrap = grid_phase == 5'd23;

  always_ff @(posedge clk) begin
    grid_phase <= wrap ? 5'd0 : grid_phase + 5'd1;
    if (wrap)
      grid_window <= restart ? 16'd0 : grid_window + 16'd1;

    if (rst) begin
      grid_set       <= 1'b0;
      grid_numbered  <= 1'b0;
      restart        <= 1'b0;
      margin         <= '0;
      phase_mismatch <= 1'b0;
      phase_errors   <= '0;
      window_errors  <= '0;
      ref_errors     <= '0;
    end else begin
      if (tim_header && grid_set)
        margin <= 7'(distance);

      if (tim_verdict && tim_good && candidate_valid) begin
        if (!grid_set) begin
          grid_phase <= candidate == 5'd23 ? 5'd0 : candidate + 5'd1;
          grid_set   <= 1'b1;
        end else begin
          phase_mismatch <= candidate != grid_phase;
          if (candidate != grid_phase)
            phase_errors <= phase_errors + 16'd1;
        end
      end

      if (grid_set && ref_tick && grid_phase[0])
        ref_errors <= ref_errors + 8'd1;

      if (wrap)
        restart <= 1'b0;
      if (tim_present) begin
        if (tim_counter_reset)
          restart <= 1'b1;
        if (!grid_numbered) begin
          grid_window   <= tim_window;
          grid_numbered <= 1'b1;
        end else if (tim_window != grid_window)
          window_errors <= window_errors + 16'd1;
      end
    end
  end

endmodule
