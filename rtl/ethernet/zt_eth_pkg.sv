// Ethernet constants, CRC step and frame offsets
package zt_eth_pkg;

  // UDP ports of the card
  localparam logic [15:0] REGISTER_PORT = 16'h5A54;
  localparam logic [15:0] READOUT_PORT  = 16'h5A55;

  // Largest request, 183 operations of 8 bytes after the request number
  localparam int MAX_OPERATIONS = 183;

  // Reply status, as on the register port
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  // Frame offsets after the start frame delimiter
  localparam int IP_HEADER    = 14;
  localparam int UDP_PAYLOAD  = 42;
  localparam int MIN_FRAME    = 60;
  localparam int MAX_FRAME    = 1514;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // One byte of the IEEE 802.3 CRC-32, reflected form, least significant bit first
  function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  // Status counters in eth_tx, 16 bits each
  typedef enum int {
    COUNT_RECEIVED   = 0,
    COUNT_FCS        = 1,
    COUNT_IP_CHECK   = 2,
    COUNT_FRAGMENT   = 3,
    COUNT_UDP_CHECK  = 4,
    COUNT_NO_SLOT    = 5,
    COUNT_MALFORMED  = 6,
    COUNT_ARP        = 7,
    COUNT_REQUESTS   = 8,
    COUNT_REPEATED   = 9,
    COUNT_ABORTED    = 10,
    COUNT_SENT       = 11,
    COUNT_READOUT    = 12,
    COUNT_LOST       = 13
  } counter_e;

  localparam int NUM_COUNTERS = 14;

endpackage
