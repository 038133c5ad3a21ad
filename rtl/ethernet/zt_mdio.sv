// PHY management in ctrl: the PHY reset after power-up and a clause 22
// MDC/MDIO master. An operation starts when bit 31 of the command word
// changes, and the status word returns that bit once the operation is over.
module zt_mdio #(
  parameter int RESET_CYCLES_LOG2 = 19,
  parameter int MDC_HALF_PERIOD   = 10
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        phy_reset_request,
  input  logic [31:0] command,
  output logic [31:0] status,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
  output logic        phy_reset_n,
  input  logic        phy_int_n
);

  // PHY reset, held from every ctrl reset for 2^RESET_CYCLES_LOG2 cycles
  logic [RESET_CYCLES_LOG2:0] reset_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      reset_count <= '0;
      phy_reset_n <= 1'b0;
    end else begin
      if (!reset_count[RESET_CYCLES_LOG2])
        reset_count <= reset_count + 1'b1;
      phy_reset_n <= reset_count[RESET_CYCLES_LOG2] && !phy_reset_request;
    end

  // Pin inputs
  logic mdio_seen, interrupt_n;

  zt_sync_bit #(.WIDTH(2), .RESET_VALUE(1'b1)) u_pin_sync (
    .clk, .reset, .d({mdio_in, phy_int_n}), .q({mdio_seen, interrupt_n}));

  // Management frame: 32 preamble bits, start, operation, PHY and register
  // addresses, turnaround and 16 data bits
  logic [$clog2(MDC_HALF_PERIOD)-1:0] divider;
  logic        started;
  logic        busy;
  logic        reading;
  logic [6:0]  bit_index;
  logic [63:0] frame;
  logic [15:0] read_data;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      divider     <= '0;
      started     <= 1'b0;
      busy        <= 1'b0;
      reading     <= 1'b0;
      bit_index   <= '0;
      frame       <= '0;
      read_data   <= '0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      mdc         <= 1'b0;
      mdio_enable <= 1'b0;
      if (command[31] != started) begin
        started   <= command[31];
        busy      <= 1'b1;
        reading   <= command[30];
        bit_index <= '0;
        divider   <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, command[30] ? 2'b10 : 2'b01, command[25:16],
                      2'b10, command[15:0]};
      end
    end else begin
      divider <= divider + 1'b1;
      if (divider == $bits(divider)'(MDC_HALF_PERIOD - 1)) begin
        divider <= '0;
        mdc     <= ~mdc;
        if (mdc) begin
          // Falling edge: next bit out, the PHY drives from the turnaround on a read
          bit_index   <= bit_index + 1'b1;
          frame       <= {frame[62:0], 1'b1};
          mdio_out    <= frame[63];
          mdio_enable <= !(reading && bit_index >= 7'd46) && bit_index < 7'd64;
          if (bit_index == 7'd64)
            busy <= 1'b0;
        end else if (reading && bit_index >= 7'd49)
          read_data <= {read_data[14:0], mdio_seen};
      end
    end

  logic unused;
  assign unused = ^command[29:26];

  assign status = {busy ? !started : started, 13'd0, !interrupt_n, busy, read_data};

endmodule
