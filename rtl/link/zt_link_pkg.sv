// CRC steps shared by the link receivers
package zt_link_pkg;

  // One step of each CRC, MSB first, over a chunk of the word
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--)
      c = {c[30:0], 1'b0} ^ ((c[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
    return c;
  endfunction

  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 15; i >= 0; i--)
      c = {c[14:0], 1'b0} ^ ((c[15] ^ data[i]) ? 16'h1021 : 16'h0);
    return c;
  endfunction

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [3:0] data);
    logic [7:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--)
      c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? 8'h07 : 8'h0);
    return c;
  endfunction

endpackage
