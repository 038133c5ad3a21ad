// z histograms against a reference count, with clears, reads under traffic and resets
`timescale 1ns / 1ps

module tb_z_histograms;
  import zt_track_pkg::*;

  localparam int BINS = 1280;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  int   core_drift = 0;
  int   ctrl_drift = 0;

  initial forever #((4167 + core_drift) * 1ps) core_clk = ~core_clk;
  initial forever #((10000 + ctrl_drift) * 1ps) ctrl_clk = ~ctrl_clk;
  initial forever begin
    #(389ns);
    core_drift = core_drift + (($urandom % 3) - 1);
    ctrl_drift = ctrl_drift + (($urandom % 3) - 1);
    if (core_drift > 6 || core_drift < -6) core_drift = 0;
    if (ctrl_drift > 8 || ctrl_drift < -8) ctrl_drift = 0;
  end

  int errors = 0;
  int reads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40)
      $display("FAIL %0t: %s", $time, message);
  endtask

  logic        core_reset = 1'b1;
  logic        ctrl_reset = 1'b1;
  logic        result_valid = 1'b0;
  logic [15:0] result_z = '0;
  track_side_t result_side = '0;
  logic [15:0] z_low = 16'hC000;
  logic [3:0]  width_log2 = 4'd9;
  logic        clear = 1'b0;
  logic        clear_request = 1'b0;
  logic        clearing;
  logic [15:0] count_dropped;
  logic        hist_read_valid = 1'b0;
  logic [10:0] hist_read_addr = '0;
  logic [31:0] hist_read_data;
  logic        hist_read_done;

  zt_z_histograms u_dut (
    .core_clk, .core_reset, .result_valid, .result_z, .result_side, .z_low, .width_log2,
    .clear, .clear_request, .clearing, .count_dropped, .ctrl_clk, .ctrl_reset, .hist_read_valid,
    .hist_read_addr, .hist_read_data, .hist_read_done);

  // Reference counts. A bin is uncertain by one when its increment was in
  // flight at a core reset.
  longint reference [BINS];
  bit     uncertain [BINS];
  int     recent_addr [4];
  int     cycle = 0;
  int     recent_index = 0;
  bit     reset_before = 1'b1;
  bit     first_cycle_result = 1'b0;
  int     results = 0;
  int     counted = 0;
  int     dropped = 0;
  bit     traffic = 1'b0;
  int     valid_percent = 60;
  logic        force_result = 1'b0;
  logic [15:0] force_z = '0;
  logic [4:0]  force_sector = '0;
  int     sector_limit = 20;
  int     last_taken = -100;

  function automatic int bin_of(input logic [15:0] z);
    int offset;
    offset = ($signed(z) - $signed(z_low)) >>> width_log2;
    if (offset < 0)
      return 0;
    if (offset > 63)
      return 63;
    return offset;
  endfunction

  // Results every 4 cycles at the output stage phases, with gaps
  always @(posedge core_clk) begin : results_source
    bit valid_track;
    int addr;

    // Observations of the cycle that just ended
    if (result_valid && !core_reset && reset_before)
      first_cycle_result = 1'b1;
    reset_before = core_reset;
    if (core_reset)
      last_taken = -100;
    if (result_valid && !core_reset) begin
      valid_track = result_side.present && result_side.flags == 9'd0 && result_side.sector < 5'd20;
      if (valid_track) begin
        addr = 64 * result_side.sector + bin_of(result_z);
        // The device also drops a track less than 4 cycles after the last
        // one it took, which only the forced results can cause
        if (u_dut.clearing || cycle - last_taken < 4)
          dropped++;
        else begin
          last_taken = cycle;
          counted++;
          if (reference[addr] < 64'hFFFF_FFFF)
            reference[addr]++;
          recent_addr[recent_index % 4] = addr;
          recent_index++;
        end
      end
    end
    if (u_dut.sweeping && u_dut.sweep_addr == 11'd0)
      for (int b = 0; b < BINS; b++) begin
        reference[b] = 0;
        uncertain[b] = 1'b0;
      end

    result_valid <= 1'b0;
    if (force_result) begin
      force_result        <= 1'b0;
      result_valid        <= 1'b1;
      result_z            <= force_z;
      result_side         <= '0;
      result_side.present <= 1'b1;
      result_side.sector  <= force_sector;
    end else if (traffic && cycle % 24 >= 7 && cycle % 24 <= 19 && cycle % 4 == 3 && ($urandom % 8) != 0) begin
      results++;
      result_valid              <= 1'b1;
      result_z                  <= ($urandom % 4) == 0 ? 16'($urandom)
                                                       : 16'($signed(16'($urandom % 4096)) - 16'sd2048);
      result_side               <= '0;
      result_side.present       <= ($urandom % 100) < 90;
      result_side.sector        <= 5'($urandom % sector_limit);
      result_side.flags         <= ($urandom % 100) < valid_percent ? 9'd0 : 9'(1 << ($urandom % 8));
    end
    cycle++;
  end

  // Reads: the value must lie between the reference at the request and at the reply
  longint low_bound;
  int     max_wait = 0;

  task automatic read_bin(input int addr, input bit first_cycle);
    int waited;
    if (!first_cycle)
      @(posedge ctrl_clk);
    hist_read_valid <= 1'b1;
    hist_read_addr  <= 11'(addr);
    low_bound = reference[addr];
    @(posedge ctrl_clk);
    hist_read_valid <= 1'b0;
    waited = 1;
    while (!hist_read_done && waited < 40) begin
      @(posedge ctrl_clk);
      waited++;
    end
    reads++;
    if (!hist_read_done)
      fail($sformatf("read of bin %0d not answered", addr));
    else if (uncertain[addr]) begin
      if (hist_read_data < low_bound - 1 || hist_read_data > reference[addr] + 1)
        fail($sformatf("bin %0d reads %0d, expected %0d within one", addr, hist_read_data,
                       reference[addr]));
    end else if (hist_read_data < low_bound || hist_read_data > reference[addr])
      fail($sformatf("bin %0d reads %0d, expected %0d to %0d", addr, hist_read_data, low_bound,
                     reference[addr]));
    if (waited > max_wait)
      max_wait = waited;
  endtask

  task automatic read_all();
    for (int b = 0; b < BINS; b++)
      read_bin(b, 1'b0);
  endtask

  task automatic wait_clear();
    @(posedge core_clk);
    clear <= 1'b1;
    repeat (4) @(posedge core_clk);
    clear <= 1'b0;
    while (u_dut.clearing)
      @(posedge core_clk);
  endtask

  // Clear from the control register, a level of about 38 cycles
  task automatic request_clear();
    int waited;
    @(posedge core_clk);
    clear_request <= 1'b1;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!u_dut.clearing && waited < 10);
    if (!u_dut.clearing)
      fail("no clear from the control register's request");
    repeat (38 - waited) @(posedge core_clk);
    clear_request <= 1'b0;
    while (u_dut.clearing)
      @(posedge core_clk);
  endtask

  int seed;
  int nonzero;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int b = 0; b < BINS; b++) begin
      reference[b] = 0;
      uncertain[b] = 1'b0;
    end

    repeat (10) @(posedge ctrl_clk);
    ctrl_reset <= 1'b0;
    @(posedge core_clk);
    core_reset <= 1'b0;

    // Block RAM starts at zero, the first clear proves the sweep
    wait_clear();

    // Counting, then every bin read with the traffic stopped
    traffic = 1'b1;
    repeat (200000) @(posedge core_clk);
    traffic = 1'b0;
    repeat (10) @(posedge core_clk);
    read_all();
    nonzero = 0;
    for (int b = 0; b < BINS; b++)
      if (reference[b] != 0)
        nonzero++;
    $display("counting: %0d results, %0d counted, %0d bins in use, longest read %0d cycles",
             results, counted, nonzero, max_wait);

    // Reads while counting, on the busiest bins
    width_log2 = 4'd12;
    traffic = 1'b1;
    repeat (3000)
      read_bin(64 * ($urandom % 20) + 3 + $urandom % 2, 1'b0);
    $display("reads under traffic: longest %0d cycles", max_wait);

    // A clear meeting increments, then counting again
    wait_clear();
    repeat (50000) @(posedge core_clk);
    traffic = 1'b0;
    repeat (10) @(posedge core_clk);
    read_all();
    $display("clear under traffic: %0d dropped by the device, %0d in the reference",
             count_dropped, dropped);
    if (dropped == 0 || int'(count_dropped) != dropped)
      fail("increments dropped by the clear differ from the reference");

    // Saturation at the top of a counter
    @(posedge core_clk);
    u_dut.counts[64 * 3 + 10] = 32'hFFFF_FFFE;
    reference[64 * 3 + 10] = 64'hFFFF_FFFE;
    z_low = 16'd0;
    width_log2 = 4'd0;
    force_z = 16'd10;
    force_sector = 5'd3;
    repeat (3) begin
      repeat (8) @(posedge core_clk);
      force_result <= 1'b1;
    end
    repeat (10) @(posedge core_clk);
    read_bin(64 * 3 + 10, 1'b0);
    if (hist_read_data != 32'hFFFF_FFFF)
      fail($sformatf("saturated bin reads %h", hist_read_data));
    z_low = 16'hC000;
    width_log2 = 4'd9;

    // Clear requests of the control register, with DAQ word 0 bit 0 held at 1
    @(posedge core_clk);
    clear <= 1'b1;
    while (u_dut.clearing)
      @(posedge core_clk);
    traffic = 1'b1;
    repeat (5000) @(posedge core_clk);
    request_clear();
    repeat (5000) @(posedge core_clk);
    request_clear();
    traffic = 1'b0;
    repeat (10) @(posedge core_clk);
    read_all();
    @(posedge core_clk);
    clear <= 1'b0;
    $display("%0t: clears through the request", $time);

    // Core reset alone in mid-traffic, a result in its first cycle after
    traffic = 1'b1;
    repeat (777) @(posedge core_clk);
    for (int i = 0; i < 4; i++)
      uncertain[recent_addr[i]] = 1'b1;
    core_reset <= 1'b1;
    repeat (5) @(posedge core_clk);
    for (int i = 0; i < 4; i++)
      uncertain[recent_addr[i]] = 1'b1;
    traffic = 1'b0;
    repeat (8) @(posedge core_clk);
    force_z = 16'h0123;
    force_sector = 5'd11;
    force_result <= 1'b1;
    @(posedge core_clk);
    core_reset <= 1'b0;
    repeat (3) @(posedge core_clk);
    if (!first_cycle_result)
      fail("no result in the first cycle after the core reset");
    traffic = 1'b1;
    repeat (20000) @(posedge core_clk);
    traffic = 1'b0;
    repeat (10) @(posedge core_clk);
    read_all();
    $display("%0t: core reset in mid-traffic", $time);

    // Ctrl reset alone in the middle of a read, a read in its first cycle after
    @(posedge ctrl_clk);
    hist_read_valid <= 1'b1;
    hist_read_addr  <= 11'(64 * 7 + 20);
    @(posedge ctrl_clk);
    hist_read_valid <= 1'b0;
    @(posedge ctrl_clk);
    ctrl_reset <= 1'b1;
    repeat (4) begin
      @(posedge ctrl_clk);
      if (hist_read_done)
        fail("reply during the ctrl reset");
    end
    ctrl_reset <= 1'b0;
    read_bin(64 * 11 + bin_of(16'h0123), 1'b1);
    read_bin(64 * 19 + 63, 1'b0);

    // Clear cut by a core reset, then a full clear
    @(posedge core_clk);
    clear <= 1'b1;
    while (!u_dut.sweeping)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    core_reset <= 1'b1;
    clear <= 1'b0;
    repeat (5) @(posedge core_clk);
    core_reset <= 1'b0;
    if (u_dut.sweeping)
      fail("sweep survived the core reset");
    wait_clear();
    read_all();

    $display("%0d reads checked, longest %0d ctrl cycles", reads, max_wait);
    if (errors == 0)
      $display("PASS tb_z_histograms");
    else
      $display("FAILED tb_z_histograms with %0d errors", errors);
    $finish;
  end

  initial begin
    #(30ms);
    $display("FAILED tb_z_histograms: time-out");
    $finish;
  end

endmodule
