// Card-wide constants and records
package zt_pkg;

  // Links and grid
  localparam int NUM_SL         = 9;
  localparam int NUM_SLOTS      = 4;
  localparam int WINDOW_CYCLES  = 24;
  localparam logic [11:0] SYNC  = 12'hF62;

  // The RTL's count, in core cycles, from the first 2D header bit on the
  // pins to the first result header bit on the pins for a 2D arrival age of
  // 4. On the card the header leaves the pins the arrival age plus 109 to
  // 110 cycles (set by the lane phases) after the first 2D header bit on the
  // latest lane. Must stay below 120.
  localparam int LATENCY        = 114;

  // Depth of the per-unit copies of the core resets and the grid phase
  localparam int COPY_STAGES    = 2;

  // Superlayer geometry
  localparam int MAX_LOCAL_SEGMENTS = 192;

  function automatic int seg_count(input int superlayer);
    case (superlayer)
      0, 1:    return 160;
      2:       return 192;
      3:       return 224;
      4:       return 256;
      5:       return 288;
      6:       return 320;
      7:       return 352;
      default: return 384;
    endcase
  endfunction

  // Network
  localparam int NUM_INPUTS     = 18;
  localparam int NUM_HIDDEN     = 30;
  localparam int NUM_OUTPUTS    = 2;
  localparam int NUM_SETS       = 20;
  localparam int NUM_LANES      = 27;
  localparam int SET_WORDS      = 672;
  localparam int STORE_WORDS    = 13522;
  localparam int TABLE_BASE     = 13440;
  localparam int MAXDRIFT_BASE  = 13504;
  localparam int CROSSING_BASE  = 13513;

  // Set layout offsets
  localparam int OFS_W1         = 0;
  localparam int OFS_B1         = 540;
  localparam int OFS_W2         = 570;
  localparam int OFS_B2         = 630;
  localparam int OFS_WINDOW     = 632;
  localparam int OFS_DSCALE     = 641;
  localparam int OFS_DDRIFT     = 650;
  localparam int OFS_DPOS       = 659;
  localparam int OFS_RANGE      = 668;

  typedef logic signed [17:0] word18_t;

  // Hit report fields
  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  segment;
    logic [12:0] window;
    logic [7:0]  drift;
  } hit_report_t;

  localparam logic [1:0] HIT_IDLE = 2'b00;
  localparam logic [1:0] HIT_HIT  = 2'b01;

  // 2D track record
  typedef struct packed {
    logic        present;
    logic signed [12:0] omega;
    logic [12:0] phi;
    logic [3:0]  id;
    logic [16:0] reserved;
    logic [15:0] crc;
  } track_record_t;

  // Result word flags, bit 0 is result bit 16
  typedef enum int {
    FLAG_UNCLEAN   = 0,
    FLAG_CRC       = 1,
    FLAG_LATE      = 2,
    FLAG_WEIGHTS   = 3,
    FLAG_RESET     = 4,
    FLAG_TIMING    = 5,
    FLAG_QUADRANT  = 6,
    FLAG_EVENTTIME = 7
  } flag_bit_e;

  typedef struct packed {
    logic        valid;
    logic        present;
    logic [4:0]  sector;
    logic signed [15:0] z;
    logic [15:0] theta;
    logic [8:0]  flags;
    logic [8:0]  hit_mask;
    logic [3:0]  id;
    logic [2:0]  reserved;
  } result_word_t;

  // Weight copy broadcast, one store word a cycle
  typedef struct packed {
    logic        valid;
    logic [13:0] addr;
    logic [17:0] data;
  } copy_word_t;

endpackage
