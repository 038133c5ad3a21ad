// SPI NOR flash model for the control tests: read 03, page program 02,
// sector erase 20, write enable 06 and read status 05, in mode 0
`timescale 1ns / 1ps

module spi_flash_model #(
  parameter logic [23:0] BASE       = 24'h40_0000,
  parameter int          SIZE_LOG2  = 16,
  parameter int          PROGRAM_NS = 20000,
  parameter int          ERASE_NS   = 200000
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam int SIZE = 1 << SIZE_LOG2;

  // Only a window of SIZE bytes from BASE is stored. Outside it the flash
  // reads as erased and writes are counted as errors.
  logic [7:0] memory [SIZE];

  int     errors = 0;
  int     ignored = 0;
  int     programs = 0;
  int     erases = 0;
  realtime busy_until = 0;
  bit     write_enable = 1'b0;

  function automatic bit in_progress();
    return $realtime < busy_until;
  endfunction

  function automatic logic [7:0] read_byte(input logic [23:0] address);
    if (address >= BASE && address - BASE < SIZE)
      return memory[address - BASE];
    return 8'hFF;
  endfunction

  function automatic logic [7:0] status_byte();
    return {6'd0, write_enable, in_progress()};
  endfunction

  initial
    for (int i = 0; i < SIZE; i++) memory[i] = 8'hFF;

  // Transaction state
  int          bits;
  logic [7:0]  shift;
  logic [7:0]  opcode;
  int          byte_count;
  logic [23:0] address;
  bit          dropped;
  logic [7:0]  page [256];
  bit          page_written [256];
  logic [7:0]  out_byte;
  int          out_bit;
  bit          sending;

  initial miso = 1'b1;

  always @(negedge cs_n) begin
    if (sck)
      errors++;
    bits       = 0;
    byte_count = 0;
    sending    = 1'b0;
    dropped    = 1'b0;
    for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
  end

  // Input on rising edges
  always @(posedge sck) if (!cs_n) begin
    shift = {shift[6:0], mosi};
    bits++;
    if (bits % 8 == 0) begin
      if (byte_count == 0) begin
        opcode = shift;
        // A flash that is busy answers only the status instruction
        if (in_progress() && opcode != 8'h05) begin
          dropped = 1'b1;
          ignored++;
        end
        if (opcode == 8'h05) begin
          out_byte = status_byte();
          out_bit  = 0;
          sending  = 1'b1;
        end
      end else if (byte_count <= 3 && opcode != 8'h05 && opcode != 8'h06) begin
        address = {address[15:0], shift};
        if (byte_count == 3 && opcode == 8'h03 && !dropped) begin
          out_byte = read_byte(address);
          out_bit  = 0;
          sending  = 1'b1;
        end
      end else if (opcode == 8'h02 && !dropped) begin
        page[(address[7:0] + byte_count - 4) % 256] = shift;
        page_written[(address[7:0] + byte_count - 4) % 256] = 1'b1;
      end
      byte_count++;
    end
  end

  // Output on falling edges
  always @(negedge sck) if (!cs_n && sending) begin
    miso = out_byte[7 - out_bit];
    out_bit++;
    if (out_bit == 8) begin
      out_bit = 0;
      if (opcode == 8'h03) begin
        address  = address + 1'b1;
        out_byte = read_byte(address);
      end else begin
        out_byte = status_byte();
      end
    end
  end

  // Instructions that act at deselect, only on a byte boundary
  always @(posedge cs_n) begin
    miso = 1'b1;
    if (!dropped && bits % 8 == 0 && byte_count > 0) begin
      case (opcode)
        8'h06: write_enable = 1'b1;
        8'h02:
          if (write_enable && byte_count >= 4) begin
            for (int i = 0; i < 256; i++)
              if (page_written[i]) begin
                if ({address[23:8], 8'(i)} >= BASE && {address[23:8], 8'(i)} - BASE < SIZE)
                  memory[{address[23:8], 8'(i)} - BASE] =
                    memory[{address[23:8], 8'(i)} - BASE] & page[i];
                else
                  errors++;
              end
            write_enable = 1'b0;
            busy_until   = $realtime + PROGRAM_NS * 1ns;
            programs++;
          end else begin
            errors++;
          end
        8'h20:
          if (write_enable && byte_count == 4) begin
            for (int i = 0; i < 4096; i++)
              if ({address[23:12], 12'(i)} >= BASE && {address[23:12], 12'(i)} - BASE < SIZE)
                memory[{address[23:12], 12'(i)} - BASE] = 8'hFF;
            write_enable = 1'b0;
            busy_until   = $realtime + ERASE_NS * 1ns;
            erases++;
          end else begin
            errors++;
          end
        default: ;
      endcase
    end
  end

endmodule
