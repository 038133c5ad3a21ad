// DAQ snapshot ring, accepts and readout records.
// The last 64 event windows are kept in block RAM at slot (window mod 64): the
// 2D frame, the 18 network inputs of each track slot and its result word, all
// written on the fixed schedule of the grid. An accept looks its window up by
// number and the record is copied into the readout buffer with its header
// written last, so a slot that is taken over during the copy turns the record
// into a bare header marked not available. The buffer keeps room for the
// headers of a whole accept burst and drains into the readout crossing.
module zt_daq_ring
  import zt_pkg::*;
  import zt_track_pkg::*;
#(
  parameter int INPUT_CYCLE  = 36,
  parameter int RESULT_CYCLE = 103,
  parameter int RESERVE      = 8
) (
  input  logic              clk,
  input  logic              rst,
  // Copies of rst, equal to it in every cycle, one for each input channel
  input  logic [3:0]        rst_input,
  input  logic [4:0]        grid_phase,

  // 2D frame words, phases 0 to 20
  input  logic              frame_word_valid,
  input  logic [2:0]        frame_word_index,
  input  logic [63:0]       frame_word,

  // Window number and frame flags, phase 21
  input  logic              frame_valid,
  input  logic [15:0]       frame_window,
  input  logic [8:0]        frame_flags,

  // Window check of the timing link, one window after the frame it judges
  input  logic              timing_check_valid = 1'b0,
  input  logic              timing_check_ok = 1'b1,

  // Engine inputs of each track slot
  input  logic [3:0]        input_start,
  input  logic [3:0]        input_valid,
  input  logic [3:0][17:0]  input_x,
  input  logic [3:0][15:0]  input_window,

  // Output stage, and the formatter's word for the same track one cycle later
  input  logic              result_valid,
  input  track_side_t       result_side,
  input  logic              sent_valid,
  input  result_word_t      sent_word,

  // Accepts, phase 19
  input  logic              accept,
  input  logic [15:0]       accept_window,

  // Readout crossing, core half
  output logic              readout_valid,
  input  logic              readout_ready,
  output logic [31:0]       readout_data,
  output logic              readout_last,
  input  logic              readout_reset,

  output logic [7:0][31:0]  status
);

  localparam int BODY_WORDS   = 61;
  localparam int RECORD_WORDS = BODY_WORDS + 1;
  localparam int BUFFER_LOG2  = 10;
  localparam int BUFFER_WORDS = 1 << BUFFER_LOG2;
  localparam int FRAME_SHIFT  = 22;

  // History depth for the input and result writes of slot k
  function automatic int input_age(input int k);
    return (INPUT_CYCLE + 4 * k - FRAME_SHIFT) / WINDOW_CYCLES;
  endfunction

  function automatic int result_age(input int k);
    return (RESULT_CYCLE + 4 * k - FRAME_SHIFT) / WINDOW_CYCLES;
  endfunction

  // A window stays in the history until its last result is written, so a
  // slot is complete once its window has left
  localparam int HISTORY      = result_age(3) + 1 > (RESULT_CYCLE + 16) / WINDOW_CYCLES
                                ? result_age(3) + 1 : (RESULT_CYCLE + 16) / WINDOW_CYCLES;
  localparam int RESULT_PHASE = RESULT_CYCLE % WINDOW_CYCLES;

  // A takeover at phase 21 must not meet a start of inputs or the two
  // writes of a result, which read the history without it
  function automatic bit schedule_ok();
    for (int k = 0; k < NUM_SLOTS; k++) begin
      if ((INPUT_CYCLE + 4 * k) % WINDOW_CYCLES == 21)
        return 1'b0;
      if ((RESULT_CYCLE + 4 * k) % WINDOW_CYCLES == 20 || (RESULT_CYCLE + 4 * k) % WINDOW_CYCLES == 21)
        return 1'b0;
    end
    return INPUT_CYCLE > FRAME_SHIFT && RESULT_CYCLE >= INPUT_CYCLE + 18;
  endfunction

  initial begin
    if (!schedule_ok())
      $fatal(1, "zt_daq_ring: schedule %0d/%0d not allowed", INPUT_CYCLE, RESULT_CYCLE);
  end

  // Recording hold after a datapath reset or a grid phase jump, set below
  logic phase_jump, settling, quiet, hold;

  // Status counters
  logic [15:0] count_accepts, count_full, count_unavailable, count_overflow;
  logic [15:0] count_lost, count_spoiled, count_schedule, count_cut;

  // 2D frame staging
  logic [63:0] stage [8];
  logic [5:0]  staged;

  always_ff @(posedge clk)
    if (frame_word_valid)
      stage[frame_word_index] <= frame_word;

  always_ff @(posedge clk)
    if (hold || frame_valid)
      staged <= '0;
    else if (frame_word_valid && frame_word_index < 3'd6)
      staged[frame_word_index] <= 1'b1;

  // Slot table
  logic        takeover;
  logic [5:0]  takeover_slot;
  logic [15:0] tag [64];
  logic [63:0] slot_valid;
  logic        schedule_error;

  assign takeover      = frame_valid && !hold && &staged;
  assign takeover_slot = frame_window[5:0];

  always_ff @(posedge clk)
    if (takeover)
      tag[takeover_slot] <= frame_window;

  // A hold or any departure from the schedule empties the whole ring
  always_ff @(posedge clk)
    if (hold || schedule_error)
      slot_valid <= '0;
    else if (takeover)
      slot_valid[takeover_slot] <= 1'b1;

  // Window history, entry 0 is the newest frame
  logic [HISTORY-1:0][15:0] history_window;
  logic [HISTORY-1:0][5:0]  history_slot;
  logic [HISTORY-1:0]       history_own;
  logic [HISTORY-1:0]       history_own_now;

  always_comb
    for (int i = 0; i < HISTORY; i++)
      history_own_now[i] = history_own[i] && !(takeover && history_slot[i] == takeover_slot);

  always_ff @(posedge clk)
    if (frame_valid) begin
      history_window[0] <= frame_window;
      history_slot[0]   <= takeover_slot;
      history_own[0]    <= takeover;
      for (int i = 1; i < HISTORY; i++) begin
        history_window[i] <= history_window[i - 1];
        history_slot[i]   <= history_slot[i - 1];
        history_own[i]    <= history_own_now[i - 1] && !hold;
      end
    end else
      history_own <= hold ? '0 : history_own_now;

  // Frame write, two halves a word after the window number is known
  logic        frame_writing;
  logic [3:0]  frame_half;
  logic [5:0]  frame_slot;
  logic [2:0]  frame_status;
  logic [63:0] frame_stage_word;
  logic [35:0] frame_write_data;

  always_ff @(posedge clk)
    if (rst)
      frame_writing <= 1'b0;
    else if (takeover) begin
      frame_writing <= 1'b1;
      frame_half    <= '0;
      frame_slot    <= takeover_slot;
      frame_status  <= {frame_flags[FLAG_CRC], frame_flags[FLAG_LATE], frame_flags[FLAG_TIMING]};
    end else if (frame_writing) begin
      frame_half <= frame_half + 1'b1;
      if (frame_half == 4'd11)
        frame_writing <= 1'b0;
    end

  assign frame_stage_word = stage[frame_half[3:1]];
  assign frame_write_data = {frame_half == 4'd0 ? {1'b0, frame_status} : 4'd0,
                             frame_half[0] ? frame_stage_word[31:0] : frame_stage_word[63:32]};

  // Copy read port, shared address registers
  logic [5:0]  copy_slot;
  logic [3:0]  read_index;
  logic [1:0]  read_k;

  logic [35:0] frame_mem [1024];
  logic [35:0] frame_read, frame_held;

  always_ff @(posedge clk) begin
    if (frame_writing)
      frame_mem[{frame_slot, frame_half}] <= frame_write_data;
    frame_read <= frame_mem[{copy_slot, read_index}];
    frame_held <= frame_read;
  end

  // Engine inputs, pairs 0 to 7 in the slot's own memory, pair 8 shared
  logic [3:0]       in_own;
  logic [3:0][5:0]  in_slot;
  logic [3:0][15:0] in_window;
  logic [3:0][4:0]  in_count;
  logic [3:0][17:0] in_even;
  logic [3:0]       pair8_request;
  logic [3:0][35:0] pair8_data;
  logic [3:0][35:0] in_held;
  logic [35:0]      in_selected;
  logic [3:0]       in_mismatch;

  for (genvar k = 0; k < NUM_SLOTS; k++) begin : g_input
    localparam int AGE = input_age(k);

    logic [4:0]  count;
    logic [35:0] pair;
    logic [35:0] memory [512];
    logic [35:0] read_data;
    logic        write;

    assign count = input_start[k] ? 5'd0 : in_count[k];
    assign pair  = {input_x[k][17:16], in_even[k][17:16], input_x[k][15:0], in_even[k][15:0]};
    assign write = !rst_input[k] && input_valid[k] && count[0] && count < 5'd18 && in_own[k];

    always_ff @(posedge clk) begin
      if (write && count[4:1] != 4'd8)
        memory[{in_slot[k], count[3:1]}] <= pair;
      read_data  <= memory[{copy_slot, read_index[2:0]}];
      in_held[k] <= read_data;
    end

    assign pair8_request[k] = write && count[4:1] == 4'd8;
    assign pair8_data[k]    = pair;
    assign in_mismatch[k]   = !rst_input[k] && input_valid[k] && count == 5'd17 &&
                              input_window[k] != in_window[k];

    always_ff @(posedge clk)
      if (rst_input[k]) begin
        in_own[k]   <= 1'b0;
        in_count[k] <= '0;
      end else begin
        if (input_valid[k]) begin
          in_count[k] <= count + 1'b1;
          if (!count[0])
            in_even[k] <= input_x[k];
        end
        if (input_valid[k] && input_start[k]) begin
          in_window[k] <= history_window[AGE];
          in_slot[k]   <= history_window[AGE][5:0];
          in_own[k]    <= history_own[AGE] && !settling;
        end else if (settling || (takeover && in_slot[k] == takeover_slot))
          in_own[k] <= 1'b0;
      end
  end

  // Pair 8 of every slot. The slots come 4 cycles apart, so one write port
  // serves all four.
  logic [35:0] pair8_mem [256];
  logic [35:0] pair8_read, pair8_held;
  logic        pair8_write;
  logic [1:0]  pair8_slot;
  logic        pair8_collision;

  always_comb begin
    pair8_write = 1'b0;
    pair8_slot  = '0;
    for (int k = NUM_SLOTS - 1; k >= 0; k--)
      if (pair8_request[k]) begin
        pair8_write = 1'b1;
        pair8_slot  = 2'(k);
      end
  end

  assign pair8_collision = $countones(pair8_request) > 1;

  always_ff @(posedge clk) begin
    if (pair8_write)
      pair8_mem[{in_slot[pair8_slot], pair8_slot}] <= pair8_data[pair8_slot];
    pair8_read <= pair8_mem[{copy_slot, read_k}];
    pair8_held <= pair8_read;
  end

  // Results. The window is checked on the output stage's side information,
  // but the word is taken from the formatter a cycle later, because only the
  // formatter joins the hit mask and the late flags that the link carries.
  logic [4:0]   result_offset;
  logic [1:0]   result_slot;
  logic         result_on_phase;
  logic [15:0]  result_expected;
  logic         result_own;
  logic         result_mismatch, result_write;
  logic         result_taken, sent_missing, result_high_write, result_low_write;
  logic [7:0]   result_entry;
  logic [31:0]  result_low;
  logic [35:0]  result_mem [512];
  logic [35:0]  result_read, result_held;

  always_comb begin
    result_offset   = grid_phase >= 5'(RESULT_PHASE) ? grid_phase - 5'(RESULT_PHASE)
                                                     : grid_phase + 5'(WINDOW_CYCLES - RESULT_PHASE);
    result_slot     = result_offset[3:2];
    result_on_phase = result_offset[1:0] == 2'd0 && result_offset < 5'd16;
    result_expected = history_window[result_age(0)];
    result_own      = history_own[result_age(0)];
    for (int k = 1; k < NUM_SLOTS; k++)
      if (result_slot == 2'(k)) begin
        result_expected = history_window[result_age(k)];
        result_own      = history_own[result_age(k)];
      end
  end

  assign result_mismatch = !rst && result_valid &&
                           (!result_on_phase || result_side.window != result_expected);
  assign result_write    = !hold && result_valid && !result_mismatch && result_own;
  assign sent_missing    = result_taken && !sent_valid;

  always_ff @(posedge clk)
    if (rst) begin
      result_taken      <= 1'b0;
      result_high_write <= 1'b0;
      result_low_write  <= 1'b0;
    end else begin
      result_taken      <= result_valid && !result_mismatch;
      result_high_write <= result_write;
      result_low_write  <= result_high_write && sent_valid;
    end

  always_ff @(posedge clk) begin
    if (result_write)
      result_entry <= {result_expected[5:0], result_slot};
    if (result_high_write)
      result_low <= sent_word[31:0];
    // A takeover of the slot in the cycle of the lower half (phase 19 results) drops it
    if ((result_high_write && sent_valid) ||
        (result_low_write && !(takeover && takeover_slot == result_entry[7:2])))
      result_mem[{result_entry, result_low_write}] <=
        {4'd0, result_low_write ? result_low : sent_word[63:32]};
    result_read <= result_mem[{copy_slot, read_index[2:0]}];
    result_held <= result_read;
  end

  always_ff @(posedge clk)
    schedule_error <= !rst && !quiet && (|in_mismatch || result_mismatch || pair8_collision || sent_missing);

  // Accept queue. An entry carries the window and whether accepts were
  // lost since the one before it, because the next header written may
  // still belong to an accept queued ahead of the loss.
  logic [16:0] queue [8];
  logic [3:0]  queue_write, queue_read;
  logic        queue_full, queue_empty, queue_pop;
  logic [16:0] head;
  logic        lost_pending;

  assign queue_full  = queue_write - queue_read == 4'd8;
  assign queue_empty = queue_write == queue_read;
  assign head        = queue[queue_read[2:0]];

  always_ff @(posedge clk)
    if (accept && !rst && !queue_full)
      queue[queue_write[2:0]] <= {lost_pending, accept_window};

  always_ff @(posedge clk)
    if (rst) begin
      queue_write  <= '0;
      queue_read   <= '0;
      lost_pending <= 1'b0;
    end else begin
      if (accept && !queue_full)
        queue_write <= queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      if (accept)
        lost_pending <= queue_full;
    end

  // Timing flag of each slot, joined from the window check as the formatter
  // joins it to the result words
  logic [63:0] timing_failed;

  always_ff @(posedge clk)
    if (takeover)
      timing_failed[takeover_slot] <= 1'b0;
    else if (!frame_valid && timing_check_valid && !timing_check_ok && history_own[0])
      timing_failed[history_slot[0]] <= 1'b1;

  // Readout buffer pointers
  logic [BUFFER_LOG2:0] commit, fetch;
  logic [BUFFER_LOG2:0] free_words;

  assign free_words = (BUFFER_LOG2 + 1)'(BUFFER_WORDS) - (commit - fetch);

  // Record builder
  typedef enum logic [2:0] {IDLE, CHECK, MATCH, DECIDE, COPY, CLOSE} builder_e;

  typedef enum logic [2:0] {
    FROM_FRAME, FROM_RESULT, FROM_INPUT, FROM_PAIR8, FROM_TOPS
  } source_e;

  builder_e    builder;
  logic [15:0] copy_window;
  logic        copy_lost;
  logic        pending, available, room_full, room_header;
  logic        valid_seen, pending_seen;
  logic [15:0] tag_seen;
  logic        start_copy, start_header;
  logic [BUFFER_LOG2:0] record_start;
  logic        spoiled;

  logic        header_write;
  logic [32:0] header_word;
  logic [BUFFER_LOG2:0] header_address, commit_after;

  // A window still in the history is waiting for results
  always_comb begin
    pending = 1'b0;
    for (int i = 0; i < HISTORY; i++)
      if (history_own[i] && history_slot[i] == copy_slot)
        pending = 1'b1;
  end

  assign start_copy   = builder == DECIDE && available && room_full;
  assign start_header = builder == DECIDE && !start_copy && room_header;
  assign queue_pop    = start_copy || start_header;

  // Body sequence
  logic       issuing, issue_last;
  logic [1:0] region;
  logic [2:0] group_position;
  logic       tops_next;
  source_e    issue_source;

  // Pipeline, stage 1 is the memory read, stage 2 the held word, stage 3 the write
  logic       stage1_valid, stage2_valid, stage3_valid;
  source_e    stage1_source, stage2_source;
  logic [1:0] stage1_k, stage2_k;
  logic [2:0] stage1_position, stage2_position;
  logic       stage1_last, stage2_last, stage3_last;
  logic       stage1_first, stage2_first;
  logic [31:0] stage3_word;
  logic [6:0] body_count;
  logic [31:0] tops;
  logic [2:0] record_status;

  always_comb begin
    if (region == 2'd0)
      issue_source = FROM_FRAME;
    else if (region == 2'd1)
      issue_source = FROM_RESULT;
    else if (tops_next)
      issue_source = FROM_TOPS;
    else if (read_index == 4'd8)
      issue_source = FROM_PAIR8;
    else
      issue_source = FROM_INPUT;
  end

  // Input entries run pair 0 to 8 of slot 0, then slot 1 and so on, with a
  // word of top bits after every eighth entry and after the last one
  assign issue_last = region == 2'd2 && tops_next && read_k == 2'd3 && read_index == 4'd9;

  assign in_selected = in_held[stage2_k];

  always_ff @(posedge clk)
    if (rst) begin
      builder      <= IDLE;
      issuing      <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      header_write <= 1'b0;
      commit       <= '0;
      copy_slot    <= '0;
      read_index   <= '0;
      read_k       <= '0;
    end else begin
      header_write <= 1'b0;

      // Look up the oldest accept. The slot is sampled in CHECK, and a
      // takeover from that cycle on spoils the record.
      case (builder)
        IDLE:
          if (!queue_empty && !header_write) begin
            builder     <= CHECK;
            copy_window <= head[15:0];
            copy_lost   <= head[16];
            copy_slot   <= head[5:0];
          end
        CHECK: begin
          builder      <= MATCH;
          valid_seen   <= slot_valid[copy_slot];
          pending_seen <= pending;
          tag_seen     <= tag[copy_slot];
          spoiled      <= takeover && takeover_slot == copy_slot;
        end
        MATCH: begin
          builder     <= DECIDE;
          available   <= valid_seen && !pending_seen && tag_seen == copy_window;
          room_full   <= free_words >= (BUFFER_LOG2 + 1)'(RECORD_WORDS + RESERVE);
          room_header <= free_words != '0;
        end
        DECIDE:
          if (start_copy)
            builder <= COPY;
          else
            builder <= IDLE;
        default: ;
      endcase

      if (builder != IDLE && builder != CHECK && takeover && takeover_slot == copy_slot)
        spoiled <= 1'b1;

      // Header-only records
      if (start_header) begin
        header_write   <= 1'b1;
        header_address <= commit;
        header_word    <= {1'b1, copy_window, !available, available, copy_lost, 13'd0};
        commit_after   <= commit + 1'b1;
      end

      if (start_copy) begin
        record_start   <= commit;
        issuing        <= 1'b1;
        region         <= 2'd0;
        read_index     <= '0;
        read_k         <= '0;
        group_position <= '0;
        tops_next      <= 1'b0;
        body_count     <= '0;
      end

      // The reader sees a record only from the cycle after its header is in
      if (header_write)
        commit <= commit_after;

      // Issue
      stage1_valid    <= issuing;
      stage1_source   <= issue_source;
      stage1_k        <= read_k;
      stage1_position <= group_position;
      stage1_last     <= issue_last;
      stage1_first    <= issuing && region == 2'd0 && read_index == 4'd0;
      if (issuing) begin
        case (region)
          2'd0:
            if (read_index == 4'd11) begin
              region     <= 2'd1;
              read_index <= '0;
            end else
              read_index <= read_index + 1'b1;
          2'd1:
            if (read_index == 4'd7) begin
              region     <= 2'd2;
              read_index <= '0;
            end else
              read_index <= read_index + 1'b1;
          default:
            if (tops_next) begin
              tops_next <= 1'b0;
              if (issue_last)
                issuing <= 1'b0;
            end else begin
              group_position <= group_position + 1'b1;
              if (group_position == 3'd7 || (read_k == 2'd3 && read_index == 4'd8))
                tops_next <= 1'b1;
              if (read_index == 4'd8) begin
                read_index <= read_k == 2'd3 ? 4'd9 : 4'd0;
                if (read_k != 2'd3)
                  read_k <= read_k + 1'b1;
              end else
                read_index <= read_index + 1'b1;
            end
        endcase
      end

      // Held memory word
      stage2_valid    <= stage1_valid;
      stage2_source   <= stage1_source;
      stage2_k        <= stage1_k;
      stage2_position <= stage1_position;
      stage2_last     <= stage1_last;
      stage2_first    <= stage1_first;

      // Body word
      stage3_valid <= stage2_valid;
      stage3_last  <= stage2_last;
      if (stage2_valid) begin
        case (stage2_source)
          FROM_FRAME:  stage3_word <= frame_held[31:0];
          FROM_RESULT: stage3_word <= result_held[31:0];
          FROM_PAIR8:  stage3_word <= pair8_held[31:0];
          FROM_TOPS:   stage3_word <= tops;
          default:     stage3_word <= in_selected[31:0];
        endcase
        if (stage2_first)
          record_status <= {frame_held[34:33], frame_held[32] || timing_failed[copy_slot]};
        if (stage2_source == FROM_TOPS)
          tops <= '0;
        else if (stage2_source == FROM_PAIR8)
          tops[4 * stage2_position +: 4] <= pair8_held[35:32];
        else if (stage2_source == FROM_INPUT)
          tops[4 * stage2_position +: 4] <= in_selected[35:32];
      end

      if (stage3_valid)
        body_count <= body_count + 1'b1;

      // Header, written once the body is in
      if (builder == COPY && stage3_valid && stage3_last)
        builder <= CLOSE;
      if (builder == CLOSE) begin
        builder        <= IDLE;
        header_write   <= 1'b1;
        header_address <= record_start;
        if (spoiled) begin
          header_word  <= {1'b1, copy_window, 1'b1, 1'b0, copy_lost, 13'd0};
          commit_after <= record_start + 1'b1;
        end else begin
          header_word  <= {1'b0, copy_window, 2'b00, copy_lost, record_status, 2'b00,
                           8'(BODY_WORDS)};
          commit_after <= record_start + (BUFFER_LOG2 + 1)'(RECORD_WORDS);
        end
      end
    end

  // Buffer memory, {last, word}
  logic [32:0]            buffer [BUFFER_WORDS];
  logic                   buffer_write;
  logic [BUFFER_LOG2-1:0] buffer_address;
  logic [32:0]            buffer_data;

  always_comb begin
    buffer_write   = header_write || stage3_valid;
    buffer_address = header_address[BUFFER_LOG2-1:0];
    buffer_data    = header_word;
    if (!header_write) begin
      buffer_address = BUFFER_LOG2'(record_start + 1'b1 + body_count);
      buffer_data    = {stage3_last, stage3_word};
    end
  end

  // Readout side. The buffer word is held in a register behind the EBR and
  // then waits in a four-word queue ahead of the crossing.
  logic        fetch_valid, held_valid;
  logic [32:0] fetched, fetched_held;
  logic [32:0] out_queue [4];
  logic [1:0]  out_write, out_read;
  logic [2:0]  out_count;
  logic [32:0] out_first;
  logic        crossing_reset, mid_record, skipping;
  logic        push, drop, pop, fetch_now;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer[buffer_address] <= buffer_data;
    fetched      <= buffer[fetch[BUFFER_LOG2-1:0]];
    fetched_held <= fetched;
  end

  // The write-side reset of the readout FIFO is asserted asynchronously
  // when the eth_tx side resets, so it is resampled before any flop uses it.
  zt_sync_bit u_crossing_reset (
    .clk(clk), .reset(1'b0), .d(readout_reset), .q(crossing_reset));

  assign out_first     = out_queue[out_read];
  assign readout_valid = out_count != 3'd0 && !skipping && !crossing_reset;
  assign readout_data  = out_first[31:0];
  assign readout_last  = out_first[32];
  assign push          = readout_valid && readout_ready;
  assign drop          = skipping && out_count != 3'd0;
  assign pop           = push || drop;
  assign fetch_now     = fetch != commit &&
                         int'(out_count) + int'(fetch_valid) + int'(held_valid) <= 3;

  always_ff @(posedge clk)
    if (held_valid)
      out_queue[out_write] <= fetched_held;

  always_ff @(posedge clk)
    if (rst) begin
      fetch       <= '0;
      fetch_valid <= 1'b0;
      held_valid  <= 1'b0;
      out_write   <= '0;
      out_read    <= '0;
      out_count   <= '0;
      mid_record  <= 1'b0;
      skipping    <= 1'b0;
    end else begin
      fetch_valid <= fetch_now;
      held_valid  <= fetch_valid;
      if (fetch_now)
        fetch <= fetch + 1'b1;
      if (held_valid)
        out_write <= out_write + 1'b1;
      if (pop)
        out_read <= out_read + 1'b1;
      out_count <= out_count + 3'(held_valid) - 3'(pop);

      // A record cut by a reset of the crossing is dropped to its last word
      if (push)
        mid_record <= !out_first[32];
      if (crossing_reset && mid_record) begin
        skipping   <= 1'b1;
        mid_record <= 1'b0;
      end
      if (drop && out_first[32])
        skipping <= 1'b0;
    end

  // Grid phase jumps. The grid loads its phase once after a link reset, and
  // work launched on the old phase still reaches the ring until the sent
  // word of slot 3 of the last old frame, SETTLE cycles from the jump. For
  // that span nothing is taken over and no schedule error is counted.
  localparam int SETTLE = RESULT_CYCLE + 4 * (NUM_SLOTS - 1) + 1;

  /* verilator lint_off PROCASSINIT */
  logic [4:0]                phase_next = '0;
  logic [$clog2(SETTLE)-1:0] settle_count = '0;
  /* verilator lint_on PROCASSINIT */

  assign phase_jump = grid_phase != phase_next;

  always_ff @(posedge clk) begin
    phase_next <= grid_phase == 5'(WINDOW_CYCLES - 1) ? 5'd0 : grid_phase + 5'd1;
    if (phase_jump)
      settle_count <= $clog2(SETTLE)'(SETTLE - 1);
    else if (settle_count != '0)
      settle_count <= settle_count - 1'b1;
    settling <= phase_jump || settle_count > $clog2(SETTLE)'(1);
  end

  // Recording is held in the datapath reset and after a jump. The window
  // history keeps moving meanwhile, so the first inputs and results after
  // the hold find their windows in it.
  assign quiet = phase_jump || settling;
  assign hold  = rst || settling;

  // Counters
  always_ff @(posedge clk)
    if (rst) begin
      count_accepts     <= '0;
      count_full        <= '0;
      count_unavailable <= '0;
      count_overflow    <= '0;
      count_lost        <= '0;
      count_spoiled     <= '0;
      count_schedule    <= '0;
      count_cut         <= '0;
    end else begin
      if (accept)
        count_accepts <= count_accepts + 1'b1;
      if (accept && queue_full)
        count_lost <= count_lost + 1'b1;
      if (start_header && !available)
        count_unavailable <= count_unavailable + 1'b1;
      if (start_header && available)
        count_overflow <= count_overflow + 1'b1;
      if (builder == CLOSE && spoiled)
        count_spoiled <= count_spoiled + 1'b1;
      if (builder == CLOSE && !spoiled)
        count_full <= count_full + 1'b1;
      if (schedule_error)
        count_schedule <= count_schedule + 1'b1;
      if (crossing_reset && mid_record)
        count_cut <= count_cut + 1'b1;
    end

  assign status[0] = {count_full, count_accepts};
  assign status[1] = {count_overflow, count_unavailable};
  assign status[2] = {count_spoiled, count_lost};
  assign status[3] = {count_cut, count_schedule};
  assign status[4] = {5'd0, commit - fetch, 12'd0, queue_write - queue_read};
  assign status[5] = '0;
  assign status[6] = '0;
  assign status[7] = '0;

  logic unused;
  assign unused = ^{frame_flags[8:6], frame_flags[4:3], frame_flags[0], frame_held[35],
                    result_held[35:32], header_address[BUFFER_LOG2], result_side};

endmodule
