// Status LEDs in ctrl.
// One free-running counter gives a tick of 2^TICK_LOG2 cycles and a beat of
// 32 ticks, and every blink is a bit of the beat, so the LEDs stay in step.
// LED 0 shows the clocks with a heartbeat, LED 1 the input links, LED 2 the
// run and its accepts, and LED 3 any latched error flag. The flags are
// cleared by the host, and the lamp-test mask lights an LED whatever it shows.
module zt_leds #(
  parameter int TICK_LOG2 = 21
) (
  input  logic        clk,
  input  logic        reset,

  // Card state, synchronized into ctrl
  input  logic        clocks_good,
  input  logic        link_reset_seen,
  input  logic [10:0] link_locked_seen,
  input  logic        run_active_seen,
  input  logic [15:0] accept_count,
  input  logic [3:0]  fallback_result,

  // Lowest bits of the eleven link CRC error counters, core flops
  input  logic [10:0] crc_count_bit,

  input  logic [3:0]  lamp_test,
  input  logic [2:0]  error_clear,
  output logic [2:0]  error_flags,
  output logic [3:0]  led
);

  localparam int SETTLE_CYCLES = 7;

  // Tick and beat
  logic [TICK_LOG2+4:0] counter;
  logic [4:0]           beat;
  logic                 tick_end;

  assign beat     = counter[TICK_LOG2 +: 5];
  assign tick_end = &counter[TICK_LOG2-1:0];

  always_ff @(posedge clk or posedge reset)
    if (reset)
      counter <= '0;
    else
      counter <= counter + 1'b1;

  // Accept activity for the two ticks after every tick in which the count moved
  logic [15:0] accepts_at_tick;
  logic [1:0]  activity_ticks;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      accepts_at_tick <= '0;
      activity_ticks  <= '0;
    end else if (tick_end) begin
      accepts_at_tick <= accept_count;
      if (accept_count != accepts_at_tick)
        activity_ticks <= 2'd2;
      else if (activity_ticks != 2'd0)
        activity_ticks <= activity_ticks - 1'b1;
    end

  // Error events
  // Each CRC count bit toggles once per error. A link reset clears the
  // counters and drops the locks, and its own state can reach ctrl a cycle
  // after them, so every event is judged two cycles after it is seen.
  logic [10:0] crc_seen, crc_late, crc_last, locked_last;
  logic [2:0]  settle;
  logic        quiet;
  logic        link_lost, link_lost_late, crc_changed, fallback_failed, fallback_failed_last;

  zt_sync_bit #(.WIDTH(11)) u_crc_sync (
    .clk(clk), .reset(reset), .d(crc_count_bit), .q(crc_seen));

  assign fallback_failed = fallback_result >= 4'd3 && fallback_result <= 4'd7;
  assign quiet           = settle == 3'(SETTLE_CYCLES) && !link_reset_seen;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      crc_late             <= '0;
      crc_last             <= '0;
      locked_last          <= '0;
      settle               <= '0;
      link_lost            <= 1'b0;
      link_lost_late       <= 1'b0;
      crc_changed          <= 1'b0;
      fallback_failed_last <= 1'b0;
      error_flags          <= '0;
    end else begin
      if (settle != 3'(SETTLE_CYCLES))
        settle <= settle + 1'b1;
      locked_last          <= link_locked_seen;
      link_lost            <= (locked_last & ~link_locked_seen) != '0;
      link_lost_late       <= link_lost;
      crc_late             <= crc_seen;
      crc_last             <= crc_late;
      crc_changed          <= crc_late != crc_last;
      fallback_failed_last <= fallback_failed;

      error_flags <= error_flags & ~error_clear;
      if (quiet && link_lost_late)
        error_flags[0] <= 1'b1;
      if (quiet && crc_changed)
        error_flags[1] <= 1'b1;
      if (fallback_failed && !fallback_failed_last)
        error_flags[2] <= 1'b1;
    end

  // LED levels
  logic clocks_led, links_led, run_led, error_led;

  always_comb begin
    clocks_led = clocks_good ? beat > 5'd1 : !beat[2];

    if (&link_locked_seen)
      links_led = 1'b1;
    else if (|link_locked_seen)
      links_led = !beat[3];
    else
      links_led = 1'b0;

    run_led   = activity_ticks != 2'd0 ? !beat[0] : run_active_seen;
    error_led = |error_flags;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset)
      led <= '0;
    else
      led <= lamp_test | {error_led, run_led, links_led, clocks_led};

endmodule
