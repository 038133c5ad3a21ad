// Top-level self-checking testbench of the trigger card
`timescale 1ns/1ps

// The card's host port is the register port between its Ethernet and
// control units, and the placeholder card keeps it in its own host model.
`ifdef TB_DUT
 `ifndef TB_HOST
  `define TB_HOST dut.u_host
 `endif
 `ifndef TB_HOST_CLK
  `define TB_HOST_CLK `TB_HOST.clk
 `endif
`else
 `define TB_DUT zt_card
 `ifndef TB_HOST
  `define TB_HOST dut
 `endif
 `ifndef TB_HOST_CLK
  `define TB_HOST_CLK dut.ctrl_clk
 `endif
`endif

module tb_card;

  localparam real REF_PERIOD   = 1000.0 / 60.0;
  localparam real CORE_PERIOD  = REF_PERIOD / 2.0;
  localparam real BIT_PERIOD   = REF_PERIOD / 8.0;
  localparam real STREAM_START = 1000.0;
  localparam int  WINDOW_CYCLES = 24;
  localparam int  MAX_FRAMES   = 1 << 14;
  localparam int  MAX_LATENCY  = 119;
  localparam int  SHOW_MISMATCHES = 5;
  localparam logic [11:0] SYNC = 12'hF62;

  // Register map used by the host
  localparam logic [15:0] REG_CONTROL       = 16'h0008;
  localparam logic [15:0] REG_STATUS        = 16'h000C;
  localparam logic [15:0] REG_QUADRANT      = 16'h0010;
  localparam logic [15:0] REG_TRK_DELAY     = 16'h0108;
  localparam logic [15:0] REG_GRID_CENTRE   = 16'h0200;
  localparam logic [15:0] REG_TIMING_DELAY  = 16'h0204;
  localparam logic [15:0] REG_TRK_STATUS    = 16'h01A4;
  localparam logic [15:0] REG_GRID_STATUS   = 16'h0280;
  localparam logic [15:0] REG_GRID_ARRIVAL  = 16'h028C;
  localparam logic [15:0] REG_SHADOW_ADDR   = 16'h0300;
  localparam logic [15:0] REG_SHADOW_DATA   = 16'h0304;
  localparam logic [15:0] REG_COMMIT        = 16'h0308;
  localparam logic [15:0] REG_WEIGHT_STATUS = 16'h030C;
  localparam int BIT_LINK_RESET     = 0;
  localparam int BIT_DATAPATH_RESET = 1;
  localparam int MAX_CONFIG = 64;

  string dir;
  int    cycles;

  // Clocks
  logic ref_clk   = 1'b0;
  logic rgmii_rxc = 1'b0;

  initial begin : ref_source
    longint half_periods;
    real t;
    for (half_periods = 1; ; half_periods++) begin
      t = half_periods * REF_PERIOD / 2.0;
      #(t - $realtime);
      ref_clk = ~ref_clk;
    end
  end

  always #4.0 rgmii_rxc = ~rgmii_rxc;

  // Input links
  logic [17:0] sl_rx;
  logic [3:0]  trk_rx;
  logic        tim_rx;
  logic [10:0] source_loaded;

  for (genvar s = 0; s < 9; s++) begin : superlayer
    tb_link_source #(.NAME("sl"), .INDEX(s), .LANES(2), .PHASE_BASE(2 * s)) u_source (
      .lane   (sl_rx[2 * s +: 2]),
      .loaded (source_loaded[s])
    );
  end

  tb_link_source #(.NAME("trk"), .LANES(4), .PHASE_BASE(18)) u_trk (
    .lane   (trk_rx),
    .loaded (source_loaded[9])
  );

  tb_link_source #(.NAME("tim"), .LANES(1), .PHASE_BASE(22)) u_tim (
    .lane   (tim_rx),
    .loaded (source_loaded[10])
  );

  // Card
  logic [3:0] res_tx;
  logic       res_clk;
  logic [3:0] rgmii_txd;
  logic       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, flash_cs_n, flash_mosi;
  logic [3:0] led;
  wire        mdio;

  `TB_DUT dut (
    .ref_clk      (ref_clk),
    .sl_rx        (sl_rx),
    .trk_rx       (trk_rx),
    .tim_rx       (tim_rx),
    .res_tx       (res_tx),
    .res_clk      (res_clk),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (4'h0),
    .rgmii_rx_ctl (1'b0),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .phy_int_n    (1'b1),
    .led          (led),
    .flash_cs_n   (flash_cs_n),
    .flash_mosi   (flash_mosi),
    .flash_miso   (1'b1)
  );

  // Expected frames
  logic [63:0] expect_words [0:6*MAX_FRAMES-1];
  string       expect_class [MAX_FRAMES];
  int          frame_cycle  [MAX_FRAMES];
  int          expected_frames;
  int          last_cycle;
  bit          expect_loaded = 1'b0;

  initial begin : load_expected
    logic [8*512-1:0] dir_raw;
    int fd, n, value;
    string path, text;
    if (!$value$plusargs("dir=%s", dir_raw))
      $fatal(1, "tb_card: +dir not given");
    dir = string'(dir_raw);
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "tb_card: +cycles not given");

    path = {dir, "/expect_class.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    expected_frames = 0;
    while ($fscanf(fd, "%s", text) == 1) begin
      if (expected_frames == MAX_FRAMES)
        $fatal(1, "tb_card: more than %0d expected frames", MAX_FRAMES);
      if (text.len() != 4)
        $fatal(1, "tb_card: class line %0d is '%s'", expected_frames, text);
      expect_class[expected_frames] = text;
      expected_frames++;
    end
    $fclose(fd);
    if (expected_frames == 0)
      $fatal(1, "tb_card: no expected frames");

    path = {dir, "/expect.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    $fclose(fd);
    for (n = 0; n < 6 * expected_frames; n++)
      expect_words[n] = 'x;
    $readmemh(path, expect_words, 0, 6 * expected_frames - 1);
    for (n = 0; n < 6 * expected_frames; n++)
      if ($isunknown(expect_words[n]))
        $fatal(1, "tb_card: expect.hex is shorter than expect_class.txt (%0d frames)", expected_frames);

    path = {dir, "/tb_frames.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    for (n = 0; n < expected_frames; n++)
      if ($fscanf(fd, "%d", value) != 1)
        $fatal(1, "tb_card: tb_frames.txt has no line %0d", n);
      else
        frame_cycle[n] = value;
    $fclose(fd);
    last_cycle = frame_cycle[expected_frames - 1];
    expect_loaded = 1'b1;
  end

  // ---------------------------------------------------------------------
  // Host register port
  // ---------------------------------------------------------------------

  logic host_clk;
  assign host_clk = `TB_HOST_CLK;

  int          host_issued   = 0;
  int          host_answered = 0;
  int          host_errors   = 0;
  int          pending_status [$];
  logic [15:0] pending_addr   [$];
  logic [1:0]  last_status;
  logic [31:0] last_rdata;
  real         weights_ready_time = -1.0;

  logic        drive_valid, drive_write;
  logic [15:0] drive_addr;
  logic [31:0] drive_wdata;

  task automatic host_drive(input logic valid, input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    drive_valid = valid;
    drive_write = write;
    drive_addr  = addr;
    drive_wdata = wdata;
    force `TB_HOST.reg_req_valid = drive_valid;
    force `TB_HOST.reg_req_write = drive_write;
    force `TB_HOST.reg_req_addr  = drive_addr;
    force `TB_HOST.reg_req_wdata = drive_wdata;
  endtask

  // Called just after a rising host clock edge and returns just after the
  // edge that took the request, so requests can go back to back.
  task automatic host_issue(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input int expect_status);
    host_drive(1'b1, write, addr, wdata);
    pending_status.push_back(expect_status);
    pending_addr.push_back(addr);
    host_issued++;
    do
      @(negedge host_clk);
    while (`TB_HOST.reg_req_ready !== 1'b1);
    @(posedge host_clk);
    #1;
  endtask

  task automatic host_wait_replies();
    real limit;
    host_drive(1'b0, 1'b0, 16'h0, 32'h0);
    limit = $realtime + 100000.0;
    while (host_answered != host_issued && $realtime < limit)
      @(posedge host_clk);
    if (host_answered != host_issued) begin
      $display("HOST ERROR: %0d request(s) unanswered after 100 us", host_issued - host_answered);
      host_errors++;
    end
    #1;
  endtask

  task automatic host_write(input logic [15:0] addr, input logic [31:0] wdata, input int expect_status);
    host_issue(1'b1, addr, wdata, expect_status);
    host_wait_replies();
  endtask

  task automatic host_read(input logic [15:0] addr, output logic [31:0] rdata);
    host_issue(1'b0, addr, 32'h0, 0);
    host_wait_replies();
    rdata = last_rdata;
  endtask

  // A negative expected status accepts any reply
  always @(negedge host_clk) begin
    int want;
    if (`TB_HOST.reg_rsp_valid === 1'b1) begin
      last_status = `TB_HOST.reg_rsp_status;
      last_rdata  = `TB_HOST.reg_rsp_rdata;
      if (pending_status.size() == 0) begin
        $display("HOST ERROR: reply without a request at %0.1f ns", $realtime);
        host_errors++;
      end else begin
        want = pending_status[0];
        if (want >= 0 && last_status !== want[1:0]) begin
          $display("HOST ERROR: address %h replied status %0d, expected %0d, at %0.1f ns",
                   pending_addr[0], last_status, want, $realtime);
          host_errors++;
        end
        void'(pending_status.pop_front());
        void'(pending_addr.pop_front());
      end
      host_answered++;
    end
  end

  task automatic load_shadow();
    string path;
    int fd, words;
    logic [31:0] word;
    path = {dir, "/weights.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    host_issue(1'b1, REG_SHADOW_ADDR, 32'h0, 0);
    words = 0;
    while ($fscanf(fd, "%h", word) == 1) begin
      host_issue(1'b1, REG_SHADOW_DATA, word, 0);
      words++;
    end
    $fclose(fd);

    // Leave the shadow address inside the store, so that a later refused
    // write is refused for the commit and not for its address.
    host_issue(1'b1, REG_SHADOW_ADDR, 32'h0, 0);
    host_wait_replies();
    $display("HOST: %0d shadow words written by %0.1f us", words, $realtime / 1000.0);
  endtask

  // With the run stopped the commit fires at once and the host waits for
  // the weights. In a run it must stay armed and unfired.
  task automatic arm_commit(input int active_windows, input real next_action);
    logic [31:0] status;
    real hold_end;
    host_write(REG_COMMIT, 32'd1, 0);
    if (active_windows > 0) begin
      hold_end = $realtime + (active_windows - 1) * WINDOW_CYCLES * CORE_PERIOD;
      if (next_action - 2000.0 < hold_end)
        hold_end = next_action - 2000.0;
      check_commit_held(hold_end);
      if (active_windows > 1000)
        return;
    end
    status = 0;
    while (status[2] !== 1'b1) begin
      #1000.0;
      @(posedge host_clk);
      #1;
      host_read(REG_WEIGHT_STATUS, status);
    end
    if (weights_ready_time < 0.0)
      weights_ready_time = $realtime;
    $display("HOST: weights ready at %0.1f us (stream cycle %0d)", $realtime / 1000.0,
             int'(($realtime - STREAM_START) / CORE_PERIOD));
  endtask

  task automatic wait_cycle(input int cycle);
    real t;
    t = STREAM_START + cycle * CORE_PERIOD;
    if (t > $realtime)
      #(t - $realtime);
    @(posedge host_clk);
    #1;
  endtask

  // Configuration words, written after power-up and after every link reset
  logic [15:0] config_addr  [MAX_CONFIG];
  logic [31:0] config_value [MAX_CONFIG];
  int          config_count = 0;
  logic [31:0] quadrant_value = 32'h0;

  task automatic read_config();
    string path;
    int fd;
    logic [31:0] addr, value;
    path = {dir, "/tb_config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    while ($fscanf(fd, "%h %h", addr, value) == 2) begin
      if (config_count == MAX_CONFIG)
        $fatal(1, "tb_card: more than %0d configuration words", MAX_CONFIG);
      config_addr[config_count]  = addr[15:0];
      config_value[config_count] = value;
      if (addr[15:0] == REG_QUADRANT)
        quadrant_value = value;
      config_count++;
    end
    $fclose(fd);
  endtask

  task automatic write_config();
    logic [31:0] value;
    for (int n = 0; n < config_count; n++)
      host_issue(1'b1, config_addr[n], config_value[n], 0);
    host_wait_replies();
    for (int n = 0; n < config_count; n++) begin
      host_read(config_addr[n], value);
      if (value !== config_value[n]) begin
        $display("HOST ERROR: configuration word %h reads %h, wrote %h", config_addr[n], value, config_value[n]);
        host_errors++;
      end
    end
  endtask

  // A reset is held by its control bit. The quadrant, a word held in core,
  // is written in the first cycle that the port takes a request after the
  // clearing write. Until the card has seen a link reset end, a core word
  // is answered aborted, so that write is repeated until it is done.
  task automatic host_reset(input int bit_index, input int cycle, input int windows, input int run_active,
                            input real next_action);
    logic [31:0] value;
    int tries;
    wait_cycle(cycle);
    host_write(REG_CONTROL, 32'h1 << bit_index, 0);
    wait_cycle(cycle + windows * WINDOW_CYCLES);
    host_issue(1'b1, REG_CONTROL, 32'h0, 0);
    host_issue(1'b1, REG_QUADRANT, quadrant_value, (bit_index == BIT_LINK_RESET) ? -1 : 0);
    host_wait_replies();
    tries = 0;
    while (last_status == 2'd3 && tries < 20) begin
      host_write(REG_QUADRANT, quadrant_value, -1);
      tries++;
    end
    if (last_status !== 2'd0) begin
      $display("HOST ERROR: quadrant write after the reset answered %0d after %0d retries", last_status, tries);
      host_errors++;
    end
    host_read(REG_QUADRANT, value);
    if (value !== quadrant_value) begin
      $display("HOST ERROR: quadrant reads %h after the reset, wrote %h", value, quadrant_value);
      host_errors++;
    end
    $display("HOST: access after the reset done after %0d aborted tries", tries);
    if (bit_index == BIT_LINK_RESET) begin
      write_config();
      arm_commit(run_active, next_action);
    end
  endtask

  // An armed commit must not fire while the run is active, even while the
  // timing link relocks after a link reset (about 30 us), so the status is
  // read every microsecond for up to 60 us, ending before the next host
  // action and a window before the run stops, but read at least once.
  task automatic check_commit_held(input real hold_end);
    logic [31:0] status;
    int reads;
    real limit;
    limit = $realtime + 60000.0;
    if (hold_end < limit)
      limit = hold_end;
    reads = 0;
    forever begin
      host_read(REG_WEIGHT_STATUS, status);
      if (status[1:0] !== 2'b01) begin
        $display("HOST ERROR: weight status %h %0d us after an arm in a run, expected armed and not fired",
                 status, reads);
        host_errors++;
        return;
      end
      reads++;
      if ($realtime + 1100.0 > limit)
        break;
      #1000.0;
      @(posedge host_clk);
      #1;
    end
    $display("HOST: commit held for %0d us in a run", reads);
  endtask

  // Commissioning figures: grid margin and the arrival ages of both
  // buffered links, read once the timing link is locked and the grid set
  task automatic report_alignment();
    logic [31:0] grid, trk, timing;
    real limit;
    limit = STREAM_START + frame_cycle[0] * CORE_PERIOD - 20000.0;
    grid = 0;
    while (grid[1:0] !== 2'b11 && $realtime < limit) begin
      #1000.0;
      @(posedge host_clk);
      #1;
      host_read(REG_GRID_STATUS, grid);
    end
    host_read(REG_TRK_STATUS, trk);
    host_read(REG_GRID_ARRIVAL, timing);
    if (grid[1:0] !== 2'b11)
      $display("ALIGNMENT: grid not set 20 us before the first track window, status %h", grid);
    $display("ALIGNMENT: at %0.1f us grid margin %0d bits, 2D arrival age %0d, timing arrival age %0d",
             $realtime / 1000.0, grid[28:22], trk[19:14], timing[29:24]);
  endtask

  task automatic wait_grid_set(output logic [31:0] grid);
    real limit;
    limit = $realtime + 300000.0;
    grid = 0;
    while (grid[1:0] !== 2'b11 && $realtime < limit) begin
      #1000.0;
      @(posedge host_clk);
      #1;
      host_read(REG_GRID_STATUS, grid);
    end
    if (grid[1:0] !== 2'b11) begin
      $display("HOST ERROR: grid not set 300 us into commissioning, status %h", grid);
      host_errors++;
    end
  endtask

  // Commissioning centres the grid on the timing frame with a link reset,
  // then sets both buffer delays to the arrival ages. The values are
  // printed for the configuration table and used for the rest of the run.
  task automatic commission();
    logic [31:0] grid, trk, timing;
    int centre, trk_delay, timing_delay;
    wait_grid_set(grid);
    centre = 22;
    for (int n = 0; n < config_count; n++)
      if (config_addr[n] == REG_GRID_CENTRE)
        centre = config_value[n][6:0];
    centre = (centre + 4 - int'(grid[28:22]) + 96) % 96;
    host_write(REG_GRID_CENTRE, centre, 0);
    host_write(REG_CONTROL, 32'h1 << BIT_LINK_RESET, 0);
    #1000.0;
    @(posedge host_clk);
    #1;
    host_write(REG_CONTROL, 32'h0, 0);
    for (int n = 0; n < config_count; n++) begin
      if (config_addr[n] == REG_GRID_CENTRE)
        config_value[n] = centre;
    end

    // Core words are refused until the card has seen the reset end
    #2000.0;
    @(posedge host_clk);
    #1;
    write_config();
    wait_grid_set(grid);
    #50000.0;
    @(posedge host_clk);
    #1;
    host_read(REG_GRID_STATUS, grid);
    host_read(REG_TRK_STATUS, trk);
    host_read(REG_GRID_ARRIVAL, timing);
    trk_delay = trk[19:14];
    timing_delay = timing[29:24];
    if (timing_delay < 15)
      timing_delay = 15;
    for (int n = 0; n < config_count; n++) begin
      if (config_addr[n] == REG_TRK_DELAY)
        config_value[n] = {config_value[n][31:6], 6'(trk_delay)};
      if (config_addr[n] == REG_TIMING_DELAY)
        config_value[n] = {config_value[n][31:6], 6'(timing_delay)};
    end
    write_config();
    $display("COMMISSION: margin %0d bits with centre %0d, 2D arrival age %0d, timing arrival age %0d",
             grid[28:22], centre, trk[19:14], timing[29:24]);
    for (int n = 0; n < config_count; n++)
      $display("COMMISSION: word %h = %h", config_addr[n], config_value[n]);
  endtask

  // Requests made while the card comes out of reset may be aborted, so poll
  // until a read is answered done before loading.
  task automatic wait_port_up();
    real limit;
    limit = $realtime + 50000.0;
    host_issue(1'b0, REG_WEIGHT_STATUS, 32'h0, -1);
    host_wait_replies();
    while (last_status !== 2'd0 && $realtime < limit) begin
      #1000.0;
      @(posedge host_clk);
      #1;
      host_issue(1'b0, REG_WEIGHT_STATUS, 32'h0, -1);
      host_wait_replies();
    end
    if (last_status !== 2'd0) begin
      $display("HOST ERROR: register port not answering done 50 us after the first request");
      host_errors++;
    end
    $display("HOST: register port up at %0.1f us", $realtime / 1000.0);
  endtask

  // Host actions of the case
  localparam int MAX_ACTIONS = 64;
  int    action_cycle    [MAX_ACTIONS];
  string action_name     [MAX_ACTIONS];
  int    action_argument [MAX_ACTIONS];
  int    action_active   [MAX_ACTIONS];
  int    action_count = 0;
  int    actions_done = 0;

  task automatic read_actions();
    string path, action;
    int fd, cycle, argument, run_active;
    path = {dir, "/tb_host.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    while ($fscanf(fd, "%d %s %d %d", cycle, action, argument, run_active) == 4) begin
      if (action_count == MAX_ACTIONS)
        $fatal(1, "tb_card: more than %0d host actions", MAX_ACTIONS);
      action_cycle[action_count]    = cycle;
      action_name[action_count]     = action;
      action_argument[action_count] = argument;
      action_active[action_count]   = run_active;
      action_count++;
    end
    $fclose(fd);
  endtask

  initial begin : host
    string action;
    int cycle, argument, run_active;
    real next_action;
    host_drive(1'b0, 1'b0, 16'h0, 32'h0);
    wait (expect_loaded);
    wait (host_clk === 1'b0 || host_clk === 1'b1);
    @(posedge host_clk);
    #1;
    read_actions();
    wait_port_up();
    read_config();
    write_config();
    if ($test$plusargs("commission"))
      commission();
    load_shadow();
    arm_commit(0, 1.0e30);
    report_alignment();
    if (weights_ready_time > STREAM_START + frame_cycle[0] * CORE_PERIOD) begin
      $display("HOST ERROR: weights ready only after the first track window");
      host_errors++;
    end

    for (int n = 0; n < action_count; n++) begin
      cycle      = action_cycle[n];
      action     = action_name[n];
      argument   = action_argument[n];
      run_active = action_active[n];
      next_action = (n + 1 < action_count) ? STREAM_START + action_cycle[n + 1] * CORE_PERIOD : 1.0e30;
      if ($realtime > STREAM_START + cycle * CORE_PERIOD) begin
        $display("HOST ERROR: action %s at cycle %0d came too late", action, cycle);
        host_errors++;
      end
      $display("HOST: %s at stream cycle %0d", action, cycle);
      case (action)
        "datapath_reset":
          host_reset(BIT_DATAPATH_RESET, cycle, argument, run_active, next_action);
        "link_reset":
          host_reset(BIT_LINK_RESET, cycle, argument, run_active, next_action);
        "arm_commit": begin
          wait_cycle(cycle);
          arm_commit(run_active, next_action);
        end
        "disarm_commit": begin
          wait_cycle(cycle);
          host_write(REG_COMMIT, 32'd2, 0);
        end
        "shadow_write_expect_busy": begin
          wait_cycle(cycle);
          host_write(REG_SHADOW_DATA, 32'h0001_2345, 1);
        end
        default: begin
          $display("HOST ERROR: unknown action %s", action);
          host_errors++;
        end
      endcase
      actions_done++;
    end
  end

  // ---------------------------------------------------------------------
  // Result receiver
  // ---------------------------------------------------------------------

  // A frame is held as 384 bits, header in the top word
  function automatic logic [63:0] frame_word(input logic [383:0] frame, input int w);
    return frame[383 - 64 * w -: 64];
  endfunction

  function automatic logic [15:0] crc16_frame(input logic [383:0] frame);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int b = 383; b >= 16; b--) begin
      feedback = crc[15] ^ frame[b];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Sample ring, one entry a received bit
  longint      sample_count = 0;
  real         sample_edge [128];

  // Lane framing, with a ring of eight lane frames a lane for deskew
  logic [95:0] lane_shift [4];
  int          lane_bits  [4];
  bit          lane_locked [4];
  logic [95:0] ring_data  [32];
  longint      ring_start [32];
  int          ring_head  [4];
  int          ring_fill  [4];

  // Statistics
  int  frames_received = 0;
  int  frames_skipped  = 0;
  int  frames_beyond   = 0;
  int  frames_compared = 0;
  int  sync_losses     = 0;
  int  unknown_samples = 0;
  int  skew_drops      = 0;
  int  max_skew        = 0;
  int  crc_errors      = 0;
  int  layout_errors   = 0;
  int  early_errors    = 0;
  int  mismatches      = 0;
  int  missing_frames  = 0;
  int  extra_frames    = 0;
  int  latency_changes = 0;
  int  count_exact = 0, count_flagged = 0, count_maybe = 0, count_empty = 0;
  int  got_valid = 0, got_present = 0;
  int  next_frame = 0;
  bit  started = 1'b0;
  bit  done    = 1'b0;
  real latency_grid_first, latency_pin_min, latency_pin_max;

  task automatic report_mismatch(input string what);
    mismatches++;
    if (mismatches <= SHOW_MISMATCHES)
      $display("MISMATCH %0d: %s", mismatches, what);
  endtask

  function automatic string frame_text(input logic [383:0] frame);
    return $sformatf("%h %h %h %h %h %h", frame[383:320], frame[319:256], frame[255:192],
                     frame[191:128], frame[127:64], frame[63:0]);
  endfunction

  function automatic logic [15:0] header_window(input logic [63:0] header);
    return {header[51:48], header[35:32], header[19:16], header[3:0]};
  endfunction

  // The first header bit of a 2D frame leaves the pins on the earliest trk lane
  function automatic real trk_pin_time(input int cycle);
    real t, earliest;
    earliest = 1.0e30;
    for (int l = 0; l < 4; l++) begin
      t = u_trk.bit_time(l, 4 * longint'(cycle));
      if (t < earliest)
        earliest = t;
    end
    return earliest;
  endfunction

  task automatic check_words(input logic [383:0] got, input int index);
    logic [383:0] want;
    logic [63:0] word, want_word;
    string classes;
    byte   kind;
    int    earlier_mismatches;
    for (int w = 0; w < 6; w++)
      want[383 - 64 * w -: 64] = expect_words[6 * index + w];
    classes = expect_class[index];
    earlier_mismatches = mismatches;

    for (int k = 0; k < 4; k++) begin
      word = frame_word(got, 1 + k);
      want_word = frame_word(want, 1 + k);
      kind = classes[k];
      if (word[63])
        got_valid++;
      if (word[62])
        got_present++;
      case (kind)
        "E": begin
          count_exact++;
          if (word !== want_word)
            report_mismatch($sformatf("frame %0d window %h slot %0d class E: got %h expected %h",
                                      index, header_window(frame_word(want, 0)), k, word, want_word));
        end
        "F": begin
          count_flagged++;
          if (word[63] !== 1'b0)
            report_mismatch($sformatf("frame %0d window %h slot %0d class F: valid set in %h",
                                      index, header_window(frame_word(want, 0)), k, word));
        end
        "M": begin
          count_maybe++;
          if (word[63] !== 1'b0 && word !== want_word)
            report_mismatch($sformatf("frame %0d window %h slot %0d class M: got %h expected %h or flagged",
                                      index, header_window(frame_word(want, 0)), k, word, want_word));
        end
        "-": begin
          count_empty++;
          if (word !== 64'h0)
            report_mismatch($sformatf("frame %0d window %h slot %0d class -: got %h, expected an empty slot",
                                      index, header_window(frame_word(want, 0)), k, word));
        end
        default:
          $fatal(1, "tb_card: unknown class '%s' in frame %0d", classes, index);
      endcase
    end

    if (got[63:32] !== want[63:32])
      report_mismatch($sformatf("frame %0d window %h: event word %h expected %h",
                                index, header_window(frame_word(want, 0)), got[63:32], want[63:32]));

    // Whole frames for the first few misses
    if (mismatches > earlier_mismatches && earlier_mismatches < SHOW_MISMATCHES) begin
      $display("  classes  %s", classes);
      $display("  received %s", frame_text(got));
      $display("  expected %s", frame_text(want));
    end
  endtask

  // Layout rules that hold for every frame, expected or not
  task automatic check_layout(input logic [383:0] got, input real start);
    logic [63:0] word;
    if (crc16_frame(got) !== got[15:0]) begin
      if (started)
        crc_errors++;
      else
        early_errors++;
      if (crc_errors + early_errors <= SHOW_MISMATCHES)
        $display("RESULT CRC: window %h at %0.1f ns, trailer %h, computed %h",
                 header_window(frame_word(got, 0)), start, got[15:0], crc16_frame(got));
    end
    for (int k = 0; k < 4; k++) begin
      word = frame_word(got, 1 + k);
      if (word[2:0] !== 3'b000
          || (!word[62] && word !== 64'h0)
          || (word[63] && (word[24:16] !== 9'h0 || word[61:57] > 5'd19))
          || (word[62] && !word[63] && word[24:16] === 9'h0)) begin
        if (started)
          layout_errors++;
        else
          early_errors++;
        if (layout_errors + early_errors <= SHOW_MISMATCHES)
          $display("RESULT LAYOUT: window %h slot %0d word %h", header_window(frame_word(got, 0)), k, word);
      end
    end
  endtask

  task automatic accept_frame(input logic [383:0] got, input real start);
    logic [15:0] window, want_window;
    int ahead;
    real latency_grid, latency_pin;

    frames_received++;
    window = header_window(frame_word(got, 0));

    if (!started) begin
      if (!expect_loaded || header_window(expect_words[0]) !== window
          || start < STREAM_START + frame_cycle[0] * CORE_PERIOD) begin
        frames_skipped++;
        check_layout(got, start);
        return;
      end
      started = 1'b1;
    end
    check_layout(got, start);
    if (next_frame >= expected_frames) begin
      frames_beyond++;
      return;
    end

    // A frame that matches a later expected frame, at most 64 ahead, marks
    // the ones in between as missing. Any other is an extra frame.
    want_window = header_window(expect_words[6 * next_frame]);
    if (window !== want_window) begin
      ahead = 0;
      for (int n = next_frame + 1; n < expected_frames && n <= next_frame + 64 && ahead == 0; n++)
        if (window === header_window(expect_words[6 * n]))
          ahead = n - next_frame;
      if (ahead > 0) begin
        missing_frames += ahead;
        report_mismatch($sformatf("frames %0d to %0d (window %h on) missing", next_frame,
                                  next_frame + ahead - 1, want_window));
        next_frame += ahead;
      end else begin
        extra_frames++;
        report_mismatch($sformatf("extra frame window %h at %0.1f ns, expected window %h",
                                  window, start, want_window));
        return;
      end
    end

    // Latency
    latency_grid = (start - (STREAM_START + frame_cycle[next_frame] * CORE_PERIOD)) / CORE_PERIOD;
    latency_pin  = (start - trk_pin_time(frame_cycle[next_frame])) / CORE_PERIOD;
    if (frames_compared == 0) begin
      latency_grid_first = latency_grid;
      latency_pin_min = latency_pin;
      latency_pin_max = latency_pin;
      $display("LATENCY: first frame %0.2f cycles from the 2D frame start, %0.2f from its first bit on the pins",
               latency_grid, latency_pin);
    end else begin
      if (latency_pin < latency_pin_min)
        latency_pin_min = latency_pin;
      if (latency_pin > latency_pin_max)
        latency_pin_max = latency_pin;
      if (latency_grid > latency_grid_first + 0.1 || latency_grid < latency_grid_first - 0.1) begin
        latency_changes++;
        report_mismatch($sformatf("frame %0d window %h latency %0.2f cycles, first frame %0.2f",
                                  next_frame, window, latency_grid, latency_grid_first));
      end
    end

    check_words(got, next_frame);
    frames_compared++;
    next_frame++;
    if (next_frame == expected_frames)
      done = 1'b1;
  endtask

  // Deskew the four lanes on their header positions
  task automatic assemble_frames();
    longint first, last, head_start;
    logic [383:0] frame;
    real start;
    while (ring_fill[0] > 0 && ring_fill[1] > 0 && ring_fill[2] > 0 && ring_fill[3] > 0) begin
      first = ring_start[ring_head[0]];
      last  = first;
      for (int l = 1; l < 4; l++) begin
        head_start = ring_start[8 * l + ring_head[l] % 8];
        if (head_start < first)
          first = head_start;
        if (head_start > last)
          last = head_start;
      end
      if (last - first > 16) begin
        for (int l = 0; l < 4; l++)
          if (ring_start[8 * l + ring_head[l] % 8] == first) begin
            ring_head[l] = (ring_head[l] + 1) % 8;
            ring_fill[l]--;
          end
        skew_drops++;
      end else begin
        if (last - first > max_skew)
          max_skew = int'(last - first);
        for (int w = 0; w < 6; w++)
          for (int l = 0; l < 4; l++)
            frame[383 - 64 * w - 16 * l -: 16] = ring_data[8 * l + ring_head[l] % 8][95 - 16 * w -: 16];
        start = sample_edge[first % 128];
        for (int l = 0; l < 4; l++) begin
          ring_head[l] = (ring_head[l] + 1) % 8;
          ring_fill[l]--;
        end
        accept_frame(frame, start);
      end
    end
  endtask

  task automatic receive_bits(input logic [3:0] data);
    bit framed;
    framed = 1'b0;
    if ($isunknown(data) && started && !done)
      unknown_samples++;
    for (int l = 0; l < 4; l++) begin
      lane_shift[l] = {lane_shift[l][94:0], data[l]};
      if (!lane_locked[l]) begin
        if (lane_shift[l][15:4] === SYNC) begin
          lane_locked[l] = 1'b1;
          lane_bits[l] = 16;
        end
      end else begin
        lane_bits[l]++;
        if (lane_bits[l] == 96) begin
          if (ring_fill[l] == 8) begin
            ring_head[l] = (ring_head[l] + 1) % 8;
            ring_fill[l]--;
            skew_drops++;
          end
          ring_data[8 * l + (ring_head[l] + ring_fill[l]) % 8]  = lane_shift[l];
          ring_start[8 * l + (ring_head[l] + ring_fill[l]) % 8] = sample_count - 95;
          ring_fill[l]++;
          framed = 1'b1;
        end else if (lane_bits[l] == 112) begin
          if (lane_shift[l][15:4] === SYNC)
            lane_bits[l] = 16;
          else begin
            lane_locked[l] = 1'b0;
            if (started && !done)
              sync_losses++;
          end
        end
      end
    end
    if (framed)
      assemble_frames();
  endtask

  // Data changes on every edge of the forwarded clock, so sample half a bit later
  always @(res_clk) begin
    real edge_time;
    edge_time = $realtime;
    #(BIT_PERIOD / 2.0);
    sample_edge[sample_count % 128] = edge_time;
    receive_bits(res_tx);
    sample_count++;
  end

  // ---------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------

  initial begin : verdict
    int  stated_latency;
    real deadline, limit_us;
    bit timed_out, failed;
    string reason;
    wait (expect_loaded && source_loaded == '1);
    if (last_cycle + WINDOW_CYCLES > cycles)
      $fatal(1, "tb_card: expected frames reach cycle %0d beyond the %0d-cycle stream", last_cycle, cycles);
    deadline = STREAM_START + (last_cycle + 2 * MAX_LATENCY + 2 * WINDOW_CYCLES) * CORE_PERIOD;
    if ($value$plusargs("limit_us=%f", limit_us) && STREAM_START + limit_us * 1000.0 < deadline)
      deadline = STREAM_START + limit_us * 1000.0;
    while (!done && $realtime < deadline)
      #100.0;
    timed_out = !done;
    #(4 * WINDOW_CYCLES * CORE_PERIOD);
    host_drive(1'b0, 1'b0, 16'h0, 32'h0);

    failed = 1'b0;
    reason = "";
    if (timed_out) begin
      failed = 1'b1;
      reason = {reason, $sformatf(" timeout(%0d of %0d frames)", frames_compared, expected_frames)};
    end
    if (mismatches > 0) begin
      failed = 1'b1;
      reason = {reason, " mismatch"};
    end
    if (crc_errors > 0 || layout_errors > 0 || sync_losses > 0 || unknown_samples > 0) begin
      failed = 1'b1;
      reason = {reason, " frame-format"};
    end
    if (host_errors > 0 || weights_ready_time < 0.0 || actions_done < action_count) begin
      failed = 1'b1;
      reason = {reason, " host"};
    end
    if (frames_compared > 0 && latency_pin_max >= MAX_LATENCY + 1.0) begin
      failed = 1'b1;
      reason = {reason, " latency-limit"};
    end
    if (frames_compared > 0 && $value$plusargs("latency=%d", stated_latency)
        && (latency_pin_max >= stated_latency + 1.0 || latency_pin_min <= stated_latency - 1.0)) begin
      $display("LATENCY: measured %0.2f to %0.2f cycles pin to pin, stated %0d", latency_pin_min, latency_pin_max,
               stated_latency);
      failed = 1'b1;
      reason = {reason, " latency-stated"};
    end

    $display("FRAMES: received %0d, compared %0d of %0d, skipped before the run %0d (%0d CRC or layout errors), after it %0d",
             frames_received, frames_compared, expected_frames, frames_skipped, early_errors, frames_beyond);
    $display("FRAMES: missing %0d, extra %0d, CRC errors %0d, layout errors %0d, sync losses %0d, skew drops %0d, lane skew %0d bits, unknown samples %0d",
             missing_frames, extra_frames, crc_errors, layout_errors, sync_losses, skew_drops, max_skew, unknown_samples);
    $display("TRACKS: class E %0d, F %0d, M %0d, - %0d, received present %0d, valid %0d",
             count_exact, count_flagged, count_maybe, count_empty, got_present, got_valid);
    if (frames_compared > 0)
      $display("LATENCY: %0d cycles, 2D start to result start %0.2f, pin to pin %0.2f to %0.2f (%0.1f ns), %0d change(s)",
               $rtoi($floor(latency_pin_max)), latency_grid_first, latency_pin_min, latency_pin_max,
               latency_pin_max * CORE_PERIOD, latency_changes);
    $display("HOST: %0d requests, %0d replies, %0d errors, %0d of %0d actions done, weights ready %0.1f us",
             host_issued, host_answered, host_errors, actions_done, action_count, weights_ready_time / 1000.0);
    $display("SIM: %0.1f us simulated, %0d result lane samples", $realtime / 1000.0, sample_count);
    if (failed) begin
      $display("TB VERDICT FAIL%s", reason);
      $fatal(1, "tb_card: run failed");
    end
    $display("TB VERDICT PASS frames=%0d latency=%0.2f", frames_compared, latency_grid_first);
    $finish;
  end

endmodule
