// Track path records
package zt_track_pkg;

  // Side information that travels with a track from its preprocessor to
  // the result word
  typedef struct packed {
    logic        present;
    logic [4:0]  sector;
    logic [3:0]  id;
    logic [8:0]  hit_mask;
    logic [15:0] window;
    logic [8:0]  flags;
  } track_side_t;

  // Per-window record kept by the formatter, formed at the CRC verdict
  typedef struct packed {
    logic [15:0] window;
    logic        crc_failed;
    logic        late;
    logic        timing_bad;
    logic [3:0]  present;
    logic [15:0] id;
  } window_record_t;

  // Active-bank write decoded from the copy broadcast
  localparam logic [1:0] PARAM_WINDOW  = 2'd0;  // {offset mod N, S}
  localparam logic [1:0] PARAM_DEFAULT = 2'd1;  // {DT, DP}
  localparam logic [1:0] PARAM_TABLE   = 2'd2;
  localparam logic [1:0] PARAM_CROSS   = 2'd3;  // K

endpackage
