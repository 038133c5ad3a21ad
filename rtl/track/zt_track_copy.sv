// Copy broadcast decoder for the four preprocessor banks
//
// We decode each copy word once for all four preprocessors and hand them
// whole memory words. Window offsets are reduced modulo N[s] here, off the
// track path, so that the centre pipeline only ever folds a value lying
// in (-N, 3N). Offsets, drift scales and drift defaults are buffered until
// the last word of their memory row arrives, which relies on the store
// order of the copy.
module zt_track_copy
  import zt_pkg::*;
  import zt_track_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  copy_word_t  copy,

  output logic        param_valid,
  output logic [1:0]  param_target,
  output logic [8:0]  param_addr,
  output logic [35:0] param_data
);

  localparam int MOD_STAGES = 11;

  // Address decode
  logic        stage_valid;
  logic [13:0] stage_addr;
  logic [17:0] stage_data;
  logic [4:0]  stage_set;

  function automatic logic [4:0] set_of(input logic [13:0] addr);
    set_of = '0;
    for (int n = 1; n < NUM_SETS; n++)
      if (addr >= 14'(SET_WORDS * n))
        set_of = 5'(n);
  endfunction

  always_ff @(posedge clk) begin
    stage_valid <= copy.valid && !rst;
    stage_addr  <= copy.addr;
    stage_data  <= copy.data;
    stage_set   <= set_of(copy.addr);
  end

  logic [9:0] offset;
  logic       in_sets;
  assign in_sets = stage_addr < 14'(TABLE_BASE);
    // 672 * set as shifts
  assign offset  = 10'(stage_addr - ({9'd0, stage_set} << 9) - ({9'd0, stage_set} << 7)
                                  - ({9'd0, stage_set} << 5));

  logic       is_window, is_scale, is_drift, is_pos, is_table, is_cross;
  logic [3:0] sl;

  always_comb begin
    is_window = in_sets && offset >= 10'(OFS_WINDOW) && offset < 10'(OFS_WINDOW + NUM_SL);
    is_scale  = in_sets && offset >= 10'(OFS_DSCALE) && offset < 10'(OFS_DSCALE + NUM_SL);
    is_drift  = in_sets && offset >= 10'(OFS_DDRIFT) && offset < 10'(OFS_DDRIFT + NUM_SL);
    is_pos    = in_sets && offset >= 10'(OFS_DPOS)   && offset < 10'(OFS_DPOS + NUM_SL);
    is_table  = stage_addr >= 14'(TABLE_BASE) && stage_addr < 14'(TABLE_BASE + 64);
    is_cross  = stage_addr >= 14'(CROSSING_BASE) && stage_addr < 14'(CROSSING_BASE + NUM_SL);
    sl = 4'(offset - 10'(OFS_WINDOW));
    if (is_scale) sl = 4'(offset - 10'(OFS_DSCALE));
    if (is_drift) sl = 4'(offset - 10'(OFS_DDRIFT));
    if (is_pos)   sl = 4'(offset - 10'(OFS_DPOS));
    if (is_cross) sl = 4'(stage_addr - 14'(CROSSING_BASE));
  end

  // Offset modulo N, one restoring step a cycle
  logic [MOD_STAGES:0]       mod_valid;
  logic [MOD_STAGES:0][19:0] mod_value;
  logic [MOD_STAGES:0][3:0]  mod_sl;
  logic [MOD_STAGES-1:0][8:0] mod_count;

  always_comb begin
    mod_valid[0] = stage_valid && is_window;
    mod_sl[0]    = sl;
    mod_count[0] = '0;
    for (int i = 0; i < NUM_SL; i++)
      if (sl == 4'(i))
        mod_count[0] = 9'(seg_count(i));
    // A negative offset gets N * 1024 added first, which keeps its residue.
    mod_value[0] = stage_data[17] ? 20'(signed'(stage_data)) + {1'b0, mod_count[0], 10'd0}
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
      scale_row[sl] <= stage_data[16:0];
    if (stage_valid && is_drift)
      drift_row[sl] <= stage_data;
  end

  // Memory writes
  always_ff @(posedge clk) begin
    param_valid <= 1'b0;
    param_addr  <= {stage_set, sl};
    param_data  <= '0;
    if (stage_valid && !rst) begin
      if (is_drift) begin
        param_valid  <= 1'b1;
        param_target <= PARAM_WINDOW;
        param_data   <= {10'd0, offset_row[sl], scale_row[sl]};
      end else if (is_pos) begin
        param_valid  <= 1'b1;
        param_target <= PARAM_DEFAULT;
        param_data   <= {drift_row[sl], stage_data};
      end else if (is_table) begin
        param_valid  <= 1'b1;
        param_target <= PARAM_TABLE;
        param_addr   <= 9'(stage_addr - 14'(TABLE_BASE));
        param_data   <= 36'(stage_data[4:0]);
      end else if (is_cross) begin
        param_valid  <= 1'b1;
        param_target <= PARAM_CROSS;
        param_addr   <= 9'(sl);
        param_data   <= 36'(stage_data[16:0]);
      end
    end
  end

endmodule
