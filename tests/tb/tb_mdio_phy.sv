// Clause 22 management slave of the PHY model with a few registers
`timescale 1ns/1ps

module tb_mdio_phy #(
  parameter logic [4:0]  ADDRESS = 5'd1,
  parameter logic [15:0] ID_HIGH = 16'h5A54,
  parameter logic [15:0] ID_LOW  = 16'h5001,
  parameter real         CLOCK_TO_OUT = 10.0
) (
  input  logic mdc,
  inout  wire  mdio
);

  // Register 0 control (read-write, bit 15 clears itself), 1 status, 2 and 3 identifier
  logic [15:0] control = 16'h1140;
  logic [15:0] status  = 16'h796D;

  int reads  = 0;
  int writes = 0;
  int errors = 0;

  function automatic logic [15:0] register_value(input logic [4:0] number);
    case (number)
      5'd0:    return control;
      5'd1:    return status;
      5'd2:    return ID_HIGH;
      5'd3:    return ID_LOW;
      default: return 16'h0000;
    endcase
  endfunction

  logic drive = 1'b0;
  logic drive_value = 1'b1;

  assign mdio = drive ? drive_value : 1'bz;

  // Frame decode on rising edges of MDC
  typedef enum {HUNT, HEADER, WRITE_DATA, READ_DATA} state_e;

  state_e      state = HUNT;
  int          ones = 0;
  int          count = 0;
  logic [12:0] header;
  logic [17:0] data;
  int          falling = 0;
  logic [15:0] read_value;

  always @(posedge mdc) begin
    case (state)
      HUNT:
        if (mdio === 1'b1)
          ones++;
        else begin
          if (ones >= 32) begin
            state  = HEADER;
            count  = 1;
            header = '0;
          end
          ones = 0;
        end

      // Start bit 1, operation, PHY address, register address
      HEADER: begin
        header = {header[11:0], mdio === 1'b1};
        count++;
        if (count == 14) begin
          if (header[12] !== 1'b1 || header[11:10] == 2'b00 || header[11:10] == 2'b11) begin
            errors++;
            state = HUNT;
          end else if (header[9:5] != ADDRESS)
            state = HUNT;
          else if (header[11:10] == 2'b10) begin
            read_value = register_value(header[4:0]);
            reads++;
            falling = 0;
            state = READ_DATA;
          end else begin
            count = 0;
            state = WRITE_DATA;
          end
        end
      end

      // Turnaround 10, then 16 data bits
      WRITE_DATA: begin
        data = {data[16:0], mdio === 1'b1};
        count++;
        if (count == 18) begin
          if (data[17:16] != 2'b10)
            errors++;
          else begin
            writes++;
            if (header[4:0] == 5'd0)
              control = data[15:0] & 16'h7FFF;
          end
          state = HUNT;
        end
      end

      default: ;
    endcase
  end

  // Read: the card lets go for the first turnaround bit, the PHY drives 0
  // and then the data, one bit after every falling edge of MDC
  always @(negedge mdc)
    if (state == READ_DATA) begin
      falling++;
      if (falling == 2) begin
        #(CLOCK_TO_OUT);
        drive       = 1'b1;
        drive_value = 1'b0;
      end else if (falling >= 3 && falling <= 18) begin
        #(CLOCK_TO_OUT);
        drive_value = read_value[18 - falling];
      end else if (falling == 19) begin
        #(CLOCK_TO_OUT);
        drive = 1'b0;
        state = HUNT;
        ones  = 0;
      end
    end

endmodule
