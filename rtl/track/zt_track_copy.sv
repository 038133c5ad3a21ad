// Copy broadcast decoder for the four preprocessor banks
//
// We decode each copy word once for all four preprocessors and hand them
// whole memory words. Window offsets are reduced modulo N[s] here, off the
// track path, so that the centre pipeline only ever folds a value lying
// in (-N, 3N). Offsets, drift scales and drift defaults are buffered until
// the last word of their memory row arrives, which relies on the store
// order of the copy. The write leaves through COPIES registered copies,
// one for each preprocessor, two cycles after its copy word.
module zt_track_copy
  import zt_pkg::*;
  import zt_track_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  copy_word_t              copy,

  output logic [COPIES-1:0]       param_valid,
  output logic [COPIES-1:0][1:0]  param_target,
  output logic [COPIES-1:0][8:0]  param_addr,
  output logic [COPIES-1:0][35:0] param_data
);

  localparam int MOD_STAGES = 11;
  localparam int SET_BLOCKS = SET_WORDS / 32;
  localparam int OUTSIDE    = 31;

  // A set starts on a 32-word block, so the set and the block within it
  // follow from the upper address bits alone, and every row index from
  // the lowest four.
  if (SET_WORDS % 32 != 0 || TABLE_BASE % 32 != 0 || TABLE_BASE != NUM_SETS * SET_WORDS
      || SET_BLOCKS >= OUTSIDE) begin : g_bad_layout
    $fatal(1, "zt_track_copy: store layout does not fall on 32-word blocks");
  end

  typedef logic [10*512-1:0] block_table_t;

  function automatic block_table_t block_table();
    for (int b = 0; b < 512; b++)
      if (b < TABLE_BASE / 32)
        block_table[10 * b +: 10] = {5'(b / SET_BLOCKS), 5'(b % SET_BLOCKS)};
      else
        block_table[10 * b +: 10] = {5'd0, 5'(OUTSIDE)};
  endfunction

  localparam block_table_t BLOCK_TABLE = block_table();

  // Address split
  logic        stage_valid;
  logic [13:0] stage_addr;
  logic [17:0] stage_data;
  logic [4:0]  stage_set, stage_block;
  logic [3:0]  window_index, scale_index, drift_index, pos_index, cross_index;
  logic [8:0]  table_addr;

  always_ff @(posedge clk) begin
    stage_valid               <= copy.valid && !rst;
    stage_addr                <= copy.addr;
    stage_data                <= copy.data;
    {stage_set, stage_block}  <= BLOCK_TABLE[10 * copy.addr[13:5] +: 10];
    window_index              <= 4'(copy.addr - 14'(OFS_WINDOW));
    scale_index               <= 4'(copy.addr - 14'(OFS_DSCALE));
    drift_index               <= 4'(copy.addr - 14'(OFS_DDRIFT));
    pos_index                 <= 4'(copy.addr - 14'(OFS_DPOS));
    cross_index               <= 4'(copy.addr - 14'(CROSSING_BASE));
    table_addr                <= 9'(copy.addr - 14'(TABLE_BASE));
  end

  // Word kind
  logic [9:0] offset;
  logic       is_window, is_scale, is_drift, is_pos, is_table, is_cross;
  assign offset = {stage_block, stage_addr[4:0]};

  always_comb begin
    is_window = offset >= 10'(OFS_WINDOW) && offset < 10'(OFS_WINDOW + NUM_SL);
    is_scale  = offset >= 10'(OFS_DSCALE) && offset < 10'(OFS_DSCALE + NUM_SL);
    is_drift  = offset >= 10'(OFS_DDRIFT) && offset < 10'(OFS_DDRIFT + NUM_SL);
    is_pos    = offset >= 10'(OFS_DPOS)   && offset < 10'(OFS_DPOS + NUM_SL);
    is_table  = stage_addr >= 14'(TABLE_BASE) && stage_addr < 14'(TABLE_BASE + 64);
    is_cross  = stage_addr >= 14'(CROSSING_BASE) && stage_addr < 14'(CROSSING_BASE + NUM_SL);
  end

  // Offset modulo N, one restoring step a cycle
  logic [MOD_STAGES:0]        mod_valid;
  logic [MOD_STAGES:0][19:0]  mod_value;
  logic [MOD_STAGES:0][3:0]   mod_sl;
  logic [MOD_STAGES-1:0][8:0] mod_count;
  logic [8:0]                 window_count;

  always_comb begin
    window_count = '0;
    for (int i = 0; i < NUM_SL; i++)
      if (window_index == 4'(i))
        window_count = 9'(seg_count(i));
  end

  // A negative offset gets N * 1024 added first, which keeps its residue.
  always_ff @(posedge clk) begin
    mod_valid[0] <= stage_valid && is_window && !rst;
    mod_sl[0]    <= window_index;
    mod_count[0] <= window_count;
    mod_value[0] <= stage_data[17] ? 20'(signed'(stage_data)) + {1'b0, window_count, 10'd0}
                                   : 20'(stage_data);
  end

  for (genvar j = 0; j < MOD_STAGES; j++) begin : g_mod
    localparam int SHIFT = MOD_STAGES - 1 - j;
    logic [19:0] step_size;
    assign step_size = 20'(mod_count[j]) << SHIFT;
    if (j + 1 < MOD_STAGES) begin : g_count
      always_ff @(posedge clk)
        mod_count[j+1] <= mod_count[j];
    end
    always_ff @(posedge clk) begin
      mod_valid[j+1] <= mod_valid[j] && !rst;
      mod_sl[j+1]    <= mod_sl[j];
      mod_value[j+1] <= mod_value[j] >= step_size ? mod_value[j] - step_size : mod_value[j];
    end
  end

  // Row buffers
  logic [NUM_SL-1:0][8:0]  offset_row;
  logic [NUM_SL-1:0][16:0] scale_row;
  logic [NUM_SL-1:0][17:0] drift_row;

  always_ff @(posedge clk) begin
    if (mod_valid[MOD_STAGES])
      offset_row[mod_sl[MOD_STAGES]] <= mod_value[MOD_STAGES][8:0];
    if (stage_valid && is_scale)
      scale_row[scale_index] <= stage_data[16:0];
    if (stage_valid && is_drift)
      drift_row[drift_index] <= stage_data;
  end

  // Memory write
  logic        write_valid;
  logic [1:0]  write_target;
  logic [8:0]  write_addr;
  logic [35:0] write_data;

  always_comb begin
    write_valid  = stage_valid && (is_drift || is_pos || is_table || is_cross);
    write_target = PARAM_WINDOW;
    write_addr   = {stage_set, drift_index};
    write_data   = {10'd0, offset_row[drift_index], scale_row[drift_index]};
    if (is_pos) begin
      write_target = PARAM_DEFAULT;
      write_addr   = {stage_set, pos_index};
      write_data   = {drift_row[pos_index], stage_data};
    end
    if (is_table) begin
      write_target = PARAM_TABLE;
      write_addr   = table_addr;
      write_data   = 36'(stage_data[4:0]);
    end
    if (is_cross) begin
      write_target = PARAM_CROSS;
      write_addr   = 9'(cross_index);
      write_data   = 36'(stage_data[16:0]);
    end
  end

  // One registered copy for each preprocessor. The names keep synthesis
  // from merging them back into one.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic        valid_replica;
    logic [1:0]  target_replica;
    logic [8:0]  addr_replica;
    logic [35:0] data_replica;

    always_ff @(posedge clk) begin
      valid_replica  <= write_valid && !rst;
      target_replica <= write_target;
      addr_replica   <= write_addr;
      data_replica   <= write_data;
    end

    assign param_valid[c]  = valid_replica;
    assign param_target[c] = target_replica;
    assign param_addr[c]   = addr_replica;
    assign param_data[c]   = data_replica;
  end

endmodule
