// Configuration flash controller in ctrl. After every ctrl reset it reads the
// fallback weight image from the flash, and once the header is good it takes
// the weight block, writes the words into the shadow store and arms a commit
// if the image CRC matches. Weights that are already ready, or a commit under
// way, are left alone. Afterwards the host reads, programs and erases the
// flash through the flash block. SPI runs in mode 0 at half the ctrl clock.
module zt_flash_loader
  import zt_pkg::STORE_WORDS;
#(
  parameter logic [23:0] IMAGE_ADDR       = 24'h40_0000,
  parameter int          WIP_TIMEOUT_LOG2 = 25,
  parameter int          RETRY_CYCLES     = 64
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,

  // Flash block requests, offsets into 0x0700
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        reply_valid,
  output logic [1:0]  reply_status,
  output logic [31:0] reply_rdata,

  // Weight block requests, offsets into 0x0300
  output logic        load_claim,
  input  logic        load_grant,
  output logic        load_req_valid,
  output logic        load_req_write,
  output logic [7:0]  load_req_addr,
  output logic [31:0] load_req_wdata,
  input  logic        load_rsp_valid,
  input  logic [1:0]  load_rsp_status,
  input  logic [31:0] load_rsp_rdata,

  // Flash pins, the clock through USRMCLK
  output logic        flash_clock,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic [3:0]  fallback_result
);

  localparam logic [31:0] IMAGE_MAGIC  = 32'h5A56_4657;
  localparam int          HEADER_BYTES = 8;
  localparam int          IMAGE_BYTES  = HEADER_BYTES + 3 * STORE_WORDS + 4;
  localparam int          GAP_CYCLES   = 8;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_MISSING = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  // Flash instructions
  localparam logic [7:0] FLASH_READ    = 8'h03;
  localparam logic [7:0] FLASH_PROGRAM = 8'h02;
  localparam logic [7:0] FLASH_ERASE   = 8'h20;
  localparam logic [7:0] FLASH_ENABLE  = 8'h06;
  localparam logic [7:0] FLASH_STATUS  = 8'h05;

  // Host commands, bits [3:0] of the command word
  localparam logic [3:0] COMMAND_READ    = 4'd1;
  localparam logic [3:0] COMMAND_PROGRAM = 4'd2;
  localparam logic [3:0] COMMAND_ERASE   = 4'd3;
  localparam logic [3:0] COMMAND_STATUS  = 4'd4;

  // Fallback results
  localparam logic [3:0] RESULT_RUNNING  = 4'd0;
  localparam logic [3:0] RESULT_LOADED   = 4'd1;
  localparam logic [3:0] RESULT_SKIPPED  = 4'd2;
  localparam logic [3:0] RESULT_HEADER   = 4'd3;
  localparam logic [3:0] RESULT_CRC      = 4'd4;
  localparam logic [3:0] RESULT_TIMEOUT  = 4'd5;
  localparam logic [3:0] RESULT_REFUSED  = 4'd6;
  localparam logic [3:0] RESULT_ABSENT   = 4'd7;

  // Weight block offsets
  localparam logic [7:0] WEIGHT_ADDR   = 8'h00;
  localparam logic [7:0] WEIGHT_DATA   = 8'h04;
  localparam logic [7:0] WEIGHT_COMMIT = 8'h08;
  localparam logic [7:0] WEIGHT_STATUS = 8'h0C;

  // Byte shifter. MOSI changes with the falling clock edge, and MISO is
  // sampled at the end of the high phase, half a clock after the flash has
  // shifted the bit out, for the widest setup window.
  logic       byte_start;
  logic [7:0] byte_tx;
  logic       byte_done;
  logic [7:0] byte_rx;
  logic       shifting;
  logic [2:0] bit_count;
  logic [7:0] shift_out;

  // The image CRC takes the 18 low bits of every store word as they are
  // sampled, one bit at a time
  logic        crc_start;
  logic        crc_word;
  logic        crc_take;
  logic [31:0] image_crc;
  logic [1:0]  word_byte;

  assign crc_take = crc_word && (word_byte != 2'd0 || bit_count >= 3'd6);

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      shifting    <= 1'b0;
      bit_count   <= '0;
      shift_out   <= '0;
      byte_rx     <= '0;
      byte_done   <= 1'b0;
      flash_clock <= 1'b0;
      flash_mosi  <= 1'b0;
      image_crc   <= 32'hFFFFFFFF;
    end else begin
      byte_done <= 1'b0;
      if (crc_start)
        image_crc <= 32'hFFFFFFFF;
      if (byte_start) begin
        shifting    <= 1'b1;
        bit_count   <= '0;
        shift_out   <= {byte_tx[6:0], 1'b0};
        flash_mosi  <= byte_tx[7];
        flash_clock <= 1'b0;
      end else if (shifting) begin
        flash_clock <= ~flash_clock;
        if (flash_clock) begin
          byte_rx   <= {byte_rx[6:0], flash_miso};
          bit_count <= bit_count + 1'b1;
          if (crc_take)
            image_crc <= {image_crc[30:0], 1'b0} ^
                         (image_crc[31] ^ flash_miso ? 32'h04C11DB7 : 32'h0);
          if (bit_count == 3'd7) begin
            shifting  <= 1'b0;
            byte_done <= 1'b1;
          end else begin
            flash_mosi <= shift_out[7];
            shift_out  <= {shift_out[6:0], 1'b0};
          end
        end
      end
    end

  // Page buffer, written by the host a word at a time and by a flash read a
  // byte at a time. It has one address, the host's while no command runs,
  // so host buffer accesses are refused during a command.
  logic [31:0] buffer [16];
  logic [3:0]  buffer_index;
  logic        buffer_host_write;
  logic        buffer_byte_write;
  logic [1:0]  buffer_lane;
  logic [31:0] buffer_word;
  logic [7:0]  buffer_byte;
  logic [31:0] buffer_data;
  logic [3:0]  buffer_enable;

  assign buffer_data   = buffer_host_write ? request_wdata : {4{byte_rx}};
  assign buffer_enable = buffer_host_write ? 4'b1111 :
                         buffer_byte_write ? 4'b1000 >> buffer_lane : 4'b0000;

  always_ff @(posedge ctrl_clk)
    for (int lane = 0; lane < 4; lane++)
      if (buffer_enable[lane])
        buffer[buffer_index][8 * lane +: 8] <= buffer_data[8 * lane +: 8];

  assign buffer_word = buffer[buffer_index];
  assign buffer_byte = buffer_word[{~buffer_lane, 3'b000} +: 8];

  // Sequencer
  typedef enum logic [4:0] {
    BOOT_POLL, BOOT_READ, BOOT_CLAIM, BOOT_WEIGHTS, BOOT_ADDRESS, BOOT_WRITE, BOOT_ARM,
    BOOT_PAUSE, BOOT_END, IDLE, HOST_ENABLE, HOST_POLL, HOST_END,
    SPI_SELECT, SPI_HEADER, SPI_DATA, SPI_GAP
  } state_e;

  state_e      state;
  state_e      after;
  state_e      retry;
  logic        fallback_running;
  logic        host_running;
  logic        request_sent;
  logic [7:0]  retry_count;
  logic        polling;

  // SPI transaction
  logic [7:0]  spi_opcode;
  logic        spi_with_address;
  logic [23:0] spi_address;
  logic [15:0] spi_length;
  logic        spi_send;
  logic [1:0]  spi_header_index;
  logic [15:0] spi_data_index;
  logic        spi_byte_open;
  logic [3:0]  gap_count;

  // Host registers
  logic [23:0] host_address;
  logic [31:0] host_command;
  logic [7:0]  flash_status_byte;
  logic        host_failed;
  logic [WIP_TIMEOUT_LOG2-1:0] wip_cycles;

  // Image
  logic [31:0] image_field;
  logic [17:0] image_word;
  logic [13:0] words_written;
  logic [31:0] image_next;
  logic        image_words;

  assign buffer_host_write = request_valid && request_write && !host_running &&
                             !fallback_running && request_addr[7:6] == 2'b01;
  assign buffer_index      = host_running ? spi_data_index[5:2] : request_addr[5:2];
  assign buffer_lane       = spi_data_index[1:0];
  assign buffer_byte_write = state == SPI_DATA && spi_byte_open && byte_done && host_running &&
                             spi_opcode == FLASH_READ;
  assign image_next        = {image_field[23:0], byte_rx};
  assign image_words       = spi_data_index >= 16'(HEADER_BYTES) &&
                             spi_data_index < 16'(IMAGE_BYTES - 4);
  assign crc_start         = state == SPI_SELECT && fallback_running;
  assign crc_word          = state == SPI_DATA && fallback_running && spi_opcode == FLASH_READ &&
                             image_words;
  assign polling           = after == BOOT_POLL || after == HOST_POLL;

  logic unused;
  assign unused = ^{load_rsp_rdata[31:3], host_command[31:14], host_command[7:4]};

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      state             <= SPI_GAP;
      after             <= BOOT_POLL;
      retry             <= BOOT_POLL;
      fallback_running  <= 1'b1;
      host_running      <= 1'b0;
      fallback_result   <= RESULT_RUNNING;
      load_claim        <= 1'b0;
      load_req_valid    <= 1'b0;
      load_req_write    <= 1'b0;
      load_req_addr     <= '0;
      load_req_wdata    <= '0;
      request_sent      <= 1'b0;
      retry_count       <= '0;
      flash_cs_n        <= 1'b1;
      byte_start        <= 1'b0;
      byte_tx           <= '0;
      spi_opcode        <= '0;
      spi_with_address  <= 1'b0;
      spi_address       <= '0;
      spi_length        <= '0;
      spi_send          <= 1'b0;
      spi_header_index  <= '0;
      spi_data_index    <= '0;
      spi_byte_open     <= 1'b0;
      gap_count         <= '0;
      host_address      <= '0;
      host_command      <= '0;
      flash_status_byte <= '0;
      host_failed       <= 1'b0;
      wip_cycles        <= '0;
      image_field       <= '0;
      word_byte         <= '0;
      image_word        <= '0;
      words_written     <= '0;
      reply_valid       <= 1'b0;
      reply_status      <= STATUS_DONE;
      reply_rdata       <= '0;
    end else begin
      load_req_valid <= 1'b0;
      byte_start     <= 1'b0;
      reply_valid    <= 1'b0;

      if (polling && !(&wip_cycles))
        wip_cycles <= wip_cycles + 1'b1;

      // Host requests, answered in the next cycle
      if (request_valid) begin
        reply_valid  <= 1'b1;
        reply_status <= STATUS_DONE;
        reply_rdata  <= '0;
        if (request_write && !request_addr[7] && (host_running || fallback_running)) begin
          reply_status <= STATUS_BUSY;
        end else if (request_addr == 8'h00) begin
          if (request_write)
            host_address <= request_wdata[23:0];
          else
            reply_rdata <= {8'd0, host_address};
        end else if (request_addr == 8'h04) begin
          if (request_write) begin
            host_command <= request_wdata;
            if (request_wdata[3:0] == COMMAND_READ || request_wdata[3:0] == COMMAND_PROGRAM ||
                request_wdata[3:0] == COMMAND_ERASE || request_wdata[3:0] == COMMAND_STATUS) begin
              host_running <= 1'b1;
              host_failed  <= 1'b0;
            end
          end else begin
            reply_rdata <= host_command;
          end
        end else if (request_addr[7:6] == 2'b01) begin
          if (host_running)
            reply_status <= STATUS_BUSY;
          else if (!request_write)
            reply_rdata <= buffer_word;
        end else if (request_addr == 8'h80 && !request_write) begin
          reply_rdata <= {16'd0, flash_status_byte, fallback_result, 1'b0, host_failed,
                          fallback_running, host_running};
        end else if (request_addr == 8'h84 && !request_write) begin
          reply_rdata <= {18'd0, words_written};
        end else if (request_addr == 8'h88 && !request_write) begin
          reply_rdata <= image_crc;
        end else if (request_addr == 8'h8C && !request_write) begin
          reply_rdata <= {8'd0, IMAGE_ADDR};
        end else begin
          reply_status <= STATUS_MISSING;
        end
      end

      case (state)
        // Waits for a program or erase that a reset cut short. A status of
        // FF means that nothing drives MISO.
        BOOT_POLL:
          if (spi_opcode != FLASH_STATUS) begin
            spi_opcode       <= FLASH_STATUS;
            spi_with_address <= 1'b0;
            spi_length       <= 16'd1;
            spi_send         <= 1'b0;
            state            <= SPI_SELECT;
          end else if (flash_status_byte == 8'hFF) begin
            fallback_result <= RESULT_ABSENT;
            state           <= BOOT_END;
          end else if (!flash_status_byte[0]) begin
            spi_opcode       <= FLASH_READ;
            spi_with_address <= 1'b1;
            spi_address      <= IMAGE_ADDR;
            spi_length       <= 16'(IMAGE_BYTES);
            word_byte        <= '0;
            after            <= BOOT_READ;
            state            <= SPI_SELECT;
          end else if (&wip_cycles) begin
            fallback_result <= RESULT_TIMEOUT;
            state           <= BOOT_END;
          end else begin
            state <= SPI_SELECT;
          end

        // The read has ended, complete or cut short by a failed check
        BOOT_READ:
          if (fallback_result != RESULT_RUNNING) begin
            state <= BOOT_END;
          end else if (image_field != image_crc || words_written != 14'(STORE_WORDS)) begin
            fallback_result <= RESULT_CRC;
            state           <= BOOT_END;
          end else begin
            state <= BOOT_ARM;
          end

        // Good header. The read pauses with the flash selected while the
        // weight block is taken and checked.
        BOOT_CLAIM: begin
          load_claim <= 1'b1;
          if (load_grant)
            state <= BOOT_WEIGHTS;
        end

        BOOT_WEIGHTS:
          if (!request_sent) begin
            load_req_valid <= 1'b1;
            load_req_write <= 1'b0;
            load_req_addr  <= WEIGHT_STATUS;
            request_sent   <= 1'b1;
          end else if (load_rsp_valid) begin
            request_sent <= 1'b0;
            if (load_rsp_status != STATUS_DONE) begin
              retry <= BOOT_WEIGHTS;
              state <= BOOT_PAUSE;
            end else if (load_rsp_rdata[2:0] != 3'd0) begin
              fallback_result <= RESULT_SKIPPED;
              state           <= SPI_DATA;
            end else begin
              state <= BOOT_ADDRESS;
            end
          end

        BOOT_ADDRESS:
          if (!request_sent) begin
            load_req_valid <= 1'b1;
            load_req_write <= 1'b1;
            load_req_addr  <= WEIGHT_ADDR;
            load_req_wdata <= '0;
            request_sent   <= 1'b1;
          end else if (load_rsp_valid) begin
            request_sent <= 1'b0;
            if (load_rsp_status != STATUS_DONE) begin
              retry <= BOOT_ADDRESS;
              state <= BOOT_PAUSE;
            end else begin
              state <= SPI_DATA;
            end
          end

        // One store word. Status 3 means the weight state is unknown after
        // a core reset, and the same word is sent again.
        BOOT_WRITE:
          if (!request_sent) begin
            load_req_valid <= 1'b1;
            load_req_write <= 1'b1;
            load_req_addr  <= WEIGHT_DATA;
            load_req_wdata <= {14'd0, image_word};
            request_sent   <= 1'b1;
          end else if (load_rsp_valid) begin
            request_sent <= 1'b0;
            if (load_rsp_status == STATUS_ABORTED) begin
              retry <= BOOT_WRITE;
              state <= BOOT_PAUSE;
            end else if (load_rsp_status != STATUS_DONE) begin
              fallback_result <= RESULT_REFUSED;
              state           <= SPI_DATA;
            end else begin
              words_written <= words_written + 1'b1;
              state         <= SPI_DATA;
            end
          end

        BOOT_ARM:
          if (!request_sent) begin
            load_req_valid <= 1'b1;
            load_req_write <= 1'b1;
            load_req_addr  <= WEIGHT_COMMIT;
            load_req_wdata <= 32'd1;
            request_sent   <= 1'b1;
          end else if (load_rsp_valid) begin
            request_sent <= 1'b0;
            if (load_rsp_status == STATUS_ABORTED) begin
              retry <= BOOT_ARM;
              state <= BOOT_PAUSE;
            end else begin
              fallback_result <= load_rsp_status == STATUS_DONE ? RESULT_LOADED : RESULT_REFUSED;
              state           <= BOOT_END;
            end
          end

        BOOT_PAUSE: begin
          retry_count <= retry_count + 1'b1;
          if (retry_count == 8'(RETRY_CYCLES - 1)) begin
            retry_count <= '0;
            state       <= retry;
          end
        end

        BOOT_END: begin
          load_claim       <= 1'b0;
          fallback_running <= 1'b0;
          if (!load_grant)
            state <= IDLE;
        end

        // Host commands
        IDLE:
          if (host_running) begin
            spi_address    <= host_address;
            spi_length     <= 16'(host_command[13:8]) + 16'd1;
            spi_send       <= 1'b0;
            spi_data_index <= '0;
            wip_cycles     <= '0;
            after          <= HOST_END;
            state          <= SPI_SELECT;
            case (host_command[3:0])
              COMMAND_READ: begin
                spi_opcode       <= FLASH_READ;
                spi_with_address <= 1'b1;
              end
              COMMAND_STATUS: begin
                spi_opcode       <= FLASH_STATUS;
                spi_with_address <= 1'b0;
                spi_length       <= 16'd1;
              end
              default: begin
                spi_opcode       <= FLASH_ENABLE;
                spi_with_address <= 1'b0;
                spi_length       <= '0;
                after            <= HOST_ENABLE;
              end
            endcase
          end

        HOST_ENABLE: begin
          spi_with_address <= 1'b1;
          spi_send         <= 1'b1;
          after            <= HOST_POLL;
          state            <= SPI_SELECT;
          if (host_command[3:0] == COMMAND_PROGRAM) begin
            spi_opcode <= FLASH_PROGRAM;
            spi_length <= 16'(host_command[13:8]) + 16'd1;
          end else begin
            spi_opcode <= FLASH_ERASE;
            spi_length <= '0;
          end
        end

        HOST_POLL:
          if (spi_opcode != FLASH_STATUS) begin
            spi_opcode       <= FLASH_STATUS;
            spi_with_address <= 1'b0;
            spi_length       <= 16'd1;
            spi_send         <= 1'b0;
            state            <= SPI_SELECT;
          end else if (flash_status_byte == 8'hFF || &wip_cycles) begin
            host_failed <= 1'b1;
            state       <= HOST_END;
          end else if (!flash_status_byte[0]) begin
            state <= HOST_END;
          end else begin
            state <= SPI_SELECT;
          end

        HOST_END: begin
          host_running <= 1'b0;
          after        <= IDLE;
          state        <= IDLE;
        end

        // SPI transaction: select, instruction and address, data, deselect
        SPI_SELECT: begin
          flash_cs_n       <= 1'b0;
          spi_header_index <= '0;
          spi_data_index   <= '0;
          spi_byte_open    <= 1'b0;
          state            <= SPI_HEADER;
        end

        SPI_HEADER:
          if (!spi_byte_open) begin
            byte_start    <= 1'b1;
            spi_byte_open <= 1'b1;
            case (spi_header_index)
              2'd0:    byte_tx <= spi_opcode;
              2'd1:    byte_tx <= spi_address[23:16];
              2'd2:    byte_tx <= spi_address[15:8];
              default: byte_tx <= spi_address[7:0];
            endcase
          end else if (byte_done) begin
            spi_byte_open    <= 1'b0;
            spi_header_index <= spi_header_index + 1'b1;
            if ((!spi_with_address || spi_header_index == 2'd3) && spi_length == 0)
              state <= SPI_GAP;
            else if (!spi_with_address || spi_header_index == 2'd3)
              state <= SPI_DATA;
          end

        SPI_DATA:
          if (!spi_byte_open) begin
            if (fallback_running && fallback_result != RESULT_RUNNING) begin
              state <= SPI_GAP;
            end else begin
              byte_start    <= 1'b1;
              spi_byte_open <= 1'b1;
              byte_tx       <= spi_send ? buffer_byte : 8'h00;
            end
          end else if (byte_done) begin
            spi_byte_open  <= 1'b0;
            spi_data_index <= spi_data_index + 1'b1;
            if (spi_data_index + 1'b1 == spi_length)
              state <= SPI_GAP;
            if (spi_opcode == FLASH_STATUS)
              flash_status_byte <= byte_rx;

            // Image fields in order: magic, length, words, CRC
            if (fallback_running && spi_opcode == FLASH_READ) begin
              image_field <= image_next;
              if (spi_data_index == 16'd3 && image_next != IMAGE_MAGIC)
                fallback_result <= RESULT_HEADER;
              if (spi_data_index == 16'd7) begin
                if (image_next != 32'(STORE_WORDS))
                  fallback_result <= RESULT_HEADER;
                else
                  state <= BOOT_CLAIM;
              end
              if (image_words) begin
                word_byte <= word_byte == 2'd2 ? 2'd0 : word_byte + 1'b1;
                if (word_byte == 2'd2) begin
                  image_word <= image_next[17:0];
                  state      <= BOOT_WRITE;
                end
              end
            end
          end

        // Deselect for at least GAP_CYCLES
        default: begin
          flash_cs_n <= 1'b1;
          gap_count  <= gap_count + 1'b1;
          if (gap_count == 4'(GAP_CYCLES - 1)) begin
            gap_count <= '0;
            state     <= after;
          end
        end
      endcase
    end

endmodule
