// Window numbering through the link resets and the engine feed of empty track slots
`timescale 1ns/1ps
module tb_track_path;
  import zt_pkg::*;
  import zt_track_pkg::*;

  parameter int  L         = 8;
  localparam int BACK_STEP = 14 + L + (L % 2);
  localparam int QUADRANT  = 0;
  localparam int MAX_LINES = 20;

  // Schedule in windows of 24 cycles, window n starting at cycle 24n
  localparam int STARTUP_WINDOWS = 3;
  localparam int COPY_START      = 24 * 4 + 10;
  localparam int COPY_END        = COPY_START + STORE_WORDS;
  localparam int SET_FROM        = COPY_END / WINDOW_CYCLES + 3;
  localparam int LINK_RESET_FROM = 24 * 580 + 10;
  // The verdict cycle of window 583 is the first cycle after the later link
  // reset, so that record is the first one taken out of it.
  localparam int LINK_RESET_TO   = 24 * 583 + 20;
  localparam int DP_RESET_FROM   = 24 * 590 + 5;
  localparam int DP_RESET_TO     = 24 * 591 + 5;
  localparam int CASE_WINDOW     = 600;
  localparam int WINDOWS         = 650;
  localparam int END_CYCLE       = 24 * WINDOWS;

  logic clk = 1'b0;
  always #4.1667 clk = !clk;

  int         cycle = 0;
  logic [4:0] grid_phase = '0;

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    grid_phase <= grid_phase == 5'd23 ? 5'd0 : grid_phase + 5'd1;
  end

  function automatic logic link_reset_at(input int c);
    return c < 24 * STARTUP_WINDOWS || (c >= LINK_RESET_FROM && c < LINK_RESET_TO);
  endfunction

  function automatic logic dp_reset_at(input int c);
    return link_reset_at(c) || (c >= DP_RESET_FROM && c < DP_RESET_TO);
  endfunction

  // A window is fed cleanly when no datapath reset falls between its header
  // and the last step of slot 3.
  logic dp_clear [WINDOWS];

  initial for (int n = 0; n < WINDOWS; n++) begin
    dp_clear[n] = 1'b1;
    for (int c = 24 * n; c <= 24 * n + 21 + BACK_STEP + 24; c++)
      if (dp_reset_at(c))
        dp_clear[n] = 1'b0;
  end

  // Active bank: sector table and the two defaults of each set
  logic [4:0] sector_table [64];

  initial for (int i = 0; i < 64; i++)
    sector_table[i] = 5'((7 * i + 7) % 24);

  function automatic logic [17:0] drift_default(input int set_number, input int sl);
    return 18'(set_number * 1024 + sl * 16 + 1);
  endfunction

  function automatic logic [17:0] position_default(input int set_number, input int sl);
    return 18'(-(set_number * 1024 + sl * 16 + 2));
  endfunction

  function automatic logic [17:0] store_word(input int addr);
    int set_number, offset;
    if (addr >= TABLE_BASE && addr < TABLE_BASE + 64)
      return 18'(sector_table[addr - TABLE_BASE]);
    if (addr >= TABLE_BASE)
      return '0;
    set_number = addr / SET_WORDS;
    offset     = addr % SET_WORDS;
    if (offset >= OFS_DDRIFT && offset < OFS_DDRIFT + NUM_SL)
      return drift_default(set_number, offset - OFS_DDRIFT);
    if (offset >= OFS_DPOS && offset < OFS_DPOS + NUM_SL)
      return position_default(set_number, offset - OFS_DPOS);
    return '0;
  endfunction

  function automatic int entry_of(input int value);
    for (int i = 0; i < 64; i++)
      if (sector_table[i] == 5'(value))
        return i;
    return -1;
  endfunction

  // Frames
  typedef struct packed {
    logic        present;
    logic [12:0] omega;
    logic [12:0] phi;
    logic [3:0]  id;
  } slot_t;

  function automatic logic [15:0] header_of(input int n);
    return 16'(32'h8000 + 3 * n);
  endfunction

  function automatic logic crc_ok_of(input int n);
    return n >= STARTUP_WINDOWS + 2 && n != 300 && n != 301;
  endfunction

  function automatic logic [31:0] mix(input int n, input int k);
    logic [31:0] h;
    h = 32'(n) * 32'h9E3779B1 + 32'(k) * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'hC2B2AE3D;
    return h ^ (h >> 13);
  endfunction

  function automatic slot_t placed(input logic present, input int entry, input logic [8:0] low);
    slot_t s;
    s.present = present;
    s.phi     = {2'(QUADRANT), 2'(entry >> 4), low};
    s.omega   = {4'(entry), low};
    s.id      = 4'(entry);
    return s;
  endfunction

  // Window CASE_WINDOW has one track, in slot 1, and its empty slots
  // select entries 0 (phi = omega = 0), 19 and 1. The next window swaps
  // present and empty.
  function automatic slot_t slot_of(input int n, input int k);
    slot_t       s;
    logic [31:0] h;
    int          entry;
    if (n == CASE_WINDOW || n == CASE_WINDOW + 1) begin
      case (k)
        0:       entry = 0;
        1:       entry = entry_of(12);
        2:       entry = entry_of(19);
        default: entry = entry_of(1);
      endcase
      s = placed((n == CASE_WINDOW) == (k == 1), entry, k == 0 ? 9'd0 : 9'h0A5);
      return s;
    end
    h = mix(n, k);
    s.present = h[0] || h[1];
    s.omega   = h[14:2];
    s.phi     = h[17:15] == 3'd0 ? h[30:18] : {2'(QUADRANT), h[28:18]};
    s.id      = h[7:4];
    return s;
  endfunction

  function automatic logic [63:0] word_of(input int n, input int w);
    logic [15:0] header;
    slot_t       s;
    header = header_of(n);
    case (w)
      0: return {SYNC, header[15:12], SYNC, header[11:8], SYNC, header[7:4], SYNC, header[3:0]};
      1: return {1'b1, 21'(n * 100), 42'd0};
      default: begin
        s = slot_of(n, w - 2);
        return {s.present, s.omega, s.phi, s.id, 33'd0};
      end
    endcase
  endfunction

  // Stimulus
  logic        link_rst, dp_rst;
  copy_word_t  copy;
  logic [63:0] frame_word;
  logic        frame_crc_ok;

  always_comb begin
    link_rst     = link_reset_at(cycle);
    dp_rst       = dp_reset_at(cycle);
    copy.valid   = cycle >= COPY_START && cycle < COPY_END;
    copy.addr    = 14'(cycle - COPY_START);
    copy.data    = copy.valid ? store_word(cycle - COPY_START) : '0;
    frame_word   = word_of(cycle / WINDOW_CYCLES, (cycle % WINDOW_CYCLES) / 4);
    frame_crc_ok = crc_ok_of(cycle / WINDOW_CYCLES);
  end

  // Unit under test
  logic [8:0]       mem_query_valid;
  logic [8:0][8:0]  mem_query_centre;
  logic [8:0][20:0] mem_query_time;
  logic [8:0]       answer_valid;
  logic [3:0]       eng_start, eng_valid, late_unclean;
  logic [3:0][17:0] eng_x;
  logic [3:0][4:0]  eng_set;
  logic [3:0][43:0] eng_side;
  logic [35:0]      late_hit_mask;
  logic             record_valid;
  window_record_t   record;
  logic [31:0]      count_renumbered, count_schedule;

  zt_track_path #(.HITMEM_LATENCY(L)) dut (
    .clk, .link_rst, .dp_rst, .grid_phase, .quadrant(2'(QUADRANT)), .count_clear(1'b0),
    .frame_word, .frame_crc_ok, .frame_in_slot(1'b1), .timing_locked(1'b1),
    .timing_mismatch(1'b0), .weights_ready(1'b1), .commit_pending(1'b0), .copy,
    .link_clean('1), .mem_query_valid, .mem_query_centre, .mem_query_time, .answer_valid,
    .answer_found('0), .answer_time('0), .answer_pos('0), .eng_start, .eng_valid, .eng_x,
    .eng_set, .eng_side, .late_hit_mask, .late_unclean, .record_valid, .record,
    .count_renumbered, .count_schedule
  );

  // Stub hit memories answer every query with no hit
  logic [L-1:0] answer_pipe [9];

  initial for (int s = 0; s < 9; s++)
    answer_pipe[s] = '0;

  always @(posedge clk)
    for (int s = 0; s < 9; s++)
      answer_pipe[s] <= {answer_pipe[s][L-2:0], mem_query_valid[s]};

  for (genvar s = 0; s < 9; s++) begin : g_answer
    assign answer_valid[s] = answer_pipe[s][L-1];
  end

  // Numbering: the header's number when the CRC passed out of reset,
  // otherwise the previous number plus one, with 0xFFFF before the first
  // record after configuration
  int          number_errors = 0;
  int          records_seen = 0, sides_checked = 0;
  logic [15:0] expected_number [WINDOWS];
  logic [15:0] last_number = 16'hFFFF;
  logic [15:0] numbers_seen [WINDOWS];

  string       first_number_error;

  function automatic void number_error(input string text);
    if (number_errors == 0)
      first_number_error = text;
    if (number_errors < MAX_LINES)
      $display("ERROR %s", text);
    number_errors++;
  endfunction

  always @(posedge clk) begin
    int n;
    n = cycle / WINDOW_CYCLES;
    if (n < WINDOWS && cycle % WINDOW_CYCLES == 20) begin
      expected_number[n] = frame_crc_ok && !link_rst ? header_of(n) : last_number + 16'd1;
      last_number        = expected_number[n];
    end

    if (n < WINDOWS && record_valid === 1'b1) begin
      if (cycle % WINDOW_CYCLES != 21) begin
        number_error($sformatf("cycle %0d: record at phase %0d", cycle, cycle % WINDOW_CYCLES));
      end else begin
        numbers_seen[n] = record.window;
        if (record.window !== expected_number[n])
          number_error($sformatf("window %0d: record numbered %h, expected %h", n, record.window,
                                 expected_number[n]));
        records_seen++;
      end
    end else if (n < WINDOWS && cycle % WINDOW_CYCLES == 21) begin
      number_error($sformatf("window %0d: no record", n));
    end
  end

  // Engine feed. Cycle c belongs to the 24 cycles of eng_set of exactly one
  // window for each slot, from step BACK_STEP - 2 on, and x[0] is its
  // sixth cycle.
  int set_errors = 0;
  int empty_fed = 0, present_fed = 0, case_fed = 0, empty_in_table = 0;

  int         set_wrong [NUM_SLOTS], x_wrong [NUM_SLOTS];
  logic [4:0] other_set [NUM_SLOTS];
  logic       start_wrong [NUM_SLOTS];

  string      first_set_error;

  function automatic void set_error(input string text);
    if (set_errors == 0)
      first_set_error = text;
    if (set_errors < MAX_LINES)
      $display("ERROR %s", text);
    set_errors++;
  endfunction

  function automatic logic [4:0] expected_set(input int n, input int k);
    slot_t      s;
    logic [4:0] sector;
    s      = slot_of(n, k);
    sector = s.phi[12:11] == 2'(QUADRANT) ? sector_table[{s.phi[10:9], s.omega[12:9]}] : 5'd31;
    return s.present && sector < 5'(NUM_SETS) ? sector : 5'd0;
  endfunction

  function automatic logic [4:0] expected_sector(input int n, input int k);
    slot_t s;
    s = slot_of(n, k);
    if (!s.present)
      return 5'd0;
    return s.phi[12:11] == 2'(QUADRANT) ? sector_table[{s.phi[10:9], s.omega[12:9]}] : 5'd31;
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < NUM_SLOTS; k++) begin
      int          span, n, j;
      logic [4:0]  want_set;
      logic [17:0] want_x;
      logic [4:0]  table_sector;
      track_side_t side;
      slot_t       slot;
      span = cycle - (9 + 4 * k + BACK_STEP - 2);
      n    = span >= 0 ? span / WINDOW_CYCLES : -1;
      j    = span >= 0 ? span % WINDOW_CYCLES : -1;
      side = eng_side[k];
      slot = slot_of(n, k);

      // Window number on the side word at x[0]
      if (n >= 0 && n < WINDOWS && j == 5 && dp_clear[n]) begin
        if (eng_start[k] !== 1'b1)
          number_error($sformatf("window %0d slot %0d: no engine start", n, k));
        else if (side.window !== expected_number[n])
          number_error($sformatf("window %0d slot %0d: side numbered %h, expected %h", n, k,
                                 side.window, expected_number[n]));
        sides_checked++;
      end

      // Set for 24 cycles, defaults of that set on eng_x, present and sector
      if (n >= SET_FROM && n < WINDOWS && dp_clear[n]) begin
        want_set = expected_set(n, k);
        if (j == 0) begin
          set_wrong[k]  = 0;
          x_wrong[k]    = 0;
          other_set[k]  = want_set;
          start_wrong[k] = 1'b0;
        end
        if (eng_set[k] !== want_set) begin
          set_wrong[k]++;
          other_set[k] = eng_set[k];
        end
        if (j == 5 && (side.present !== slot.present || side.sector !== expected_sector(n, k)))
          set_error($sformatf("window %0d slot %0d: side present %0d sector %0d, expected %0d %0d", n, k,
                              side.present, side.sector, slot.present, expected_sector(n, k)));
        if (eng_start[k] !== (j == 5) || eng_valid[k] !== (j >= 5 && j < 5 + NUM_INPUTS))
          start_wrong[k] = 1'b1;
        if (j >= 5 && j < 5 + NUM_INPUTS) begin
          want_x = (j - 5) % 2 == 0 ? drift_default(want_set, (j - 5) / 2)
                                    : position_default(want_set, (j - 5) / 2);
          if (eng_x[k] !== want_x)
            x_wrong[k]++;
        end
        if (j == 23 && start_wrong[k])
          set_error($sformatf("window %0d slot %0d: start or valid out of step", n, k));
        if (j == 23 && (set_wrong[k] != 0 || x_wrong[k] != 0))
          set_error($sformatf("window %0d slot %0d present %0d: set %0d in %0d of 24 cycles, %0d of 18 inputs not set %0d's defaults",
                              n, k, slot.present, other_set[k], set_wrong[k], x_wrong[k], want_set));
        if (j == 23) begin
          if (slot.present)
            present_fed++;
          else
            empty_fed++;
          table_sector = sector_table[{slot.phi[10:9], slot.omega[12:9]}];
          if (!slot.present && slot.phi[12:11] == 2'(QUADRANT) && table_sector != 5'd0
              && table_sector < 5'(NUM_SETS))
            empty_in_table++;
          if (n == CASE_WINDOW || n == CASE_WINDOW + 1)
            case_fed++;
        end
      end
    end
  end

  initial begin
    wait (cycle == END_CYCLE + 3 * WINDOW_CYCLES);
    $write("numbering: windows 0 to 7 numbered");
    for (int n = 0; n < 8; n++)
      $write(" %h", numbers_seen[n]);
    $write(", expected");
    for (int n = 0; n < 8; n++)
      $write(" %h", expected_number[n]);
    $write("\nnumbering: windows 578 to 585 numbered");
    for (int n = 578; n < 586; n++)
      $write(" %h", numbers_seen[n]);
    $write(", expected");
    for (int n = 578; n < 586; n++)
      $write(" %h", expected_number[n]);
    $write("\n");
    if (records_seen < WINDOWS - 1 || sides_checked < 4 * (WINDOWS - 20)) begin
      number_error($sformatf("numbering: %0d records and %0d side words checked", records_seen,
                             sides_checked));
    end
    if (number_errors == 0)
      $display("PASS numbering: %0d records, %0d side words", records_seen, sides_checked);
    else
      $display("FAIL numbering: %0d errors, first %s", number_errors, first_number_error);
    if (case_fed != 8 || empty_in_table < 20 || present_fed < 100) begin
      set_error($sformatf("empty slots: %0d empty and %0d present slots checked, %0d of 8 in windows %0d and %0d",
                          empty_in_table, present_fed, case_fed, CASE_WINDOW, CASE_WINDOW + 1));
    end
    if (set_errors == 0)
      $display("PASS empty slots: %0d empty slots (%0d on a table entry of 1 to 19) and %0d present slots fed",
               empty_fed, empty_in_table, present_fed);
    else
      $display("FAIL empty slots: %0d errors, first %s", set_errors, first_set_error);
    $finish;
  end

endmodule
