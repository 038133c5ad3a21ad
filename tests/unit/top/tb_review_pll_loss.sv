// Register access to a core word while PLL A is out of lock
`timescale 1ns/1ps
module tb_review_pll_loss;

  localparam real REF_PERIOD = 1000.0 / 60.0;
  localparam logic [15:0] REG_GRID_STATUS = 16'h0280;

  // Core word reply bound of the interface chapter, in ctrl cycles
  localparam int REPLY_BOUND = 16;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0.3f ns", what, $realtime);
    end
  endtask

  // Reference with one stretched half period on request
  real stretch = 0.0;
  logic ref_clk = 1'b0;
  logic rgmii_rxc = 1'b0;

  initial forever begin
    real half;
    half    = REF_PERIOD / 2.0 + stretch;
    stretch = 0.0;
    #(half);
    ref_clk = ~ref_clk;
  end

  always #4.0 rgmii_rxc = ~rgmii_rxc;

  logic [3:0] res_tx, rgmii_txd, led;
  logic       res_clk, rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, flash_cs_n, flash_mosi;
  wire        mdio;

  zt_card dut (
    .ref_clk      (ref_clk),
    .sl_rx        (18'h0),
    .trk_rx       (4'h0),
    .tim_rx       (1'b0),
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

  // Host on the register port
  logic       drive_valid = 1'b0;
  logic [1:0] reply_status;
  int         reply_cycles;

  initial begin
    force dut.reg_req_valid = drive_valid;
    force dut.reg_req_write = 1'b0;
    force dut.reg_req_addr  = REG_GRID_STATUS;
    force dut.reg_req_wdata = 32'h0;
  end

  // Read of the grid status word, returns the ctrl cycles from the taking
  // edge to the reply, or -1 after 4,000 cycles
  task automatic read_core_word();
    @(posedge dut.ctrl_clk);
    #1 drive_valid = 1'b1;
    do
      @(posedge dut.ctrl_clk);
    while (dut.reg_req_ready !== 1'b1);
    #1 drive_valid = 1'b0;
    reply_cycles = -1;
    for (int c = 1; c <= 4000 && reply_cycles < 0; c++) begin
      @(posedge dut.ctrl_clk);
      #0.1;
      if (dut.reg_rsp_valid === 1'b1) begin
        reply_cycles = c;
        reply_status = dut.reg_rsp_status;
      end
    end
  endtask

  int  core_edges;
  real unlock_time;

  always @(posedge dut.core_clk) core_edges++;

  initial begin : main
    // Card up, every reset released
    wait (dut.core_aligned === 1'b1);
    wait (dut.crossing_link_reset === 1'b0 && dut.ctrl_reset === 1'b0);
    #2000;

    // Locked card answers within the bound
    read_core_word();
    $display("locked: reply after %0d ctrl cycles, status %0d", reply_cycles, reply_status);
    check(reply_cycles > 0 && reply_cycles <= REPLY_BOUND && reply_status == 2'd0,
          "grid status read answered within the bound while locked");

    // A 1.5 ns phase step unlocks PLL A (one-period frames) but not PLL B
    // (12-period frames), so ctrl keeps running.
    @(posedge ref_clk);
    stretch = 1.5;
    wait (dut.pll_a_locked === 1'b0);
    unlock_time = $realtime;
    #100;
    check(dut.pll_b_locked === 1'b1, "PLL B stays locked");
    check(dut.link_reset === 1'b1, "link reset asserted at the synchronizer");
    core_edges = 0;
    #200;
    $display("core_clk edges in 200 ns after unlock: %0d, crossing_link_reset %b",
             core_edges, dut.crossing_link_reset);

    // The link reset table answers a core word with status 3
    read_core_word();
    $display("unlocked: reply after %0d ctrl cycles, status %0d, PLL A locked %b at the reply",
             reply_cycles, reply_status, dut.pll_a_locked);
    check(reply_cycles > 0 && reply_cycles <= REPLY_BOUND,
          $sformatf("grid status read answered within %0d ctrl cycles while PLL A is unlocked (took %0d)",
                    REPLY_BOUND, reply_cycles));
    check(reply_status == 2'd3, "answered with status 3 while PLL A is unlocked");

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #60000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end

endmodule
