// Control unit with the flash loader, an SPI flash model and drifting clocks
`timescale 1ns / 1ps

module tb_flash;

  import zt_pkg::*;

  localparam int          CTRL_HALF_PS = 10000;
  localparam int          CORE_HALF_PS = 4167;
  localparam int          DRAIN        = 120;
  localparam logic [23:0] IMAGE_ADDR   = 24'h40_0000;
  localparam logic [23:0] SPARE_SECTOR = 24'h40_C000;
  localparam int          IMAGE_BYTES  = 8 + 3 * STORE_WORDS + 4;

  // Fallback results
  localparam int RESULT_LOADED  = 1;
  localparam int RESULT_SKIPPED = 2;
  localparam int RESULT_HEADER  = 3;
  localparam int RESULT_CRC     = 4;
  localparam int RESULT_ABSENT  = 7;

  // Clocks with slow, independent drift
  logic ctrl_clk = 1'b0;
  logic core_clk = 1'b0;
  int   ctrl_drift = 0;
  int   core_drift = 0;

  initial forever #((CTRL_HALF_PS + ctrl_drift) * 1ps) ctrl_clk = ~ctrl_clk;
  initial forever #((CORE_HALF_PS + core_drift) * 1ps) core_clk = ~core_clk;
  initial forever begin
    #(997ns);
    ctrl_drift = ctrl_drift + (($urandom % 3) - 1);
    if (ctrl_drift > 4) ctrl_drift = 4;
    if (ctrl_drift < -4) ctrl_drift = -4;
    core_drift = core_drift + (($urandom % 3) - 1);
    if (core_drift > 3) core_drift = 3;
    if (core_drift < -3) core_drift = -3;
  end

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

  // Flash and its pins
  logic flash_cs_n;
  logic flash_mosi;
  logic flash_miso;
  logic model_miso;
  logic flash_absent = 1'b0;

  assign flash_miso = flash_absent ? 1'b1 : model_miso;

  spi_flash_model #(.BASE(IMAGE_ADDR)) u_flash (
    .sck(dut.u_mclk.mclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(model_miso));

  // Device under test
  logic              reg_req_valid = 1'b0;
  logic              reg_req_ready;
  logic              reg_req_write = 1'b0;
  logic [15:0]       reg_req_addr = '0;
  logic [31:0]       reg_req_wdata = '0;
  logic              reg_rsp_valid;
  logic [31:0]       reg_rsp_rdata;
  logic [1:0]        reg_rsp_status;
  logic              run_active = 1'b0;
  logic [15:0][31:0] grid_status = '0;
  copy_word_t        copy_word;
  logic              weights_ready;
  logic              commit_pending;
  logic              hist_read_valid;
  logic [10:0]       hist_read_addr;
  logic              hist_clear;

  // Grid numbered falls with the link reset and rises a while after it
  int known_wait = 0;

  always @(posedge core_clk)
    if (core_link_reset) begin
      known_wait        <= 500;
      grid_status[0][2] <= 1'b0;
    end else if (known_wait > 0) begin
      known_wait        <= known_wait - 1;
      grid_status[0][2] <= known_wait == 1;
    end

  zt_control #(.FLASH_IMAGE_ADDR(IMAGE_ADDR), .FLASH_WIP_TIMEOUT_LOG2(16)) dut (
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pll_locked(2'b11), .link_reset_request, .datapath_reset_request,
    .eth_rx_reset_request(), .eth_tx_reset_request(), .led(),
    .daq_config(), .daq_status('0), .eth_config(), .eth_status('0),
    .hist_read_valid, .hist_read_addr, .hist_read_data('0), .hist_read_done(1'b0), .hist_clear,
    .flash_cs_n, .flash_mosi, .flash_miso,
    .core_clk, .core_link_reset, .core_datapath_reset, .core_aligned(1'b1),
    .link_locked('0), .run_active, .quadrant(),
    .link_config(), .link_status('0), .grid_config(), .grid_status,
    .hitmem_config(), .track_config(), .hitmem_status('0), .track_status('0),
    .copy_word, .weights_ready, .commit_pending);

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // One access, presented at the next falling ctrl edge. A ctrl reset
  // abandons it and reports status 4 (no reply).
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [2:0] status);
    @(negedge ctrl_clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = addr;
    reg_req_wdata = wdata;
    while (!reg_req_ready && !ctrl_reset)
      @(negedge ctrl_clk);
    if (!ctrl_reset)
      @(posedge ctrl_clk);
    #1ps reg_req_valid = 1'b0;
    status = 3'd4;
    rdata  = '0;
    while (!ctrl_reset) begin
      @(negedge ctrl_clk);
      if (reg_rsp_valid) begin
        status = {1'b0, reg_rsp_status};
        rdata  = reg_rsp_rdata;
        break;
      end
    end
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] expected);
    logic [31:0] rdata;
    logic [2:0]  status;
    access(1'b1, addr, wdata, rdata, status);
    if (status != expected)
      fail($sformatf("write %h: status %0d, expected %0d", addr, status, expected));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data,
                             input logic [2:0] expected);
    logic [31:0] rdata;
    logic [2:0]  status;
    access(1'b0, addr, '0, rdata, status);
    if (status != expected)
      fail($sformatf("read %h: status %0d, expected %0d", addr, status, expected));
    else if (status == 0 && rdata != expected_data)
      fail($sformatf("read %h: %h, expected %h", addr, rdata, expected_data));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] rdata);
    logic [2:0] status;
    access(1'b0, addr, '0, rdata, status);
    if (status != 0)
      fail($sformatf("read %h: status %0d", addr, status));
  endtask

  // CRC-32 over bits, most significant first
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [31:0] value,
                                           input int width);
    for (int i = width - 1; i >= 0; i--) begin
      logic feedback;
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // Image and its flash bytes
  logic [17:0] image [STORE_WORDS];

  function automatic logic [31:0] span_crc(input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      crc = crc_bits(crc, {14'd0, image[first + i]}, 18);
    return crc;
  endfunction

  task automatic put_image();
    logic [31:0] crc;
    int          at;
    crc = span_crc(0, STORE_WORDS);
    at  = 0;
    for (int i = 0; i < 4; i++) u_flash.memory[at + i] = 8'(32'h5A564657 >> (24 - 8 * i));
    for (int i = 0; i < 4; i++) u_flash.memory[at + 4 + i] = 8'(STORE_WORDS >> (24 - 8 * i));
    at = 8;
    for (int w = 0; w < STORE_WORDS; w++) begin
      u_flash.memory[at]     = {6'd0, image[w][17:16]};
      u_flash.memory[at + 1] = image[w][15:8];
      u_flash.memory[at + 2] = image[w][7:0];
      at = at + 3;
    end
    for (int i = 0; i < 4; i++) u_flash.memory[at + i] = 8'(crc >> (24 - 8 * i));
  endtask

  // Copy monitor in core
  longint core_cycle = 0;
  longint pending_start = 0;
  bit     pending_seen = 1'b0;
  int     expect_addr = 0;
  int     copies_complete = 0;
  int     copy_checks = 0;
  int     commits = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_link_reset) begin
      pending_seen <= 1'b0;
      if (copy_word.valid)
        fail("copy word during link reset");
    end else begin
      if (commit_pending && !pending_seen) begin
        pending_seen  <= 1'b1;
        pending_start <= core_cycle;
        expect_addr   <= 0;
        commits       <= commits + 1;
      end
      if (copy_word.valid) begin
        if (!pending_seen)
          fail("copy word without a pending commit");
        else if (core_cycle != pending_start + DRAIN + expect_addr)
          fail($sformatf("copy word %0d out of its cycle", expect_addr));
        if (int'(copy_word.addr) != expect_addr || copy_word.data != image[expect_addr])
          fail($sformatf("copy word %0d is %h at %0d, expected %h", expect_addr, copy_word.data,
                         copy_word.addr, image[expect_addr]));
        else
          copy_checks <= copy_checks + 1;
        expect_addr <= expect_addr + 1;
      end
      if (pending_seen && !commit_pending) begin
        pending_seen <= 1'b0;
        if (expect_addr == STORE_WORDS && weights_ready)
          copies_complete <= copies_complete + 1;
        else
          fail($sformatf("copy ended after %0d words, weights ready %0d", expect_addr,
                         weights_ready));
      end
    end
  end

  // Helpers
  task automatic ctrl_cycles(input int n);
    repeat (n) @(posedge ctrl_clk);
  endtask

  task automatic pulse_ctrl_reset(input int length);
    @(posedge ctrl_clk);
    #1ps ctrl_reset = 1'b1;
    ctrl_cycles(length);
    @(posedge ctrl_clk);
    #1ps ctrl_reset = 1'b0;
  endtask

  task automatic pulse_link_reset();
    force_link_reset = 1'b1;
    ctrl_cycles(10);
    force_link_reset = 1'b0;
    @(negedge core_link_reset);
    ctrl_cycles(10);
  endtask

  // Waits for the fallback to end and returns its result
  task automatic wait_fallback(output int result, output longint cycles);
    logic [31:0] value;
    cycles = 0;
    value  = 32'h2;
    while (value[1] && cycles < 4000000) begin
      read_value(16'h0780, value);
      ctrl_cycles(200);
      cycles = cycles + 200;
    end
    if (value[1])
      fail("fallback did not end");
    result = int'(value[7:4]);
  endtask

  task automatic wait_words(input int count);
    logic [31:0] value;
    int          guard;
    guard = 0;
    value = 0;
    while (value < count && guard < 100000) begin
      read_value(16'h0784, value);
      guard++;
    end
  endtask

  task automatic wait_copy_end();
    int guard;
    guard = 0;
    while (!(weights_ready && !commit_pending) && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 200000)
      fail("copy did not end");
  endtask

  task automatic check_crcs();
    logic [31:0] value;
    for (int n = 0; n <= NUM_SETS; n++) begin
      read_value(16'h0380 + 16'(4 * n), value);
      if (n < NUM_SETS && value != span_crc(n * SET_WORDS, SET_WORDS))
        fail($sformatf("CRC of set %0d is %h", n, value));
      if (n == NUM_SETS && value != span_crc(TABLE_BASE, STORE_WORDS - TABLE_BASE))
        fail($sformatf("table CRC is %h", value));
    end
  endtask

  task automatic expect_result(input int result, input int expected, input string what);
    if (result != expected)
      fail($sformatf("%s: fallback result %0d, expected %0d", what, result, expected));
  endtask

  // Host flash command and wait for its end
  task automatic wait_flash_idle(input logic [31:0] command);
    logic [31:0] value;
    int          guard;
    value = 32'h1;
    guard = 0;
    while (value[0] && guard < 100000) begin
      read_value(16'h0780, value);
      guard++;
    end
    if (value[0] || value[2])
      fail($sformatf("flash command %h ended with status %h", command, value));
  endtask

  task automatic flash_command(input logic [23:0] address, input logic [31:0] command);
    write_expect(16'h0700, {8'd0, address}, 0);
    write_expect(16'h0704, command, 0);
    wait_flash_idle(command);
  endtask

  // Erase, read, program and status commands on the spare sector
  task automatic host_commands();
    logic [31:0] value;
    logic [31:0] pattern [16];
    int          erases_before;
    int          programs_before;
    erases_before   = u_flash.erases;
    programs_before = u_flash.programs;
    $display("host flash commands");
    flash_command(SPARE_SECTOR, 32'h3);
    if (u_flash.erases != erases_before + 1) fail("sector not erased");
    flash_command(SPARE_SECTOR, 32'h3F01);
    for (int i = 0; i < 16; i++) read_expect(16'h0740 + 16'(4 * i), 32'hFFFFFFFF, 0);
    for (int i = 0; i < 16; i++) begin
      pattern[i] = $urandom;
      write_expect(16'h0740 + 16'(4 * i), pattern[i], 0);
    end
    write_expect(16'h0700, {8'd0, SPARE_SECTOR}, 0);
    write_expect(16'h0704, 32'h3F02, 0);
    write_expect(16'h0704, 32'h3F01, 1);
    write_expect(16'h0740, 32'h0, 1);
    wait_flash_idle(32'h3F02);
    if (u_flash.programs != programs_before + 1) fail("page not programmed");
    flash_command(SPARE_SECTOR, 32'h4);
    for (int i = 0; i < 16; i++) write_expect(16'h0740 + 16'(4 * i), 32'h0, 0);
    flash_command(SPARE_SECTOR, 32'h3F01);
    for (int i = 0; i < 16; i++) read_expect(16'h0740 + 16'(4 * i), pattern[i], 0);
    for (int i = 0; i < 64; i++)
      if (u_flash.memory[SPARE_SECTOR - IMAGE_ADDR + i] != 8'(pattern[i / 4] >> (24 - 8 * (i % 4))))
        fail($sformatf("flash byte %0d not programmed", i));
    flash_command(SPARE_SECTOR + 24'd5, 32'h0301);
    read_expect(16'h0740, {pattern[1][23:0], pattern[2][31:24]}, 0);
    flash_command(SPARE_SECTOR, 32'h4);
    read_value(16'h0780, value);
    if (value[15:8] != 8'h00) fail($sformatf("flash status byte %h", value[15:8]));
    write_expect(16'h0704, 32'h9, 0);
    read_expect(16'h0704, 32'h9, 0);
  endtask

  // Link reset through control bit 0, held for 1 us, and the wait for the
  // grid to be numbered again
  task automatic host_link_reset();
    logic [31:0] value;
    int          guard;
    write_expect(16'h0008, 32'h1, 0);
    #(1us);
    write_expect(16'h0008, 32'h0, 0);
    value = 32'h4;
    guard = 0;
    while (value[2] && guard < 1000) begin
      read_value(16'h000C, value);
      guard++;
    end
    // Answered 3 until the crossing is out of the link reset
    value = 32'h0;
    while (!value[2] && guard < 1000) begin
      logic [2:0] status;
      access(1'b0, 16'h0280, '0, value, status);
      if (status != 0 && status != 3)
        fail($sformatf("read 0280: status %0d", status));
      guard++;
    end
    if (guard >= 1000)
      fail("grid not numbered after the link reset");
  endtask

  // Host shadow writes of image words
  task automatic write_words(input int first, input int count);
    write_expect(16'h0300, first, 0);
    for (int i = 0; i < count; i++)
      write_expect(16'h0304, {14'd0, image[first + i]}, 0);
  endtask

  // Test sequence
  int          result;
  longint      cycles;
  logic [31:0] value;
  int          commits_before;
  int          copies_before;
  int          file;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_flash.vcd");
      $dumpvars(0, tb_flash);
    end

    for (int i = 0; i < STORE_WORDS; i++)
      image[i] = 18'($urandom);
    put_image();

    // The quick run, for the four-state simulator, loads no image and keeps
    // the host commands and the absent flash
    if ($test$plusargs("quick")) begin
      u_flash.memory[0] = 8'h00;
      ctrl_cycles(5);
      @(posedge ctrl_clk);
      #1ps ctrl_reset = 1'b0;
      ctrl_cycles(40);
      force_link_reset = 1'b0;
      wait_fallback(result, cycles);
      expect_result(result, RESULT_HEADER, "quick run");
      host_commands();
      flash_absent = 1'b1;
      pulse_ctrl_reset(3);
      wait_fallback(result, cycles);
      expect_result(result, RESULT_ABSENT, "no flash");
      if (u_flash.errors != 0) fail($sformatf("%0d flash protocol errors", u_flash.errors));
      if ($isunknown(flash_cs_n) || $isunknown(flash_mosi) || $isunknown(dut.u_mclk.mclk) ||
          $isunknown(reg_req_ready) || $isunknown(weights_ready) || $isunknown(commit_pending) ||
          $isunknown(copy_word.valid))
        fail("unknown control output");
      if (errors == 0)
        $display("PASS tb_flash");
      else
        $display("FAIL tb_flash: %0d errors", errors);
      $finish;
    end

    // Power-up with a good image
    ctrl_cycles(5);
    @(posedge ctrl_clk);
    #1ps ctrl_reset = 1'b0;
    ctrl_cycles(40);
    force_link_reset = 1'b0;

    $display("fallback load of a good image");
    read_value(16'h0780, value);
    if (!value[1]) fail("fallback not running after power-up");
    read_expect(16'h078C, {8'd0, IMAGE_ADDR}, 0);
    wait_words(100);
    write_expect(16'h0300, 0, 1);
    read_expect(16'h030C, 0, 1);
    write_expect(16'h0704, 1, 1);
    write_expect(16'h0740, 32'h1234, 1);
    read_expect(16'h0790, 0, 2);
    write_expect(16'h0780, 0, 2);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_LOADED, "good image");
    $display("fallback load took about %0d ctrl cycles", cycles);
    read_expect(16'h0784, STORE_WORDS, 0);
    read_expect(16'h0788, span_crc(0, STORE_WORDS), 0);
    wait_copy_end();
    ctrl_cycles(20);
    read_expect(16'h030C, 32'hC, 0);
    read_expect(16'h0364, 32'h1FFFFF, 0);
    check_crcs();
    if (copies_complete != 1) fail("no complete copy after the fallback");
    file = $fopen("flash_image.hex", "w");
    for (int i = 0; i < STORE_WORDS; i++) $fdisplay(file, "%05h", image[i]);
    $fclose(file);

    $display("ctrl reset with weights ready");
    pulse_ctrl_reset(5);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_SKIPPED, "weights ready");
    ctrl_cycles(20);
    if (!weights_ready || commit_pending) fail("weights touched by a skipped fallback");

    host_commands();
    read_expect(16'h0780, {16'd0, 8'h00, 4'(RESULT_SKIPPED), 4'd0}, 0);

    $display("corrupt image");
    u_flash.memory[8 + 3 * 5000 + 2] ^= 8'h10;
    pulse_link_reset();
    if (weights_ready) fail("weights ready after a link reset");
    commits_before = commits;
    pulse_ctrl_reset(5);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_CRC, "corrupt word");
    ctrl_cycles(400);
    read_expect(16'h030C, 0, 0);
    if (weights_ready || commit_pending || commits != commits_before)
      fail("corrupt image committed");
    u_flash.memory[8 + 3 * 5000 + 2] ^= 8'h10;
    u_flash.memory[1] ^= 8'h01;
    pulse_ctrl_reset(5);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_HEADER, "bad magic");
    read_expect(16'h0784, 0, 0);
    u_flash.memory[1] ^= 8'h01;
    u_flash.memory[6] ^= 8'h01;
    pulse_ctrl_reset(5);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_HEADER, "bad length");
    u_flash.memory[6] ^= 8'h01;
    if (weights_ready || commits != commits_before) fail("bad header committed");

    $display("ctrl reset in mid-load");
    pulse_ctrl_reset(5);
    wait_words(4000);
    @(posedge ctrl_clk);
    #1ps ctrl_reset = 1'b1;
    ctrl_cycles(7);
    @(posedge ctrl_clk);
    #1ps ctrl_reset = 1'b0;
    // First cycle after the reset
    read_expect(16'h0780, 32'h2, 0);
    write_expect(16'h0704, 32'h4, 1);
    // The loader has not taken the weight block yet, so a shadow write goes
    // through, or is answered 3 while the weight state is still unknown.
    begin
      logic [31:0] rdata;
      logic [2:0]  status;
      access(1'b1, 16'h0304, 32'h1, rdata, status);
      if (status != 0 && status != 3)
        fail($sformatf("shadow write after a ctrl reset: status %0d", status));
    end
    wait_fallback(result, cycles);
    expect_result(result, RESULT_LOADED, "load after a ctrl reset");
    wait_copy_end();
    ctrl_cycles(20);
    check_crcs();

    $display("core link reset in mid-load");
    pulse_link_reset();
    pulse_ctrl_reset(5);
    wait_words(6000);
    force_link_reset = 1'b1;
    ctrl_cycles(30);
    force_link_reset = 1'b0;
    wait_fallback(result, cycles);
    expect_result(result, RESULT_LOADED, "load across a link reset");
    wait_copy_end();
    ctrl_cycles(20);
    check_crcs();

    $display("ctrl reset during a host erase");
    pulse_link_reset();
    write_expect(16'h0700, {8'd0, SPARE_SECTOR}, 0);
    write_expect(16'h0704, 32'h3, 0);
    ctrl_cycles(300);
    if (u_flash.erases != 2) fail("second erase not started");
    pulse_ctrl_reset(3);
    // First cycle after the reset
    read_expect(16'h0780, 32'h2, 0);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_LOADED, "load after an erase");
    if (u_flash.ignored != 0) fail($sformatf("%0d instructions sent while busy", u_flash.ignored));
    wait_copy_end();

    // The store that the loader verified stays checked through a link reset,
    // so the host arm after it copies the fallback weights again
    $display("link reset and host arm after the fallback commit");
    ctrl_cycles(20);
    read_expect(16'h0788, span_crc(0, STORE_WORDS), 0);
    read_expect(16'h030C, 32'hC, 0);
    commits_before = commits;
    copies_before  = copies_complete;
    host_link_reset();
    if (weights_ready || commit_pending) fail("weights ready after the link reset");
    read_expect(16'h030C, 32'h8, 0);
    read_expect(16'h0364, 32'h1FFFFF, 0);
    write_expect(16'h0308, 32'h1, 0);
    read_value(16'h030C, value);
    if (value[4] || value[1:0] == 2'b00)
      fail($sformatf("weight status %h after the host arm", value));
    wait_copy_end();
    ctrl_cycles(20);
    if (commits != commits_before + 1 || copies_complete != copies_before + 1)
      fail("no copy after the host arm");
    read_expect(16'h030C, 32'hC, 0);
    check_crcs();

    // Host writes clear the loader's check as they clear the host's own
    $display("host writes after the fallback commit");
    write_expect(16'h0310 + 16'(4 * 7), span_crc(7 * SET_WORDS, SET_WORDS), 0);
    read_expect(16'h0364, 32'h1FFF7F, 0);
    write_expect(16'h0308, 32'h1, 1);
    read_expect(16'h030C, 32'h14, 0);
    write_words(7 * SET_WORDS, SET_WORDS);
    read_expect(16'h0364, 32'h1FFFFF, 0);
    write_words(5 * SET_WORDS, 1);
    read_expect(16'h0364, 32'h1FFFDF, 0);
    write_words(100, 1);
    read_expect(16'h0364, 32'h0, 0);
    write_expect(16'h0308, 32'h1, 1);
    read_expect(16'h030C, 32'h14, 0);
    ctrl_cycles(400);
    if (!weights_ready || commit_pending || commits != commits_before + 1)
      fail("weights touched by a refused arm");

    $display("no flash");
    flash_absent = 1'b1;
    pulse_link_reset();
    pulse_ctrl_reset(3);
    write_expect(16'h0300, 7, 0);
    wait_fallback(result, cycles);
    expect_result(result, RESULT_ABSENT, "no flash");
    if (cycles > 1000) fail("absent flash took too long");
    flash_absent = 1'b0;

    if (u_flash.errors != 0) fail($sformatf("%0d flash protocol errors", u_flash.errors));
    $display("%0d copy words checked, %0d complete copies, %0d flash programs, %0d erases",
             copy_checks, copies_complete, u_flash.programs, u_flash.erases);
    if (copies_complete != 5) fail($sformatf("%0d complete copies, expected 5", copies_complete));
    if (errors == 0)
      $display("PASS tb_flash");
    else
      $display("FAIL tb_flash: %0d errors", errors);
    $finish;
  end

  initial begin
    #(400ms);
    $display("FAIL tb_flash: time-out");
    $finish;
  end

  logic unused;
  assign unused = ^{hist_read_valid, hist_read_addr, hist_clear};

endmodule
