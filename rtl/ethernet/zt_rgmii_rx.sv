// RGMII receive in eth_rx. Each pin is sampled on both clock edges by an
// IDDRX1F, the two nibbles form a byte, and the bytes after the start frame
// delimiter go into the receive FIFO. The first byte carries a start flag and
// the frame closes with an end word whose error bit reports a receive error or
// a word that found the FIFO full.
module zt_rgmii_rx #(
  parameter bit FABRIC_DDR = 1'b0
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  // Receive FIFO write port, {start, end, error, byte}
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [10:0] fifo_data
);

  // Capture, rising edge in Q0 and falling edge in Q1
  logic [4:0] pin, rise, fall;

  assign pin = {rgmii_rx_ctl, rgmii_rxd};

  // Fabric flops replace the IDDRX1F only out of context, where nextpnr has
  // no pins to place I/O registers at
  if (FABRIC_DDR) begin : g_fabric
    logic [4:0] rise_sample, fall_sample;

    always_ff @(posedge clk) begin
      rise_sample <= pin;
      rise        <= rise_sample;
      fall        <= fall_sample;
    end

    always_ff @(negedge clk)
      fall_sample <= pin;
  end else begin : g_iologic
    for (genvar i = 0; i < 5; i++) begin : g_capture
      IDDRX1F u_iddr (.D(pin[i]), .SCLK(clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    end
  end

  logic [7:0] data;
  logic       data_valid;
  logic       data_error;

  // A preamble byte counts only after an idle cycle, because the rest of a
  // frame cut by a reset can hold 0x55 followed by 0xD5. The flag has no
  // reset so that it sees the line through one, and a power-up value to stay
  // known before the first clock.
  /* verilator lint_off PROCASSINIT */
  logic       preamble_start = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    data           <= {fall[3:0], rise[3:0]};
    data_valid     <= rise[4];
    data_error     <= rise[4] ^ fall[4];
    preamble_start <= rise[4] && {fall[3:0], rise[3:0]} == 8'h55 && !data_valid;
  end

  // Framing
  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, SKIP} phase_e;

  phase_e phase;
  logic   first;
  logic   error_seen;
  logic   end_pending;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase       <= IDLE;
      first       <= 1'b0;
      error_seen  <= 1'b0;
      end_pending <= 1'b0;
      fifo_valid  <= 1'b0;
      fifo_data   <= '0;
    end else begin
      if (fifo_valid && !fifo_ready && !fifo_data[9])
        error_seen <= 1'b1;
      fifo_valid <= 1'b0;

      // A dropped end word is written again while the line is idle
      if (fifo_valid && !fifo_ready && fifo_data[9])
        end_pending <= 1'b1;
      if (end_pending && phase != BODY) begin
        fifo_valid  <= 1'b1;
        fifo_data   <= {2'b01, 1'b1, 8'h00};
        end_pending <= 1'b0;
      end

      case (phase)
        IDLE:
          if (preamble_start)
            phase <= PREAMBLE;
          else if (data_valid)
            phase <= SKIP;

        PREAMBLE:
          if (!data_valid)
            phase <= IDLE;
          else if (data == 8'hD5) begin
            phase      <= BODY;
            first      <= 1'b1;
            error_seen <= 1'b0;
          end else if (data != 8'h55)
            phase <= SKIP;

        BODY:
          if (data_valid) begin
            fifo_valid <= 1'b1;
            fifo_data  <= {first, 2'b00, data};
            first      <= 1'b0;
            if (data_error)
              error_seen <= 1'b1;
          end else begin
            fifo_valid <= 1'b1;
            fifo_data  <= {2'b01, error_seen || (fifo_valid && !fifo_ready), 8'h00};
            phase      <= IDLE;
          end

        default:
          if (!data_valid)
            phase <= IDLE;
      endcase
    end

endmodule
