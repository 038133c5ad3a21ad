// Two-clock design for the routed-delay checks, built from the crossing library
module zt_sdf_fixture #(
  parameter bit PLANT_UNKNOWN = 1'b0
) (
  input  logic       clock_pin,
  input  logic [1:0] data_pin,
  output logic [3:0] result_pin,
  output logic       ctrl_pin,
  output logic       ddr_pin
);

  // PLL: 60 MHz in, 120 MHz core and 50 MHz control
  logic core_clk, ctrl_clk, locked;

  (* FREQUENCY_PIN_CLKI="60", FREQUENCY_PIN_CLKOP="120", FREQUENCY_PIN_CLKOS="50" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(12), .CLKOS_CPHASE(11), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) u_pll (
    .CLKI(clock_pin), .CLKFB(core_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(ctrl_clk), .CLKOS2(), .CLKOS3(), .LOCK(locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Resets
  logic core_reset, ctrl_reset, core_reset_request;

  zt_reset_sync u_ctrl_reset (.clk(ctrl_clk), .async_reset(!locked), .reset(ctrl_reset));
  zt_reset_sync u_core_reset (.clk(core_clk), .async_reset(!locked || core_reset_request), .reset(core_reset));

  // Input register and DDR output in the I/O logic
  logic [1:0] sampled;

  IDDRX1F u_iddr (.D(data_pin[0]), .SCLK(core_clk), .RST(1'b0), .Q0(sampled[0]), .Q1(sampled[1]));

  // Core pipeline: a counter, a long adder path and a multiplier
  logic [15:0] count, sum;
  logic [17:0] factor;
  logic [35:0] product;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      count  <= '0;
      sum    <= '0;
      factor <= '0;
    end else begin
      count  <= count + 16'd1;
      sum    <= sum + {count[7:0], count[15:8]} + {14'd0, sampled};
      factor <= {sum, sampled};
    end

  zt_mult18 u_mult (.clk(core_clk), .a(factor), .b({2'b0, count}), .clear(1'b0), .p(product));

  ODDRX1F u_oddr (.SCLK(core_clk), .RST(1'b0), .D0(product[35]), .D1(product[34]), .Q(ddr_pin));

  // Control side: a request level and a register written from the FIFO
  logic [7:0]  ctrl_count;
  logic [31:0] ctrl_word;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      ctrl_count         <= '0;
      core_reset_request <= 1'b0;
    end else begin
      ctrl_count         <= ctrl_count + 8'd1;
      core_reset_request <= ctrl_count == 8'hFF && data_pin[1];
    end

  // Level from ctrl to core
  logic ctrl_level_at_core;

  zt_sync_bit u_level_sync (.clk(core_clk), .reset(core_reset), .d(ctrl_count[7]), .q(ctrl_level_at_core));

  // Bundle from core to ctrl
  logic       bundle_valid;
  logic [7:0] bundle_word;

  zt_sync_bundle #(.WIDTH(8)) u_bundle (
    .source_clk(core_clk), .source_reset(core_reset), .source_valid(1'b1), .source_ready(),
    .source_data(sum[7:0]), .source_side_reset(),
    .dest_clk(ctrl_clk), .dest_reset(ctrl_reset), .dest_valid(bundle_valid), .dest_data(bundle_word),
    .dest_side_reset()
  );

  // FIFO from ctrl to core
  logic       fifo_valid;
  logic [7:0] fifo_word;

  zt_async_fifo #(.WIDTH(8)) u_fifo (
    .write_clk(ctrl_clk), .write_reset(ctrl_reset), .write_valid(bundle_valid), .write_ready(),
    .write_data(bundle_word), .write_side_reset(),
    .read_clk(core_clk), .read_reset(core_reset), .read_valid(fifo_valid), .read_ready(1'b1),
    .read_data(fifo_word), .read_side_reset()
  );

  // Block RAM in core
  logic [35:0] table_memory [512];
  logic [35:0] table_word;

  always_ff @(posedge core_clk)
    if (fifo_valid)
      table_memory[count[8:0]] <= {product[35:8], fifo_word};

  always_ff @(posedge core_clk)
    table_word <= table_memory[{count[7:0], 1'b0}];

  always_ff @(posedge ctrl_clk)
    ctrl_word <= {ctrl_word[30:0], ^bundle_word};

  // Planted crossings without a synchronizer: a flop, a LUT RAM and a block
  // RAM, each written in core and read in ctrl
  logic stray;
  logic stray_word;

  if (PLANT_UNKNOWN) begin : g_stray
    logic [3:0]  small_memory [16];
    logic [3:0]  small_word;
    logic [35:0] large_memory [512];
    logic [35:0] large_word;

    always_ff @(posedge core_clk)
      stray <= ctrl_word[3];

    always_ff @(posedge core_clk) begin
      small_memory[count[3:0]] <= sum[3:0];
      large_memory[count[8:0]] <= {sum, sum, sum[3:0]};
    end

    assign small_word = small_memory[ctrl_count[3:0]];

    always_ff @(posedge ctrl_clk) begin
      large_word <= large_memory[ctrl_count[7:0]];
      stray_word <= ^small_word ^ ^large_word;
    end
  end else begin : g_no_stray
    assign stray      = 1'b0;
    assign stray_word = 1'b0;
  end

  always_ff @(posedge ctrl_clk)
    ctrl_pin <= ^ctrl_word ^ stray_word;

  always_ff @(posedge core_clk)
    result_pin <= {ctrl_level_at_core, ^table_word, ^fifo_word, stray};

endmodule
