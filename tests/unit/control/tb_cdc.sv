// Crossing library under traffic with resets on one side at a time
`timescale 1ns / 1ps

module tb_cdc;

  localparam int WIDTH = 24;

  // Clocks
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  int   drift_a = 0;
  int   drift_b = 0;

  initial forever #((4100 + drift_a) * 1ps) clk_a = ~clk_a;
  initial forever #((10000 + drift_b) * 1ps) clk_b = ~clk_b;
  initial forever begin
    #(613ns);
    drift_a = drift_a + (($urandom % 3) - 1);
    drift_b = drift_b + (($urandom % 3) - 1);
    if (drift_a > 5 || drift_a < -5) drift_a = 0;
    if (drift_b > 5 || drift_b < -5) drift_b = 0;
  end

  logic reset_a = 1'b1;
  logic reset_b = 1'b1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Sequence numbers, counted by the testbench and never reset, and the
  // number reached when the last reset started
  int stamp_at_reset [5];

  // FIFO and bundle from a to b and from b to a, pulse from a to b
  logic                 fifo_ab_valid, fifo_ab_ready, fifo_ab_out_valid;
  logic                 fifo_ab_take = 1'b0;
  logic [WIDTH-1:0]     fifo_ab_data = '0, fifo_ab_out;
  logic                 fifo_ba_valid, fifo_ba_ready, fifo_ba_out_valid;
  logic                 fifo_ba_take = 1'b0;
  logic [WIDTH-1:0]     fifo_ba_data = '0, fifo_ba_out;
  logic                 bundle_ab_valid, bundle_ab_ready, bundle_ab_out_valid;
  logic [WIDTH-1:0]     bundle_ab_data = '0, bundle_ab_out;
  logic                 bundle_ba_valid, bundle_ba_ready, bundle_ba_out_valid;
  logic [WIDTH-1:0]     bundle_ba_data = '0, bundle_ba_out;
  logic                 pulse_valid, pulse_ready, pulse_out;

  logic offer_a = 1'b0;
  logic offer_b = 1'b0;

  assign fifo_ab_valid   = offer_a;
  assign bundle_ab_valid = offer_a;
  assign pulse_valid     = offer_a;
  assign fifo_ba_valid   = offer_b;
  assign bundle_ba_valid = offer_b;

  zt_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(3)) u_fifo_ab (
    .write_clk(clk_a), .write_reset(reset_a), .write_valid(fifo_ab_valid),
    .write_ready(fifo_ab_ready), .write_data(fifo_ab_data), .write_side_reset(),
    .read_clk(clk_b), .read_reset(reset_b), .read_valid(fifo_ab_out_valid),
    .read_ready(fifo_ab_take), .read_data(fifo_ab_out), .read_side_reset());

  zt_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(2)) u_fifo_ba (
    .write_clk(clk_b), .write_reset(reset_b), .write_valid(fifo_ba_valid),
    .write_ready(fifo_ba_ready), .write_data(fifo_ba_data), .write_side_reset(),
    .read_clk(clk_a), .read_reset(reset_a), .read_valid(fifo_ba_out_valid),
    .read_ready(fifo_ba_take), .read_data(fifo_ba_out), .read_side_reset());

  zt_sync_bundle #(.WIDTH(WIDTH)) u_bundle_ab (
    .source_clk(clk_a), .source_reset(reset_a), .source_valid(bundle_ab_valid),
    .source_ready(bundle_ab_ready), .source_data(bundle_ab_data), .source_side_reset(),
    .dest_clk(clk_b), .dest_reset(reset_b), .dest_valid(bundle_ab_out_valid),
    .dest_data(bundle_ab_out), .dest_side_reset());

  zt_sync_bundle #(.WIDTH(WIDTH)) u_bundle_ba (
    .source_clk(clk_b), .source_reset(reset_b), .source_valid(bundle_ba_valid),
    .source_ready(bundle_ba_ready), .source_data(bundle_ba_data), .source_side_reset(),
    .dest_clk(clk_a), .dest_reset(reset_a), .dest_valid(bundle_ba_out_valid),
    .dest_data(bundle_ba_out), .dest_side_reset());

  zt_sync_pulse u_pulse (
    .source_clk(clk_a), .source_reset(reset_a), .source_pulse(pulse_valid),
    .source_ready(pulse_ready), .source_side_reset(),
    .dest_clk(clk_b), .dest_reset(reset_b), .dest_pulse(pulse_out), .dest_side_reset());

  // Sources
  int pulses_sent = 0;
  int pulses_seen = 0;
  int pulses_sent_at_reset = 0;
  int pulses_seen_at_reset = 0;

  always @(posedge clk_a) begin
    if (reset_a || reset_b) begin
      if (fifo_ab_ready || bundle_ab_ready || pulse_ready)
        fail("a-side ready while a side is in reset");
    end
    if (offer_a && fifo_ab_ready) fifo_ab_data <= fifo_ab_data + 1;
    if (offer_a && bundle_ab_ready) bundle_ab_data <= bundle_ab_data + 1;
    if (offer_a && pulse_ready) pulses_sent <= pulses_sent + 1;
    offer_a <= ($urandom % 4) != 0;
    fifo_ba_take <= ($urandom % 3) != 0;
  end

  always @(posedge clk_b) begin
    if (reset_a || reset_b) begin
      if (fifo_ba_ready || bundle_ba_ready)
        fail("b-side ready while a side is in reset");
      if (fifo_ab_out_valid || bundle_ab_out_valid || pulse_out)
        fail("b-side delivery while a side is in reset");
    end
    if (offer_b && fifo_ba_ready) fifo_ba_data <= fifo_ba_data + 1;
    if (offer_b && bundle_ba_ready) bundle_ba_data <= bundle_ba_data + 1;
    offer_b <= ($urandom % 2) != 0;
    fifo_ab_take <= ($urandom % 2) != 0;
  end

  // Receivers. Every value is newer than the last one received and was
  // written after the last reset began.
  int last_seen [4] = '{-1, -1, -1, -1};
  int seen_count [4] = '{0, 0, 0, 0};
  int seen_since_reset [4] = '{0, 0, 0, 0};

  task automatic receive(input int index, input int value);
    if (value <= last_seen[index])
      fail($sformatf("crossing %0d: %0d after %0d, replayed or out of order", index, value,
                     last_seen[index]));
    if (value < stamp_at_reset[index])
      fail($sformatf("crossing %0d: %0d written before the reset at %0d", index, value,
                     stamp_at_reset[index]));
    last_seen[index] = value;
    seen_count[index]++;
    seen_since_reset[index]++;
  endtask

  always @(posedge clk_b) begin
    if (fifo_ab_out_valid && fifo_ab_take) receive(0, int'(fifo_ab_out));
    if (bundle_ab_out_valid) receive(2, int'(bundle_ab_out));
    if (pulse_out) pulses_seen <= pulses_seen + 1;
  end

  always @(posedge clk_a) begin
    if (fifo_ba_out_valid && fifo_ba_take) receive(1, int'(fifo_ba_out));
    if (bundle_ba_out_valid) receive(3, int'(bundle_ba_out));
  end

  task automatic start_reset(input bit side_b);
    stamp_at_reset[0] = int'(fifo_ab_data);
    stamp_at_reset[1] = int'(fifo_ba_data);
    stamp_at_reset[2] = int'(bundle_ab_data);
    stamp_at_reset[3] = int'(bundle_ba_data);
    pulses_sent_at_reset = pulses_sent;
    pulses_seen_at_reset = pulses_seen;
    if (side_b) reset_b = 1'b1;
    else reset_a = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    repeat (4) @(posedge clk_b);
    @(posedge clk_a) #1ps reset_a = 1'b0;
    @(posedge clk_b) #1ps reset_b = 1'b0;

    for (int round = 0; round < 200; round++) begin
      bit side_b;
      int wait_ns;
      side_b = $urandom % 2;
      wait_ns = 300 + $urandom % 2000;
      #(wait_ns * 1ns);
      #(($urandom % 20000) * 1ps);
      for (int i = 0; i < 4; i++) seen_since_reset[i] = 0;
      start_reset(side_b);
      repeat (1 + $urandom % 6) @(posedge clk_b);
      if (side_b) @(posedge clk_b) #1ps reset_b = 1'b0;
      else @(posedge clk_a) #1ps reset_a = 1'b0;
      // Pulses can be dropped by a reset but never duplicated
      if (pulses_seen - pulses_seen_at_reset > pulses_sent - pulses_sent_at_reset)
        fail("pulse delivered twice");
    end

    #(3us);
    for (int i = 0; i < 4; i++)
      if (seen_since_reset[i] < 20)
        fail($sformatf("crossing %0d: only %0d words after the last reset", i,
                       seen_since_reset[i]));
    if (pulses_seen > pulses_sent) fail("more pulses seen than sent");
    if (pulses_sent - pulses_seen > 200) fail("more pulses lost than resets");

    $display("words received: fifo a-b %0d, fifo b-a %0d, bundle a-b %0d, bundle b-a %0d",
             seen_count[0], seen_count[1], seen_count[2], seen_count[3]);
    $display("pulses sent %0d, seen %0d", pulses_sent, pulses_seen);
    if (errors == 0)
      $display("PASS tb_cdc");
    else
      $display("FAIL tb_cdc: %0d errors", errors);
    $finish;
  end

endmodule
