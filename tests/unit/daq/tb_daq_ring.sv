// Snapshot ring, accepts and readout records against a model of the ring
`timescale 1ns / 1ps

module tb_daq_ring;
  import zt_pkg::*;
  import zt_track_pkg::*;

  localparam int INPUT_CYCLE  = 36;
  localparam int RESULT_CYCLE = 103;
  localparam int BODY         = 61;
  localparam int NEVER        = 32'h7FFF_FFFF;
  localparam int KEPT         = 16;
  localparam int SETTLE       = RESULT_CYCLE + 4 * (NUM_SLOTS - 1) + 1;

  // Clocks
  logic clk = 1'b0;
  logic eth_clk = 1'b0;
  int   core_drift = 0;
  int   eth_drift = 0;

  initial forever #((4167 + core_drift) * 1ps) clk = ~clk;
  initial forever #((4000 + eth_drift) * 1ps) eth_clk = ~eth_clk;
  initial forever begin
    #(487ns);
    core_drift = core_drift + (($urandom % 3) - 1);
    eth_drift  = eth_drift + (($urandom % 3) - 1);
    if (core_drift > 6 || core_drift < -6) core_drift = 0;
    if (eth_drift > 6 || eth_drift < -6) eth_drift = 0;
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 40)
      $display("FAIL %0t: %s", $time, message);
  endtask

  // Device under test and its sources
  logic              rst = 1'b1;
  logic              link_rst = 1'b1;
  logic              eth_rst = 1'b1;
  logic [4:0]        grid_phase = '0;
  logic              frame_word_valid = 1'b0;
  logic [2:0]        frame_word_index = '0;
  logic [63:0]       frame_word = '0;
  logic              frame_crc_ok = 1'b0;
  logic              frame_in_slot = 1'b1;
  logic              timing_locked = 1'b1;
  logic              timing_mismatch = 1'b0;
  logic              timing_check_valid = 1'b0;
  logic              timing_check_ok = 1'b1;
  logic              frame_valid;
  logic [15:0]       frame_window;
  logic [8:0]        frame_flags;
  logic [3:0]        input_start = '0;
  logic [3:0]        input_valid = '0;
  logic [3:0][17:0]  input_x = '0;
  logic [3:0][15:0]  input_window = '0;
  logic              result_valid = 1'b0;
  track_side_t       result_side = '0;
  logic              sent_valid = 1'b0;
  result_word_t      sent_word = '0;
  logic              accept = 1'b0;
  logic [15:0]       accept_window = '0;
  logic              readout_valid, readout_ready, readout_last, readout_reset;
  logic [31:0]       readout_data;
  logic [7:0][31:0]  status;

  // Window numbering comes from the track slots, as in the core
  logic [3:0]     track_valid;
  track_record_t  track;
  logic           event_valid, weights_ok, renumbered;
  logic [20:0]    event_time;
  window_record_t record;

  zt_track_slots u_slots (
    .clk(clk), .rst(link_rst), .grid_phase(grid_phase), .frame_word(frame_word),
    .frame_crc_ok(frame_crc_ok), .frame_in_slot(frame_in_slot), .timing_locked(timing_locked),
    .timing_mismatch(timing_mismatch), .weights_ready(1'b1), .commit_pending(1'b0),
    .track_valid(track_valid), .track(track), .event_valid(event_valid), .event_time(event_time),
    .weights_ok(weights_ok), .frame_valid(frame_valid), .frame_window(frame_window),
    .frame_flags(frame_flags), .record(record), .renumbered(renumbered));

  zt_daq_ring #(.INPUT_CYCLE(INPUT_CYCLE), .RESULT_CYCLE(RESULT_CYCLE)) u_dut (
    .clk, .rst, .rst_input({4{rst}}), .grid_phase, .frame_word_valid, .frame_word_index, .frame_word,
    .frame_valid, .frame_window, .frame_flags, .input_start, .input_valid, .input_x,
    .input_window, .result_valid, .result_side, .sent_valid, .sent_word, .accept,
    .accept_window, .timing_check_valid, .timing_check_ok, .readout_valid, .readout_ready,
    .readout_data, .readout_last, .readout_reset, .status);

  // Readout crossing as the Ethernet unit builds it
  logic        record_valid, record_ready, eth_side_reset, eth_side_reset_seen;
  logic [32:0] record_data;

  zt_async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) u_crossing (
    .write_clk(clk), .write_reset(rst), .write_valid(readout_valid),
    .write_ready(readout_ready), .write_data({readout_last, readout_data}),
    .write_side_reset(readout_reset),
    .read_clk(eth_clk), .read_reset(eth_rst), .read_valid(record_valid),
    .read_ready(record_ready), .read_data(record_data), .read_side_reset(eth_side_reset));

  zt_sync_bit u_eth_seen (.clk(eth_clk), .reset(eth_rst), .d(eth_side_reset), .q(eth_side_reset_seen));

  // Model of the ring, one instance per slot
  int          cycle = 0;
  int          serial = 0;
  int          inst_serial   [64];
  logic [15:0] inst_number   [64];
  bit          inst_valid    [64];
  int          inst_complete [64];
  int          inst_taken    [64];
  logic [31:0] inst_body     [64][BODY];
  logic [2:0]  inst_status   [64];

  // Windows in flight, by grid window modulo KEPT
  logic [63:0] win_word    [KEPT][6];
  logic [15:0] win_number  [KEPT];
  logic [2:0]  win_status  [KEPT];
  int          win_serial  [KEPT];
  bit          win_recorded[KEPT];
  logic [17:0] win_x       [KEPT][4][18];
  logic [63:0] win_result  [KEPT][4];
  track_side_t win_side    [KEPT][4];
  logic [15:0] win_z       [KEPT][4];
  logic [15:0] win_theta   [KEPT][4];
  logic [8:0]  win_mask    [KEPT][4];
  bit          win_unclean [KEPT][4];
  bit          win_alive   [KEPT][4];

  // Formatter, one cycle behind the output stage
  bit           sent_next = 1'b0;
  result_word_t sent_next_word;
  bit           drop_sent = 1'b0;

  // Sender
  logic [15:0] number_log [128];
  int          edges [12] = '{3, 4, 5, 6, 30, 60, 61, 62, 63, 64, 65, 70};
  logic [15:0] sender_number = 16'd100;
  int          jump_window = -1;
  int          crc_fail_percent = 5;
  int          last_reset = -1000;

  // Grid phase jump. The schedule runs on cycle + shift, and after a jump
  // the windows launched on the old shift run on to their end.
  int          shift = 0;
  int          old_shift = 0;
  int          jump_by = 0;
  bit          jump_request = 1'b0;
  int          jump_cycle = -100000;
  int          corrupt_from = 0;
  int          corrupt_cycle = -1;
  int          current_window = 0;
  int          recorded_window = -1;

  // Window check of the timing link, at phase 20 for the window presented
  // at phase 21 of the grid window before. Grid windows plan_first and
  // plan_first + 1 get a failed and a good check.
  int          check_fail_percent = 5;
  int          plan_first = -1000;
  logic [15:0] plan_number [2];
  int          win_plan [KEPT];
  bit          judge_pending = 1'b0;
  int          judge_plan = -1;
  int          judge_serial = -1;
  logic [5:0]  judge_slot = '0;

  function automatic logic [63:0] header_word(input logic [15:0] n);
    return {SYNC, n[15:12], SYNC, n[11:8], SYNC, n[7:4], SYNC, n[3:0]};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic int input_position(input int e);
    return 20 + e + e / 8;
  endfunction

  // Expected records, in accept order
  localparam int EXPECT = 256;
  typedef enum int {FULL, OVERFLOW, UNAVAILABLE} kind_e;
  logic [15:0] exp_window   [EXPECT];
  int          exp_kind     [EXPECT];
  bit          exp_lost     [EXPECT];
  bit          exp_optional [EXPECT];
  int          exp_check    [EXPECT];
  logic [2:0]  exp_status   [EXPECT];
  logic [31:0] exp_body     [EXPECT][BODY];
  int          exp_head = 0;
  int          exp_tail = 0;
  int          watch_entry = -1;
  int          watch_slot = 0;
  int          watch_until = 0;
  logic [31:0] header_log [64];
  bit          lost_pending = 1'b0;
  int          lost_runs = 0;
  int          lost_flags_seen = 0;
  int          lost_flags_early = 0;
  int          lost_flags_missing = 0;

  // Lost flag of each accept in the queue. The flag belongs to the first
  // accept taken after a loss, whichever header the builder forms next.
  bit          queued_lost [8];
  int          queued_write = 0;
  int          queued_read = 0;
  int          pending_lost_entry = -1;

  int count_full = 0, count_overflow = 0, count_unavailable = 0, count_lost = 0;
  int count_records = 0, count_spoiled = 0;
  int last_pop = -1;
  int          check_cycle, check_slot;
  logic [15:0] check_window;
  bit          check_available, check_spoiled;
  logic [2:0]  check_status;
  logic [31:0] check_body [BODY];
  int expected_pop = -1;
  int max_level = 0;

  // Accept control
  bit          accept_enable = 1'b0;
  int          accept_percent = 0;
  int          accept_age_low = 0;
  int          accept_age_high = 0;
  int          accept_times [8];
  int          accept_count = 0;
  int          forced_age = -1000;
  bit          corrupt_window = 1'b0;
  bit          forced_future = 1'b0;
  int          rule_violations = 0;

  function automatic bit rule_allows(input int window_index);
    int in_range;
    in_range = 0;
    for (int i = 0; i < 8; i++)
      if (accept_times[i] > window_index - 64)
        in_range++;
    return in_range < 8;
  endfunction

  // Generator and model, one cycle at a time. Inputs set here are seen by
  // the device in the same cycle, so cycle n is the period after edge n.
  always @(posedge clk) begin : generator
    int g, p, slot, t, e, rel, k, w, sc;
    logic [15:0] number;
    logic [63:0] word;
    track_side_t side;

    // Observations of the cycle that just ended. The slot is sampled in
    // the check state and the accept leaves the queue in the next cycle.
    if (u_dut.builder == 3'd1) begin
      int j;
      logic [15:0] head;
      head = u_dut.copy_window;
      j = head[5:0];
      check_cycle     = cycle - 1;
      check_window    = head;
      check_slot      = j;
      check_available = inst_valid[j] && inst_number[j] == head && inst_complete[j] <= cycle - 1 &&
                        inst_taken[j] < cycle - 1;
      check_status    = inst_status[j];
      for (int b = 0; b < BODY; b++)
        check_body[b] = inst_body[j][b];
      watch_entry = -2;
      watch_slot  = j;
      watch_until = cycle - 1 + 66;
      check_spoiled = 1'b0;
    end
    if (u_dut.builder == 3'd3 && !u_dut.queue_pop)
      watch_entry = -1;
    if (u_dut.queue_pop) begin
      int entry;
      entry = exp_tail;
      exp_tail = (exp_tail + 1) % EXPECT;
      if (expected_pop >= 0 && cycle - 1 != expected_pop)
        fail($sformatf("accept taken at cycle %0d, expected %0d", cycle - 1, expected_pop));
      expected_pop = -1;
      exp_window[entry]   = check_window;
      exp_check[entry]    = check_cycle;
      exp_status[entry]   = check_status;
      exp_optional[entry] = 1'b0;
      for (int b = 0; b < BODY; b++)
        exp_body[entry][b] = check_body[b];
      if (check_available && u_dut.room_full) begin
        exp_kind[entry] = check_spoiled ? UNAVAILABLE : FULL;
        if (check_spoiled)
          count_spoiled++;
        watch_entry = entry;
      end else begin
        exp_kind[entry] = check_available ? OVERFLOW : UNAVAILABLE;
        watch_entry = -1;
      end
      exp_lost[entry] = queued_lost[queued_read % 8];
      queued_read++;
      last_pop = cycle - 1;
    end
    if (u_dut.accept && !u_dut.rst) begin
      if (u_dut.queue_full) begin
        lost_pending = 1'b1;
        count_lost++;
      end else begin
        if (lost_pending)
          lost_runs++;
        queued_lost[queued_write % 8] = lost_pending;
        queued_write++;
        lost_pending = 1'b0;
      end
    end
    if (int'(u_dut.status[4][26:16]) > max_level)
      max_level = int'(u_dut.status[4][26:16]);

    // A datapath reset empties the model. Tracks are cut by the start
    // rule below.
    if (rst) begin
      for (int j = 0; j < 64; j++)
        inst_valid[j] = 1'b0;
      last_reset = cycle - 1;
      watch_entry = -1;
      lost_pending = 1'b0;
      queued_write = 0;
      queued_read = 0;
    end

    // The grid jumps at old phase 1, right after the last old frame began,
    // and the ring empties
    if (jump_request && (cycle + shift) % WINDOW_CYCLES == 1) begin
      old_shift    = shift;
      shift        = shift + jump_by;
      jump_cycle   = cycle;
      jump_request = 1'b0;
      for (int j = 0; j < 64; j++)
        inst_valid[j] = 1'b0;
      watch_entry = -1;
    end

    // Drive cycle `cycle`
    sc = cycle + shift;
    g  = sc / WINDOW_CYCLES;
    p  = sc % WINDOW_CYCLES;
    current_window = g;
    grid_phase       <= 5'(p);
    frame_word_valid <= 1'b0;
    input_start      <= '0;
    input_valid      <= '0;
    input_window     <= {4{16'hDEAD}};
    result_valid     <= 1'b0;
    accept           <= 1'b0;
    sent_valid       <= sent_next;
    sent_word        <= sent_next_word;
    sent_next        = 1'b0;
    timing_check_valid <= 1'b0;
    timing_check_ok    <= 1'($urandom);

    // 2D frame of grid window g
    if (p == 0) begin
      int i;
      bit crc_ok;
      i = g % KEPT;
      if (g == jump_window)
        sender_number = 16'd0;
      crc_ok = ($urandom % 100) >= crc_fail_percent;
      number = crc_ok ? sender_number : u_slots.last_window + 16'd1;
      win_word[i][0] = crc_ok ? header_word(sender_number) : header_word(16'($urandom));
      for (int v = 1; v < 6; v++)
        win_word[i][v] = random64();
      win_number[i] = number;
      win_status[i] = {!crc_ok, 1'b0, 1'b0};
      frame_crc_ok    <= crc_ok;
      frame_in_slot   <= ($urandom % 50) != 0;
      timing_mismatch <= ($urandom % 50) == 0;
      win_plan[i] = -1;
      if (g == plan_first || g == plan_first + 1) begin
        timing_mismatch <= 1'b0;
        win_plan[i] = g - plan_first;
      end
      sender_number = sender_number + 16'd1;
      for (int s = 0; s < 4; s++) begin
        win_alive[i][s] = 1'b1;
        for (int x = 0; x < 18; x++)
          win_x[i][s][x] = 18'($urandom);
        win_z[i][s]     = 16'($urandom);
        win_theta[i][s] = 16'($urandom);
        side          = '0;
        side.present  = ($urandom % 5) != 0;
        side.sector   = ($urandom % 10) == 0 ? 5'd31 : 5'($urandom % 20);
        side.id       = 4'($urandom);
        side.hit_mask = 9'($urandom);
        side.window   = number;
        side.flags    = ($urandom % 3) == 0 ? 9'(1 << ($urandom % 8)) : 9'd0;
        win_side[i][s] = side;
        // The formatter replaces the output stage's hit mask and adds the
        // late unclean flag, so the two words differ in those fields
        win_mask[i][s]    = 9'($urandom) ^ side.hit_mask;
        win_unclean[i][s] = ($urandom % 8) == 0;
      end
      win_recorded[i] = 1'b0;
    end
    if (p % 4 == 0 && p <= 20) begin
      w = p / 4;
      frame_word_valid <= 1'b1;
      frame_word_index <= 3'(w);
      frame_word       <= win_word[g % KEPT][w];
    end

    // Window number of phase 21: the model slot is taken over
    if (p == 22) begin
      int i, j;
      i = g % KEPT;
      number = win_number[i];
      number_log[g % 128] = u_slots.frame_window;
      if (cycle > 100 && cycle > jump_cycle + 2 * WINDOW_CYCLES && u_slots.frame_window != number)
        fail($sformatf("track slots numbered %h, expected %h", u_slots.frame_window, number));
      win_status[i] = {u_slots.frame_flags[FLAG_CRC], u_slots.frame_flags[FLAG_LATE],
                       u_slots.frame_flags[FLAG_TIMING]};
      // Recorded when the frame and its number come after the reset and
      // after the span that follows a jump
      if (last_reset < cycle - 22 && cycle - 22 >= jump_cycle + SETTLE) begin
        j = number[5:0];
        if (watch_entry != -1 && j == watch_slot && cycle - 1 <= watch_until) begin
          if (watch_entry == -2)
            check_spoiled = 1'b1;
          else begin
            exp_kind[watch_entry] = UNAVAILABLE;
            count_spoiled++;
          end
          watch_entry = -1;
        end
        serial++;
        recorded_window = g;
        win_serial[i] = serial;
        win_recorded[i] = 1'b1;
        inst_serial[j]   = serial;
        inst_number[j]   = number;
        inst_valid[j]    = 1'b1;
        // Complete once the window has left the four-entry history
        inst_complete[j] = cycle - 1 + 4 * WINDOW_CYCLES + 1;
        inst_taken[j]    = cycle - 1;
        inst_status[j]   = win_status[i];
        for (int v = 0; v < 6; v++) begin
          inst_body[j][2 * v]     = win_word[i][v][63:32];
          inst_body[j][2 * v + 1] = win_word[i][v][31:0];
        end
        for (int v = 0; v < 5; v++)
          inst_body[j][v == 4 ? 60 : 28 + 9 * v] = '0;
      end else
        win_serial[i] = -1;
      judge_pending = 1'b1;
      judge_plan    = win_plan[i];
      judge_serial  = win_serial[i];
      judge_slot    = number[5:0];
      if (win_plan[i] >= 0)
        plan_number[win_plan[i]] = number;
    end

    // A failed window check sets the timing flag of the window it judges
    if (p == 20 && judge_pending) begin
      bit ok;
      ok = judge_plan >= 0 ? judge_plan == 1 : ($urandom % 100) >= check_fail_percent;
      timing_check_valid <= 1'b1;
      timing_check_ok    <= ok;
      if (!ok && judge_serial >= 0 && inst_serial[judge_slot] == judge_serial)
        inst_status[judge_slot][0] = 1'b1;
      judge_pending = 1'b0;
    end

    // Engine inputs and results of earlier windows, on the old shift too
    // for windows that began before a jump
    for (int schedule = 0; schedule < 2; schedule++) begin
      int sh;
      bit live;
      sh   = schedule == 0 ? old_shift : shift;
      live = schedule == 1 || cycle < jump_cycle + SETTLE;
      for (int s = 0; s < 4; s++) begin
        // Inputs
        rel = cycle + sh - INPUT_CYCLE - 4 * s;
        if (live && rel >= 0 && rel % WINDOW_CYCLES < 18 &&
            (schedule == 1 || (rel / WINDOW_CYCLES) * WINDOW_CYCLES - sh < jump_cycle)) begin
          int i, x, src, start;
          src   = rel / WINDOW_CYCLES;
          i     = src % KEPT;
          x     = rel % WINDOW_CYCLES;
          start = cycle - x;
          // A track needs its start outside the reset, because the
          // preprocessors restart from the grid phase
          if (last_reset >= start)
            win_alive[i][s] = 1'b0;
          if (win_alive[i][s]) begin
            input_valid[s] <= 1'b1;
            input_start[s] <= x == 0;
            input_x[s]     <= win_x[i][s][x];
            if (x == 17) begin
              input_window[s] <= win_number[i];
              // A wrong window number empties the ring two cycles later
              if (corrupt_window && s == 0 && cycle >= corrupt_from) begin
                input_window[s] <= win_number[i] + 16'd1;
                corrupt_window = 1'b0;
                corrupt_cycle  = cycle;
                for (int j = 0; j < 64; j++)
                  inst_valid[j] = 1'b0;
              end
            end
            if (x % 2 == 1 && win_recorded[i] && inst_serial[win_number[i][5:0]] == win_serial[i]) begin
              e = 9 * s + x / 2;
              inst_body[win_number[i][5:0]][input_position(e)] =
                {win_x[i][s][x][15:0], win_x[i][s][x - 1][15:0]};
              t = 20 + 9 * (e / 8) + 8;
              if (e >= 32)
                t = 60;
              inst_body[win_number[i][5:0]][t][4 * (e % 8) +: 4] =
                {win_x[i][s][x][17:16], win_x[i][s][x - 1][17:16]};
            end
          end else if (last_reset >= start && cycle > last_reset + 3) begin
            // A stream cut by the reset goes on without its start
            input_valid[s] <= 1'b1;
            input_x[s]     <= 18'($urandom);
            if (x == 17)
              input_window[s] <= win_number[i];
          end
        end

        // Results
        rel = cycle + sh - RESULT_CYCLE - 4 * s;
        if (live && rel >= 0 && rel % WINDOW_CYCLES == 0 &&
            (schedule == 1 || (rel / WINDOW_CYCLES) * WINDOW_CYCLES - sh < jump_cycle)) begin
          int i, j;
          result_word_t word;
          i = (rel / WINDOW_CYCLES) % KEPT;
          if (last_reset >= cycle - (RESULT_CYCLE - INPUT_CYCLE))
            win_alive[i][s] = 1'b0;
          if (win_alive[i][s]) begin
            result_valid <= 1'b1;
            result_side  <= win_side[i][s];
            side          = win_side[i][s];
            word          = '0;
            word.present  = 1'b1;
            word.sector   = side.sector;
            word.z        = win_z[i][s];
            word.theta    = win_theta[i][s];
            word.flags    = side.flags;
            word.flags[FLAG_UNCLEAN] = side.flags[FLAG_UNCLEAN] || win_unclean[i][s];
            word.valid    = word.flags == 9'd0;
            word.hit_mask = win_mask[i][s];
            word.id       = side.id;
            if (!side.present)
              word = '0;
            sent_next      = 1'b1;
            sent_next_word = word;
            // A missing sent word empties the ring
            if (drop_sent && s == 0) begin
              sent_next = 1'b0;
              drop_sent = 1'b0;
              for (int m = 0; m < 64; m++)
                inst_valid[m] = 1'b0;
            end
            j = win_number[i][5:0];
            if (win_recorded[i] && inst_serial[j] == win_serial[i]) begin
              inst_body[j][12 + 2 * s] = word[63:32];
              inst_body[j][13 + 2 * s] = word[31:0];
            end
          end
        end
      end
    end

    // Accepts at phase 19, at most 8 in any 64 windows
    if (p == 19 && accept_enable) begin
      int age;
      bit fire;
      fire = forced_age > -1000 || (($urandom % 100) < accept_percent && rule_allows(g));
      if (fire) begin
        age = forced_age > -1000 ? forced_age
                                 : accept_age_low + $urandom % (accept_age_high - accept_age_low + 1);
        if (!rule_allows(g))
          rule_violations++;
        accept <= 1'b1;
        if (age < 0)
          accept_window <= win_number[g % KEPT] - 16'(age);
        else if (age < 8)
          accept_window <= win_number[(g - age) % KEPT];
        else
          accept_window <= number_log[(g - age) % 128];
        accept_times[accept_count % 8] = g;
        accept_count++;
        forced_age = -1000;
        if (u_dut.queue_empty && u_dut.builder == 3'd0 && !rst && u_dut.free_words >= 2)
          expected_pop = cycle + 4;
      end
    end

    cycle++;
  end


  // Ethernet side: take a record, then hold the FIFO for the datagram time
  bit          eth_stall = 1'b0;
  int          eth_wait = 0;
  logic [31:0] rec_words [400];
  bit          rec_last  [400];
  int          rec_length = 0;
  int          eth_cycle = 0;
  int          drain_words = 0;
  int          drain_start = -1;
  int          drain_end = -1;
  int          last_end = -1;
  bit          last_full = 1'b0;
  int          full_gap_sum = 0;
  int          full_gap_count = 0;

  assign record_ready = !eth_stall && eth_wait == 0 && !eth_side_reset_seen;

  task automatic check_record();
    int entry;
    logic [31:0] header;
    int length;
    header = rec_words[0];
    length = header[7:0];
    count_records++;
    if (length != rec_length - 1)
      fail($sformatf("record of window %h has length %0d and %0d words", header[31:16], length,
                     rec_length));
    for (int i = 0; i < rec_length - 1; i++)
      if (rec_last[i])
        fail("last flag inside a record");
    // Skip entries that a reset may have lost
    while (exp_head != exp_tail && exp_optional[exp_head] &&
           (exp_window[exp_head] != header[31:16]))
      exp_head = (exp_head + 1) % EXPECT;
    if (exp_head == exp_tail) begin
      fail($sformatf("record of window %h without an accept", header[31:16]));
      return;
    end
    entry = exp_head;
    exp_head = (exp_head + 1) % EXPECT;
    checks++;
    if (header[31:16] != exp_window[entry])
      fail($sformatf("record of window %h, expected %h", header[31:16], exp_window[entry]));
    header_log[header[21:16]] = header;
    lost_flags_seen += header[13];
    if (header[13] && !exp_lost[entry]) begin
      lost_flags_early++;
      fail($sformatf("window %h has the lost flag, no accept was lost since the one taken before it",
                     header[31:16]));
    end
    if (!header[13] && exp_lost[entry]) begin
      lost_flags_missing++;
      fail($sformatf("window %h lacks the lost flag, its accept is the first taken after lost ones",
                     header[31:16]));
    end
    case (exp_kind[entry])
      FULL: begin
        count_full++;
        if (header[15:14] != 2'b00 || length != BODY)
          fail($sformatf("window %h: header %h, expected a full record", header[31:16], header));
        if (header[12:10] != exp_status[entry])
          fail($sformatf("window %h: frame flags %b, expected %b", header[31:16], header[12:10],
                         exp_status[entry]));
        for (int b = 0; b < BODY && b < rec_length - 1; b++)
          if (rec_words[b + 1] !== exp_body[entry][b])
            fail($sformatf("window %h body word %0d: %h, expected %h", header[31:16], b,
                           rec_words[b + 1], exp_body[entry][b]));
      end
      OVERFLOW: begin
        count_overflow++;
        if (header[15:14] != 2'b01 || length != 0)
          fail($sformatf("window %h: header %h, expected overflow", header[31:16], header));
      end
      default: begin
        count_unavailable++;
        if (header[15:14] != 2'b10 || length != 0)
          fail($sformatf("window %h: header %h, expected not available", header[31:16], header));
      end
    endcase
  endtask

  always @(posedge eth_clk) begin
    eth_cycle++;
    if (eth_rst || eth_side_reset_seen) begin
      rec_length = 0;
      eth_wait <= 0;
    end else begin
      if (eth_wait > 0)
        eth_wait <= eth_wait - 1;
      if (record_valid && record_ready) begin
        if (drain_start < 0)
          drain_start = eth_cycle;
        drain_end = eth_cycle;
        drain_words++;
        rec_words[rec_length] = record_data[31:0];
        rec_last[rec_length]  = record_data[32];
        rec_length++;
        if (record_data[32] || rec_length == 400) begin
          int bytes;
          if (rec_length == 62 && last_full && eth_cycle - last_end < 400) begin
            full_gap_sum += eth_cycle - last_end;
            full_gap_count++;
          end
          last_end  = eth_cycle;
          last_full = rec_length == 62;
          check_record();
          // Preamble, MAC, IPv4, UDP, sequence word, record, FCS, gap
          bytes = 14 + 20 + 8 + 4 + 4 * rec_length + 4;
          if (bytes < 64)
            bytes = 64;
          eth_wait <= bytes + 8 + 12;
          rec_length = 0;
        end
      end
    end
  end

  // Test sequence. Signals that the device samples are set with nonblocking
  // assignments after a clock edge, so they take effect in the next cycle.
  task automatic windows(input int n);
    repeat (n * WINDOW_CYCLES) @(posedge clk);
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((exp_head != exp_tail || !u_dut.queue_empty || u_dut.builder != 3'd0 ||
            u_dut.commit != u_dut.fetch || u_dut.out_count != 0 || u_dut.held_valid || u_dut.fetch_valid || record_valid ||
            rec_length != 0 || eth_wait != 0) && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 400000)
      fail("readout did not drain");
  endtask

  task automatic mark_optional();
    for (int i = exp_head; i != exp_tail; i = (i + 1) % EXPECT)
      exp_optional[i] = 1'b1;
  endtask

  // Accept at phase 19 of the next window that reaches it
  task automatic accept_at(input int age);
    @(posedge clk);
    while (grid_phase != 5'd17)
      @(posedge clk);
    forced_age = age;
    accept_enable = 1'b1;
    repeat (3) @(posedge clk);
    accept_enable = 1'b0;
  endtask

  // Accept at phase 19 of window `target`
  task automatic accept_in(input int target, input int age);
    if (current_window > target)
      fail($sformatf("accept for window %0d is late", target));
    while (!(current_window == target && grid_phase < 5'd16) && current_window <= target)
      @(posedge clk);
    accept_at(age);
  endtask

  int  seed;
  int  before_full, before_cut, before_unavailable, first_serial, first_window;
  int  before_lost, before_runs, before_flags, before_misplaced;
  int  release_phases [3] = '{2, 12, 21};
  logic [15:0] before_overflow;
  bit  expect_full;
  real drain_rate;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 8; i++)
      accept_times[i] = -1000;
    for (int j = 0; j < 64; j++) begin
      inst_valid[j] = 1'b0;
      inst_taken[j] = -1;
      inst_serial[j] = -1;
      header_log[j] = '0;
    end

    repeat (30) @(posedge clk);
    link_rst <= 1'b0;
    repeat (47) @(posedge clk);
    rst <= 1'b0;
    @(posedge eth_clk);
    eth_rst <= 1'b0;

    // Fill the ring
    windows(80);

    // Edges of the ring, one accept at a time with the builder idle
    for (int i = 0; i < 12; i++) begin
      before_full = count_full;
      accept_at(edges[i]);
      windows(6);
      wait_drained();
      expect_full = edges[i] >= 5 && edges[i] <= 61;
      if ((count_full != before_full) != expect_full)
        fail($sformatf("accept of age %0d: full record %0d, expected %0d", edges[i],
                       count_full != before_full, expect_full));
    end
    accept_at(-3);
    windows(6);
    wait_drained();
    $display("edges: %0d full, %0d not available, %0d spoiled", count_full, count_unavailable,
             count_spoiled);

    // Window check of the timing link. The frame's own timing flag is clear
    // in both windows, so only the check can set bit 10.
    plan_first = current_window + 2;
    accept_in(plan_first + 10, 10);
    accept_in(plan_first + 11, 10);
    windows(6);
    wait_drained();
    for (int c = 0; c < 2; c++) begin
      logic [31:0] header;
      header = header_log[plan_number[c][5:0]];
      $display("window check %s: window %h, header %h", c == 0 ? "failed" : "passed", plan_number[c],
               header);
      if (header[31:16] !== plan_number[c] || header[15:14] !== 2'b00)
        fail($sformatf("window %h: no full record", plan_number[c]));
      else if (header[10] !== (c == 0))
        fail($sformatf("window %h: header bit 10 is %0d after a window check that %s", plan_number[c],
                       header[10], c == 0 ? "failed" : "passed"));
    end

    // Random accepts within the assumed rule, with failed 2D frames and a
    // jump of the window number
    crc_fail_percent = 8;
    jump_window = (cycle / WINDOW_CYCLES) + 150;
    accept_age_low  = 0;
    accept_age_high = 70;
    accept_percent  = 6;
    accept_enable   = 1'b1;
    windows(3000);
    accept_enable = 1'b0;
    crc_fail_percent = 5;
    wait_drained();
    $display("random: %0d records, %0d full, %0d overflow, %0d not available, rule breaks %0d",
             count_records, count_full, count_overflow, count_unavailable, rule_violations);
    if (rule_violations != 0)
      fail("testbench broke the accept rule");
    if (u_dut.count_lost != 0 || count_overflow != 0)
      fail("accepts lost or overflowed while the readout drained");

    // Burst into a stalled readout, 24 accepts 8 windows apart
    before_overflow = u_dut.count_overflow;
    eth_stall = 1'b1;
    for (int a = 0; a < 24; a++) begin
      accept_at(10 + a % 20);
      windows(7);
    end
    windows(4);
    $display("burst: buffer level %0d words, %0d overflow headers, %0d lost",
             u_dut.status[4][26:16], u_dut.count_overflow - before_overflow, u_dut.count_lost);
    if (u_dut.count_overflow - before_overflow != 16'd8 || u_dut.count_lost != 16'd0)
      fail("burst within the rule: expected 16 full records and 8 overflow headers");

    // Beyond the rule with the readout still stalled: the reserve runs out,
    // accepts wait in the queue and then are lost
    for (int a = 0; a < 60; a++) begin
      accept_at(12);
      windows(1);
    end
    $display("beyond the rule: %0d overflow, %0d lost", u_dut.count_overflow, u_dut.count_lost);
    if (u_dut.count_lost == 16'd0)
      fail("no accept lost with a stalled readout");
    drain_words = 0;
    drain_start = -1;
    eth_stall = 1'b0;
    wait_drained();
    drain_rate = 4.0 * drain_words / ((drain_end - drain_start) * 8.0e-3);
    $display("drain: %0d words in %0d eth_tx cycles, %0.1f MB/s", drain_words,
             drain_end - drain_start, drain_rate);
    if (full_gap_count > 0)
      $display("drain: a full record every %0d eth_tx cycles back to back (%0d records)",
               full_gap_sum / full_gap_count, full_gap_count);

    // Accepts in 60 consecutive windows with the readout running, the first
    // 30 for full records. The queue fills, accepts are lost in runs, and
    // only the first accept taken after each run carries the lost flag.
    windows(70);
    before_lost      = u_dut.count_lost;
    before_runs      = lost_runs;
    before_flags     = lost_flags_seen;
    before_misplaced = lost_flags_early + lost_flags_missing;
    for (int a = 0; a < 60; a++)
      accept_at(a < 30 ? 9 : 1);
    wait_drained();
    $display("60 accepts in a row: %0d lost in %0d runs, %0d records with the lost flag, %0d misplaced",
             u_dut.count_lost - before_lost, lost_runs - before_runs, lost_flags_seen - before_flags,
             lost_flags_early + lost_flags_missing - before_misplaced);
    if (u_dut.count_lost == 16'(before_lost))
      fail("no accept lost in 60 consecutive windows");
    if (lost_flags_seen - before_flags != lost_runs - before_runs)
      fail($sformatf("%0d records with the lost flag after %0d runs of lost accepts",
                     lost_flags_seen - before_flags, lost_runs - before_runs));

    // Datapath reset in the middle of a record, accept in its first cycle after
    accept_enable   = 1'b1;
    accept_percent  = 40;
    accept_age_low  = 5;
    accept_age_high = 40;
    windows(10);
    while (!(u_dut.builder == 3'd4 && rec_length > 5))
      @(posedge clk);
    accept_enable = 1'b0;
    mark_optional();
    rst <= 1'b1;
    repeat (30) @(posedge clk);
    while (grid_phase != 5'd17)
      @(posedge clk);
    forced_age = 3;
    accept_enable = 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    accept_enable = 1'b0;
    if (!(accept && !rst && grid_phase == 5'd19))
      fail("accept not presented in the first cycle after the datapath reset");
    windows(2);
    wait_drained();
    windows(80);

    // Readout crossing reset from the eth_tx side in the middle of a record,
    // then a record in the first cycles after it
    before_cut = u_dut.count_cut;
    accept_enable   = 1'b1;
    accept_percent  = 50;
    accept_age_low  = 6;
    accept_age_high = 50;
    windows(10);
    while (!(rec_length > 10))
      @(posedge eth_clk);
    accept_enable = 1'b0;
    mark_optional();
    eth_rst <= 1'b1;
    repeat (12) @(posedge eth_clk);
    eth_rst <= 1'b0;
    wait_drained();
    if (u_dut.count_cut == 16'(before_cut))
      fail("no record cut by the eth_tx reset");
    accept_at(20);
    windows(6);
    wait_drained();

    // A schedule error: windows before it are gone, later ones are kept
    before_full = count_full;
    corrupt_window = 1'b1;
    windows(2);
    accept_at(10);
    windows(6);
    wait_drained();
    if (count_full != before_full || u_dut.count_schedule != 16'd1)
      fail("schedule error did not empty the ring");
    windows(10);
    accept_at(6);
    windows(6);
    wait_drained();
    if (count_full != before_full + 1)
      fail("no full record after the schedule error");

    // A result without its sent word is a schedule error as well
    before_full = count_full;
    drop_sent = 1'b1;
    windows(2);
    accept_at(10);
    windows(6);
    wait_drained();
    if (count_full != before_full || u_dut.count_schedule != 16'd2)
      fail("missing sent word did not empty the ring");
    windows(10);
    accept_at(6);
    windows(6);
    wait_drained();
    if (count_full != before_full + 1)
      fail("no full record after the missing sent word");

    // Datapath resets with streams in flight, released at three phases. The
    // history follows the windows through the reset, so the streams and
    // results after the release count no error, and the first windows whose
    // frames arrive after the release are recorded whole.
    for (int r = 0; r < 3; r++) begin
      while (grid_phase != 5'd3)
        @(posedge clk);
      rst <= 1'b1;
      windows(3);
      while (grid_phase != 5'((release_phases[r] + 22) % WINDOW_CYCLES))
        @(posedge clk);
      @(posedge clk);
      rst <= 1'b0;
      first_serial = serial + 1;
      while (serial < first_serial)
        @(posedge clk);
      first_window = recorded_window;
      before_full = count_full;
      for (int a = 0; a < 3; a++)
        accept_in(first_window + a + 5, 5);
      windows(6);
      wait_drained();
      $display("datapath reset released at phase %0d: %0d of 3 first windows full, %0d schedule errors",
               release_phases[r], u_dut.count_full, u_dut.count_schedule);
      if (count_full != before_full + 3 || u_dut.count_full != 16'd3)
        fail($sformatf("release at phase %0d: first windows after the reset not recorded",
                       release_phases[r]));
      if (u_dut.count_schedule != 16'd0)
        fail($sformatf("release at phase %0d: %0d schedule errors after the datapath reset",
                       release_phases[r], u_dut.count_schedule));
    end

    // Grid phase jump at old phase 1, so the slot-3 result of the last old
    // frame comes SETTLE - 2 cycles later, off the new result phases. A wrong
    // window number planted at exactly SETTLE cycles after the jump must count.
    windows(10);
    before_full = count_full;
    before_unavailable = count_unavailable;
    jump_by = 8;
    jump_request = 1'b1;
    while (jump_request)
      @(posedge clk);
    corrupt_from   = jump_cycle + SETTLE;
    corrupt_window = 1'b1;
    // A window completed before the jump is gone
    windows(2);
    accept_at(10);
    windows(6);
    wait_drained();
    $display("grid jump: planted error at jump + %0d, %0d schedule errors", corrupt_cycle - jump_cycle,
             u_dut.count_schedule);
    if (corrupt_cycle - jump_cycle != SETTLE)
      fail($sformatf("planted error at jump + %0d, expected %0d", corrupt_cycle - jump_cycle, SETTLE));
    if (u_dut.count_schedule != 16'd1)
      fail($sformatf("%0d schedule errors across the jump, expected only the planted one",
                     u_dut.count_schedule));
    if (count_unavailable != before_unavailable + 1)
      fail("window completed before the jump still available");
    windows(8);
    accept_at(5);
    windows(6);
    wait_drained();
    if (count_full != before_full + 1)
      fail("no full record after the jump");

    $display("totals: %0d records checked, %0d full, %0d overflow, %0d not available, %0d spoiled",
             checks, count_full, count_overflow, count_unavailable, count_spoiled);
    $display("status: accepts %0d full %0d unavailable %0d overflow %0d lost %0d spoiled %0d schedule %0d cut %0d",
             u_dut.count_accepts, u_dut.count_full, u_dut.count_unavailable, u_dut.count_overflow,
             u_dut.count_lost, u_dut.count_spoiled, u_dut.count_schedule, u_dut.count_cut);
    $display("largest buffer level %0d words", max_level);
    if (u_dut.count_schedule != 1)
      fail("schedule errors other than the planted ones");
    if (checks < 100)
      fail("too few records checked");
    if (errors == 0)
      $display("PASS tb_daq_ring");
    else
      $display("FAILED tb_daq_ring with %0d errors", errors);
    $finish;
  end

  initial begin
    #(20ms);
    $display("FAILED tb_daq_ring: time-out");
    $finish;
  end

endmodule
