// Every top-level port on its frozen pin, driven through the I/O primitives of the card
module zt_pin_proof #(
  parameter bit TX_DIVIDER = 1'b0
) (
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
  logic pll_a_clkop, pll_a_lock, pll_b_clkop, pll_b_clkos, pll_b_lock;
  logic eclk_left, eclk_right, bridge_out, core, core_right;

  // Clocks
  (* FREQUENCY_PIN_CLKI="60", FREQUENCY_PIN_CLKOP="240", ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
            .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED")) u_pll_a (
    .CLKI(ref_clk), .CLKFB(pll_a_clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_a_clkop), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_a_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB());

  (* FREQUENCY_PIN_CLKI="60", FREQUENCY_PIN_CLKOP="125", FREQUENCY_PIN_CLKOS="50", ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
  EHXPLLL #(.CLKI_DIV(12), .CLKFB_DIV(25), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
            .CLKOS_DIV(15), .CLKOS_CPHASE(14), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED"),
            .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED")) u_pll_b (
    .CLKI(ref_clk), .CLKFB(pll_b_clkop), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_b_clkop), .CLKOS(pll_b_clkos), .CLKOS2(), .CLKOS3(), .LOCK(pll_b_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB());

  ECLKSYNCB u_eclk_left (.ECLKI(pll_a_clkop), .STOP(1'b0), .ECLKO(eclk_left));
  CLKDIVF #(.DIV("2.0")) u_core_divider (.CLKI(eclk_left), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(core));

  // The PLL has no dedicated route to the right edge clocks, only the bridge does.
  ECLKBRIDGECS u_bridge (.CLK0(pll_a_clkop), .CLK1(), .SEL(1'b0), .ECSOUT(bridge_out));
  ECLKSYNCB u_eclk_right (.ECLKI(bridge_out), .STOP(1'b0), .ECLKO(eclk_right));

  if (TX_DIVIDER) begin : g_tx_divider
    CLKDIVF #(.DIV("2.0")) u_tx_divider (.CLKI(eclk_right), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(core_right));
  end else begin : g_shared_core
    assign core_right = core;
  end

  // Input lanes
  logic [22:0] lane;
  logic [22:0] cflag;
  logic [3:0]  nibble [23];
  logic [3:0]  mix;
  assign lane = {tim_rx, trk_rx, sl_rx};

  for (genvar i = 0; i < 23; i++) begin : g_rx
    logic delayed;
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(lane[i]), .LOADN(1'b1), .MOVE(mix[0]), .DIRECTION(mix[1]), .Z(delayed), .CFLAG(cflag[i]));
    IDDRX2F u_iddr (.D(delayed), .SCLK(core), .ECLK(eclk_left), .RST(1'b0), .ALIGNWD(mix[2]),
      .Q0(nibble[i][0]), .Q1(nibble[i][1]), .Q2(nibble[i][2]), .Q3(nibble[i][3]));
  end

  always_ff @(posedge core) begin
    logic [3:0] sum;
    sum = 4'd0;
    for (int i = 0; i < 23; i++) sum = sum ^ nibble[i] ^ {3'b0, cflag[i]};
    mix <= sum;
  end

  // Result lanes and forwarded clock
  logic [3:0] mix_right;
  always_ff @(posedge core_right) mix_right <= mix;

  for (genvar i = 0; i < 4; i++) begin : g_tx
    ODDRX2F u_oddr (.SCLK(core_right), .ECLK(eclk_right), .RST(1'b0),
      .D0(mix_right[i]), .D1(mix_right[(i + 1) % 4]), .D2(mix_right[(i + 2) % 4]),
      .D3(mix_right[(i + 3) % 4]), .Q(res_tx[i]));
  end
  ODDRX2F u_oddr_clock (.SCLK(core_right), .ECLK(eclk_right), .RST(1'b0),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(res_clk));

  // RGMII
  logic [9:0] rx_sampled, rx_capture, tx_word;
  for (genvar i = 0; i < 5; i++) begin : g_rgmii_rx
    IDDRX1F u_iddr (.D(i < 4 ? rgmii_rxd[i] : rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0),
      .Q0(rx_sampled[2 * i]), .Q1(rx_sampled[2 * i + 1]));
  end
  always_ff @(posedge rgmii_rxc) rx_capture <= rx_sampled ^ {9'b0, phy_int_n};

  always_ff @(posedge pll_b_clkop) tx_word <= {tx_word[8:0], ^rx_capture};
  for (genvar i = 0; i < 5; i++) begin : g_rgmii_tx
    logic pin;
    ODDRX1F u_oddr (.SCLK(pll_b_clkop), .RST(1'b0), .D0(tx_word[2 * i]), .D1(tx_word[2 * i + 1]), .Q(pin));
    if (i < 4) begin : g_data
      assign rgmii_txd[i] = pin;
    end else begin : g_control
      assign rgmii_tx_ctl = pin;
    end
  end
  ODDRX1F u_oddr_txc (.SCLK(pll_b_clkop), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // Management, flash and LEDs
  logic [3:0] ctrl_count;
  always_ff @(posedge pll_b_clkos) ctrl_count <= ctrl_count + 4'd1 + 4'(flash_miso);
  assign mdc = ctrl_count[0];
  assign mdio = ctrl_count[1] ? ctrl_count[2] : 1'bz;
  assign phy_reset_n = pll_b_lock;
  assign led = {pll_a_lock, pll_b_lock, mix[0], ctrl_count[3]};
  assign flash_cs_n = ctrl_count[2];
  assign flash_mosi = ctrl_count[3] ^ mdio;
  USRMCLK u_mclk (.USRMCLKI(ctrl_count[1]), .USRMCLKTS(1'b0));
endmodule
