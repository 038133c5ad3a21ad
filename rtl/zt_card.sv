// Top level of the trigger card.
// PLL A turns the 60 MHz reference into the 240 MHz edge clock of both
// sides and, through one CLKDIVF, the 120 MHz core clock. The divider is
// slipped after lock until its edges sit on the reference edges, so the
// core clock has the same phase after every power-up. PLL B makes the
// Ethernet and control clocks. Every domain has its own reset.
module zt_card
  import zt_pkg::*;
(
  input  logic        ref_clk,
  input  logic [17:0] sl_rx,
  input  logic [3:0]  trk_rx,
  input  logic        tim_rx,
  output logic [3:0]  res_tx,
  output logic        res_clk,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic [3:0]  led,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // PLL A: 60 MHz in, VCO 480 MHz, 240 MHz edge clock and two 60 MHz markers
  logic eclk_source, marker_source, marker_late_source, pll_a_locked;

  // The early marker runs one VCO cycle (2.08 ns) late and the late marker
  // three (6.25 ns), so the edges of both fall halfway between two possible
  // core edges whichever phase the divider starts in.
  (* FREQUENCY_PIN_CLKI="60", FREQUENCY_PIN_CLKOP="240", FREQUENCY_PIN_CLKOS="60", FREQUENCY_PIN_CLKOS2="60", ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(8), .CLKOS_CPHASE(8), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(8), .CLKOS2_CPHASE(10), .CLKOS2_FPHASE(0), .CLKOS2_ENABLE("ENABLED")
  ) u_pll_a (
    .CLKI(ref_clk), .CLKFB(eclk_source), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eclk_source), .CLKOS(marker_source), .CLKOS2(marker_late_source), .CLKOS3(),
    .LOCK(pll_a_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Both markers reach their flops on the global network, as core_clk does,
  // so that no fabric clock route adds to their side of the sample window.
  logic marker_clk, marker_late_clk;

  DCCA u_marker_buffer      (.CLKI(marker_source),      .CE(1'b1), .CLKO(marker_clk));
  DCCA u_marker_late_buffer (.CLKI(marker_late_source), .CE(1'b1), .CLKO(marker_late_clk));

  // Edge clocks of both sides and the core clock
  logic eclk_left, eclk_bridge, eclk_right, core_clk;
  logic divider_reset, divider_slip;

  ECLKSYNCB u_eclk_left (.ECLKI(eclk_source), .STOP(1'b0), .ECLKO(eclk_left));

  // Only the bridge reaches the right-side edge clocks from this PLL. Its
  // second input stays open because a tied input has no dedicated route.
  ECLKBRIDGECS u_eclk_bridge (.CLK0(eclk_source), .CLK1(), .SEL(1'b0), .ECSOUT(eclk_bridge));
  ECLKSYNCB u_eclk_right (.ECLKI(eclk_bridge), .STOP(1'b0), .ECLKO(eclk_right));

  assign divider_reset = !pll_a_locked;
  CLKDIVF #(.DIV("2.0")) u_core_divider (
    .CLKI(eclk_left), .RST(divider_reset), .ALIGNWD(divider_slip), .CDIVX(core_clk)
  );

  // PLL B: 60 MHz in, VCO 750 MHz, 125 MHz Ethernet and 50 MHz control
  logic eth_tx_clk, ctrl_clk, pll_b_locked;

  (* FREQUENCY_PIN_CLKI="60", FREQUENCY_PIN_CLKOP="125", FREQUENCY_PIN_CLKOS="50", ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .CLKI_DIV(12), .CLKFB_DIV(25), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(15), .CLKOS_CPHASE(14), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) u_pll_b (
    .CLKI(ref_clk), .CLKFB(eth_tx_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_tx_clk), .CLKOS(ctrl_clk), .CLKOS2(), .CLKOS3(), .LOCK(pll_b_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Core clock reset, held while the divider is aligned
  logic clock_reset, core_aligned;

  zt_reset_sync u_clock_reset (.clk(core_clk), .async_reset(!pll_a_locked), .reset(clock_reset));

  // Divider phase check
  // Each marker clock toggles a flop, and both toggles are sampled on the
  // rising core edge. The early toggle changes 2.08 ns and the late one
  // 6.25 ns after each reference edge. When the core edges sit on the
  // reference edges, both changes fall inside the same core cycle and are
  // seen at the same edge. When the divider is one edge clock late, a core
  // edge falls between them and the late change is seen one cycle after the
  // early one. The check compares changes, not levels, so the two toggles
  // need not start together.
  logic marker_toggle, marker_late_toggle;
  logic marker_rise, marker_rise_held, marker_late_rise, marker_late_held;
  logic divider_late;

  always_ff @(posedge marker_clk)
    if (!pll_a_locked)
      marker_toggle <= 1'b0;
    else
      marker_toggle <= !marker_toggle;

  always_ff @(posedge marker_late_clk)
    if (!pll_a_locked)
      marker_late_toggle <= 1'b0;
    else
      marker_late_toggle <= !marker_late_toggle;

  always_ff @(posedge core_clk) begin
    marker_rise      <= marker_toggle;
    marker_late_rise <= marker_late_toggle;
    marker_rise_held <= marker_rise;
    marker_late_held <= marker_late_rise;
  end

  assign divider_late = (marker_rise != marker_rise_held) != (marker_late_rise != marker_late_held);

  // Slip the divider by one edge clock until no late phase is seen for a
  // whole check period, then release the core resets.
  logic [5:0] check_count;
  logic       late_seen;
  logic [2:0] slip_hold;

  always_ff @(posedge core_clk or posedge clock_reset) begin
    if (clock_reset) begin
      check_count  <= '0;
      late_seen    <= 1'b0;
      slip_hold    <= '0;
      divider_slip <= 1'b0;
      core_aligned <= 1'b0;
    end else begin
      divider_slip <= 1'b0;
      if (slip_hold != 3'd0) begin
        slip_hold <= slip_hold - 3'd1;
      end else if (!core_aligned) begin
        check_count <= check_count + 6'd1;
        if (check_count >= 6'd8 && divider_late)
          late_seen <= 1'b1;
        if (check_count == 6'd63) begin
          check_count <= '0;
          late_seen   <= 1'b0;
          if (late_seen) begin
            divider_slip <= 1'b1;
            slip_hold    <= 3'd7;
          end else begin
            core_aligned <= 1'b1;
          end
        end
      end
    end
  end

  // First core cycle of each reference period
  logic ref_tick;
  assign ref_tick = marker_rise == marker_rise_held;

  // Control and Ethernet resets
  logic ctrl_reset, eth_tx_reset, eth_rx_reset;
  logic link_reset_request, datapath_reset_request, eth_rx_reset_request, eth_tx_reset_request;

  zt_reset_sync u_ctrl_reset (.clk(ctrl_clk), .async_reset(!pll_b_locked), .reset(ctrl_reset));
  zt_reset_sync u_eth_tx_reset (
    .clk(eth_tx_clk), .async_reset(!pll_b_locked || eth_tx_reset_request), .reset(eth_tx_reset)
  );
  zt_reset_sync u_eth_rx_reset (
    .clk(rgmii_rxc), .async_reset(!pll_b_locked || eth_rx_reset_request), .reset(eth_rx_reset)
  );

  // Core resets
  // The datapath reset also covers everything that resets the links, and
  // the timing command enters its synchronizer from a core flop.
  logic link_reset, datapath_reset, timing_datapath_reset, timing_datapath_held;

  always_ff @(posedge core_clk)
    timing_datapath_held <= timing_datapath_reset;

  zt_reset_sync u_link_reset (
    .clk(core_clk), .async_reset(clock_reset || !core_aligned || link_reset_request), .reset(link_reset)
  );
  zt_reset_sync u_datapath_reset (
    .clk(core_clk),
    .async_reset(clock_reset || !core_aligned || link_reset_request || datapath_reset_request
                 || timing_datapath_held),
    .reset(datapath_reset)
  );

  // The core units take their resets through copies COPY_STAGES deep (see
  // zt_core), so the crossings into core get copies of the same depth and
  // never see a reset end before the logic behind them does. These copies
  // also assert at once, so the ctrl side refuses requests even while a
  // PLL A unlock has stopped core_clk.
  logic crossing_link_reset, crossing_datapath_reset, readout_core_reset;
  logic bundle_in_reset, bundle_out_reset;

  zt_reset_copy #(.STAGES(COPY_STAGES)) u_crossing_link_reset     (.clk(core_clk), .reset_in(link_reset), .reset_out(crossing_link_reset));
  zt_reset_copy #(.STAGES(COPY_STAGES)) u_crossing_datapath_reset (.clk(core_clk), .reset_in(datapath_reset), .reset_out(crossing_datapath_reset));
  zt_reset_copy #(.STAGES(COPY_STAGES)) u_readout_core_reset      (.clk(core_clk), .reset_in(datapath_reset), .reset_out(readout_core_reset));
  zt_reset_copy #(.STAGES(COPY_STAGES)) u_bundle_in_reset         (.clk(core_clk), .reset_in(link_reset), .reset_out(bundle_in_reset));
  zt_reset_copy #(.STAGES(COPY_STAGES)) u_bundle_out_reset        (.clk(core_clk), .reset_in(link_reset), .reset_out(bundle_out_reset));

  // Input lanes: sl_rx[17:0], trk_rx[3:0], tim_rx
  logic [22:0]     lane_pin;
  logic [22:0]     delay_loadn, delay_move, delay_direction, delay_cflag;
  logic [22:0][3:0] lane_nibble;

  assign lane_pin = {tim_rx, trk_rx, sl_rx};

  for (genvar i = 0; i < 23; i++) begin : g_lane_rx
    logic delayed;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(lane_pin[i]), .LOADN(delay_loadn[i]), .MOVE(delay_move[i]),
      .DIRECTION(delay_direction[i]), .Z(delayed), .CFLAG(delay_cflag[i])
    );

    IDDRX2F u_deserializer (
      .D(delayed), .SCLK(core_clk), .ECLK(eclk_left), .RST(clock_reset), .ALIGNWD(1'b0),
      .Q0(lane_nibble[i][3]), .Q1(lane_nibble[i][2]), .Q2(lane_nibble[i][1]), .Q3(lane_nibble[i][0])
    );
  end

  // Result lanes and forwarded clock, lane 0 in the top nibble
  logic [3:0][3:0] res_nibble;
  logic [3:0]      res_clock_nibble;

  for (genvar i = 0; i < 4; i++) begin : g_lane_tx
    ODDRX2F u_serializer (
      .SCLK(core_clk), .ECLK(eclk_right), .RST(clock_reset),
      .D0(res_nibble[3 - i][3]), .D1(res_nibble[3 - i][2]), .D2(res_nibble[3 - i][1]),
      .D3(res_nibble[3 - i][0]),
      .Q(res_tx[i])
    );
  end

  ODDRX2F u_clock_serializer (
    .SCLK(core_clk), .ECLK(eclk_right), .RST(clock_reset),
    .D0(res_clock_nibble[3]), .D1(res_clock_nibble[2]), .D2(res_clock_nibble[1]),
    .D3(res_clock_nibble[0]), .Q(res_clk)
  );

  // Datapath
  logic [1:0]        quadrant;
  logic [15:0][31:0] link_config, grid_config;
  logic [31:0][31:0] link_status;
  logic [15:0][31:0] grid_status, hitmem_status, track_status;
  logic [7:0][31:0]  hitmem_config, track_config;
  copy_word_t        copy_word;
  logic              weights_ready, commit_pending, run_active;
  logic [10:0]       link_locked;
  logic [7:0][31:0]  daq_config_core, daq_status_core;
  logic              readout_valid, readout_ready, readout_last, readout_reset;
  logic [31:0]       readout_data;
  logic              hist_read_valid, hist_read_done;
  logic [10:0]       hist_read_addr;
  logic [31:0]       hist_read_data;
  logic              hist_clear;

  zt_core u_core (
    .clk                   (core_clk),
    .link_reset            (link_reset),
    .datapath_reset        (datapath_reset),
    .ref_tick              (ref_tick),
    .sl_nibble             (lane_nibble[17:0]),
    .trk_nibble            (lane_nibble[21:18]),
    .tim_nibble            (lane_nibble[22]),
    .delay_loadn           (delay_loadn),
    .delay_move            (delay_move),
    .delay_direction       (delay_direction),
    .delay_cflag           (delay_cflag),
    .res_nibble            (res_nibble),
    .res_clock_nibble      (res_clock_nibble),
    .quadrant              (quadrant),
    .link_config           (link_config),
    .link_status           (link_status),
    .grid_config           (grid_config),
    .grid_status           (grid_status),
    .hitmem_config         (hitmem_config),
    .track_config          (track_config),
    .hitmem_status         (hitmem_status),
    .track_status          (track_status),
    .copy_word             (copy_word),
    .weights_ready         (weights_ready),
    .commit_pending        (commit_pending),
    .link_locked           (link_locked),
    .run_active            (run_active),
    .timing_datapath_reset (timing_datapath_reset),
    .daq_config            (daq_config_core),
    .daq_status            (daq_status_core),
    .readout_valid         (readout_valid),
    .readout_ready         (readout_ready),
    .readout_data          (readout_data),
    .readout_last          (readout_last),
    .readout_reset         (readout_reset),
    .ctrl_clk              (ctrl_clk),
    .ctrl_reset            (ctrl_reset),
    .hist_read_valid       (hist_read_valid),
    .hist_read_addr        (hist_read_addr),
    .hist_read_data        (hist_read_data),
    .hist_read_done        (hist_read_done),
    .hist_clear            (hist_clear)
  );

  // Register port between the Ethernet unit and the control unit. These are
  // nets so that the testbench's debug option can force the requests in
  // every simulator; no listed case uses it.
  wire        reg_req_valid, reg_req_ready, reg_req_write, reg_rsp_valid;
  wire [15:0] reg_req_addr;
  wire [31:0] reg_req_wdata, reg_rsp_rdata;
  wire [1:0]  reg_rsp_status;

  // Ethernet
  logic [7:0][31:0] eth_config, eth_status;

  zt_ethernet u_ethernet (
    .rgmii_rxc      (rgmii_rxc),
    .eth_rx_reset   (eth_rx_reset),
    .rgmii_rxd      (rgmii_rxd),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .eth_tx_clk     (eth_tx_clk),
    .eth_tx_reset   (eth_tx_reset),
    .rgmii_txc      (rgmii_txc),
    .rgmii_txd      (rgmii_txd),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n),
    .phy_int_n      (phy_int_n),
    .ctrl_clk       (ctrl_clk),
    .ctrl_reset     (ctrl_reset),
    .reg_req_valid  (reg_req_valid),
    .reg_req_ready  (reg_req_ready),
    .reg_req_write  (reg_req_write),
    .reg_req_addr   (reg_req_addr),
    .reg_req_wdata  (reg_req_wdata),
    .reg_rsp_valid  (reg_rsp_valid),
    .reg_rsp_rdata  (reg_rsp_rdata),
    .reg_rsp_status (reg_rsp_status),
    .eth_config     (eth_config),
    .eth_status     (eth_status),
    .core_clk       (core_clk),
    .core_reset     (readout_core_reset),
    .readout_valid  (readout_valid),
    .readout_ready  (readout_ready),
    .readout_data   (readout_data),
    .readout_last   (readout_last),
    .readout_reset  (readout_reset)
  );

  // Registers, weight loader, flash, LEDs
  logic [7:0][31:0] daq_config, daq_status;

  zt_control u_control (
    .ctrl_clk               (ctrl_clk),
    .ctrl_reset             (ctrl_reset),
    .reg_req_valid          (reg_req_valid),
    .reg_req_ready          (reg_req_ready),
    .reg_req_write          (reg_req_write),
    .reg_req_addr           (reg_req_addr),
    .reg_req_wdata          (reg_req_wdata),
    .reg_rsp_valid          (reg_rsp_valid),
    .reg_rsp_rdata          (reg_rsp_rdata),
    .reg_rsp_status         (reg_rsp_status),
    .pll_locked             ({pll_b_locked, pll_a_locked}),
    .link_reset_request     (link_reset_request),
    .datapath_reset_request (datapath_reset_request),
    .eth_rx_reset_request   (eth_rx_reset_request),
    .eth_tx_reset_request   (eth_tx_reset_request),
    .led                    (led),
    .daq_config             (daq_config),
    .daq_status             (daq_status),
    .eth_config             (eth_config),
    .eth_status             (eth_status),
    .hist_read_valid        (hist_read_valid),
    .hist_read_addr         (hist_read_addr),
    .hist_read_data         (hist_read_data),
    .hist_read_done         (hist_read_done),
    .hist_clear             (hist_clear),
    .flash_cs_n             (flash_cs_n),
    .flash_mosi             (flash_mosi),
    .flash_miso             (flash_miso),
    .core_clk               (core_clk),
    .core_link_reset        (crossing_link_reset),
    .core_datapath_reset    (crossing_datapath_reset),
    .core_aligned           (core_aligned),
    .link_locked            (link_locked),
    .run_active             (run_active),
    .quadrant               (quadrant),
    .link_config            (link_config),
    .link_status            (link_status),
    .grid_config            (grid_config),
    .grid_status            (grid_status),
    .hitmem_config          (hitmem_config),
    .track_config           (track_config),
    .hitmem_status          (hitmem_status),
    .track_status           (track_status),
    .copy_word              (copy_word),
    .weights_ready          (weights_ready),
    .commit_pending         (commit_pending)
  );

  // DAQ words between ctrl and core, sent without pause
  zt_sync_bundle #(.WIDTH(256)) u_daq_config (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset), .source_valid(1'b1), .source_ready(),
    .source_data(daq_config), .source_side_reset(),
    .dest_clk(core_clk), .dest_reset(bundle_in_reset), .dest_valid(), .dest_data(daq_config_core),
    .dest_side_reset());

  zt_sync_bundle #(.WIDTH(256)) u_daq_status (
    .source_clk(core_clk), .source_reset(bundle_out_reset), .source_valid(1'b1), .source_ready(),
    .source_data(daq_status_core), .source_side_reset(),
    .dest_clk(ctrl_clk), .dest_reset(ctrl_reset), .dest_valid(), .dest_data(daq_status),
    .dest_side_reset());

endmodule
