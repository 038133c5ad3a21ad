// Engine and output stage testbench, self-checking against gen_vectors.py
`timescale 1ns/1ps
module tb_engine;
  import zt_pkg::*;

  `include "vectors.svh"

  localparam int TRACKS = 3 * PHASE_TRACKS;
  localparam int RESET_TRACK = 2 * PHASE_TRACKS + 20;
  localparam int ENGINE_LATENCY = 55;
  localparam int STAGE_LATENCY = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = ~clk;

  // Stimulus and expected values
  logic [31:0]  copy0 [COPY0_WORDS];
  logic [31:0]  copy1 [COPY1_WORDS];
  logic [328:0] track_words [TRACKS];
  logic [87:0]  expected [TRACKS];

  // Device under test
  logic       start = 1'b0;
  word18_t    x_in = '0;
  logic [4:0] set_in = '0;
  logic [15:0] side_in = '0;
  copy_word_t copy_in = '0;

  logic               engine_valid;
  logic signed [27:0] engine_sum0;
  logic signed [27:0] engine_sum1;
  logic [3:0][17:0]   engine_range;
  logic [15:0]        engine_side;
  logic               engine_copy_error;

  zt_engine #(
    .SIDE_WIDTH (16)
  ) engine (
    .clk       (clk),
    .rst       (rst),
    .start     ({6{start}}),
    .x_in      (x_in),
    .set_in    (set_in),
    .side_in   (side_in),
    .copy_in   (copy_in),
    .out_valid (engine_valid),
    .out_sum0  (engine_sum0),
    .out_sum1  (engine_sum1),
    .out_range (engine_range),
    .out_side  (engine_side),
    .copy_error (engine_copy_error)
  );

  // Track t reaches the output stage on port t mod 4
  logic [3:0]        port_valid;
  logic [3:0][27:0]  port_sum0;
  logic [3:0][27:0]  port_sum1;
  logic [3:0][71:0]  port_range;
  logic [3:0][15:0]  port_side;

  always_comb begin
    port_valid = '0;
    port_sum0 = '0;
    port_sum1 = '0;
    port_range = '0;
    port_side = '0;
    port_valid[engine_side[1:0]] = engine_valid;
    port_sum0[engine_side[1:0]] = engine_sum0;
    port_sum1[engine_side[1:0]] = engine_sum1;
    port_range[engine_side[1:0]] = engine_range;
    port_side[engine_side[1:0]] = engine_side;
  end

  logic               stage_valid;
  logic signed [15:0] stage_z;
  logic [15:0]        stage_theta;
  logic [15:0]        stage_side;

  zt_output_stage #(
    .SIDE_WIDTH (16)
  ) stage (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (port_valid),
    .in_sum0   (port_sum0),
    .in_sum1   (port_sum1),
    .in_range  (port_range),
    .in_side   (port_side),
    .out_valid (stage_valid),
    .out_z     (stage_z),
    .out_theta (stage_theta),
    .out_side  (stage_side)
  );

  // Checks
  int cycle = 0;
  int start_cycle [TRACKS];
  bit sum_seen [TRACKS];
  bit result_seen [TRACKS];
  bit failed [TRACKS];
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (engine_valid) begin
      if (engine_side >= TRACKS) begin
        $display("ERROR engine side %0d out of range", engine_side);
        errors <= errors + 1;
      end else if (engine_sum0 !== expected[engine_side][87:60]
                   || engine_sum1 !== expected[engine_side][59:32]
                   || cycle - start_cycle[engine_side] != ENGINE_LATENCY) begin
        $display("ERROR track %0d sums %0d %0d expected %0d %0d, latency %0d",
                 engine_side, engine_sum0, engine_sum1,
                 $signed(expected[engine_side][87:60]), $signed(expected[engine_side][59:32]),
                 cycle - start_cycle[engine_side]);
        failed[engine_side] <= 1'b1;
      end
      if (engine_side < TRACKS)
        sum_seen[engine_side] <= 1'b1;
    end
    if (stage_valid) begin
      if (stage_side >= TRACKS) begin
        $display("ERROR stage side %0d out of range", stage_side);
        errors <= errors + 1;
      end else if (stage_z !== expected[stage_side][31:16]
                   || stage_theta !== expected[stage_side][15:0]
                   || cycle - start_cycle[stage_side] != ENGINE_LATENCY + STAGE_LATENCY) begin
        $display("ERROR track %0d z %0d theta %0d expected %0d %0d, latency %0d",
                 stage_side, stage_z, stage_theta,
                 $signed(expected[stage_side][31:16]), expected[stage_side][15:0],
                 cycle - start_cycle[stage_side]);
        failed[stage_side] <= 1'b1;
      end
      if (stage_side < TRACKS)
        result_seen[stage_side] <= 1'b1;
    end
  end

  // Drivers
  task automatic send_copy(input int words, input bit second);
    for (int n = 0; n < words; n++) begin
      @(negedge clk);
      copy_in.valid = 1'b1;
      copy_in.addr = second ? copy1[n][31:18] : copy0[n][31:18];
      copy_in.data = second ? copy1[n][17:0] : copy0[n][17:0];
    end
    @(negedge clk);
    copy_in = '0;
  endtask

  // A datapath reset in the middle of track RESET_TRACK drops the tracks in
  // flight, and the next track starts in the first cycle after it
  int reset_first = -1;
  int reset_last = -1;

  task automatic send_tracks(input int first);
    for (int t = first; t < first + PHASE_TRACKS; t++) begin
      for (int c = 0; c < WINDOW_CYCLES; c++) begin
        @(negedge clk);
        if (t == RESET_TRACK && c == 10) begin
          start = 1'b0;
          rst = 1'b1;
          reset_first = cycle;
          repeat (6) @(negedge clk);
          reset_last = cycle;
          rst = 1'b0;
          break;
        end
        start = c == 0;
        set_in = track_words[t][328:324];
        side_in = 16'(t);
        if (c < NUM_INPUTS)
          x_in = track_words[t][323 - 18*c -: 18];
        else
          x_in = word18_t'($urandom);
        if (c == 0)
          start_cycle[t] = cycle;
      end
    end
    @(negedge clk);
    start = 1'b0;
  endtask

  string vectors;
  int    passed;
  bit    dropped_sum;
  int    dropped_sums;
  int    dropped_results;
  bit    dropped_result;
  bit    copy_error_early;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = ".";
    $readmemh({vectors, "/copy0.hex"}, copy0);
    $readmemh({vectors, "/copy1.hex"}, copy1);
    $readmemh({vectors, "/tracks.hex"}, track_words);
    $readmemh({vectors, "/expected.hex"}, expected);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    send_copy(COPY0_WORDS, 1'b0);
    repeat (20) @(negedge clk);
    send_tracks(0);
    copy_error_early = engine_copy_error;
    repeat (3 * WINDOW_CYCLES + 7) @(negedge clk);

    // Rewrite two sets between tracks, then restart off the old grid
    send_copy(COPY1_WORDS, 1'b1);
    repeat (13) @(negedge clk);
    send_tracks(PHASE_TRACKS);
    repeat (4 * WINDOW_CYCLES) @(negedge clk);
    send_tracks(2 * PHASE_TRACKS);
    repeat (4 * WINDOW_CYCLES) @(negedge clk);

    if (copy_error_early) begin
      $display("ERROR copy error raised by an ordered copy");
      errors++;
    end

    // An out-of-order copy word must raise the copy error
    @(negedge clk);
    copy_in.valid = 1'b1;
    copy_in.addr = 14'd0;
    copy_in.data = copy1[0][17:0];
    @(negedge clk);
    copy_in.addr = 14'd5;
    copy_in.data = 18'h2AAAA;
    @(negedge clk);
    copy_in = '0;
    repeat (5) @(negedge clk);
    if (!engine_copy_error) begin
      $display("ERROR out-of-order copy word not flagged");
      errors++;
    end

    passed = 0;
    dropped_sums = 0;
    dropped_results = 0;
    for (int t = 0; t < TRACKS; t++) begin
      dropped_sum = reset_first >= 0 && start_cycle[t] <= reset_last
                 && start_cycle[t] + ENGINE_LATENCY > reset_first;
      dropped_result = reset_first >= 0 && start_cycle[t] <= reset_last
                    && start_cycle[t] + ENGINE_LATENCY + STAGE_LATENCY > reset_first;
      if (sum_seen[t] == dropped_sum || result_seen[t] == dropped_result) begin
        $display("ERROR track %0d sum %s, result %s", t,
                 sum_seen[t] ? "seen" : "missing", result_seen[t] ? "seen" : "missing");
        failed[t] = 1'b1;
      end
      dropped_sums += int'(dropped_sum);
      dropped_results += int'(dropped_result);
      if (!failed[t])
        passed++;
    end
    $display("reset in cycles %0d to %0d dropped %0d sums and %0d results, next start in cycle %0d",
             reset_first, reset_last, dropped_sums, dropped_results, start_cycle[RESET_TRACK + 1]);
    // Checks outside the tracks count as failures of their own
    $display("engine: %0d passed, %0d failed", passed, TRACKS - passed + errors);
    if (errors != 0 || passed != TRACKS)
      $fatal(1, "engine testbench failed");
    $finish;
  end

endmodule
