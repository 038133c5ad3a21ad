// Hits of one superlayer are kept at (512 ns window modulo 16, card-local
// segment) in two memories, even windows in one and odd windows in the other,
// four 18-bit entries to a 72-bit word. A query reads the five words that
// cover its 16-segment window from both memories at once and keeps a running
// minimum of the drift time, so the fastest hit leaves a fixed number of
// cycles later. An idle-cycle scrubber clears entries whose window lies two
// quarters of the 13-bit count behind the newest hit, and a clear pass
// empties both memories after every datapath reset.
module zt_hit_memory
  import zt_pkg::*;
  import zt_hitmem_pkg::*;
#(
  parameter int SUPERLAYER = 0
) (
  input  logic        clk,
  input  logic        rst,
  // Copies of rst, equal in every cycle, for the write and query paths
  input  logic        rst_write,
  input  logic        rst_query,
  input  logic [1:0]  quadrant,

  input  logic        hit_valid,
  input  logic [8:0]  hit_segment,
  input  logic [12:0] hit_window,
  input  logic [7:0]  hit_drift,

  input  logic        query_valid,
  input  logic [8:0]  query_centre,
  input  logic [20:0] query_time,
  output logic        answer_valid,
  output logic        answer_found,
  output logic [7:0]  answer_time,
  output logic [3:0]  answer_pos,

  input  copy_word_t  copy_word,

  output logic        clearing,
  output logic        clear_pass,
  output logic [15:0] status_writes,
  output logic [15:0] status_duplicates,
  output logic [15:0] status_out_of_half,
  output logic        status_query_early,
  output logic        status_hit_early
);

  localparam int N        = seg_count(SUPERLAYER);
  localparam int WORDS    = N / 8;
  localparam int RING     = N / 4;
  localparam int COLUMNS  = N / 32;
  localparam int EIGHTH   = N / 8;

  // Quadrant constants. Memories of the same size compute the same values,
  // so they are marked to keep synthesis from sharing one copy across the die.
  (* replica *) logic [8:0]  write_offset;
  (* replica *) logic [8:0]  query_offset;
  (* replica *) logic [8:0]  half_first;
  (* replica *) logic [8:0]  half_end;
  (* replica *) logic        half_wraps;
  (* replica *) logic [8:0]  start_first;
  (* replica *) logic [8:0]  start_end;
  (* replica *) logic [8:0]  ahead_first;
  (* replica *) logic [8:0]  ahead_end;
  (* replica *) logic [9:0]  ahead_offset;
  (* replica *) logic [10:0] start_wrap_offset;
  (* replica *) logic [10:0] ahead_wrap_offset;

  // Local copy of the quadrant, because the register drives it from the
  // far side of the die. The extra cycle cannot be seen, since the quadrant
  // may only change while rst is high and the clear pass that follows holds
  // off every hit and blanks every answer for N cycles.
  logic [1:0] quadrant_replica;

  always_ff @(posedge clk)
    quadrant_replica <= quadrant;

  always_ff @(posedge clk) begin
    case (quadrant_replica)
      2'd0:    write_offset <= 9'(EIGHTH);
      2'd1:    write_offset <= 9'(7 * EIGHTH);
      2'd2:    write_offset <= 9'(5 * EIGHTH);
      default: write_offset <= 9'(3 * EIGHTH);
    endcase
    case (quadrant_replica)
      2'd0:    query_offset <= 9'(EIGHTH - 8);
      2'd1:    query_offset <= 9'(7 * EIGHTH - 8);
      2'd2:    query_offset <= 9'(5 * EIGHTH - 8);
      default: query_offset <= 9'(3 * EIGHTH - 8);
    endcase
    case (quadrant_replica)
      2'd0:    begin half_first <= 9'(7 * EIGHTH); half_end <= 9'(3 * EIGHTH); half_wraps <= 1'b1; end
      2'd1:    begin half_first <= 9'(EIGHTH);     half_end <= 9'(5 * EIGHTH); half_wraps <= 1'b0; end
      2'd2:    begin half_first <= 9'(3 * EIGHTH); half_end <= 9'(7 * EIGHTH); half_wraps <= 1'b0; end
      default: begin half_first <= 9'(5 * EIGHTH); half_end <= 9'(EIGHTH);     half_wraps <= 1'b1; end
    endcase
    case (quadrant_replica)
      2'd0:    begin start_first <= 9'(7 * EIGHTH + 8); start_end <= 9'(3 * EIGHTH + 8); end
      2'd1:    begin start_first <= 9'(EIGHTH + 8);     start_end <= 9'(5 * EIGHTH + 8); end
      2'd2:    begin start_first <= 9'(3 * EIGHTH + 8); start_end <= 9'(7 * EIGHTH + 8); end
      default: begin start_first <= 9'(5 * EIGHTH + 8); start_end <= 9'(EIGHTH + 8);     end
    endcase
    ahead_first <= start_first - 9'd4;
    ahead_end   <= start_end - 9'd4;

    // Offsets of the query sums with and without the wrap
    ahead_offset      <= 10'(query_offset) + 10'd4;
    start_wrap_offset <= 11'(query_offset) - 11'(N);
    ahead_wrap_offset <= 11'(query_offset) + 11'd4 - 11'(N);
  end

  function automatic logic [8:0] add_mod(input logic [8:0] value, input logic [8:0] offset);
    logic [9:0] sum;
    sum = {1'b0, value} + {1'b0, offset};
    if (sum >= 10'(N)) sum = sum - 10'(N);
    return sum[8:0];
  endfunction

  // Clear pass, which walks the scrub pointer over every word of both memories
  logic clear_active;
  logic clear_last;

  always_ff @(posedge clk) begin
    if (clear_last) clear_active <= 1'b0;
    if (rst) clear_active <= 1'b1;
  end

  assign clearing   = rst | clear_active;
  assign clear_pass = clear_active;

  // Maximum drift from the weight copy. It survives the datapath reset
  // because only a copy rewrites it, so it takes a power-up value instead.
  // The copy word is registered here first, because it comes from the
  // control unit across the die. The copy ends long before the weights are
  // declared ready, so the extra cycle is free.
  /* verilator lint_off PROCASSINIT */
  logic [7:0] max_drift = '0;
  logic       drift_load_replica = 1'b0;
  logic [7:0] drift_value_replica = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    drift_load_replica  <= copy_word.valid && copy_word.addr == 14'(MAXDRIFT_BASE + SUPERLAYER);
    drift_value_replica <= copy_word.data[7:0];
    if (drift_load_replica)
      max_drift <= drift_value_replica;
  end

  // ---------------------------------------------------------------------
  // Write path

  logic [1:0]  hit_holdoff;
  logic        hit_accept;
  logic        h1_valid;
  logic [8:0]  h1_segment;
  logic [12:0] h1_window;
  logic [7:0]  h1_drift;

  assign hit_accept = hit_valid && !rst_write && !clear_active && hit_holdoff == 2'd0;

  // The hit fields load in every cycle, because they are only read while
  // h1_valid is set. This keeps the reset and the clear pass off their enable.
  always_ff @(posedge clk) begin
    h1_valid   <= hit_accept;
    h1_segment <= hit_segment;
    h1_window  <= hit_window;
    h1_drift   <= hit_drift;
    if (hit_accept) hit_holdoff <= 2'(HIT_SPACING - 1);
    else if (hit_holdoff != 2'd0) hit_holdoff <= hit_holdoff - 2'd1;
    if (hit_valid && !rst_write && !clear_active && hit_holdoff != 2'd0) status_hit_early <= 1'b1;
    if (rst_write) begin
      h1_valid         <= 1'b0;
      hit_holdoff      <= '0;
      status_hit_early <= 1'b0;
    end
  end

  // Card-local address. The half is checked on the segment itself, so that
  // the check does not wait for the modular sum.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] h1_local;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       h1_in_half;

  logic h1_above_first;
  logic h1_below_end;

  assign h1_local       = add_mod(h1_segment, write_offset);
  assign h1_above_first = h1_segment >= half_first;
  assign h1_below_end   = h1_segment < half_end;
  assign h1_in_half     = h1_segment < 9'(N) &&
                          (half_wraps ? h1_above_first || h1_below_end : h1_above_first && h1_below_end);

  logic        h2_valid;
  logic        h2_in_half;
  logic        h2_memory;
  logic [8:0]  h2_addr;
  logic [1:0]  h2_lane;
  logic [3:0]  h2_column;
  logic [16:0] h2_entry;
  logic        write_pending;

  always_ff @(posedge clk) begin
    h2_valid <= h1_valid;
    if (h1_valid) begin
      h2_in_half <= h1_in_half;
      h2_memory  <= h1_window[0];
      h2_addr    <= {h1_window[3:1], h1_local[7:2]};
      h2_lane    <= h1_local[1:0];
      h2_column  <= h1_local[7:4];
      h2_entry   <= {h1_window[12:4], h1_drift};
    end
    if (rst_write) h2_valid <= 1'b0;
  end

  // Duplicate detection. Each local segment keeps a valid bit and the
  // generation of the window in which it was last written. The generation
  // steps whenever the hit window changes, and a sweep through the 16 rows
  // clears stale fields every 22 cycles at most, long before a 3-bit
  // generation can come round again (8 window changes take 28 cycles).
  logic [12:0]          last_window;
  logic                 last_known;
  logic [2:0]           generation;
  logic [3:0]           sweep_row;
  logic [4*COLUMNS-1:0] seen_store [16];
  logic [3:0]           seen_row;
  logic [4*COLUMNS-1:0] seen_old;
  logic [4*COLUMNS-1:0] seen_new;
  logic                 seen_set;
  logic                 duplicate;
  logic                 duplicate_seen;

  always_ff @(posedge clk) begin
    if (h1_valid && h1_in_half) begin
      last_known  <= 1'b1;
      last_window <= h1_window;
      if (!last_known || h1_window != last_window) generation <= generation + 3'd1;
    end
    if (rst_write) begin
      last_known <= 1'b0;
      generation <= '0;
    end
  end

  assign seen_old = seen_store[seen_row];

  always_comb begin
    duplicate = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      logic live;
      live = seen_old[4*c+3] && seen_old[4*c +: 3] == generation;
      if (seen_set && h2_column == 4'(c)) begin
        duplicate         = live;
        seen_new[4*c +: 4] = {1'b1, generation};
      end else begin
        seen_new[4*c +: 4] = live ? seen_old[4*c +: 4] : 4'd0;
      end
      if (rst_write || clear_active) seen_new[4*c +: 4] = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    seen_store[seen_row] <= seen_new;
    seen_set <= h1_valid && h1_in_half;
    if (h1_valid && h1_in_half) begin
      seen_row <= h1_local[3:0];
    end else begin
      seen_row  <= sweep_row;
      sweep_row <= sweep_row + 4'd1;
    end
    duplicate_seen <= seen_set && duplicate;
    if (rst_write) begin
      seen_set       <= 1'b0;
      seen_row       <= '0;
      sweep_row      <= '0;
      duplicate_seen <= 1'b0;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (h2_valid) begin
      if (h2_in_half) status_writes <= status_writes + 16'd1;
      else status_out_of_half <= status_out_of_half + 16'd1;
    end
    if (duplicate_seen) status_duplicates <= status_duplicates + 16'd1;
    if (rst_write) begin
      status_writes      <= '0;
      status_out_of_half <= '0;
      status_duplicates  <= '0;
    end
  end

  // ---------------------------------------------------------------------
  // Scrubber window count

  logic [12:0]          now;
  logic [TICK_BITS-1:0] tick;

  always_ff @(posedge clk) begin
    tick <= tick + 1'b1;
    if (h1_valid) now <= h1_window;
    else if (&tick) now <= now + 13'd1;
    if (rst) begin
      now  <= '0;
      tick <= '0;
    end
  end

  // ---------------------------------------------------------------------
  // Query accept and preparation

  // The query ports come straight from the registers of the query slot mux,
  // so the window start is formed in the cycle the query arrives. The
  // bounds for the search are needed a cycle later and are formed from
  // copies of the ports, which keeps them off the query nets.
  logic [2:0]  query_holdoff;
  logic        query_ready;
  logic        query_accept;
  logic [8:0]  query_pipe;

  // query_ready is the holdoff's zero test a cycle early, because query_accept
  // reaches the write port and the scrubber through several more levels
  assign query_accept = query_valid && !rst_query && query_ready;

  always_ff @(posedge clk) begin
    query_pipe <= {query_pipe[7:0], query_accept};
    if (query_accept) query_holdoff <= 3'(QUERY_SPACING - 1);
    else if (query_holdoff != 3'd0) query_holdoff <= query_holdoff - 3'd1;
    query_ready <= !query_accept && query_holdoff <= 3'd1;
    if (query_valid && !rst_query && !query_ready) status_query_early <= 1'b1;
    if (rst_query) begin
      query_pipe         <= '0;
      query_holdoff      <= '0;
      query_ready        <= 1'b1;
      status_query_early <= 1'b0;
    end
  end

  // Window start, windows and drift bounds of both memories
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  start_sum;
  logic [10:0] start_wrap;
  logic [9:0]  ahead_sum;
  logic [10:0] ahead_wrap;
  logic [8:0]  start_local;
  logic [8:0]  ahead_local;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][2:0] query_bank;

  // The second word starts four segments later. Each local address is
  // the sum or the sum less N, both formed side by side from the centre,
  // and the sign of the second picks one. The query arrives over a long
  // route, so no carry chain may follow another here.
  assign start_sum   = {1'b0, query_centre} + {1'b0, query_offset};
  assign start_wrap  = {2'b00, query_centre} + start_wrap_offset;
  assign ahead_sum   = {1'b0, query_centre} + ahead_offset;
  assign ahead_wrap  = {2'b00, query_centre} + ahead_wrap_offset;
  assign start_local = start_wrap[10] ? start_sum[8:0] : start_wrap[8:0];
  assign ahead_local = ahead_wrap[10] ? ahead_sum[8:0] : ahead_wrap[8:0];

  // The first two words are in the half when their first segments are,
  // which is checked on the centre itself to keep it off the modular sum
  logic start_above;
  logic start_below;
  logic start_in_half;
  logic ahead_above;
  logic ahead_below;

  assign start_above   = query_centre >= start_first;
  assign start_below   = query_centre < start_end;
  assign start_in_half = half_wraps ? start_above || start_below : start_above && start_below;
  assign ahead_above   = query_centre >= ahead_first;
  assign ahead_below   = query_centre < ahead_end;

  // Bank bits of both windows without the 13-bit increment
  assign query_bank[0] = query_time[11:9] + {2'b00, query_time[8]};
  assign query_bank[1] = query_time[11:9];

  // Windows and drift bounds, from the port copies in the cycle after
  logic [20:0] query_time_held;
  logic [8:0]  query_centre_held;
  logic        clear_held;
  logic [7:0]  max_drift_held;
  logic [12:0] first_window;
  logic [12:0] second_window;
  logic [12:0] window_of [2];
  logic [8:0]  reach;

  always_ff @(posedge clk) begin
    query_time_held   <= query_time;
    query_centre_held <= query_centre;
    clear_held        <= clear_active;
    max_drift_held    <= max_drift;
  end

  assign first_window  = query_time_held[20:8];
  assign second_window = first_window + 13'd1;
  assign window_of[0]  = first_window[0] ? second_window : first_window;
  assign window_of[1]  = first_window[0] ? first_window : second_window;
  assign reach         = {1'b0, query_time_held[7:0]} + {1'b0, max_drift_held};

  logic [1:0][8:0] prep_tag;
  logic [1:0][7:0] prep_low;
  logic [1:0][7:0] prep_high;
  logic [1:0]      prep_enable;
  logic [7:0]      prep_offset;
  logic            prep_first;
  logic            prep_blank;

  always_ff @(posedge clk)
    if (query_pipe[0]) begin
      for (int m = 0; m < 2; m++) begin
        prep_tag[m] <= window_of[m][12:4];
        if (m == int'(first_window[0])) begin
          prep_low[m]    <= query_time_held[7:0];
          prep_high[m]   <= reach[8] ? 8'hFF : reach[7:0];
          prep_enable[m] <= 1'b1;
        end else begin
          prep_low[m]    <= 8'd0;
          prep_high[m]   <= reach[7:0];
          prep_enable[m] <= reach[8];
        end
      end
      prep_offset <= query_time_held[7:0];
      prep_first  <= first_window[0];
      prep_blank  <= clear_held || query_centre_held >= 9'(N);
    end

  // Read phase. The word after the current one is kept in its own register,
  // so that the next read address and the write checks against it come
  // straight from flops.
  logic            read_active;
  logic [2:0]      read_index;
  logic [1:0][2:0] read_bank;
  logic [1:0]      read_skew;
  logic            read_in_half;
  logic [6:0]      ahead_word;
  logic            ahead_in_half;
  logic            read_continues;
  logic [3:0]      read_lanes;

  always_ff @(posedge clk) begin
    if (query_accept) begin
      read_bank     <= query_bank;
      read_in_half  <= start_in_half;
      ahead_word    <= ahead_local[8:2];
      ahead_in_half <= half_wraps ? ahead_above || ahead_below : ahead_above && ahead_below;
      read_skew     <= start_local[1:0];
      read_index    <= '0;
      read_active   <= 1'b1;
    end else if (read_active) begin
      read_in_half  <= ahead_in_half;
      ahead_word    <= ahead_word == 7'(RING - 1) ? 7'd0 : ahead_word + 7'd1;
      ahead_in_half <= ahead_word == 7'(RING - 1) || (ahead_in_half && ahead_word != 7'(WORDS - 1));
      read_index    <= read_index + 3'd1;
      if (read_index == 3'd4) read_active <= 1'b0;
    end

    // read_continues is read_active with a read_index other than 4, kept as
    // a flop because it gates the scrubber and the hit writes
    read_continues <= query_accept || (read_continues && read_index != 3'd3);
    if (rst_query) begin
      read_active    <= 1'b0;
      read_continues <= 1'b0;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (read_index == 3'd0) read_lanes[j] = 2'(j) >= read_skew;
      else if (read_index == 3'd4) read_lanes[j] = 2'(j) < read_skew;
      else read_lanes[j] = 1'b1;
    end
    if (!read_in_half) read_lanes = '0;
  end

  // ---------------------------------------------------------------------
  // Scrubber

  typedef enum logic [1:0] {SCRUB_IDLE, SCRUB_WAIT, SCRUB_EVAL, SCRUB_CLEAR} scrub_state_e;

  scrub_state_e scrub_state;
  logic         scrub_memory;
  logic [2:0]   scrub_bank;
  logic [5:0]   scrub_word;
  logic [8:0]   scrub_addr;
  logic         scrub_settled;
  logic [3:0]   scrub_stale;
  logic [3:0]   scrub_dirty;
  logic [3:0]   scrub_pending;
  logic [3:0]   scrub_mask;
  logic         scrub_issue;
  logic         scrub_hit_meets;
  logic         scrub_free;
  logic         scrub_go;
  logic         scrub_done;
  logic         scrub_step;

  assign scrub_addr = {scrub_bank, scrub_word};
  assign clear_last = clear_active && !rst && scrub_bank == 3'd7 && scrub_word == 6'(WORDS - 1);

  // ---------------------------------------------------------------------
  // Memories

  // Every block RAM port is driven from flops. The read address and the
  // whole write port are registered one cycle ahead, so a write is decided
  // in the cycle before it happens, from the read that will take place
  // beside it. The first read of a new query is not known that early, so
  // every write waits in the cycle after a query is taken.
  logic [1:0][8:0]  read_addr;
  logic [1:0]       write_enable;
  logic [1:0][8:0]  write_addr;
  logic [1:0][3:0]  write_lanes;
  logic [16:0]      write_entry;
  logic [1:0]       hit_write;
  logic [1:0][71:0] read_raw;
  logic [1:0][3:0][17:0] read_data;
  logic [1:0]       ahead_meets_hit;
  logic             hit_go;

  for (genvar m = 0; m < 2; m++) begin : g_memory
    // No read ever meets a write of the same word (see hit_go and
    // scrub_issue), so synthesis needs no bypass around the block RAM.
    (* no_rw_check *) logic [71:0] store [512];

    assign ahead_meets_hit[m] = read_continues && ahead_in_half &&
                                h2_addr == {read_bank[m], ahead_word[5:0]};

    always_ff @(posedge clk) begin
      if (query_accept)
        read_addr[m] <= {query_bank[m], start_local[7:2]};
      else if (read_continues)
        read_addr[m] <= {read_bank[m], ahead_word[5:0]};
      else
        read_addr[m] <= scrub_addr;

      hit_write[m]   <= 1'b0;
      if (clear_active) begin
        write_enable[m] <= 1'b1;
        write_addr[m]   <= scrub_addr;
        write_lanes[m]  <= 4'hF;
      end else if (hit_go && h2_memory == m) begin
        write_enable[m] <= 1'b1;
        write_addr[m]   <= h2_addr;
        write_lanes[m]  <= 4'b0001 << h2_lane;
        hit_write[m]    <= 1'b1;
      end else begin
        write_enable[m] <= scrub_go && scrub_memory == m;
        write_addr[m]   <= scrub_addr;
        write_lanes[m]  <= scrub_mask;
      end
      if (rst) begin
        write_enable[m] <= 1'b0;
        hit_write[m]    <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++)
        if (write_enable[m] && write_lanes[m][j])
          store[write_addr[m]][18*j +: 18] <= {hit_write[m], write_entry};
      read_raw[m]  <= store[read_addr[m]];
      read_data[m] <= read_raw[m];
    end
  end

  // Hit writes. A hit waits while a query starts or while the next query
  // read is of its own word.
  assign hit_go   = write_pending && !query_accept && !ahead_meets_hit[h2_memory];

  always_ff @(posedge clk) begin
    if (h1_valid && h1_in_half) write_pending <= 1'b1;
    else if (hit_go) write_pending <= 1'b0;
    if (rst) write_pending <= 1'b0;
    write_entry <= h2_entry;
  end

  // Scrubber sequence. A visit reads its word only once the scrub address
  // has stood for a cycle, because the read address register was loaded
  // from it in that cycle. A hit pending for the visited word marks its
  // lane dirty straight away, and any hit pending for the memory holds the
  // clear, which keeps the hit's own write decision off these paths.
  assign scrub_issue   = scrub_state == SCRUB_IDLE && scrub_settled && !read_active && !rst &&
                         !clear_active && !scrub_hit_meets;
  assign scrub_pending = (write_pending && h2_memory == scrub_memory && h2_addr == scrub_addr)
                         ? 4'b0001 << h2_lane : 4'd0;
  assign scrub_mask    = scrub_stale & ~scrub_dirty;

  // A clear waits for a pending hit of its memory, a query start and the
  // next query read of its own word. The query start comes over a long
  // route, so it is kept for the last gate.
  assign scrub_free    = scrub_state == SCRUB_CLEAR && !(write_pending && h2_memory == scrub_memory) &&
                         !(read_continues && ahead_in_half && scrub_word == ahead_word[5:0] &&
                           scrub_bank == read_bank[scrub_memory]);
  assign scrub_go      = scrub_free && scrub_mask != 4'd0 && !query_accept;
  assign scrub_done    = (scrub_state == SCRUB_CLEAR && scrub_mask == 4'd0) || (scrub_free && !query_accept);
  assign scrub_step    = clear_active || scrub_done;

  // Hit write into the scrub word in this cycle, taken from the write
  // decision a cycle ahead. scrub_issue reads it only when the scrub
  // address has not moved since.
  always_ff @(posedge clk)
    scrub_hit_meets <= hit_go && !clear_active && !rst && h2_memory == scrub_memory && h2_addr == scrub_addr;

  always_ff @(posedge clk) begin
    logic [3:0][17:0] scrub_read;
    if (scrub_step) begin
      if (scrub_word == 6'(WORDS - 1)) begin
        scrub_word <= '0;
        scrub_bank <= scrub_bank + 3'd1;
        if (scrub_bank == 3'd7 && !clear_active) scrub_memory <= !scrub_memory;
      end else begin
        scrub_word <= scrub_word + 6'd1;
      end
    end
    scrub_settled <= !scrub_step;

    if (!clear_active) case (scrub_state)
      SCRUB_IDLE: if (scrub_issue) begin
        scrub_state <= SCRUB_WAIT;
        scrub_dirty <= scrub_pending;
      end
      SCRUB_WAIT: scrub_state <= SCRUB_EVAL;
      SCRUB_EVAL: begin
        scrub_read = read_data[scrub_memory];
        for (int j = 0; j < 4; j++) begin
          /* verilator lint_off UNUSEDSIGNAL */
          logic [17:0] entry;
          /* verilator lint_on UNUSEDSIGNAL */
          entry = scrub_read[j];
          // Stale means two quarters of the window count behind now
          scrub_stale[j] <= entry[17] && entry[16:15] == (now[12:11] ^ 2'b10);
        end
        scrub_state <= SCRUB_CLEAR;
      end
      default: if (scrub_done) scrub_state <= SCRUB_IDLE;
    endcase

    // Lanes written after the scrub read keep their new entry
    if (scrub_state != SCRUB_IDLE)
      scrub_dirty <= scrub_dirty | scrub_pending;

    if (rst) begin
      scrub_state   <= SCRUB_IDLE;
      scrub_memory  <= 1'b0;
      scrub_bank    <= '0;
      scrub_word    <= '0;
      scrub_settled <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Search pipeline

  // Lane masks follow the read data, which arrives two cycles after its read
  logic [1:0]      lanes_valid;
  logic [1:0][2:0] lanes_index;
  logic [1:0][3:0] lanes_mask;

  always_ff @(posedge clk) begin
    lanes_valid <= {lanes_valid[0], read_active};
    lanes_index <= {lanes_index[0], read_index};
    lanes_mask  <= {lanes_mask[0], read_lanes};
    if (rst_query) lanes_valid <= '0;
  end

  // Candidate bounds of the query being evaluated
  logic [1:0][8:0] eval_tag;
  logic [1:0][7:0] eval_low;
  logic [1:0][7:0] eval_high;
  logic [1:0]      eval_enable;
  logic [7:0]      eval_offset;
  logic [1:0]      eval_skew;
  logic            eval_first;
  logic            eval_blank;

  always_ff @(posedge clk)
    if (query_pipe[1]) begin
      eval_tag    <= prep_tag;
      eval_low    <= prep_low;
      eval_high   <= prep_high;
      eval_enable <= prep_enable;
      eval_offset <= prep_offset;
      eval_skew   <= read_skew;
      eval_first  <= prep_first;
      eval_blank  <= prep_blank;
    end

  // Pairs of lanes, smallest drift and lower lane on ties. Entries are
  // checked against the lower drift bound only. The upper bound is applied
  // to the final minimum, which lies below it whenever any entry does.
  logic       pair_valid;
  logic       pair_first;
  logic [1:0] pair_index;

  always_ff @(posedge clk) begin
    pair_valid <= lanes_valid[1];
    pair_first <= lanes_index[1] == 3'd0;
    pair_index <= lanes_index[1][1:0];
    if (rst_query) pair_valid <= 1'b0;
  end

  logic [1:0]      run_found;
  logic [1:0][7:0] run_drift;
  logic [1:0]      run_in_bound;
  logic [1:0][7:0] run_time;
  logic [1:0][3:0] run_pos;

  for (genvar m = 0; m < 2; m++) begin : g_search
    logic [3:0]      candidate;
    logic [1:0]      pair_found;
    logic [1:0][7:0] pair_drift;
    logic [1:0][1:0] pair_lane;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      logic [17:0] entry;
      assign entry        = read_data[m][j];
      assign candidate[j] = lanes_mask[1][j] && eval_enable[m] && entry[17] &&
                            entry[16:8] == eval_tag[m] && entry[7:0] >= eval_low[m];
    end

    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic [7:0] low;
      logic [7:0] high;
      logic       upper;
      assign low   = g_lane[2*p].entry[7:0];
      assign high  = g_lane[2*p+1].entry[7:0];
      assign upper = candidate[2*p+1] && (!candidate[2*p] || high < low);

      always_ff @(posedge clk) begin
        pair_found[p] <= candidate[2*p] || candidate[2*p+1];
        pair_drift[p] <= upper ? high : low;
        pair_lane[p]  <= {1'(p), upper};
      end
    end

    // Running minimum over the five words. All three comparisons run side
    // by side so that only two levels of logic follow the carry chains.
    logic       high_beats_low;
    logic [1:0] beats_run;
    logic       take_low;
    logic       take_high;

    assign high_beats_low = pair_drift[1] < pair_drift[0];
    assign beats_run[0]   = pair_found[0] && (pair_first || !run_found[m] || pair_drift[0] < run_drift[m]);
    assign beats_run[1]   = pair_found[1] && (pair_first || !run_found[m] || pair_drift[1] < run_drift[m]);
    assign take_low       = beats_run[0] && !(pair_found[1] && high_beats_low);
    assign take_high      = beats_run[1] && !(pair_found[0] && !high_beats_low);

    // Upper bound, answer time and position of both pairs, formed beside
    // the comparisons so that the answer is only a select of flops. The
    // eval registers still hold this query here, since the next one loads
    // them six cycles after this one at the earliest.
    logic [1:0]      pair_in_bound;
    logic [1:0][7:0] pair_time;
    logic [1:0][3:0] pair_pos;

    for (genvar p = 0; p < 2; p++) begin : g_pick
      assign pair_in_bound[p] = pair_drift[p] <= eval_high[m];
      assign pair_time[p]     = pair_drift[p] - eval_offset;
      assign pair_pos[p]      = {pair_index, pair_lane[p]} - {2'd0, eval_skew};
    end

    always_ff @(posedge clk) begin
      if (pair_valid && (take_low || take_high || pair_first)) begin
        run_found[m]    <= take_low || take_high;
        run_in_bound[m] <= take_low ? pair_in_bound[0] : take_high && pair_in_bound[1];
      end
      if (pair_valid && (take_low || take_high)) begin
        run_drift[m] <= take_low ? pair_drift[0] : pair_drift[1];
        run_time[m]  <= take_low ? pair_time[0] : pair_time[1];
        run_pos[m]   <= take_low ? pair_pos[0] : pair_pos[1];
      end
    end
  end

  // Answer
  logic out_first;
  logic out_blank;
  logic answer_ready;

  always_ff @(posedge clk)
    if (query_pipe[6]) begin
      out_first <= eval_first;
      out_blank <= eval_blank;
    end

  always_ff @(posedge clk) begin
    logic pick;
    pick = run_in_bound[out_first] ? out_first : !out_first;
    answer_ready <= query_pipe[8];
    answer_found <= 1'b0;
    answer_time  <= '0;
    answer_pos   <= '0;
    if (query_pipe[8] && |run_in_bound && !out_blank) begin
      answer_found <= 1'b1;
      answer_time  <= run_time[pick];
      answer_pos   <= run_pos[pick];
    end
    if (rst_query) answer_ready <= 1'b0;
  end

  assign answer_valid = answer_ready && !rst_query;

endmodule
