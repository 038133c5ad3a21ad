// Frame start around the end of a framer reset, one receive clock cycle at a time
`timescale 1ns/1ps
module tb_rgmii_rx_reset;

  parameter bit FABRIC_DDR = 1'b0;

  // Edge 0 is the first rising edge at which the framer sees its reset low.
  // A frame whose first byte is sampled at edge -3 or later is taken, an
  // earlier one is skipped to its end.
  localparam int FIRST_TAKEN = -3;

  int errors = 0;

  logic        clk = 1'b0, reset = 1'b1;
  logic [3:0]  rgmii_rxd = 4'h0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        fifo_valid;
  logic [10:0] fifo_data;

  always #4.0 clk = ~clk;

  zt_rgmii_rx #(.FABRIC_DDR(FABRIC_DDR)) u_dut (
    .clk, .reset, .rgmii_rxd, .rgmii_rx_ctl, .fifo_valid, .fifo_ready(1'b1), .fifo_data);

  int starts, ends;

  always @(posedge clk)
    if (fifo_valid) begin
      starts += fifo_data[10];
      ends   += fifo_data[9];
    end

  // Preamble, delimiter and 20 bytes of 0x33
  function automatic logic [7:0] wire_byte(input int position);
    return position < 7 ? 8'h55 : position == 7 ? 8'hD5 : 8'h33;
  endfunction

  logic [7:0] current;
  int         position;

  initial begin
    for (int offset = -6; offset <= 2; offset++) begin
      reset = 1'b1;
      repeat (20) @(posedge clk);
      starts = 0;
      ends   = 0;

      // Low nibble set before the rising edge that samples it, high nibble
      // before the falling edge
      for (int edge_count = -10; edge_count < 40; edge_count++) begin
        @(negedge clk);
        #1;
        if (edge_count == 0)
          reset = 1'b0;
        position     = edge_count - offset;
        current      = wire_byte(position);
        rgmii_rx_ctl = position >= 0 && position < 28;
        rgmii_rxd    = rgmii_rx_ctl ? current[3:0] : 4'h0;
        @(posedge clk);
        #1;
        rgmii_rxd    = rgmii_rx_ctl ? current[7:4] : 4'h0;
      end

      $display("FABRIC_DDR %0d, frame start at edge %+0d: %0d start words, %0d end words", FABRIC_DDR, offset,
               starts, ends);
      if (starts != (offset >= FIRST_TAKEN) || ends != (offset >= FIRST_TAKEN)) begin
        $display("ERROR: frame starting at edge %0d %0s", offset, offset >= FIRST_TAKEN ? "not taken" : "taken");
        errors++;
      end
    end

    if (errors == 0)
      $display("PASS tb_rgmii_rx_reset");
    else
      $display("FAIL tb_rgmii_rx_reset, %0d errors", errors);
    $finish;
  end

endmodule
