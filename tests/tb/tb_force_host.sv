// Host that forces the card's register port nets, a debug option only
`timescale 1ns/1ps

module tb_force_host;

  localparam real REF_PERIOD    = 1000.0 / 60.0;
  localparam real CORE_PERIOD   = REF_PERIOD / 2.0;
  localparam real STREAM_START  = 1000.0;
  localparam int  WINDOW_CYCLES = 24;

  // Register map used by the host
  localparam logic [15:0] REG_CONTROL       = 16'h0008;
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
  localparam logic [15:0] REG_EXPECTED_CRC  = 16'h0310;
  localparam int BIT_LINK_RESET     = 0;
  localparam int BIT_DATAPATH_RESET = 1;
  localparam int MAX_CONFIG = 64;

  bit finished = 1'b0;

  logic host_clk;
  assign host_clk = tb_card.dut.ctrl_clk;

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
    force tb_card.dut.reg_req_valid = drive_valid;
    force tb_card.dut.reg_req_write = drive_write;
    force tb_card.dut.reg_req_addr  = drive_addr;
    force tb_card.dut.reg_req_wdata = drive_wdata;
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
    while (tb_card.dut.reg_req_ready !== 1'b1);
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
    if (tb_card.dut.reg_rsp_valid === 1'b1) begin
      last_status = tb_card.dut.reg_rsp_status;
      last_rdata  = tb_card.dut.reg_rsp_rdata;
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

  // CRC-32 of 18-bit store words, most significant bit first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [17:0] word);
    for (int i = 17; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[i]) ? 32'h04C11DB7 : 32'h0);
    return crc;
  endfunction

  // The expected CRC of every set goes ahead of its words, because the card
  // checks a set as it is written
  task automatic load_shadow();
    string path;
    int fd, words;
    logic [31:0] word;
    logic [17:0] store [$];
    logic [31:0] crc;
    path = {tb_card.dir, "/weights.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      $fatal(1, "tb_card: cannot open %s", path);
    while ($fscanf(fd, "%h", word) == 1)
      store.push_back(word[17:0]);
    $fclose(fd);

    for (int n = 0; n <= 20; n++) begin
      crc = 32'hFFFFFFFF;
      for (int k = n * 672; k < (n == 20 ? store.size() : n * 672 + 672); k++)
        crc = crc_word(crc, store[k]);
      host_issue(1'b1, REG_EXPECTED_CRC + 16'(4 * n), crc, 0);
    end
    host_issue(1'b1, REG_SHADOW_ADDR, 32'h0, 0);
    words = 0;
    foreach (store[k]) begin
      host_issue(1'b1, REG_SHADOW_DATA, {14'd0, store[k]}, 0);
      words++;
    end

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
    path = {tb_card.dir, "/tb_config.txt"};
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
    limit = STREAM_START + tb_card.frame_cycle[0] * CORE_PERIOD - 20000.0;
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
    path = {tb_card.dir, "/tb_host.txt"};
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
    wait (tb_card.expect_loaded);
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
    if (weights_ready_time > STREAM_START + tb_card.frame_cycle[0] * CORE_PERIOD) begin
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
    finished = 1'b1;
  end

endmodule
