// Clock alignment, reference tick and safe output levels of the card top level
`timescale 1ns/1ps
module tb_clocks;

  localparam real REF_PERIOD = 1000.0 / 60.0;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s at %0.3f ns", what, $realtime);
    end
  endtask

  logic ref_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  initial forever #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;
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

  int  phase;
  real ref_edge;
  real core_edge;
  real marker_offset;

  always @(posedge ref_clk) ref_edge = $realtime;

  // Marker edges around PLL A lock
  real early_edge = -1.0;
  real late_edge = -1.0;
  real lock_time;

  always @(posedge dut.marker_clk) early_edge = $realtime;
  always @(posedge dut.marker_late_clk) late_edge = $realtime;

  initial begin : lock_order
    real early_before, late_before;

    wait (dut.pll_a_locked === 1'b1);
    lock_time = $realtime;
    early_before = early_edge;
    late_before = late_edge;
    @(posedge dut.marker_late_clk);
    $display("PLL A lock at %0.3f ns, marker edges before it at %0.3f ns (early) and %0.3f ns (late), next late edge at %0.3f ns",
             lock_time, early_before, late_before, $realtime);

    // Lock here leaves the two marker toggles out of step
    if ($test$plusargs("lock_between_markers"))
      check(early_before >= 0.0 && early_before > late_before && $realtime - lock_time < REF_PERIOD / 2.0,
            "PLL A lock between an early and a late marker edge");
  end

  initial begin : main
    if (!$value$plusargs("clkdivf_phase=%d", phase))
      phase = 0;
    if (!$value$plusargs("pll_secondary_delay_ns=%f", marker_offset))
      marker_offset = 0.0;

    // Alignment after lock
    wait (dut.pll_a_locked === 1'b1);
    check(dut.core_aligned === 1'b0, "core not aligned at lock");
    fork
      wait (dut.core_aligned === 1'b1);
      #5000;
    join_any
    check(dut.core_aligned === 1'b1, "core aligned within 5 us of lock");

    // Core edges on reference edges, reference tick on the first cycle of each period
    repeat (24) begin
      @(posedge dut.core_clk);
      core_edge = $realtime;
      #0.1;
      if (core_edge - ref_edge < 0.01)
        check(dut.ref_tick === 1'b1, "ref_tick high in the cycle that starts on a reference edge");
      else
        check(core_edge - ref_edge > 8.32 && core_edge - ref_edge < 8.34 && dut.ref_tick === 1'b0,
              $sformatf("core edge %0.3f ns after the reference edge, ref_tick %b", core_edge - ref_edge, dut.ref_tick));
    end

    // Resets released in order
    repeat (8) @(posedge dut.core_clk);
    check(dut.clock_reset === 1'b0 && dut.link_reset === 1'b0 && dut.datapath_reset === 1'b0,
          "core resets released after alignment");
    check(dut.ctrl_reset === 1'b0 && dut.eth_tx_reset === 1'b0 && dut.eth_rx_reset === 1'b0,
          "control and Ethernet resets released after lock");

    // Safe levels, no unknown output
    check(^{flash_cs_n, flash_mosi} !== 1'bx, "flash pins known");
    check(phy_reset_n === 1'b0 && mdc === 1'b0, "PHY in reset, management clock idle");
    check(^{rgmii_txc, rgmii_txd} !== 1'bx && rgmii_tx_ctl === 1'b0, "RGMII transmit known and idle");
    check(dut.reg_req_valid === 1'b0, "no register request without a received frame");
    if (!$test$plusargs("skip_result_lanes"))
      check(^res_tx !== 1'bx && ^led !== 1'bx, "result lanes and LEDs known");

    // Forwarded clock rises on every edge-clock rising edge
    @(posedge res_clk);
    repeat (8) begin
      @(posedge res_clk);
      check($realtime - ref_edge < 0.01 || ($realtime - ref_edge > 4.16 && $realtime - ref_edge < 4.18)
            || ($realtime - ref_edge > 8.32 && $realtime - ref_edge < 8.34)
            || ($realtime - ref_edge > 12.49 && $realtime - ref_edge < 12.51),
            $sformatf("res_clk rises %0.3f ns after the reference edge", $realtime - ref_edge));
    end

    $display("clkdivf_phase %0d, marker offset %0.2f ns, aligned at %0.1f ns", phase, marker_offset, $realtime);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #20000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end

endmodule
