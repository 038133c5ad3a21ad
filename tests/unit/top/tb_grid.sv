// Grid phase against the reference tick and the timing header, for every slip and several centring offsets
`timescale 1ns/1ps
module tb_grid;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("FAIL %s at %0.3f ns", what, $realtime);
    end
  endtask

  logic clk = 1'b0;
  always #4.1667 clk = ~clk;

  logic        rst = 1'b1;
  logic        ref_tick = 1'b0;
  logic [6:0]  centre = '0;
  logic        tim_header = 1'b0;
  logic [1:0]  tim_slip = '0;
  logic        tim_verdict = 1'b0;
  logic [4:0]  grid_phase;
  logic [15:0] grid_window;
  logic        grid_set, grid_numbered, phase_mismatch;
  logic [6:0]  margin;
  logic [15:0] phase_errors, window_errors;
  logic [7:0]  ref_errors;

  zt_grid dut (
    .clk               (clk),
    .rst               (rst),
    .ref_tick          (ref_tick),
    .centre            (centre),
    .tim_header        (tim_header),
    .tim_slip          (tim_slip),
    .tim_locked        (1'b1),
    .tim_verdict       (tim_verdict),
    .tim_good          (1'b1),
    .tim_present       (1'b0),
    .tim_window        (16'h0),
    .tim_counter_reset (1'b0),
    .grid_phase        (grid_phase),
    .grid_window       (grid_window),
    .grid_set          (grid_set),
    .grid_numbered     (grid_numbered),
    .margin            (margin),
    .phase_mismatch    (phase_mismatch),
    .phase_errors      (phase_errors),
    .window_errors     (window_errors),
    .ref_errors        (ref_errors)
  );

  // Stimulus changes on falling edges. Cycle m is the one sampled at the
  // m-th rising edge, and the reference tick is high in every second one.
  int edges = 0;
  int tick_parity = 0;

  always @(posedge clk)
    edges = edges + 1;

  always @(negedge clk)
    ref_tick = ((edges + 1) % 2) == tick_parity;

  // Phase 0 goes to the first reference-period start at or after bit
  // b - C, counting 4 bits a cycle from the start of the header cycle.
  function automatic int expected_phase(input int header_cycle, input int b, input int c);
    int k;
    k = -24;
    while (4 * k < b - c || ((header_cycle + k) % 2) != tick_parity)
      k++;
    return (24 - k % 24) % 24;
  endfunction

  task automatic run_case(input int c, input int b, input int parity, input int offset);
    int header_cycle, want;
    @(negedge clk);
    tick_parity = parity;
    centre      = 7'(c);
    tim_slip    = 2'(b);
    rst         = 1'b1;
    repeat (3 + offset) @(negedge clk);
    rst = 1'b0;

    // Six frames, one a window, verdict ten cycles after the header
    for (int frame = 0; frame < 6; frame++) begin
      tim_header   = 1'b1;
      header_cycle = edges + 1;
      @(negedge clk);
      tim_header = 1'b0;
      if (frame > 0) begin
        want = expected_phase(header_cycle, b, c);
        check(grid_phase == 5'((want + 1) % 24),
              $sformatf("C %0d slip %0d parity %0d: phase %0d after the header, expected %0d",
                        c, b, parity, grid_phase, (want + 1) % 24));
        check(margin == 7'((c - 4 * want - b + 192) % 96) && margin <= 7'd7,
              $sformatf("C %0d slip %0d parity %0d: margin %0d", c, b, parity, margin));
      end
      repeat (9) @(negedge clk);
      tim_verdict = 1'b1;
      @(negedge clk);
      tim_verdict = 1'b0;
      repeat (13) @(negedge clk);
    end
    check(grid_set && phase_errors == 0 && ref_errors == 0,
          $sformatf("C %0d slip %0d parity %0d: set %b, phase errors %0d, reference errors %0d",
                    c, b, parity, grid_set, phase_errors, ref_errors));
  endtask

  function automatic int centre_value(input int index);
    case (index)
      0: return 0;
      1: return 7;
      2: return 22;
      3: return 25;
      4: return 50;
      default: return 95;
    endcase
  endfunction

  // Every slip, both tick parities, and resets released on either cycle
  initial begin
    repeat (5) @(negedge clk);
    for (int index = 0; index < 6; index++)
      for (int b = 0; b < 4; b++)
        for (int parity = 0; parity < 2; parity++)
          run_case(centre_value(index), b, parity, (index + b) % 2);
    $display("tb_grid: %0d passed, %0d failed", checks - errors, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
