// LED driver and its registers in zt_control, with a tick of 16 ctrl cycles
`timescale 1ns / 1ps

module tb_leds;

  import zt_pkg::*;

  localparam int TICK_LOG2 = 4;
  localparam int TICK      = 1 << TICK_LOG2;
  localparam int BEAT      = 32 * TICK;

  logic ctrl_clk = 1'b0;
  logic core_clk = 1'b0;

  always #10ns ctrl_clk = ~ctrl_clk;
  always #4.167ns core_clk = ~core_clk;

  // Resets
  logic ctrl_reset = 1'b1;
  logic force_link_reset = 1'b1;
  logic core_link_reset;
  logic core_datapath_reset;
  logic link_reset_request;
  logic datapath_reset_request;

  zt_reset_sync u_link_reset (
    .clk(core_clk), .async_reset(force_link_reset | link_reset_request),
    .reset(core_link_reset));
  zt_reset_sync u_datapath_reset (
    .clk(core_clk), .async_reset(datapath_reset_request), .reset(core_datapath_reset));

  // Card state driven by the testbench
  logic [1:0]        pll_locked   = 2'b11;
  logic              core_aligned = 1'b1;
  logic [10:0]       link_locked  = '0;
  logic              run_active   = 1'b0;
  logic [7:0][31:0]  daq_status   = '0;
  logic [10:0]       crc_bits     = '0;
  logic [31:0][31:0] link_status;
  logic [15:0][31:0] grid_status;

  // CRC counters with only their lowest bit driven
  for (genvar w = 0; w < 32; w++) begin : g_link_status
    if (w >= 10 && w < 20)
      assign link_status[w] = {31'd0, crc_bits[w - 10]};
    else
      assign link_status[w] = '0;
  end
  for (genvar w = 0; w < 16; w++) begin : g_grid_status
    if (w == 1)
      assign grid_status[w] = {31'd0, crc_bits[10]};
    else
      assign grid_status[w] = '0;
  end

  // Device under test, without a flash, so the fallback load fails
  logic              reg_req_valid = 1'b0;
  logic              reg_req_ready;
  logic              reg_req_write = 1'b0;
  logic [15:0]       reg_req_addr  = '0;
  logic [31:0]       reg_req_wdata = '0;
  logic              reg_rsp_valid;
  logic [31:0]       reg_rsp_rdata;
  logic [1:0]        reg_rsp_status;
  logic [3:0]        led;
  logic              flash_cs_n, flash_mosi;
  copy_word_t        copy_word;
  logic              weights_ready, commit_pending, hist_clear;
  logic              hist_read_valid;
  logic [10:0]       hist_read_addr;

  zt_control #(.LED_TICK_LOG2(TICK_LOG2)) dut (
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pll_locked, .link_reset_request, .datapath_reset_request,
    .eth_rx_reset_request(), .eth_tx_reset_request(), .led,
    .daq_config(), .daq_status, .eth_config(), .eth_status('0),
    .hist_read_valid, .hist_read_addr, .hist_read_data('0), .hist_read_done(1'b0), .hist_clear,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
    .core_clk, .core_link_reset, .core_datapath_reset, .core_aligned,
    .link_locked, .run_active, .quadrant(),
    .link_config(), .link_status, .grid_config(), .grid_status,
    .hitmem_config(), .track_config(), .hitmem_status('0), .track_status('0),
    .copy_word, .weights_ready, .commit_pending);

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Register access at the falling ctrl edge
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [1:0] status);
    @(negedge ctrl_clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = addr;
    reg_req_wdata = wdata;
    while (!reg_req_ready)
      @(negedge ctrl_clk);
    @(posedge ctrl_clk);
    #1ps reg_req_valid = 1'b0;
    do
      @(negedge ctrl_clk);
    while (!reg_rsp_valid);
    status = reg_rsp_status;
    rdata  = reg_rsp_rdata;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [1:0] expected);
    logic [31:0] rdata;
    logic [1:0]  status;
    access(1'b1, addr, wdata, rdata, status);
    if (status != expected)
      fail($sformatf("write %h: status %0d, expected %0d", addr, status, expected));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data,
                             input logic [31:0] mask);
    logic [31:0] rdata;
    logic [1:0]  status;
    access(1'b0, addr, '0, rdata, status);
    if (status != 0)
      fail($sformatf("read %h: status %0d", addr, status));
    else if ((rdata & mask) != expected_data)
      fail($sformatf("read %h: %h, expected %h under %h", addr, rdata, expected_data, mask));
  endtask

  task automatic ctrl_cycles(input int n);
    repeat (n) @(negedge ctrl_clk);
  endtask

  // LED traces. Runs are the lengths of constant stretches, and the first
  // and last run of a trace are cut by its ends, so they are not judged.
  bit trace [8192];
  int runs [512];
  int run_level [512];
  int run_count;

  task automatic capture(input int k, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge ctrl_clk);
      trace[i] = led[k];
    end
    run_count = 0;
    runs[0] = 1;
    run_level[0] = trace[0];
    for (int i = 1; i < cycles; i++)
      if (trace[i] == trace[i - 1])
        runs[run_count]++;
      else begin
        run_count++;
        runs[run_count] = 1;
        run_level[run_count] = trace[i];
      end
    run_count++;
  endtask

  task automatic expect_steady(input int k, input bit level, input string what);
    capture(k, 2 * BEAT);
    if (run_count != 1 || run_level[0] != level)
      fail($sformatf("%s: LED %0d not steady at %0d (%0d runs)", what, k, level, run_count));
  endtask

  task automatic expect_blink(input int k, input int high, input int low, input string what);
    int judged;
    capture(k, 3 * BEAT);
    judged = 0;
    for (int r = 1; r < run_count - 1; r++) begin
      judged++;
      if (runs[r] != (run_level[r] ? high : low))
        fail($sformatf("%s: LED %0d run %0d at %0d lasts %0d cycles", what, k, r,
                       run_level[r], runs[r]));
    end
    if (judged < 2)
      fail($sformatf("%s: LED %0d shows only %0d whole runs", what, k, judged));
  endtask

  task automatic set_core(input logic [10:0] locked, input bit aligned, input bit run);
    @(negedge core_clk);
    link_locked  = locked;
    core_aligned = aligned;
    run_active   = run;
    ctrl_cycles(6);
  endtask

  // One toggle of a CRC count bit: superlayer 0 to 8, 9 the 2D link, 10 timing
  task automatic crc_error(input int link);
    @(negedge core_clk);
    crc_bits[link] = !crc_bits[link];
  endtask

  // A link reset that drops every lock and clears every counter, the
  // counters and locks delay core cycles after the reset itself. A negative
  // delay puts them up to two core cycles (17 ns) ahead of it, which ctrl
  // can see one cycle before the reset.
  task automatic link_reset_with_clear(input int delay);
    @(negedge core_clk);
    if (delay < 0) begin
      link_locked = '0;
      crc_bits    = '0;
      repeat (-delay) @(negedge core_clk);
    end
    force_link_reset = 1'b1;
    repeat (delay) @(negedge core_clk);
    link_locked = '0;
    crc_bits    = '0;
    repeat (40) @(negedge core_clk);
    force_link_reset = 1'b0;
    ctrl_cycles(10);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    ctrl_cycles(5);
    if (led !== 4'b0000)
      fail($sformatf("LEDs %b in the ctrl reset", led));
    #1ps ctrl_reset = 1'b0;
    force_link_reset = 1'b0;
    ctrl_cycles(10);

    // Set the levels again, because at time zero one simulator gives the
    // connected variable the port's default value over its initializer.
    $display("status and registers");
    set_core('0, 1'b1, 1'b0);
    read_expect(16'h000C, 32'h0000_0083, 32'h0000_00FF);
    set_core('0, 1'b0, 1'b0);
    read_expect(16'h000C, 32'h0000_0003, 32'h0000_00FF);
    set_core('0, 1'b1, 1'b0);
    read_expect(16'h0018, 0, '1);
    write_expect(16'h0018, 32'hFFFF_FFF5, 0);
    read_expect(16'h0018, 32'h5, '1);
    write_expect(16'h0018, 32'h0, 0);

    $display("flash fallback failure");
    ctrl_cycles(2000);
    read_expect(16'h0780, 32'h70, 32'hF0);
    read_expect(16'h001C, 32'h4, '1);
    ctrl_cycles(2);
    if (led[3] !== 1'b1) fail("LED 3 dark with an error flag");
    write_expect(16'h001C, 32'h3, 0);
    read_expect(16'h001C, 32'h4, '1);
    write_expect(16'h001C, 32'h4, 0);
    read_expect(16'h001C, 32'h0, '1);
    expect_steady(3, 1'b0, "flags cleared");

    $display("clock LED");
    expect_blink(0, BEAT - 2 * TICK, 2 * TICK, "heartbeat");
    set_core('0, 1'b0, 1'b0);
    expect_blink(0, 4 * TICK, 4 * TICK, "core not aligned");
    set_core('0, 1'b1, 1'b0);
    @(negedge ctrl_clk) pll_locked = 2'b10;
    ctrl_cycles(6);
    expect_blink(0, 4 * TICK, 4 * TICK, "PLL A unlocked");
    @(negedge ctrl_clk) pll_locked = 2'b11;
    ctrl_cycles(6);
    expect_blink(0, BEAT - 2 * TICK, 2 * TICK, "heartbeat again");

    $display("link LED");
    expect_steady(1, 1'b0, "no link locked");
    set_core(11'h001, 1'b1, 1'b0);
    expect_blink(1, 8 * TICK, 8 * TICK, "one link locked");
    set_core(11'h3FF, 1'b1, 1'b0);
    expect_blink(1, 8 * TICK, 8 * TICK, "timing link down");
    set_core('1, 1'b1, 1'b0);
    expect_steady(1, 1'b1, "all links locked");
    expect_steady(3, 1'b0, "locks gained");

    $display("run LED");
    expect_steady(2, 1'b0, "stopped");
    set_core('1, 1'b1, 1'b1);
    expect_steady(2, 1'b1, "running");

    // One accept gives exactly one dark tick
    @(negedge ctrl_clk) daq_status[0][15:0] = daq_status[0][15:0] + 1'b1;
    capture(2, 5 * TICK);
    if (run_count != 3 || run_level[1] != 0 || runs[1] != TICK)
      fail($sformatf("one accept: %0d runs, the second at %0d for %0d cycles", run_count,
                     run_level[1], runs[1]));

    // Accepts in every tick blink at the tick
    fork
      begin
        repeat (3 * BEAT / 10 + 20) begin
          ctrl_cycles(10);
          daq_status[0][15:0] = daq_status[0][15:0] + 1'b1;
        end
      end
      expect_blink(2, TICK, TICK, "accepts");
    join
    ctrl_cycles(4 * TICK);
    expect_steady(2, 1'b1, "running after the accepts");
    set_core('1, 1'b1, 1'b0);
    expect_steady(2, 1'b0, "stopped again");

    $display("error LED");
    for (int link = 0; link < 11; link++) begin
      set_core(~(11'd1 << link), 1'b1, 1'b0);
      read_expect(16'h001C, 32'h1, '1);
      if (led[3] !== 1'b1) fail($sformatf("LED 3 dark after link %0d lost lock", link));
      write_expect(16'h001C, 32'h1, 0);
      read_expect(16'h001C, 32'h0, '1);
      set_core('1, 1'b1, 1'b0);
      read_expect(16'h001C, 32'h0, '1);
    end
    for (int link = 0; link < 11; link++) begin
      crc_error(link);
      ctrl_cycles(8);
      read_expect(16'h001C, 32'h2, '1);
      write_expect(16'h001C, 32'h7, 0);
      read_expect(16'h001C, 32'h0, '1);
    end
    expect_steady(3, 1'b0, "errors cleared");

    // Link resets with every lock dropped and odd counters cleared, at
    // every delay of the counters behind the reset
    for (int round = 0; round < 40; round++) begin
      int delay;
      delay = round % 8 - 2;
      crc_bits = '1;
      ctrl_cycles(8);
      write_expect(16'h001C, 32'h7, 0);
      set_core('1, 1'b1, 1'b0);
      repeat ($urandom % 3) @(negedge core_clk);
      link_reset_with_clear(delay);
      read_expect(16'h001C, 32'h0, '1);
      set_core('1, 1'b1, 1'b0);
      read_expect(16'h001C, 32'h0, '1);
    end

    // A link reset from the control register counts no error either
    write_expect(16'h0008, 32'h1, 0);
    @(negedge core_clk) link_locked = '0;
    ctrl_cycles(20);
    write_expect(16'h0008, 32'h0, 0);
    set_core('1, 1'b1, 1'b0);
    read_expect(16'h001C, 32'h0, '1);

    $display("lamp test");
    crc_error(4);
    ctrl_cycles(8);
    write_expect(16'h0018, 32'hF, 0);
    for (int k = 0; k < 4; k++)
      expect_steady(k, 1'b1, "lamp test");
    write_expect(16'h0018, 32'h4, 0);
    expect_steady(2, 1'b1, "lamp test of LED 2");
    expect_steady(3, 1'b1, "error under the lamp test");
    expect_steady(1, 1'b1, "links under the lamp test");
    write_expect(16'h0018, 32'h0, 0);
    expect_steady(2, 1'b0, "after the lamp test");

    $display("ctrl reset");
    @(negedge ctrl_clk) ctrl_reset = 1'b1;
    ctrl_cycles(2);
    if (led !== 4'b0000) fail($sformatf("LEDs %b in the ctrl reset", led));
    @(negedge ctrl_clk) ctrl_reset = 1'b0;
    read_expect(16'h001C, 32'h0, '1);
    read_expect(16'h0018, 32'h0, '1);

    if (errors == 0)
      $display("PASS tb_leds");
    else
      $display("FAIL tb_leds, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_leds, time-out");
    $finish;
  end

endmodule
