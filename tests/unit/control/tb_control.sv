// Register block and weight loader on drifting ctrl and core clocks
`timescale 1ns / 1ps

module tb_control;

  import zt_pkg::*;

  localparam int CTRL_HALF_PS = 10000;
  localparam int CORE_HALF_PS = 4167;
  localparam int DRAIN        = 120;
  // Ctrl cycles from the end of a core link reset until core requests are
  // taken again, as given in the reset chapter
  localparam int CORE_RELEASE_BOUND = 6;
  localparam int STATE_KNOWN_BOUND  = 8;

  // Clocks with slow, independent drift
  logic ctrl_clk = 1'b0;
  logic core_clk = 1'b0;
  int   ctrl_drift = 0;
  int   core_drift = 0;

  initial forever begin
    #((CTRL_HALF_PS + ctrl_drift) * 1ps) ctrl_clk = ~ctrl_clk;
  end
  initial forever begin
    #((CORE_HALF_PS + core_drift) * 1ps) core_clk = ~core_clk;
  end
  initial forever begin
    #(997ns);
    ctrl_drift = ctrl_drift + (($urandom % 3) - 1);
    if (ctrl_drift > 4) ctrl_drift = 4;
    if (ctrl_drift < -4) ctrl_drift = -4;
    core_drift = core_drift + (($urandom % 3) - 1);
    if (core_drift > 3) core_drift = 3;
    if (core_drift < -3) core_drift = -3;
  end

  // Resets, released on a clock edge as the card's reset synchronizers do
  logic ctrl_reset = 1'b1;
  logic force_link_reset = 1'b1;
  logic force_datapath_reset = 1'b0;
  logic core_link_reset;
  logic core_datapath_reset;
  logic link_reset_request;
  logic datapath_reset_request;

  zt_reset_sync u_link_reset (
    .clk(core_clk), .async_reset(force_link_reset | link_reset_request),
    .reset(core_link_reset));
  zt_reset_sync u_datapath_reset (
    .clk(core_clk), .async_reset(force_datapath_reset | datapath_reset_request),
    .reset(core_datapath_reset));

  // Device under test
  logic              reg_req_valid = 1'b0;
  logic              reg_req_ready;
  logic              reg_req_write = 1'b0;
  logic [15:0]       reg_req_addr = '0;
  logic [31:0]       reg_req_wdata = '0;
  logic              reg_rsp_valid;
  logic [31:0]       reg_rsp_rdata;
  logic [1:0]        reg_rsp_status;
  logic              eth_rx_reset_request;
  logic              eth_tx_reset_request;
  logic              run_active = 1'b0;
  logic [1:0]        quadrant;
  logic [15:0][31:0] link_config;
  logic [31:0][31:0] link_status;
  logic [15:0][31:0] grid_config;
  logic [15:0][31:0] grid_status;
  logic [7:0][31:0]  hitmem_config;
  logic [7:0][31:0]  track_config;
  logic [15:0][31:0] hitmem_status;
  logic [15:0][31:0] track_status;
  copy_word_t        copy_word;
  logic              weights_ready;
  logic              commit_pending;
  logic [7:0][31:0]  daq_config;
  logic [7:0][31:0]  daq_status;
  logic [7:0][31:0]  eth_config;
  logic [7:0][31:0]  eth_status;
  logic              flash_req_valid;
  logic              flash_req_write;
  logic [7:0]        flash_req_addr;
  logic [31:0]       flash_req_wdata;
  logic              flash_rsp_valid = 1'b0;
  logic [31:0]       flash_rsp_rdata = '0;
  logic              hist_read_valid;
  logic [10:0]       hist_read_addr;
  logic [31:0]       hist_read_data = '0;
  logic              hist_read_done = 1'b0;
  logic              hist_clear;

  localparam logic [255:0] ETH_RESET = {32'h0000_0000, 32'h0000_5A55, 32'h0000_0000,
                                        32'h0000_0000, 32'h0000_0000, 32'hC0A8_0132,
                                        32'h0000_0001, 32'h025A_5400};

  zt_registers dut (
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pll_locked(2'b11), .link_reset_request, .datapath_reset_request,
    .eth_rx_reset_request, .eth_tx_reset_request,
    .core_clk, .core_link_reset, .core_datapath_reset,
    .link_locked(11'h5A5), .run_active, .quadrant,
    .link_config, .link_status, .grid_config, .grid_status,
    .hitmem_config, .track_config, .hitmem_status, .track_status,
    .copy_word, .weights_ready, .commit_pending,
    .daq_config, .daq_status, .eth_config, .eth_status,
    .flash_req_valid, .flash_req_write, .flash_req_addr, .flash_req_wdata,
    .flash_rsp_valid, .flash_rsp_status(2'd0), .flash_rsp_rdata,
    .load_claim(1'b0), .load_grant(), .load_req_valid(1'b0), .load_req_write(1'b0),
    .load_req_addr('0), .load_req_wdata('0), .load_rsp_valid(), .load_rsp_status(),
    .load_rsp_rdata(),
    .hist_read_valid, .hist_read_addr, .hist_read_data, .hist_read_done, .hist_clear);

  // Flash block stand-in, answers with the request fields a cycle later
  always @(posedge ctrl_clk) begin
    flash_rsp_valid <= flash_req_valid;
    flash_rsp_rdata <= {7'd0, flash_req_write, 8'hF1, flash_req_addr, 8'h00};
  end

  // Histogram unit stand-in. Answers after 2 to 9 cycles unless silent, and
  // counts requests.
  bit hist_silent = 1'b0;
  int hist_requests = 0;

  function automatic logic [31:0] bin_pattern(input logic [10:0] addr);
    return {5'd0, addr, 16'hB1A5};
  endfunction

  initial forever begin
    @(posedge ctrl_clk);
    if (hist_read_valid) begin
      logic [10:0] addr;
      addr = hist_read_addr;
      hist_requests++;
      if (!hist_silent) begin
        repeat (2 + $urandom % 8) @(posedge ctrl_clk);
        #1ps;
        hist_read_done = 1'b1;
        hist_read_data = bin_pattern(addr);
        @(posedge ctrl_clk);
        #1ps;
        hist_read_done = 1'b0;
      end
    end
  end

  function automatic logic [31:0] status_pattern(input int block, input int index);
    return 32'h1000_0000 * block + 32'h0001_0101 * index + 32'hA0;
  endfunction

  // Grid numbered (0x0280 bit 2) falls with the link reset and rises with
  // the first timing frame, which the card shows about 30 us later
  localparam int KNOWN_DELAY = 2000;
  int known_wait = 0;

  always @(posedge core_clk)
    if (core_link_reset) begin
      known_wait        <= KNOWN_DELAY;
      grid_status[0][2] <= 1'b0;
    end else if (known_wait > 0) begin
      known_wait        <= known_wait - 1;
      grid_status[0][2] <= known_wait == 1;
    end

  initial begin
    for (int i = 0; i < 32; i++) link_status[i] = status_pattern(1, i);
    for (int i = 0; i < 16; i++) begin
      grid_status[i]   = status_pattern(2, i);
      hitmem_status[i] = status_pattern(4, i);
      track_status[i]  = status_pattern(5, i);
    end
    for (int i = 0; i < 8; i++) begin
      daq_status[i] = status_pattern(6, i);
      eth_status[i] = status_pattern(7, i);
    end
  end

  // Failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Register port
  int outstanding = 0;

  always @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset)
      outstanding <= 0;
    else begin
      if (reg_rsp_valid && outstanding == 0)
        fail("reply without a request");
      if (outstanding > 1)
        fail("two requests in flight");
      outstanding <= outstanding + int'(reg_req_valid && reg_req_ready) - int'(reg_rsp_valid);
    end

  // Longest reply time in ctrl cycles: card registers and ctrl blocks, core
  // words, weight store, weight commands and CRCs, and the flash block and
  // histograms, which have no bound of their own here
  int longest_reply [5] = '{0, 0, 0, 0, 0};

  function automatic int reply_class(input logic [15:0] addr);
    if (addr == 16'h0300 || addr == 16'h0304) return 2;
    if (addr[15:8] == 8'h03) return 3;
    if (addr[15:8] == 8'h00 && addr != 16'h0010) return 0;
    if (addr[15:8] == 8'h05 || addr[15:8] == 8'h06) return 0;
    if (addr[15:8] == 8'h07 || addr >= 16'h4000) return 4;
    return 1;
  endfunction

  // One access, presented at the next falling ctrl edge. A ctrl reset
  // abandons it and reports status 4 (no reply).
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [2:0] status);
    int cycles;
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
    cycles = 0;
    while (!ctrl_reset) begin
      @(negedge ctrl_clk);
      cycles++;
      if (reg_rsp_valid) begin
        status = {1'b0, reg_rsp_status};
        rdata  = reg_rsp_rdata;
        break;
      end
    end
    if (status == 0 && cycles > longest_reply[reply_class(addr)])
      longest_reply[reply_class(addr)] = cycles;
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

  // Reference CRC-32 over bits, most significant first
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

  // Shadow image as written by the host
  logic [17:0] image [STORE_WORDS];

  // First and last words of the sets around a set boundary and of the tables
  int boundary_words [5] = '{SET_WORDS - 1, SET_WORDS, TABLE_BASE - 1, TABLE_BASE, STORE_WORDS - 1};

  function automatic logic [31:0] image_crc(input int n);
    logic [31:0] crc;
    int first;
    int count;
    first = n < NUM_SETS ? n * SET_WORDS : TABLE_BASE;
    count = n < NUM_SETS ? SET_WORDS : STORE_WORDS - TABLE_BASE;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      crc = crc_bits(crc, {14'd0, image[first + i]}, 18);
    return crc;
  endfunction

  // Copy monitor in core
  longint core_cycle = 0;
  longint pending_start = 0;
  bit     pending_seen = 1'b0;
  int     expect_addr = 0;
  int     copies_complete = 0;
  int     copies_cut = 0;
  int     copy_checks = 0;

  // Run stop seen by core, and whether a commit was armed at that moment
  bit     run_active_before = 1'b0;
  bit     run_known_before = 1'b0;
  bit     armed_at_stop = 1'b0;
  longint run_stop_cycle = 0;

  always @(posedge core_clk) begin
    run_active_before <= run_active;
    run_known_before  <= grid_status[0][2];
    if (run_active_before && !run_active) begin
      run_stop_cycle <= core_cycle;
      armed_at_stop  <= dut.u_weight_loader.commit == 2'd1;
    end
    if (commit_pending)
      armed_at_stop <= 1'b0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_link_reset) begin
      if (pending_seen)
        copies_cut <= copies_cut + 1;
      pending_seen <= 1'b0;
      if (copy_word.valid)
        fail("copy word during link reset");
    end else begin
      if (commit_pending && !pending_seen) begin
        if (run_active_before)
          fail("commit fired while the run was active");
        if (!run_known_before)
          fail("commit fired while the run state was unknown");
        if (armed_at_stop && core_cycle > run_stop_cycle + 2)
          fail($sformatf("commit fired %0d cycles after the run stop", core_cycle - run_stop_cycle));
        pending_seen  <= 1'b1;
        pending_start <= core_cycle;
        expect_addr   <= 0;
        if (weights_ready)
          fail("weights ready while a commit is pending");
      end
      if (copy_word.valid) begin
        if (!pending_seen)
          fail("copy word without a pending commit");
        else if (core_cycle != pending_start + DRAIN + expect_addr)
          fail($sformatf("copy word %0d at cycle %0d after the commit, expected %0d", expect_addr,
                         core_cycle - pending_start, DRAIN + expect_addr));
        if (int'(copy_word.addr) != expect_addr)
          fail($sformatf("copy address %0d, expected %0d", copy_word.addr, expect_addr));
        else if (copy_word.data != image[expect_addr])
          fail($sformatf("copy word %0d is %h, expected %h", expect_addr, copy_word.data,
                         image[expect_addr]));
        else
          copy_checks <= copy_checks + 1;
        expect_addr <= expect_addr + 1;
      end
      if (pending_seen && !commit_pending) begin
        pending_seen <= 1'b0;
        if (expect_addr == STORE_WORDS && !weights_ready)
          fail("copy ended without weights ready");
        if (expect_addr != STORE_WORDS && weights_ready)
          fail($sformatf("weights ready after %0d words", expect_addr));
        if (expect_addr == STORE_WORDS)
          copies_complete <= copies_complete + 1;
        else
          copies_cut <= copies_cut + 1;
      end
    end
  end

  // Helpers
  task automatic ctrl_cycles(input int n);
    repeat (n) @(posedge ctrl_clk);
  endtask

  task automatic load_image(input int first, input int count);
    write_expect(16'h0300, first, 0);
    for (int i = first; i < first + count; i++)
      write_expect(16'h0304, {14'd0, image[i]}, 0);
  endtask

  task automatic write_expected_crcs();
    for (int n = 0; n <= NUM_SETS; n++)
      write_expect(16'h0310 + 16'(4 * n), image_crc(n), 0);
  endtask

  // One set from its first word, with bit 0 of store word flip inverted
  task automatic load_set(input int n, input int flip);
    int first;
    int count;
    first = n < NUM_SETS ? n * SET_WORDS : TABLE_BASE;
    count = n < NUM_SETS ? SET_WORDS : STORE_WORDS - TABLE_BASE;
    write_expect(16'h0300, first, 0);
    for (int i = first; i < first + count; i++)
      write_expect(16'h0304, {14'd0, image[i] ^ 18'(i == flip)}, 0);
  endtask

  task automatic check_mask(input logic [20:0] expected, input string when);
    logic [31:0] mask;
    read_value(16'h0364, mask);
    if (mask != {11'd0, expected})
      fail($sformatf("%s: checked sets %h, expected %h", when, mask, expected));
  endtask

  task automatic check_readback(input int first, input int count);
    write_expect(16'h0300, first, 0);
    for (int i = first; i < first + count; i++)
      read_expect(16'h0304, {14'd0, image[i]}, 0);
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
    int file;
    logic [31:0] value;
    file = $fopen("crcs.txt", "w");
    for (int n = 0; n <= NUM_SETS; n++) begin
      read_value(16'h0380 + 16'(4 * n), value);
      if (value != image_crc(n))
        fail($sformatf("CRC of set %0d is %h, reference %h", n, value, image_crc(n)));
      $fdisplay(file, "%08h", value);
    end
    $fclose(file);
  endtask

  // Config mirror for the traffic rounds
  logic [31:0] config_mirror [64];
  int          link_reset_events = 0;

  function automatic logic [15:0] config_addr(input int k);
    if (k < 16) return 16'h0100 + 16'(4 * k);
    if (k < 32) return 16'h0200 + 16'(4 * (k - 16));
    if (k < 40) return 16'h0400 + 16'(4 * (k - 32));
    if (k < 48) return 16'h0420 + 16'(4 * (k - 40));
    return 16'h0010;
  endfunction

  task automatic clear_mirror();
    for (int k = 0; k < 64; k++) config_mirror[k] = '0;
  endtask

  // One random access checked against the mirrors. Status 3 is allowed only
  // when allow_aborted is set.
  logic [31:0] scratch_mirror = '0;
  int          lost_index = -1;
  logic [31:0] lost_old;
  logic [31:0] lost_new;

  task automatic random_access(input bit allow_aborted);
    logic [31:0] rdata;
    logic [2:0]  status;
    logic [31:0] value;
    int          k;
    int          kind;
    kind  = $urandom % 4;
    k     = $urandom % 49;
    value = (k == 48) ? 32'($urandom % 4) : $urandom;
    case (kind)
      0: begin
        access(1'b1, 16'h0014, value, rdata, status);
        if (status == 0) scratch_mirror = value;
      end
      1: begin
        access(1'b0, 16'h0014, '0, rdata, status);
        if (status == 0 && rdata != scratch_mirror)
          fail($sformatf("scratch %h, expected %h", rdata, scratch_mirror));
      end
      2: begin
        access(1'b1, config_addr(k), value, rdata, status);
        if (status == 0) config_mirror[k] = value;
        // A write answered aborted around a link reset may have reached its
        // word before the reset, and the words now keep their values
        if (status == 4 || status == 3) begin
          lost_index = k;
          lost_old   = config_mirror[k];
          lost_new   = value;
        end
      end
      default: begin
        access(1'b0, config_addr(k), '0, rdata, status);
        if (status == 0 && rdata != config_mirror[k])
          fail($sformatf("config %h is %h, expected %h", config_addr(k), rdata, config_mirror[k]));
      end
    endcase
    if (status == 3 && !allow_aborted)
      fail($sformatf("unexpected aborted reply, access kind %0d", kind));
    if (status == 1 || status == 2)
      fail($sformatf("status %0d on a mapped register", status));
  endtask

  // Reset rounds. kind 0 ctrl, 1 core link, 2 core datapath.
  task automatic reset_round(input int kind);
    int delay;
    int length;
    logic [31:0] rdata;
    logic [2:0]  status;
    int          polls;
    delay  = 1 + $urandom % 12;
    length = 10 + $urandom % 30;

    repeat (1 + $urandom % 4) random_access(1'b0);

    fork
      random_access(1'b1);
      begin
        ctrl_cycles(delay);
        #(($urandom % 9000) * 1ps);
        case (kind)
          0: ctrl_reset = 1'b1;
          1: begin force_link_reset = 1'b1; link_reset_events++; end
          default: force_datapath_reset = 1'b1;
        endcase
        ctrl_cycles(length);
        case (kind)
          0: begin @(posedge ctrl_clk); #1ps ctrl_reset = 1'b0; end
          1: begin force_link_reset = 1'b0; @(negedge core_link_reset); end
          default: begin force_datapath_reset = 1'b0; @(negedge core_datapath_reset); end
        endcase
      end
    join

    if (kind == 0) begin
      scratch_mirror = '0;
      if (outstanding != 0)
        fail("request outstanding across a ctrl reset");
    end

    // First cycle after the reset
    case ($urandom % 2)
      0: begin
        access(1'b0, 16'h0014, '0, rdata, status);
        if (status != 0 || rdata != scratch_mirror)
          fail($sformatf("first access after reset %0d: scratch status %0d", kind, status));
      end
      default: begin
        access(1'b0, config_addr(5), '0, rdata, status);
        if (kind == 1) begin
          if (status != 3)
            fail($sformatf("first core access after a link reset: status %0d, expected 3", status));
          polls = 0;
          while (status == 3 && polls < 2 * CORE_RELEASE_BOUND) begin
            access(1'b0, config_addr(5), '0, rdata, status);
            polls++;
          end
          if (status != 0 || rdata != config_mirror[5])
            fail($sformatf("core access after a link reset: status %0d after %0d polls", status,
                           polls));
        end else if (status != 0 || (rdata != config_mirror[5] &&
                                     !(lost_index == 5 && rdata == lost_new))) begin
          fail($sformatf("first core access after reset %0d: status %0d, %h", kind, status, rdata));
        end
      end
    endcase

    // Core requests may still be refused until the release bound has passed
    if (kind == 1)
      ctrl_cycles(CORE_RELEASE_BOUND);

    // A configuration write cut by a ctrl reset has either taken effect or not
    if (lost_index >= 0) begin
      access(1'b0, config_addr(lost_index), '0, rdata, status);
      if (status != 0 || (rdata != lost_old && rdata != lost_new))
        fail($sformatf("config %h after a lost write: %h", config_addr(lost_index), rdata));
      config_mirror[lost_index] = rdata;
      lost_index = -1;
    end
  endtask

  // Release time of the core side. The access is presented a set number of
  // ctrl cycles after the link reset ends, and the smallest number that is
  // answered done is the release time.
  task automatic measure_release();
    logic [31:0] rdata;
    logic [2:0]  status;
    int          worst;
    worst = 0;
    for (int repeat_index = 0; repeat_index < 8; repeat_index++)
      for (int wait_cycles = 0; wait_cycles <= CORE_RELEASE_BOUND + 2; wait_cycles++) begin
        force_link_reset = 1'b1;
        link_reset_events++;
        ctrl_cycles(4 + $urandom % 4);
        force_link_reset = 1'b0;
        @(negedge core_link_reset);
        ctrl_cycles(wait_cycles);
        access(1'b0, 16'h0010, '0, rdata, status);
        if (status == 0) begin
          if (wait_cycles > worst) worst = wait_cycles;
          break;
        end
      end
    $display("core requests are taken %0d ctrl cycles after a link reset ends, at most", worst);
    if (worst > CORE_RELEASE_BOUND)
      fail("core release bound exceeded");
  endtask

  // Ctrl cycles after a ctrl reset until the weight state is known
  task automatic measure_state_known(input logic [2:0] expected);
    logic [31:0] rdata;
    logic [2:0]  status;
    int          cycles;
    cycles = 0;
    status = 3;
    while (status == 3 && cycles < 4 * STATE_KNOWN_BOUND) begin
      access(1'b1, 16'h0304, 32'h1, rdata, status);
      cycles = cycles + 2;
    end
    $display("weight state known after %0d ctrl cycles or less", cycles);
    if (status != expected)
      fail($sformatf("shadow write after a ctrl reset: status %0d, expected %0d", status, expected));
    if (cycles > STATE_KNOWN_BOUND)
      fail("weight state bound exceeded");
  endtask

  // Test sequence
  logic [31:0] value;
  logic [2:0]  status;
  longint      start_cycle;
  int          file;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("trace")) begin
      $dumpfile("tb_control.vcd");
      $dumpvars(0, tb_control);
    end

    for (int i = 0; i < STORE_WORDS; i++)
      image[i] = 18'($urandom);
    clear_mirror();

    // CRC reference against the check value
    begin
      logic [31:0] crc;
      string digits;
      digits = "123456789";
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 9; i++)
        crc = crc_bits(crc, {24'd0, digits[i]}, 8);
      if (crc != 32'h0376E6E7)
        fail($sformatf("reference CRC-32 check value %h", crc));
    end

    // Power-up
    ctrl_cycles(5);
    @(posedge ctrl_clk);
    #1ps ctrl_reset = 1'b0;
    force_link_reset = 1'b0;
    ctrl_cycles(20);
    if (weights_ready || commit_pending)
      fail("weights ready at power-up");

    $display("card registers");
    read_expect(16'h0000, 32'h5A565458, 0);
    read_expect(16'h0004, 32'h00010000, 0);
    write_expect(16'h0014, 32'hDEADBEEF, 0);
    read_expect(16'h0014, 32'hDEADBEEF, 0);
    scratch_mirror = 32'hDEADBEEF;
    write_expect(16'h0000, 32'h1, 2);
    write_expect(16'h000C, 32'h1, 2);
    read_expect(16'h0020, 0, 2);
    read_expect(16'h0016, 0, 2);
    read_expect(16'h0800, 0, 2);
    read_expect(16'h6000, 0, 2);
    read_expect(16'h000C, 32'h05A5_0003 | (32'h1 << 4) * 0, 0);

    $display("control register");
    write_expect(16'h0008, 32'h2, 0);
    ctrl_cycles(10);
    if (!core_datapath_reset) fail("datapath reset bit");
    read_expect(16'h0008, 32'h2, 0);
    read_expect(16'h000C, 32'h05A5_000B, 0);
    write_expect(16'h0008, 32'hC, 0);
    read_expect(16'h0008, 32'hC, 0);
    if (core_datapath_reset || eth_rx_reset_request || eth_tx_reset_request)
      fail("control bits after the second write");
    begin
      int start;
      int length;
      start = 0;
      length = 0;
      for (int i = 0; i < 1100; i++) begin
        @(negedge ctrl_clk);
        if (eth_rx_reset_request != eth_tx_reset_request) fail("Ethernet resets differ");
        if (eth_rx_reset_request) begin
          if (length == 0) start = i;
          length++;
        end
      end
      if (length != 16 || start < 1020)
        fail($sformatf("Ethernet reset of %0d cycles from cycle %0d", length, start));
    end
    read_expect(16'h0008, 32'h0, 0);
    write_expect(16'h0008, 32'h1, 0);
    ctrl_cycles(10);
    read_expect(16'h000C, 32'h05A5_0007, 0);
    read_expect(16'h0010, 0, 3);
    write_expect(16'h0008, 32'h0, 0);
    ctrl_cycles(CORE_RELEASE_BOUND + 2);
    link_reset_events++;

    $display("configuration and status words");
    for (int k = 0; k < 49; k++) begin
      value = (k == 48) ? 32'd2 : $urandom;
      write_expect(config_addr(k), value, 0);
      config_mirror[k] = value;
    end
    for (int k = 0; k < 49; k++)
      read_expect(config_addr(k), config_mirror[k], 0);
    for (int k = 0; k < 16; k++) begin
      if (link_config[k] != config_mirror[k]) fail("link configuration port");
      if (grid_config[k] != config_mirror[16 + k]) fail("grid configuration port");
    end
    for (int k = 0; k < 8; k++) begin
      if (hitmem_config[k] != config_mirror[32 + k]) fail("hit memory configuration port");
      if (track_config[k] != config_mirror[40 + k]) fail("track configuration port");
    end
    if (quadrant != 2'd2) fail("quadrant port");
    for (int i = 0; i < 32; i++) read_expect(16'h0180 + 16'(4 * i), status_pattern(1, i), 0);
    for (int i = 0; i < 16; i++) begin
      read_expect(16'h0280 + 16'(4 * i), grid_status[i], 0);
      read_expect(16'h0480 + 16'(4 * i), status_pattern(4, i), 0);
      read_expect(16'h04C0 + 16'(4 * i), status_pattern(5, i), 0);
    end
    write_expect(16'h0180, 32'h1, 2);
    write_expect(16'h04C4, 32'h1, 2);
    read_expect(16'h0140, 0, 2);
    read_expect(16'h02C0, 0, 2);
    read_expect(16'h0440, 0, 2);

    $display("back-to-back requests");
    begin
      int replies;
      logic [31:0] first_data;
      logic [31:0] second_data;
      replies = 0;
      @(negedge ctrl_clk);
      reg_req_valid = 1'b1;
      reg_req_write = 1'b0;
      reg_req_addr  = config_addr(3);
      while (!reg_req_ready) @(negedge ctrl_clk);
      @(negedge ctrl_clk);
      // Second request presented at once and held until it is taken
      reg_req_addr = 16'h0014;
      while (replies < 2) begin
        @(posedge ctrl_clk);
        if (reg_req_valid && reg_req_ready) begin
          if (replies != 1) fail("second request taken before the first reply");
          #1ps reg_req_valid = 1'b0;
        end
        @(negedge ctrl_clk);
        if (reg_rsp_valid) begin
          if (replies == 0) first_data = reg_rsp_rdata;
          else second_data = reg_rsp_rdata;
          replies++;
        end
      end
      if (first_data != config_mirror[3] || second_data != scratch_mirror)
        fail("back-to-back replies out of order");
    end

    $display("DAQ and Ethernet blocks");
    for (int i = 0; i < 8; i++) begin
      read_expect(16'h0500 + 16'(4 * i), 32'h0, 0);
      read_expect(16'h0600 + 16'(4 * i), ETH_RESET[32 * i +: 32], 0);
      read_expect(16'h0580 + 16'(4 * i), status_pattern(6, i), 0);
      read_expect(16'h0680 + 16'(4 * i), status_pattern(7, i), 0);
    end
    if (daq_config != '0 || eth_config != ETH_RESET) fail("block configuration reset values");
    begin
      logic [7:0][31:0] daq_mirror;
      logic [7:0][31:0] eth_mirror;
      for (int i = 0; i < 8; i++) begin
        daq_mirror[i] = $urandom;
        eth_mirror[i] = $urandom;
        write_expect(16'h0500 + 16'(4 * i), daq_mirror[i], 0);
        write_expect(16'h0600 + 16'(4 * i), eth_mirror[i], 0);
      end
      for (int i = 0; i < 8; i++) begin
        read_expect(16'h0500 + 16'(4 * i), daq_mirror[i], 0);
        read_expect(16'h0600 + 16'(4 * i), eth_mirror[i], 0);
      end
      if (daq_config != daq_mirror || eth_config != eth_mirror) fail("block configuration ports");
    end
    write_expect(16'h0580, 32'h1, 2);
    write_expect(16'h069C, 32'h1, 2);
    read_expect(16'h0520, 0, 2);
    read_expect(16'h05A0, 0, 2);
    read_expect(16'h0640, 0, 2);
    read_expect(16'h06FC, 0, 2);
    read_expect(16'h0602, 0, 2);

    $display("flash block and histogram window");
    read_expect(16'h0780, 32'h00F1_8000, 0);
    write_expect(16'h0704, 32'h5, 0);
    for (int i = 0; i < 40; i++) begin
      logic [10:0] bin;
      bin = (i < 2) ? 11'(i * 1279) : 11'($urandom % 1280);
      read_expect(16'h4000 + {3'd0, bin, 2'd0}, bin_pattern(bin), 0);
    end
    if (hist_requests != 40) fail($sformatf("%0d histogram requests for 40 reads", hist_requests));
    read_expect(16'h5400, 0, 2);
    read_expect(16'h5FFC, 0, 2);
    write_expect(16'h4000, 32'h1, 2);
    read_expect(16'h4002, 0, 2);
    if (hist_requests != 40) fail("histogram request for a refused address");
    hist_silent = 1'b1;
    read_expect(16'h4010, 0, 3);
    hist_silent = 1'b0;
    ctrl_cycles(4);
    read_expect(16'h4014, bin_pattern(11'd5), 0);
    begin
      int length;
      length = 0;
      write_expect(16'h0008, 32'h10, 0);
      read_expect(16'h0008, 32'h10, 0);
      for (int i = 0; i < 40; i++) begin
        @(negedge ctrl_clk);
        if (hist_clear) length++;
      end
      if (length < 12 || length > 16) fail($sformatf("histogram clear of %0d cycles", length));
      read_expect(16'h0008, 32'h0, 0);
    end

    $display("shadow store load and read-back");
    load_image(0, STORE_WORDS);
    read_expect(16'h0300, STORE_WORDS, 0);
    write_expect(16'h0304, 32'h1, 2);
    read_expect(16'h0304, 0, 2);
    check_readback(0, 40);
    check_readback(STORE_WORDS - 40, 40);
    for (int i = 0; i < 40; i++) begin
      int a;
      a = $urandom % STORE_WORDS;
      write_expect(16'h0300, a, 0);
      read_expect(16'h0304, {14'd0, image[a]}, 0);
    end
    read_expect(16'h030C, 32'h0, 0);
    read_expect(16'h0368, 0, 2);
    write_expect(16'h030C, 0, 2);
    write_expect(16'h0364, 0, 2);

    $display("set check");
    read_expect(16'h0310, 0, 0);
    check_mask('0, "no expected CRC");
    write_expect(16'h0308, 1, 1);
    read_expect(16'h030C, 32'h10, 0);
    if (commit_pending) fail("refused arm fired");
    write_expected_crcs();
    read_expect(16'h0310, image_crc(0), 0);
    read_expect(16'h0360, image_crc(NUM_SETS), 0);
    check_mask('0, "expected CRCs written after the load");
    load_image(0, STORE_WORDS);
    check_mask('1, "whole load in one sequence");
    read_expect(16'h030C, 32'h18, 0);

    // A flipped word at each set boundary leaves only its own set unchecked
    foreach (boundary_words[k]) begin
      int n;
      n = boundary_words[k] >= TABLE_BASE ? NUM_SETS : boundary_words[k] / SET_WORDS;
      load_set(n, boundary_words[k]);
      check_mask(~(21'd1 << n), $sformatf("word %0d flipped", boundary_words[k]));
      write_expect(16'h0308, 1, 1);
      read_expect(16'h030C, 32'h10, 0);
      load_set(n, -1);
      check_mask('1, $sformatf("set %0d written again", n));
    end

    // A write out of order clears every set, a set left half written stays
    // unchecked, and a new expected CRC clears its own set
    write_expect(16'h0300, 100, 0);
    write_expect(16'h0304, {14'd0, image[100]}, 0);
    check_mask('0, "write out of order");
    load_image(0, STORE_WORDS);
    write_expect(16'h0300, 2 * SET_WORDS, 0);
    for (int i = 0; i < 10; i++)
      write_expect(16'h0304, {14'd0, image[2 * SET_WORDS + i]}, 0);
    load_set(5, -1);
    check_mask(~21'd4, "set 2 left after 10 words");
    load_set(2, -1);
    write_expect(16'h0310 + 16'(4 * 9), image_crc(9) ^ 32'h1, 0);
    check_mask(~21'h200, "new expected CRC of set 9");
    load_set(9, -1);
    check_mask(~21'h200, "set 9 against a wrong CRC");
    write_expect(16'h0310 + 16'(4 * 9), image_crc(9), 0);
    load_set(9, -1);
    check_mask('1, "set 9 against its CRC");

    $display("arm, busy refusal, disarm");
    run_active = 1'b1;
    ctrl_cycles(10);
    write_expect(16'h0308, 1, 0);
    read_expect(16'h030C, 32'h9, 0);
    write_expect(16'h0310, 32'h0, 0);
    read_expect(16'h030C, 32'h1, 0);
    write_expect(16'h0310, image_crc(0), 0);
    write_expect(16'h0300, 100, 0);
    write_expect(16'h0304, 32'h3FFFF, 1);
    read_expect(16'h0300, 100, 0);
    write_expect(16'h0300, 100, 0);
    read_expect(16'h0304, {14'd0, image[100]}, 0);
    ctrl_cycles(200);
    if (commit_pending) fail("commit fired during a run");
    write_expect(16'h0308, 2, 0);
    read_expect(16'h030C, 32'h0, 0);
    image[100] = 18'h2AAAA;
    write_expect(16'h0310, image_crc(0), 0);
    load_set(0, -1);
    write_expect(16'h0308, 1, 0);
    write_expect(16'h0308, 1, 0);
    write_expect(16'h0308, 7, 0);
    read_expect(16'h030C, 32'h9, 0);

    $display("commit at run stop");
    run_active = 1'b0;
    @(posedge commit_pending);
    write_expect(16'h0308, 2, 1);
    write_expect(16'h0308, 1, 1);
    write_expect(16'h0300, 7, 0);
    write_expect(16'h0304, 32'h1, 1);
    read_expect(16'h030C, 32'hA, 0);
    wait_copy_end();
    ctrl_cycles(20);
    read_expect(16'h030C, 32'hC, 0);
    if (copies_complete != 1) fail("first copy not complete");
    check_crcs();
    file = $fopen("image.hex", "w");
    for (int i = 0; i < STORE_WORDS; i++) $fdisplay(file, "%05h", image[i]);
    $fclose(file);

    $display("aborted reply");
    begin
      fork
        begin
          access(1'b0, 16'h0108, '0, value, status);
          if (status != 3) fail($sformatf("pending request at a link reset: status %0d", status));
        end
        begin
          do @(posedge ctrl_clk); while (!(reg_req_valid && reg_req_ready));
          ctrl_cycles(1);
          force_link_reset = 1'b1;
          link_reset_events++;
          ctrl_cycles(12);
          force_link_reset = 1'b0;
        end
      join
      @(negedge core_link_reset);
      ctrl_cycles(10);
      read_expect(16'h0108, config_mirror[2], 0);
      read_expect(16'h030C, 32'h8, 0);
      read_expect(16'h0380, 0, 0);
    end

    measure_release();

    $display("resets in mid-traffic");
    for (int round = 0; round < 12; round++) begin
      reset_round(0);
      reset_round(1);
      reset_round(2);
    end

    if (daq_config != '0 || eth_config != ETH_RESET)
      fail("block configuration after a ctrl reset");

    // The ctrl resets cleared the expected CRCs and the checks
    check_mask('0, "after the ctrl resets");
    write_expect(16'h0308, 1, 1);
    write_expected_crcs();
    load_image(0, STORE_WORDS);
    check_mask('1, "load after the ctrl resets");

    $display("reset during a copy");
    for (int kind = 0; kind < 3; kind++) begin
      int cut_before;
      cut_before = copies_cut;
      write_expect(16'h0308, 1, 0);
      do @(posedge core_clk); while (!(copy_word.valid && copy_word.addr == 14'(3000 + 2000 * kind)));
      case (kind)
        0: begin
          force_link_reset = 1'b1;
          link_reset_events++;
          ctrl_cycles(5);
          force_link_reset = 1'b0;
          @(negedge core_link_reset);
          ctrl_cycles(CORE_RELEASE_BOUND);
        end
        1: begin
          force_datapath_reset = 1'b1;
          ctrl_cycles(5);
          // Arm while the datapath is in reset. The commit waits for the release.
          write_expect(16'h0308, 1, 0);
          ctrl_cycles(100);
          if (commit_pending) fail("commit fired during a datapath reset");
          force_datapath_reset = 1'b0;
        end
        default: begin
          // A ctrl reset does not stop the copy. Shadow writes are refused
          // until the weight state is known again.
          @(posedge ctrl_clk);
          ctrl_reset = 1'b1;
          ctrl_cycles(5);
          @(posedge ctrl_clk);
          #1ps ctrl_reset = 1'b0;
          write_expect(16'h0304, 32'h1, 3);
          measure_state_known(1);
        end
      endcase
      ctrl_cycles(2);
      if (kind == 0) begin
        if (weights_ready || commit_pending) fail("weights ready after a cut copy");
        if (copies_cut != cut_before + 1) fail("cut copy not seen");
        read_expect(16'h030C, 32'h8, 0);
        read_expect(16'h0384, 32'h0, 0);
        write_expect(16'h0308, 1, 0);
        // The run state is unknown until the first timing frame, so the
        // commit stays armed although run_active is low
        if (grid_status[0][2]) fail("run state known too early for the check");
        read_expect(16'h030C, 32'h9, 0);
      end
      if (kind == 1 && copies_cut != cut_before + 1) fail("cut copy not seen");
      wait_copy_end();
      ctrl_cycles(20);
      check_crcs();
    end
    if (copies_complete != 4) fail($sformatf("%0d complete copies, expected 4", copies_complete));

    $display("longest reply in ctrl cycles: card %0d, core words %0d, shadow store %0d, weight commands %0d",
             longest_reply[0], longest_reply[1], longest_reply[2], longest_reply[3]);
    if (longest_reply[0] > 2 || longest_reply[1] > 16 || longest_reply[2] > 5 ||
        longest_reply[3] > 18)
      fail("reply time bound exceeded");
    $display("%0d copy words checked, %0d complete copies, %0d cut", copy_checks,
             copies_complete, copies_cut);
    if (errors == 0)
      $display("PASS tb_control");
    else
      $display("FAIL tb_control: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200ms);
    $display("FAIL tb_control: time-out");
    $finish;
  end

endmodule
