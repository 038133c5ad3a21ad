// Shadow weight store and commit. The host fills the store from ctrl
// through the shadow address and data registers, then arms a commit. The
// commit fires in core at the next run stop, or at once when the run is
// already stopped. It raises commit_pending, lets the pipeline drain for
// COPY_DRAIN cycles and then broadcasts the whole store, one word a core
// cycle, while a CRC-32 of each set is formed from the broadcast words.
// A set written whole and in order from its first word is checked against
// the CRC that the host expects for it, and the host's arm is refused until
// every set has passed. A store that the flash loader verified and armed
// counts as checked.
module zt_weight_loader
  import zt_pkg::NUM_SETS, zt_pkg::SET_WORDS, zt_pkg::STORE_WORDS, zt_pkg::TABLE_BASE,
         zt_pkg::copy_word_t;
(
  input  logic              ctrl_clk,
  input  logic              ctrl_reset,
  input  logic              request_valid,
  output logic              request_ready,
  input  logic              request_write,
  input  logic [7:0]        request_addr,
  input  logic [31:0]       request_wdata,
  input  logic              arm_unchecked,
  output logic              reply_valid,
  output logic [1:0]        reply_status,
  output logic [31:0]       reply_rdata,

  input  logic              core_clk,
  input  logic              core_link_reset,
  input  logic              core_datapath_reset,
  input  logic              run_active,
  input  logic              run_known,
  output copy_word_t        copy_word,
  output logic              weights_ready,
  output logic              commit_pending
);

  localparam int COPY_DRAIN = 120;
  localparam int READ_AHEAD = 3;
  localparam int BLOCK_WORDS  = 2048;
  localparam int STORE_BLOCKS = (STORE_WORDS + BLOCK_WORDS - 1) / BLOCK_WORDS;
  localparam int NUM_CRCS   = NUM_SETS + 1;
  localparam int TABLE_WORDS = STORE_WORDS - TABLE_BASE;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_MISSING = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  // Register offsets inside the weight block
  localparam logic [7:0] REG_SHADOW_ADDR = 8'h00;
  localparam logic [7:0] REG_SHADOW_DATA = 8'h04;
  localparam logic [7:0] REG_COMMIT      = 8'h08;
  localparam logic [7:0] REG_STATUS      = 8'h0C;
  localparam logic [7:0] REG_EXPECTED    = 8'h10;
  localparam logic [7:0] REG_CHECKED     = 8'h64;
  localparam logic [7:0] REG_CRC         = 8'h80;

  localparam logic [31:0] COMMIT_ARM    = 32'd1;
  localparam logic [31:0] COMMIT_DISARM = 32'd2;

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [17:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 17; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? 32'h04C11DB7 : 32'h0);
    return value;
  endfunction

  // Shadow store
  logic        store_write;
  logic [13:0] shadow_addr;
  logic [17:0] store_ctrl_data;
  logic [13:0] copy_read_addr;
  logic [17:0] store_core_data;

  logic [STORE_BLOCKS-1:0][17:0] ctrl_block_data;
  logic [STORE_BLOCKS-1:0][17:0] ctrl_block_held;
  logic [STORE_BLOCKS-1:0][17:0] core_block_data;
  logic [STORE_BLOCKS-1:0][17:0] core_block_held;
  logic [2:0]                    issued_block;

  // Each block of 2,048 words takes two EBRs side by side (2,048 x 9). Both
  // ports have a flop right behind every EBR, because the EBR clock-to-output
  // delay leaves no room for the block select at 160 MHz. The flops of the
  // blocks that are not read are held clear, so the select is an OR.
  for (genvar b = 0; b < STORE_BLOCKS; b++) begin : g_block
    logic [17:0] memory [BLOCK_WORDS];

    always_ff @(posedge ctrl_clk) begin
      if (store_write && shadow_addr[13:11] == 3'(b))
        memory[shadow_addr[10:0]] <= request_wdata[17:0];
      ctrl_block_data[b] <= memory[shadow_addr[10:0]];
      ctrl_block_held[b] <= shadow_addr[13:11] == 3'(b) ? ctrl_block_data[b] : 18'd0;
    end

    always_ff @(posedge core_clk) begin
      core_block_data[b] <= memory[copy_read_addr[10:0]];
      core_block_held[b] <= issued_block == 3'(b) ? core_block_data[b] : 18'd0;
    end
  end

  always_comb begin
    store_ctrl_data = '0;
    store_core_data = '0;
    for (int b = 0; b < STORE_BLOCKS; b++) begin
      store_ctrl_data = store_ctrl_data | ctrl_block_held[b];
      store_core_data = store_core_data | core_block_held[b];
    end
  end

  // Crossing to the commit logic
  logic        core_request_valid;
  logic        core_request_write;
  logic [5:0]  core_request_addr;
  logic [31:0] core_request_wdata;
  logic [1:0]  core_reply_status;
  logic [31:0] core_reply_rdata;
  logic [3:0]  core_side;
  logic [3:0]  side;
  logic        side_valid;
  logic        forward_valid;
  logic        forward_ready;
  logic        forward_reply_valid;
  logic [1:0]  forward_reply_status;
  logic [31:0] forward_reply_rdata;

  zt_register_crossing #(.ADDR_WIDTH(6), .SIDE_WIDTH(4), .REPLY_LATENCY(2)) u_crossing (
    .ctrl_clk, .ctrl_reset,
    .request_valid(forward_valid), .request_ready(forward_ready),
    .request_write, .request_addr(request_addr[7:2]), .request_wdata,
    .reply_valid(forward_reply_valid), .reply_status(forward_reply_status),
    .reply_rdata(forward_reply_rdata),
    .side, .side_valid, .core_in_reset(),
    .core_clk, .core_reset(core_link_reset),
    .core_request_valid, .core_request_write, .core_request_addr,
    .core_request_wdata, .core_reply_status, .core_reply_rdata, .core_side);

  // Request handling in ctrl
  typedef enum logic [1:0] {IDLE, READ_STORE, FORWARD} phase_e;

  phase_e      phase;
  logic [1:0]  read_wait;
  logic        store_locked;
  logic        forwarded;
  logic        status_read;
  logic        expected_access;
  logic [4:0]  expected_index;
  logic        arm_refused;
  logic        loader_arm;
  logic        all_checked;
  logic        last_refused;
  logic [NUM_CRCS-1:0] checked;
  logic [NUM_CRCS-1:0] expected_valid;
  logic [31:0] expected_crc [32];

  assign store_locked    = side[3];
  assign request_ready   = phase == IDLE;
  assign expected_access = request_addr >= REG_EXPECTED && request_addr < REG_EXPECTED + 8'(4 * NUM_CRCS) &&
                           request_addr[1:0] == 2'b00;
  assign expected_index  = 5'((request_addr - REG_EXPECTED) >> 2);
  assign all_checked     = &checked;
  assign arm_refused     = request_addr == REG_COMMIT && request_write && request_wdata == COMMIT_ARM &&
                           !arm_unchecked && !all_checked;
  assign loader_arm      = request_addr == REG_COMMIT && request_write && request_wdata == COMMIT_ARM &&
                           arm_unchecked;
  assign forwarded     = request_addr == REG_COMMIT || request_addr == REG_STATUS ||
                         (request_addr >= REG_CRC && request_addr < REG_CRC + 8'(4 * NUM_CRCS) &&
                          request_addr[1:0] == 2'b00);
  assign forward_valid = phase == IDLE && request_valid && forwarded && !arm_refused;
  assign store_write   = phase == IDLE && request_valid && request_write &&
                         request_addr == REG_SHADOW_DATA && side_valid && !store_locked &&
                         shadow_addr < 14'(STORE_WORDS);

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      phase        <= IDLE;
      read_wait    <= '0;
      shadow_addr  <= '0;
      status_read  <= 1'b0;
      last_refused <= 1'b0;
      reply_valid  <= 1'b0;
      reply_status <= STATUS_DONE;
      reply_rdata  <= '0;
    end else begin
      reply_valid <= 1'b0;
      case (phase)
        IDLE:
          if (request_valid) begin
            reply_status <= STATUS_DONE;
            reply_rdata  <= '0;
            if (request_addr == REG_SHADOW_ADDR) begin
              reply_valid <= 1'b1;
              if (request_write)
                shadow_addr <= request_wdata[13:0];
              else
                reply_rdata <= {18'd0, shadow_addr};
            end else if (request_addr == REG_SHADOW_DATA) begin
              if (shadow_addr >= 14'(STORE_WORDS)) begin
                reply_valid  <= 1'b1;
                reply_status <= STATUS_MISSING;
              end else if (!request_write) begin
                read_wait <= '0;
                phase     <= READ_STORE;
              end else if (!side_valid) begin
                reply_valid  <= 1'b1;
                reply_status <= STATUS_ABORTED;
              end else if (store_locked) begin
                reply_valid  <= 1'b1;
                reply_status <= STATUS_BUSY;
              end else begin
                reply_valid <= 1'b1;
                shadow_addr <= shadow_addr + 1'b1;
              end
            end else if (arm_refused) begin
              reply_valid  <= 1'b1;
              reply_status <= STATUS_BUSY;
              last_refused <= 1'b1;
            end else if (forwarded) begin
              phase       <= FORWARD;
              status_read <= request_addr == REG_STATUS && !request_write;
              if (request_addr == REG_COMMIT && request_write && request_wdata == COMMIT_ARM)
                last_refused <= 1'b0;
            end else if (expected_access) begin
              reply_valid <= 1'b1;
              if (!request_write && expected_valid[expected_index])
                reply_rdata <= expected_crc[expected_index];
            end else if (request_addr == REG_CHECKED && !request_write) begin
              reply_valid <= 1'b1;
              reply_rdata <= 32'(checked);
            end else begin
              reply_valid  <= 1'b1;
              reply_status <= STATUS_MISSING;
            end
          end

        READ_STORE: begin
          read_wait <= read_wait + 1'b1;
          if (read_wait == 2'd1) begin
            reply_valid <= 1'b1;
            reply_rdata <= {14'd0, store_ctrl_data};
            shadow_addr <= shadow_addr + 1'b1;
            phase       <= IDLE;
          end
        end

        default:
          if (forward_reply_valid) begin
            reply_valid  <= 1'b1;
            reply_status <= forward_reply_status;
            reply_rdata  <= forward_reply_rdata;
            phase        <= IDLE;
            if (status_read && forward_reply_status == STATUS_DONE)
              reply_rdata[4:3] <= {last_refused, all_checked};
          end
      endcase
    end

  // Set check
  //
  // A write to the first word of a set starts a pass over that set, and
  // each write to the next word of the set continues it. The set is checked
  // when the pass has covered every word once and its CRC equals the
  // expected one, which makes the CRC that of the words the store holds.
  // Every other shadow write ends the pass and clears every checked bit,
  // because the set it lands in is not decoded.
  logic        expected_write;
  logic        pass_active;
  logic        pass_done;
  logic [4:0]  pass_set;
  logic [13:0] pass_next;
  logic [9:0]  pass_left;
  logic [31:0] pass_crc;
  logic        set_start;
  logic [4:0]  start_set;

  // A set is 672 = 21 x 32 words, so its first word has five low zero bits
  // and the upper nine bits a multiple of 21
  always_comb begin
    set_start = 1'b0;
    start_set = '0;
    for (int n = 0; n < NUM_CRCS; n++)
      if (shadow_addr[13:5] == 9'(n * SET_WORDS / 32)) begin
        set_start = shadow_addr[4:0] == 5'd0;
        start_set = 5'(n);
      end
  end

  logic [31:0] pass_crc_next;

  assign pass_crc_next = crc32_word(set_start ? 32'hFFFFFFFF : pass_crc, request_wdata[17:0]);

  assign expected_write = phase == IDLE && request_valid && request_write && expected_access;

  always_ff @(posedge ctrl_clk)
    if (expected_write)
      expected_crc[expected_index] <= request_wdata;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      checked        <= '0;
      expected_valid <= '0;
      pass_active    <= 1'b0;
      pass_done      <= 1'b0;
      pass_set       <= '0;
      pass_next      <= '0;
      pass_left      <= '0;
      pass_crc       <= '0;
    end else begin
      pass_done <= 1'b0;
      if (store_write) begin
        if (set_start) begin
          pass_active        <= 1'b1;
          pass_set           <= start_set;
          pass_next          <= shadow_addr + 1'b1;
          pass_left          <= start_set == 5'(NUM_SETS) ? 10'(TABLE_WORDS - 1) : 10'(SET_WORDS - 1);
          pass_crc           <= pass_crc_next;
          checked[start_set] <= 1'b0;
        end else if (pass_active && shadow_addr == pass_next) begin
          pass_next <= pass_next + 1'b1;
          pass_left <= pass_left - 1'b1;
          pass_crc  <= pass_crc_next;
          if (pass_left == 10'd1) begin
            pass_active <= 1'b0;
            pass_done   <= 1'b1;
          end
        end else begin
          pass_active <= 1'b0;
          checked     <= '0;
        end
      end

      // The compare is taken the cycle after the last word, so it sees the
      // finished CRC. No request can arrive in between.
      if (pass_done)
        checked[pass_set] <= expected_valid[pass_set] && pass_crc == expected_crc[pass_set];

      if (expected_write) begin
        expected_valid[expected_index] <= 1'b1;
        checked[expected_index]        <= 1'b0;
      end

      // The flash loader arms only after the image CRC and the word count
      // have matched, so the store it wrote counts as checked until the
      // host changes it
      if (forward_valid && loader_arm)
        checked <= '1;
    end

  // Commit state in core
  typedef enum logic [1:0] {COMMIT_IDLE, COMMIT_ARMED, COMMIT_FIRED} commit_e;

  commit_e     commit;
  logic [14:0] step;
  logic        commit_request;
  logic        arm_request;
  logic        disarm_request;
  logic        fire;
  logic        abort;
  logic        copy_end;
  logic        step_last;
  logic        issue_window;

  // Commit commands act a cycle after they arrive, to keep the compare of
  // the write data out of the fire path. The commit does not fire in the
  // arrival cycle, so a disarm that meets the fire still wins, and a command
  // that meets the end of a copy is answered busy and dropped.
  assign commit_request = core_request_valid && core_request_write &&
                          core_request_addr == REG_COMMIT[7:2];

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      arm_request    <= 1'b0;
      disarm_request <= 1'b0;
    end else begin
      arm_request    <= commit_request && commit != COMMIT_FIRED &&
                        core_request_wdata == COMMIT_ARM;
      disarm_request <= commit_request && commit != COMMIT_FIRED &&
                        core_request_wdata == COMMIT_DISARM;
    end

  // run_active reads low from a link reset until the first timing frame is
  // presented, so the run counts as active until run_known rises.
  assign fire     = commit == COMMIT_ARMED && run_known && !run_active && !core_datapath_reset &&
                    !commit_request && !disarm_request;
  assign abort    = commit == COMMIT_FIRED && core_datapath_reset;
  assign copy_end = commit == COMMIT_FIRED && step_last;

  // The step compares are taken a cycle early, to keep them out of the
  // enables of the step counter. The step counts up by one in every fired
  // cycle, so the compare with the step before predicts this one.
  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      step_last    <= 1'b0;
      issue_window <= 1'b0;
    end else begin
      step_last    <= commit == COMMIT_FIRED && step == 15'(COPY_DRAIN + STORE_WORDS - 2);
      issue_window <= commit == COMMIT_FIRED &&
                      step >= 15'(COPY_DRAIN - READ_AHEAD - 1) &&
                      step < 15'(COPY_DRAIN - READ_AHEAD + STORE_WORDS - 1);
    end

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      commit         <= COMMIT_IDLE;
      step           <= '0;
      commit_pending <= 1'b0;
      weights_ready  <= 1'b0;
    end else begin
      case (commit)
        COMMIT_IDLE:
          if (arm_request)
            commit <= COMMIT_ARMED;

        COMMIT_ARMED:
          if (disarm_request) begin
            commit <= COMMIT_IDLE;
          end else if (fire) begin
            commit         <= COMMIT_FIRED;
            step           <= '0;
            commit_pending <= 1'b1;
            weights_ready  <= 1'b0;
          end

        default:
          if (abort) begin
            commit         <= COMMIT_IDLE;
            commit_pending <= 1'b0;
          end else if (copy_end) begin
            commit         <= COMMIT_IDLE;
            commit_pending <= 1'b0;
            weights_ready  <= 1'b1;
          end else begin
            step <= step + 1'b1;
          end
      endcase
    end

  // Copy read and broadcast
  logic        issue;
  logic [1:0]  issued;
  logic [13:0] issued_addr [2];

  assign issue = commit == COMMIT_FIRED && !abort && issue_window;
  assign copy_read_addr = 14'(step - 15'(COPY_DRAIN - READ_AHEAD));
  assign issued_block   = issued_addr[0][13:11];

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      issued         <= '0;
      issued_addr[0] <= '0;
      issued_addr[1] <= '0;
      copy_word      <= '0;
    end else begin
      issued          <= abort ? 2'b00 : {issued[0], issue};
      issued_addr[0]  <= copy_read_addr;
      issued_addr[1]  <= issued_addr[0];
      copy_word.valid <= issued[1] && !abort;
      copy_word.addr  <= issued_addr[1];
      copy_word.data  <= store_core_data;
    end

  // Set CRCs
  logic [31:0] crc_running;
  logic [31:0] crc_next;
  logic [31:0] crc_term;
  logic        crc_term_valid;
  logic [31:0] crc_done;
  logic        crc_store;
  logic [4:0]  crc_store_index;
  logic [9:0]  set_word;
  logic [4:0]  set_index;
  logic        set_last;
  logic [31:0] crc_memory [32];
  logic [NUM_CRCS-1:0] crc_valid;

  // The CRC is linear, so the share of the data word is formed a cycle
  // ahead and only the share of the running value stays in the loop
  assign crc_next = crc32_word(crc_running, 18'd0) ^ crc_term;

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      crc_term       <= '0;
      crc_term_valid <= 1'b0;
    end else begin
      crc_term       <= crc32_word(32'd0, copy_word.data);
      crc_term_valid <= copy_word.valid && !abort;
    end

  // set_last is a flop that looks one word ahead, which keeps the compare of
  // the word count out of the CRC loop
  logic set_next_last;

  assign set_next_last = set_index == 5'(NUM_SETS) ? set_word == 10'(TABLE_WORDS - 2)
                                                   : set_word == 10'(SET_WORDS - 2);

  always_ff @(posedge core_clk)
    if (crc_store)
      crc_memory[crc_store_index] <= crc_done;

  // The running CRC restarts through the flops' synchronous set and steps
  // through their enable, so the loop holds the XOR tree and nothing else.
  // The link reset is long enough to act synchronously here.
  logic crc_restart;

  assign crc_restart = core_link_reset || fire || crc_term_valid && set_last;

  always_ff @(posedge core_clk)
    if (crc_restart)
      crc_running <= 32'hFFFFFFFF;
    else if (crc_term_valid)
      crc_running <= crc_next;

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      crc_done        <= '0;
      crc_store       <= 1'b0;
      crc_store_index <= '0;
      set_word        <= '0;
      set_index       <= '0;
      set_last        <= 1'b0;
      crc_valid       <= '0;
    end else begin
      crc_store <= 1'b0;
      if (fire) begin
        set_word    <= '0;
        set_index   <= '0;
        set_last    <= 1'b0;
        crc_valid   <= '0;
      end else if (crc_term_valid) begin
        if (set_last) begin
          crc_done        <= crc_next;
          crc_store       <= 1'b1;
          crc_store_index <= set_index;
          set_word        <= '0;
          set_index       <= set_index + 1'b1;
          set_last        <= 1'b0;
        end else begin
          set_word    <= set_word + 1'b1;
          set_last    <= set_next_last;
        end
      end
      if (crc_store)
        crc_valid[crc_store_index] <= 1'b1;
    end

  // Register reads and commands in core
  //
  // The reply is taken two cycles after the request arrives. The CRC memory
  // is read into a flop in the first and the reply word chosen in the
  // second, because the read and the choice together missed 160 MHz.
  logic [5:0]  crc_slot;
  logic [1:0]  exec_status;
  logic [31:0] exec_rdata;
  logic        exec_crc;
  logic        crc_live;
  logic [31:0] crc_read;

  assign crc_slot = core_request_addr - REG_CRC[7:2];

  always_ff @(posedge core_clk)
    crc_read <= crc_memory[crc_slot[4:0]];

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      exec_status <= STATUS_DONE;
      exec_rdata  <= '0;
      exec_crc    <= 1'b0;
      crc_live    <= 1'b0;
    end else begin
      crc_live <= crc_slot < 6'(NUM_CRCS) && crc_valid[crc_slot[4:0]];
      if (core_request_valid) begin
        exec_status <= STATUS_DONE;
        exec_rdata  <= '0;
        exec_crc    <= 1'b0;
        if (core_request_addr == REG_COMMIT[7:2]) begin
          if (core_request_write && commit == COMMIT_FIRED &&
              (core_request_wdata == COMMIT_ARM || core_request_wdata == COMMIT_DISARM))
            exec_status <= STATUS_BUSY;
        end else if (core_request_write) begin
          exec_status <= STATUS_MISSING;
        end else if (core_request_addr == REG_STATUS[7:2]) begin
          exec_rdata <= {29'd0, weights_ready, commit == COMMIT_FIRED, commit == COMMIT_ARMED};
        end else begin
          exec_crc <= 1'b1;
        end
      end
    end

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      core_reply_status <= STATUS_DONE;
      core_reply_rdata  <= '0;
    end else begin
      core_reply_status <= exec_status;
      core_reply_rdata  <= exec_crc ? (crc_live ? crc_read : 32'd0) : exec_rdata;
    end

  assign core_side = {commit != COMMIT_IDLE, weights_ready, commit == COMMIT_FIRED,
                      commit == COMMIT_ARMED};

  logic unused;
  assign unused = ^{side[2:0], crc_slot[5], forward_ready};

endmodule
