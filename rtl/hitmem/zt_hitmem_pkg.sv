// Hit memory timing constants
package zt_hitmem_pkg;

  // Cycles from query_valid to answer_valid
  localparam int HITMEM_LATENCY = 10;

  // Minimum spacing of accepted queries and hits, in core cycles
  localparam int QUERY_SPACING = 6;
  localparam int HIT_SPACING   = 4;

  // The scrubber's window count advances once every 2**TICK_BITS cycles
  localparam int TICK_BITS     = 6;

endpackage
