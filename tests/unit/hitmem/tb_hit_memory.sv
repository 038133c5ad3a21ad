// Self-checking testbench of the hit memory against a cycle model of its rules

module tb_hit_memory;
  import zt_pkg::*;
  import zt_hitmem_pkg::*;

  parameter int SUPERLAYER = 8;
  parameter int QUADRANT   = 1;

  localparam int N    = seg_count(SUPERLAYER);
  localparam int HALF = N / 2;
  localparam int F    = ((QUADRANT * N / 4 - N / 8) % N + N) % N;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  quadrant = 2'(QUADRANT + 1);
  logic        hit_valid = 1'b0;
  logic [8:0]  hit_segment = '0;
  logic [12:0] hit_window = '0;
  logic [7:0]  hit_drift = '0;
  logic        query_valid = 1'b0;
  logic [8:0]  query_centre = '0;
  logic [20:0] query_time = '0;
  copy_word_t  copy_word = '0;
  logic        answer_valid, answer_found;
  logic [7:0]  answer_time;
  logic [3:0]  answer_pos;
  logic        clearing;
  logic        clear_pass;
  logic [15:0] status_writes, status_duplicates, status_out_of_half;
  logic        status_query_early, status_hit_early;

  zt_hit_memory #(.SUPERLAYER(SUPERLAYER)) dut (
    .clk, .rst, .rst_write(rst), .rst_query(rst), .quadrant,
    .hit_valid, .hit_segment, .hit_window, .hit_drift,
    .query_valid, .query_centre, .query_time,
    .answer_valid, .answer_found, .answer_time, .answer_pos,
    .copy_word, .clearing, .clear_pass,
    .status_writes, .status_duplicates, .status_out_of_half,
    .status_query_early, .status_hit_early
  );

  always #4 clk = ~clk;

  // ---------------------------------------------------------------------
  // Reference model

  int errors = 0;
  int long_run;
  int debug_cycle = -1;
  bit smoke = 0;
  int cycle = 0;
  int reset_release = 0;
  int max_drift = 0;
  int pending_drift = -1;

  // Entries at (window modulo 16, local segment), the last three writes. Hits
  // are at least 4 cycles apart, so a query that reads a word up to 4 cycles
  // after its own cycle needs no older write than the third last.
  bit cur_valid  [16][192];
  int cur_window [16][192];
  int cur_drift  [16][192];
  int cur_cycle  [16][192];
  bit prev_valid [16][192];
  int prev_window[16][192];
  int prev_drift [16][192];
  int prev_cycle [16][192];
  bit old_valid  [16][192];
  int old_window [16][192];
  int old_drift  [16][192];

  int model_writes = 0, model_duplicates = 0, model_out_of_half = 0;
  int last_hit_accept = -100, last_query_accept = -100;
  bit model_query_early = 0, model_hit_early = 0;

  // Queries waiting for evaluation and answers waiting for their cycle
  localparam int SLOTS = 64;
  int  q_cycle  [SLOTS];
  int  q_centre [SLOTS];
  longint q_time[SLOTS];
  bit  q_blank  [SLOTS];
  int  q_md     [SLOTS];
  bit  q_busy   [SLOTS];
  bit  a_found  [SLOTS];
  int  a_time   [SLOTS];
  int  a_pos    [SLOTS];
  bit  a_ready  [SLOTS];

  // Coverage
  int cov_found = 0, cov_empty = 0, cov_tie = 0, cov_edge_seen = 0, cov_edge_unseen = 0;
  int cov_wrap = 0, cov_alias = 0, cov_deferred = 0, cov_scrub_clears = 0, cov_race = 0;
  int pass_start = -1, longest_pass = 0, cov_first_after_clear = 0;
  bit was_clearing = 1'b1;
  int cov_blank = 0, cov_first_after_reset = 0, cov_answers = 0, cov_slots[4];

  function automatic int mod(input longint value, input longint base);
    longint r;
    r = value % base;
    if (r < 0) r = r + base;
    return int'(r);
  endfunction

  function automatic int local_of(input int segment);
    return mod(segment - F, N);
  endfunction

  function automatic bit clearing_model();
    return rst || (cycle - reset_release) < N;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Answer of query slot s, from the entries as a query reading word k at
  // cycle q + 1 + k sees them: a hit presented at cycle h is seen when
  // h <= q + k - 3, except that a hit two cycles ahead of the query is not
  // seen in word 1 either.
  function automatic bit seen(input int h, input int q, input int k);
    return h <= q + k - 3 && !(h == q - 2 && k == 1);
  endfunction

  task automatic evaluate(input int s);
    int  start_local, skew, best_t, best_pos;
    bit  found;
    longint first_window;
    found = 0;
    best_t = 0;
    best_pos = 0;
    start_local  = mod(q_centre[s] - 8 - F, N);
    skew         = start_local % 4;
    first_window = q_time[s] >>> 8;
    for (int i = 0; i < 16; i++) begin
      int segment, a, k;
      segment = mod(q_centre[s] - 8 + i, N);
      a = local_of(segment);
      if (a >= HALF) continue;
      k = (i + skew) / 4;
      for (int w = 0; w < 2; w++) begin
        longint window;
        int bank, drift;
        bit valid;
        longint entry_window;
        window = first_window + w;
        bank = mod(window, 16);
        if (cur_valid[bank][a] && seen(cur_cycle[bank][a], q_cycle[s], k)) begin
          valid = 1; entry_window = cur_window[bank][a]; drift = cur_drift[bank][a];
          if (cur_cycle[bank][a] >= q_cycle[s] - 2 && cur_window[bank][a] == window) cov_edge_seen++;
        end else if (cur_valid[bank][a] && prev_valid[bank][a] && seen(prev_cycle[bank][a], q_cycle[s], k)) begin
          valid = 1; entry_window = prev_window[bank][a]; drift = prev_drift[bank][a];
          if (cur_window[bank][a] == window) cov_edge_unseen++;
        end else if (cur_valid[bank][a] && prev_valid[bank][a]) begin
          valid = old_valid[bank][a]; entry_window = old_window[bank][a]; drift = old_drift[bank][a];
          if (cur_window[bank][a] == window || prev_window[bank][a] == window) cov_edge_unseen++;
        end else if (cur_valid[bank][a]) begin
          valid = 0; entry_window = 0; drift = 0;
          if (cur_window[bank][a] == window) cov_edge_unseen++;
        end else begin
          valid = 0; entry_window = 0; drift = 0;
        end
        if (valid && entry_window != window && mod(entry_window, 8192) == mod(window, 8192)) cov_alias++;
        if (debug_cycle == q_cycle[s] && cur_valid[bank][a])
          $display("debug i %0d seg %0d local %0d k %0d w %0d: cur win %0d drift %0d cycle %0d, prev %0b win %0d drift %0d",
                   i, segment, a, k, window, cur_window[bank][a], cur_drift[bank][a], cur_cycle[bank][a],
                   prev_valid[bank][a], prev_window[bank][a], prev_drift[bank][a]);
        if (valid && entry_window == window) begin
          longint t;
          t = entry_window * 256 + drift - q_time[s];
          if (t >= 0 && t <= q_md[s]) begin
            if (found && t == best_t) cov_tie++;
            if (!found || t < best_t) begin
              found = 1; best_t = int'(t); best_pos = i;
            end
          end
        end
      end
    end
    if (q_blank[s] || q_centre[s] >= N) begin
      found = 0;
      cov_blank++;
    end
    if (found && mod(first_window, 8192) == 8191) cov_wrap++;
    a_found[s] = found;
    a_time[s]  = found ? best_t : 0;
    a_pos[s]   = found ? best_pos : 0;
    a_ready[s] = 1;
  endtask

  // ---------------------------------------------------------------------
  // Stimulus state

  longint front = 0;         // newest hit time, 2 ns ticks, unwrapped
  int     hit_rate = 100;    // percent of 4-cycle slots that carry a hit
  int     dup_rate = 5;
  int     out_rate = 10;
  bit     traffic = 0;
  bit     queries_on = 0;
  bit     slotted = 1;
  int     drift_step = 33;
  bit     race_mode = 0;
  int     race_hits = 0;
  int     race_segment[32];
  longint race_time[32];

  // Recent hits for queries to aim at, and the hit of the next slot
  int     recent_segment[16];
  longint recent_time[16];
  int     recent_count = 0;
  bit     next_ready = 0;
  int     next_segment;
  longint next_time;

  // Current window's segments for duplicates
  int     window_segment[64];
  int     window_count = 0;
  longint window_of_list = -1;

  function automatic int pick_segment();
    int roll;
    roll = $urandom_range(99);
    if (roll < out_rate) return mod(F + HALF + $urandom_range(HALF - 1), N);
    return mod(F + $urandom_range(HALF - 1), N);
  endfunction

  task automatic plan_next_hit();
    longint t;
    int segment;
    t = front + $urandom_range(drift_step);
    if ((t >>> 8) != window_of_list) begin
      window_of_list = t >>> 8;
      window_count = 0;
    end
    if (window_count > 0 && $urandom_range(99) < dup_rate)
      segment = window_segment[$urandom_range(window_count - 1)];
    else
      segment = pick_segment();
    next_segment = segment;
    next_time = t;
    next_ready = 1;
  endtask

  task automatic drive_hit(input int segment, input longint t);
    hit_valid   <= 1'b1;
    hit_segment <= 9'(segment);
    hit_window  <= 13'(mod(t >>> 8, 8192));
    hit_drift   <= 8'(mod(t, 256));
    front = t;
    if ((t >>> 8) != window_of_list) begin
      window_of_list = t >>> 8;
      window_count = 0;
    end
    if (window_count < 64) window_segment[window_count++] = segment;
    recent_segment[recent_count % 16] = segment;
    recent_time[recent_count % 16] = t;
    recent_count++;
  endtask

  longint q_pending_time;

  task automatic drive_query(input int centre, input longint t);
    query_valid  <= 1'b1;
    query_centre <= 9'(centre);
    query_time   <= 21'(mod(t, 1 << 21));
    q_pending_time = t;
  endtask

  // Query aimed at a recent or the next hit, so boundary cases come up often
  task automatic random_query();
    int centre, segment, roll;
    longint t, base;
    roll = $urandom_range(99);
    if (roll < 35 && next_ready) begin
      segment = next_segment; base = next_time;
    end else if (roll < 90 && recent_count > 0) begin
      int pick;
      pick = (recent_count - 1 - $urandom_range(recent_count < 8 ? recent_count - 1 : 7)) % 16;
      segment = recent_segment[pick]; base = recent_time[pick];
    end else begin
      segment = $urandom_range(N - 1); base = front;
    end
    centre = mod(segment + 8 - $urandom_range(15), N);
    t = base - $urandom_range(max_drift + 20);
    if ($urandom_range(99) < 3) centre = N + $urandom_range(511 - N);
    drive_query(centre, t);
  endtask

  // ---------------------------------------------------------------------
  // Drive inputs on the falling edge

  bit     req_hit = 0, req_query = 0, req_copy = 0;
  int     req_hit_segment, req_query_centre, req_copy_addr, req_copy_data;
  longint req_hit_time, req_query_time;

  int hit_slot_timer = 0;
  int grid_phase = 0;
  int query_gap = 0;

  always @(negedge clk) begin
    hit_valid   <= 1'b0;
    query_valid <= 1'b0;
    copy_word   <= '0;

    if (traffic) begin
      hit_slot_timer++;
      if (hit_slot_timer >= 4) begin
        hit_slot_timer = 0;
        if (!next_ready) plan_next_hit();
        if ($urandom_range(99) < hit_rate) begin
          drive_hit(next_segment, next_time);
          next_ready = 0;
        end
      end
    end

    // Directed race: a hit lands in the lane that the scrubber has just read
    // Requests of the sequence
    if (req_hit) begin
      drive_hit(req_hit_segment, req_hit_time);
      req_hit = 0;
    end
    if (req_query) begin
      drive_query(req_query_centre, req_query_time);
      req_query = 0;
    end
    if (req_copy) begin
      copy_word <= {1'b1, 14'(req_copy_addr), 18'(req_copy_data)};
      req_copy = 0;
    end

    if (race_mode && dut.scrub_issue && race_hits < 32 &&
        cycle - last_hit_accept >= 4) begin
      int a, segment, bank;
      longint window;
      bank = {dut.scrub_bank, dut.scrub_memory};
      a = -1;
      for (int j = 0; j < 4; j++)
        if (int'(dut.scrub_word) * 4 + j < HALF && cur_valid[bank][int'(dut.scrub_word) * 4 + j])
          a = int'(dut.scrub_word) * 4 + j;
      if (a >= 0) begin
        window = (front >>> 8) + 1;
        while (mod(window, 16) != bank) window++;
        segment = mod(a + F, N);
        drive_hit(segment, window * 256 + $urandom_range(255));
        race_segment[race_hits] = segment;
        race_time[race_hits] = window * 256;
        race_hits++;
      end
    end

    if (queries_on) begin
      grid_phase = (grid_phase + 1) % 24;
      query_gap++;
      if (slotted) begin
        if (grid_phase % 6 == 0 && $urandom_range(99) < 90) begin
          cov_slots[grid_phase / 6]++;
          random_query();
        end
      end else if (query_gap >= 6 + $urandom_range(3)) begin
        query_gap = 0;
        random_query();
      end
    end
  end

  // ---------------------------------------------------------------------
  // Model and checks on the rising edge

  always @(posedge clk) begin
    // Hit acceptance
    if (hit_valid && !clearing_model()) begin
      if (cycle - last_hit_accept < HIT_SPACING) begin
        model_hit_early = 1;
      end else begin
        longint t;
        int a, bank;
        last_hit_accept = cycle;
        if (cycle == reset_release + N) cov_first_after_clear++;
        t = front;
        a = local_of(hit_segment);
        if (hit_segment >= N || a >= HALF) begin
          model_out_of_half++;
        end else begin
          bank = mod(t >>> 8, 16);
          if (cur_valid[bank][a] && cur_window[bank][a] == (t >>> 8)) model_duplicates++;
          model_writes++;
          old_valid[bank][a]   = prev_valid[bank][a];
          old_window[bank][a]  = prev_window[bank][a];
          old_drift[bank][a]   = prev_drift[bank][a];
          prev_cycle[bank][a]  = cur_cycle[bank][a];
          prev_valid[bank][a]  = cur_valid[bank][a];
          prev_window[bank][a] = cur_window[bank][a];
          prev_drift[bank][a]  = cur_drift[bank][a];
          cur_valid[bank][a]   = 1;
          cur_window[bank][a]  = int'(t >>> 8);
          cur_drift[bank][a]   = int'(t % 256);
          cur_cycle[bank][a]   = cycle;
        end
      end
    end

    // Query acceptance
    if (query_valid && !rst) begin
      if (cycle - last_query_accept < QUERY_SPACING) begin
        model_query_early = 1;
      end else begin
        int s;
        last_query_accept = cycle;
        s = -1;
        for (int i = 0; i < SLOTS; i++) if (!q_busy[i] && s < 0) s = i;
        if (s < 0) fail("model slot overflow");
        else begin
          q_busy[s]   = 1;
          a_ready[s]  = 0;
          q_cycle[s]  = cycle;
          q_centre[s] = query_centre;
          q_time[s]   = q_pending_time;
          q_blank[s]  = clearing_model();
          q_md[s]     = max_drift;
          if (cycle == reset_release) cov_first_after_reset++;
          if (cycle == reset_release + N) cov_first_after_clear++;
        end
      end
    end

    // Evaluate once every hit that can matter has been presented
    for (int s = 0; s < SLOTS; s++)
      if (q_busy[s] && !a_ready[s] && cycle == q_cycle[s] + 4) evaluate(s);

    // Answer check
    begin
      int due;
      due = -1;
      for (int s = 0; s < SLOTS; s++)
        if (q_busy[s] && cycle == q_cycle[s] + HITMEM_LATENCY) due = s;
      if (rst) begin
        for (int s = 0; s < SLOTS; s++) q_busy[s] = 0;
        due = -1;
        if (answer_valid) fail("answer during reset");
      end
      if (due >= 0) begin
        cov_answers++;
        if (!answer_valid) fail($sformatf("missing answer of query at cycle %0d", q_cycle[due]));
        else if (answer_found !== a_found[due] ||
                 (a_found[due] && (answer_time != 8'(a_time[due]) || answer_pos != 4'(a_pos[due])))) begin
          fail($sformatf("query at %0d centre %0d time %0d: got found %0b t %0d pos %0d, expected %0b t %0d pos %0d",
                         q_cycle[due], q_centre[due], q_time[due], answer_found, answer_time, answer_pos,
                         a_found[due], a_time[due], a_pos[due]));
        end
        if (a_found[due]) cov_found++; else cov_empty++;
        q_busy[due] = 0;
      end else if (answer_valid === 1'b1) begin
        fail("unexpected answer");
      end
      if (!rst && (^{answer_valid, clearing, answer_found}) === 1'bx) fail($sformatf("unknown control output %b %b %b", answer_valid, clearing, answer_found));
    end

    // Clearing output
    if (clearing !== clearing_model()) fail($sformatf("clearing %0b, expected %0b", clearing, clearing_model()));
    if ((rst | clear_pass) !== clearing) fail($sformatf("clear_pass %0b with reset %0b, clearing %0b", clear_pass, rst, clearing));

    // Maximum drift from the copy broadcast, used from the next query on
    if (copy_word.valid && copy_word.addr == 14'(MAXDRIFT_BASE + SUPERLAYER)) pending_drift = copy_word.data[7:0];
    if (pending_drift >= 0 && !copy_word.valid) begin
      max_drift = pending_drift;
      pending_drift = -1;
    end

    // The block RAM never sees a query read and a write of one word together
    for (int m = 0; m < 2; m++)
      if (!was_clearing && dut.write_enable[m] && dut.read_active && dut.read_in_half &&
          dut.write_addr[m] == dut.read_addr[m])
        fail("write collides with a query read");
    was_clearing = dut.clear_active;
    if (dut.scrub_issue && dut.write_enable[dut.scrub_memory] &&
        dut.write_addr[dut.scrub_memory] == dut.scrub_addr)
      fail("write collides with a scrub read");

    if (dut.write_pending && !dut.hit_go && !dut.clear_active) cov_deferred++;

    // Scrub pass length, from one visit of the first word to the next
    if (rst || dut.clear_active) pass_start = -1;
    else if (dut.scrub_issue && dut.scrub_memory == 1'b0 && dut.scrub_addr == 9'd0) begin
      if (pass_start >= 0 && cycle - pass_start > longest_pass) longest_pass = cycle - pass_start;
      pass_start = cycle;
    end
    if (dut.scrub_go) cov_scrub_clears++;
    if (dut.scrub_state == 2'd3 && (dut.scrub_stale & dut.scrub_dirty) != 4'd0 && dut.scrub_done) cov_race++;

    if (rst) begin
      reset_release = cycle + 1;
      for (int b = 0; b < 16; b++)
        for (int a = 0; a < 192; a++) begin
          cur_valid[b][a] = 0;
          prev_valid[b][a] = 0;
          old_valid[b][a] = 0;
        end
      model_writes = 0;
      model_duplicates = 0;
      model_out_of_half = 0;
      model_query_early = 0;
      model_hit_early = 0;
      last_hit_accept = -100;
      last_query_accept = -100;
    end

    cycle++;
  end

  // ---------------------------------------------------------------------
  // Sequence

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_max_drift(input int value);
    // The copy walks past the other superlayers' words, which must be ignored
    for (int s = 0; s < 9; s++) begin
      @(posedge clk);
      req_copy_addr = MAXDRIFT_BASE + s;
      req_copy_data = s == SUPERLAYER ? value : 255 - value;
      req_copy = 1;
    end
    idle(3);
  endtask

  task automatic send_hit(input int segment, input longint t);
    @(posedge clk);
    req_hit_segment = segment;
    req_hit_time = t;
    req_hit = 1;
  endtask

  // Move the hit time on in steps, each followed by a scrub pass
  task automatic advance_windows(input int windows);
    for (int w = 0; w < windows; w += 1024) begin
      front = front + (longint'(1024) << 8);
      send_hit(F, front);
      idle(2 * N * 14);
    end
  endtask

  task automatic check_counters(input string where);
    idle(6);
    if (status_writes != 16'(model_writes) || status_duplicates != 16'(model_duplicates) ||
        status_out_of_half != 16'(model_out_of_half))
      fail($sformatf("%s counters: writes %0d/%0d duplicates %0d/%0d out of half %0d/%0d", where,
                     status_writes, 16'(model_writes), status_duplicates, 16'(model_duplicates),
                     status_out_of_half, 16'(model_out_of_half)));
    if (status_query_early !== model_query_early || status_hit_early !== model_hit_early)
      fail($sformatf("%s early flags %0b%0b, expected %0b%0b", where, status_query_early,
                     status_hit_early, model_query_early, model_hit_early));
  endtask

  task automatic stop_traffic();
    traffic = 0;
    queries_on = 0;
    idle(HITMEM_LATENCY + 8);
  endtask

  task automatic query_now(input int centre, input longint t);
    @(posedge clk);
    req_query_centre = centre;
    req_query_time = t;
    req_query = 1;
  endtask


  initial begin
    if (!$value$plusargs("long=%d", long_run)) long_run = 1;
    if (!$value$plusargs("debug=%d", debug_cycle)) debug_cycle = -1;
    smoke = $test$plusargs("smoke");

    // Reset and weights. The quadrant is wrong until the last cycle of each
    // reset, the latest change that the unit allows.
    repeat (4) @(negedge clk);
    quadrant <= 2'(QUADRANT);
    @(negedge clk);
    rst <= 1'b0;
    idle(N + 4);
    set_max_drift(200);

    // Random traffic at the full link rate, queries in the four slots
    front = (longint'(8191 - 600) << 8);
    traffic = 1;
    queries_on = 1;
    idle(20000 * long_run);
    $display("phase 1: %0d answers, %0d found", cov_answers, cov_found);

    // Unslotted queries, lower rate, another maximum drift, more duplicates
    stop_traffic();
    set_max_drift(255);
    slotted = 0;
    hit_rate = 60;
    dup_rate = 25;
    traffic = 1;
    queries_on = 1;
    idle(10000 * long_run);
    stop_traffic();
    check_counters("after random traffic");
    set_max_drift(60);
    slotted = 1;
    hit_rate = 100;
    dup_rate = 5;
    traffic = 1;
    queries_on = 1;
    idle(5000);

    // Early queries and hits are refused and flagged
    stop_traffic();
    query_now(10, front);
    query_now(10, front);
    idle(2);
    send_hit(F, front + 4);
    send_hit(F + 1, front + 4);
    stop_traffic();
    check_counters("after early requests");

    // Datapath reset in mid-traffic, with a query in the first cycle after it
    traffic = 1;
    queries_on = 1;
    idle(3000 + $urandom_range(23));
    @(negedge clk);
    rst <= 1'b1;
    quadrant <= 2'(QUADRANT + 2);
    idle(4);
    quadrant <= 2'(QUADRANT);
    idle(1);
    queries_on = 0;
    req_query_centre = recent_segment[0];
    req_query_time = front - 10;
    req_query = 1;
    @(negedge clk);
    rst <= 1'b0;
    queries_on = 1;
    idle(N + 20);
    idle(4000);
    stop_traffic();
    check_counters("after the datapath reset");
    if (cov_first_after_reset == 0) fail("no query in the first cycle after the reset");

    // A hit and a query in the first cycle after the clear pass
    @(negedge clk);
    rst <= 1'b1;
    quadrant <= 2'(QUADRANT + 3);
    idle(3);
    @(negedge clk);
    quadrant <= 2'(QUADRANT);
    @(negedge clk);
    rst <= 1'b0;
    repeat (N) @(posedge clk);
    req_hit_segment = F + 5;
    req_hit_time = front + 40;
    req_hit = 1;
    req_query_centre = mod(F + 5 + 3, N);
    req_query_time = front + 20;
    req_query = 1;
    @(posedge clk);
    idle(HITMEM_LATENCY + 4);
    if (cov_first_after_clear != 2)
      fail($sformatf("no hit and query in the first cycle after the clear pass (%0d, last query %0d, release %0d)",
                     cov_first_after_clear, last_query_accept, reset_release));
    check_counters("after the clear pass");

    // Entries age out: old hits are scrubbed before their window number comes round
    begin
      longint old_front, alias_time;
      old_front = front;
      traffic = 1;
      idle(2000);
      traffic = 0;
      idle(10);
      // half the window count, then the rest of the turn
      advance_windows(4096);
      advance_windows(3072);
      front = front + (longint'(1024) << 8) - 600;
      traffic = 1;
      queries_on = 1;
      idle(3000);
      stop_traffic();
      for (int i = 0; i < 40; i++) begin
        alias_time = old_front + (longint'(8192) << 8) + i * 13;
        query_now(mod(F + i * 5, N), alias_time);
        idle(6);
      end
      idle(20);
      if (cov_alias == 0) fail("no query could have seen an entry of the previous turn");
    end

    // Quiet aging: with no hits at all the window count still moves on
    if (long_run > 0) begin
      longint old_front;
      traffic = 1;
      idle(1000);
      stop_traffic();
      old_front = front;
      idle((4096 + 2048) * 64 + 3 * 2 * N * 12);
      for (int i = 0; i < 20; i++) begin
        query_now(mod(F + i * 7, N), old_front + (longint'(8192) << 8) - 100);
        idle(6);
      end
      front = old_front + (longint'(8192) << 8) - 200;
      idle(20);
    end

    // Scrubber against writes: a hit lands in a stale lane right after its read
    begin
      longint stale_front;
      traffic = 1;
      idle(3000);
      stop_traffic();
      stale_front = front;
      advance_windows(3072);
      front = front + (longint'(1024) << 8) - (longint'(mod(stale_front >>> 8, 2048)) << 8);
      send_hit(F, front);
      idle(4);
      race_mode = 1;
      idle(3 * 2 * N * 12);
      race_mode = 0;
      idle(10);
      for (int i = 0; i < race_hits; i++) begin
        query_now(race_segment[i], race_time[i]);
        idle(6);
      end
      idle(20);
    end

    // Idle to a last counter check
    traffic = 1;
    queries_on = 1;
    idle(2000);
    stop_traffic();
    check_counters("at the end");

    $display("coverage: answers %0d found %0d empty %0d ties %0d edge seen %0d edge unseen %0d",
             cov_answers, cov_found, cov_empty, cov_tie, cov_edge_seen, cov_edge_unseen);
    $display("coverage: wrap %0d alias %0d deferred writes %0d scrub clears %0d races %0d blank %0d",
             cov_wrap, cov_alias, cov_deferred, cov_scrub_clears, cov_race, cov_blank);
    $display("coverage: slots %0d %0d %0d %0d, duplicates %0d, out of half %0d",
             cov_slots[0], cov_slots[1], cov_slots[2], cov_slots[3], model_duplicates, model_out_of_half);
    if (smoke) begin
      if (errors == 0) $display("PASS tb_hit_memory smoke run, coverage not required");
      else $display("FAIL tb_hit_memory: %0d errors", errors);
      $finish;
    end
    $display("longest scrub pass %0d cycles, bound %0d", longest_pass, 2 * N * 24);
    if (longest_pass > 2 * N * 24) fail("scrub pass longer than its bound");
    if (cov_found < 100 || cov_empty < 100) fail("too few found or empty answers");
    if (cov_race < 5) fail("fewer than five scrubber races");
    if (cov_tie == 0) fail("no tie came up");
    if (cov_edge_seen == 0 || cov_edge_unseen == 0) fail("no hit near a query read");
    if (cov_wrap == 0) fail("no answer across the window number wrap");
    if (cov_deferred == 0) fail("no write waited for a query read");
    if (cov_scrub_clears == 0) fail("the scrubber never cleared an entry");
    if (cov_slots[0] == 0 || cov_slots[1] == 0 || cov_slots[2] == 0 || cov_slots[3] == 0)
      fail("a query slot was never used");

    if (errors == 0) $display("PASS tb_hit_memory superlayer %0d quadrant %0d", SUPERLAYER, QUADRANT);
    else $display("FAIL tb_hit_memory: %0d errors", errors);
    $finish;
  end

endmodule
