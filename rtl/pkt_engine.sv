// Host packet engine, firmware mailbox, report FIFO and core registers.
module pkt_engine #(
  parameter int SAMPLES_PER_OP = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [31:0] rx_word,
  output logic        rx_ready,
  output logic        tx_valid,
  output logic [31:0] tx_word,
  input  logic        tx_ready,
  input  logic        host_open,
  output logic        core_run,
  input  logic        core_running,
  input  logic        core_halt,        // ECALL or EBREAK halts the core on this edge
  output logic        imem_wr_en,
  output logic [8:0]  imem_wr_addr,
  output logic [31:0] imem_wr_data,
  output logic        dmem_wr_en,
  output logic [8:0]  dmem_wr_addr,
  output logic [31:0] dmem_wr_data,
  output logic        dmem_rd_en,
  output logic [8:0]  dmem_rd_addr,
  input  logic [31:0] dmem_rd_data,
  output logic [1:0]  code_wr_en,
  output logic [8:0]  code_wr_addr,
  output logic [31:0] code_wr_data,
  input  logic [1:0]  code_in_use,
  output logic        ch_valid,
  output logic        ch_we,
  output logic [7:0]  ch_addr,
  output logic [31:0] ch_wdata,
  input  logic        ch_ack,
  input  logic [31:0] ch_rdata,
  input  logic        mmio_valid,
  input  logic        mmio_we,
  input  logic [5:0]  mmio_addr,
  input  logic [31:0] mmio_wdata,
  output logic [31:0] mmio_rdata,
  output logic        mmio_stall,
  input  logic [1:0]        gap_push,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][31:0]  gap_word0,  // the header bits and the band are rebuilt
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][31:0]  gap_word1,
  output logic [1:0]        gap_room,
  input  logic [31:0] l1_word_count,
  input  logic [31:0] l5_word_count,
  input  logic [3:0]  band_status
);

  localparam logic [31:0] ID_VALUE = 32'hC022_0000 + 32'(SAMPLES_PER_OP);
  localparam logic [16:0] CHANNEL_END = 17'h00100 + 17'(32 * SAMPLES_PER_OP);

  localparam logic [3:0] PKT_REG_WR    = 4'h1;
  localparam logic [3:0] PKT_REG_RD    = 4'h2;
  localparam logic [3:0] PKT_IMEM_LOAD = 4'h3;
  localparam logic [3:0] PKT_DMEM_LOAD = 4'h4;
  localparam logic [3:0] PKT_DMEM_READ = 4'h5;
  localparam logic [3:0] PKT_CODE_LOAD = 4'h6;
  localparam logic [3:0] PKT_MAILBOX   = 4'h7;
  localparam logic [3:0] PKT_REG_DATA  = 4'h8;
  localparam logic [3:0] PKT_DMEM_DATA = 4'h9;
  localparam logic [3:0] PKT_REPORT    = 4'hA;
  localparam logic [3:0] PKT_GAP       = 4'hB;
  localparam logic [3:0] PKT_ERROR     = 4'hE;

  localparam logic [2:0] ERR_IMEM_BUSY   = 3'd1;
  localparam logic [2:0] ERR_DMEM_BUSY   = 3'd2;
  localparam logic [2:0] ERR_CODE_BUSY   = 3'd3;
  localparam logic [2:0] ERR_ADDRESS     = 3'd4;
  localparam logic [2:0] ERR_CUT         = 3'd5;
  localparam logic [2:0] ERR_MAILBOX     = 3'd6;

  localparam logic [5:0] MMIO_MB_DATA  = 6'd0;
  localparam logic [5:0] MMIO_MB_COUNT = 6'd1;
  localparam logic [5:0] MMIO_TX_DATA  = 6'd2;
  localparam logic [5:0] MMIO_TX_FREE  = 6'd3;
  localparam logic [5:0] MMIO_L1_COUNT = 6'd4;
  localparam logic [5:0] MMIO_L5_COUNT = 6'd5;
  localparam logic [5:0] MMIO_STATUS   = 6'd6;
  localparam logic [5:0] MMIO_CYCLE    = 6'd7;

  typedef enum logic [3:0] {
    P_HEAD,
    P_CHECK,
    P_WRITE,
    P_DROP,
    P_READ_HEAD,
    P_READ,
    P_CH_WAIT,
    P_DMEM_ADDR,
    P_DMEM_DATA,
    P_DMEM_TAKE,
    P_ERROR_HEAD,
    P_ERROR_CODE
  } parse_state_t;

  typedef enum logic [2:0] {
    T_IDLE,
    T_REPLY,
    T_GAP,
    T_REPORT_HEAD,
    T_REPORT_BODY,
    T_DISCARD
  } tx_state_t;

  // HOST LINK LOSS
  // A fall of host_open means the host side was reset. The packet being
  // received is cut at its next word boundary and the packet being sent is
  // dropped, so that the host never sees the tail of a packet without its header.
  logic host_open_seen;
  logic host_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_open_seen <= 1'b0;
    end else begin
      host_open_seen <= host_open;
    end
  end

  assign host_cut = host_open_seen && !host_open;

  // SHARED STATE
  parse_state_t state;
  tx_state_t    tx_state;
  logic         cut_pending;
  logic [31:0]  status_word;
  logic [31:0]  error_count;
  logic         core_busy;
  logic         ctrl_write;
  logic         run_start;

  assign status_word = {27'b0, band_status, core_running};
  assign core_busy = core_run || core_running;

  // MAILBOX
  logic [31:0] mb_entry [16];
  logic [3:0]  mb_write_index;
  logic [3:0]  mb_read_index;
  logic [4:0]  mb_count;
  logic        mb_push;
  logic        mb_pop;
  logic        mb_full;

  assign mb_full = mb_count[4];

  always_ff @(posedge clk) begin
    if (mb_push) begin
      mb_entry[mb_write_index] <= rx_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_write_index <= '0;
      mb_read_index <= '0;
      mb_count <= '0;
    end else begin
      if (mb_push) begin
        mb_write_index <= mb_write_index + 4'd1;
      end
      if (mb_pop) begin
        mb_read_index <= mb_read_index + 4'd1;
      end
      mb_count <= mb_count + {4'b0, mb_push} - {4'b0, mb_pop};
    end
  end

  // CORE REGISTER ACCESS
  logic        mmio_take;
  logic        rf_full;
  logic [5:0]  rf_count;
  logic [31:0] cycle_count;

  assign mmio_stall = mmio_valid && mmio_we && (mmio_addr == MMIO_TX_DATA) && rf_full;
  assign mmio_take = mmio_valid && !mmio_stall;
  assign mb_pop = mmio_take && !mmio_we && (mmio_addr == MMIO_MB_DATA) && (mb_count != '0);

  always_comb begin
    case (mmio_addr)
      MMIO_MB_DATA:  mmio_rdata = (mb_count != '0) ? mb_entry[mb_read_index] : 32'b0;
      MMIO_MB_COUNT: mmio_rdata = {27'b0, mb_count};
      MMIO_TX_FREE:  mmio_rdata = {26'b0, 6'd32 - rf_count};
      MMIO_L1_COUNT: mmio_rdata = l1_word_count;
      MMIO_L5_COUNT: mmio_rdata = l5_word_count;
      MMIO_STATUS:   mmio_rdata = status_word;
      MMIO_CYCLE:    mmio_rdata = cycle_count;
      default:       mmio_rdata = 32'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // REPORT FIFO
  // Words enter from TX_DATA stores and leave only as whole reports. A report
  // longer than 31 words could never be complete in the FIFO, so it is
  // discarded as it is stored instead of stalling the core for ever.
  logic [31:0] report_fifo [32];
  logic [4:0]  rf_write_index;
  logic [4:0]  rf_read_index;
  logic [31:0] rf_head;
  logic [5:0]  rf_open;
  logic [11:0] rf_left;
  logic        rf_skip;
  logic        rf_store;
  logic        rf_is_header;
  logic        rf_push;
  logic        rf_complete;
  logic        rf_pop;

  assign rf_full = rf_count[5];
  assign rf_head = report_fifo[rf_read_index];
  assign rf_store = mmio_take && mmio_we && (mmio_addr == MMIO_TX_DATA);
  assign rf_is_header = rf_left == '0;

  always_comb begin
    rf_push = 1'b0;
    rf_complete = 1'b0;
    if (rf_store) begin
      if (rf_is_header) begin
        rf_push = (mmio_wdata[31:28] == PKT_REPORT) && (mmio_wdata[27:16] < 12'd32);
        rf_complete = rf_push && (mmio_wdata[27:16] == '0);
      end else begin
        rf_push = !rf_skip;
        rf_complete = rf_push && (rf_left == 12'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rf_push) begin
      report_fifo[rf_write_index] <= mmio_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_write_index <= '0;
      rf_read_index <= '0;
      rf_count <= '0;
      rf_open <= '0;
      rf_left <= '0;
      rf_skip <= 1'b0;
    end else begin
      if (rf_pop) begin
        rf_read_index <= rf_read_index + 5'd1;
      end

      // A start drops the words of a report that the last run left open.
      // The core is halted on that edge, so nothing is stored.
      if (run_start) begin
        rf_write_index <= rf_write_index - rf_open[4:0];
        rf_count <= rf_count - rf_open - {5'b0, rf_pop};
        rf_open <= '0;
        rf_left <= '0;
        rf_skip <= 1'b0;
      end else begin
        if (rf_push) begin
          rf_write_index <= rf_write_index + 5'd1;
        end
        rf_count <= rf_count + {5'b0, rf_push} - {5'b0, rf_pop};
      end

      if (rf_store) begin
        if (rf_is_header) begin
          if (mmio_wdata[31:28] == PKT_REPORT) begin
            rf_left <= mmio_wdata[27:16];
            rf_skip <= !rf_push;
            rf_open <= (rf_push && !rf_complete) ? 6'd1 : 6'd0;
          end
        end else begin
          rf_left <= rf_left - 12'd1;
          if (rf_complete) begin
            rf_open <= '0;
          end else if (rf_push) begin
            rf_open <= rf_open + 6'd1;
          end
        end
      end
    end
  end

  // PACKET PARSER
  logic [3:0]  pkt_type;
  logic [11:0] pkt_length;
  logic [15:0] pkt_address;
  logic [15:0] address;
  logic [11:0] words_left;
  logic [2:0]  err_code;
  logic [2:0]  check_code;
  logic        pkt_is_read;
  logic [16:0] pkt_end;
  logic [9:0]  code_end;
  logic        reg_range_ok;
  logic        mem_range_ok;
  logic        code_range_ok;
  logic        rx_take;
  logic        last_word;
  logic [31:0] local_rdata;
  logic        reply_valid;
  logic [31:0] reply_word;
  logic        reply_last;
  logic        reply_take;
  logic [31:0] dmem_data;
  logic [8:0]  mem_wr_addr;
  logic [31:0] mem_wr_data;

  assign pkt_is_read = (pkt_type == PKT_REG_RD) || (pkt_type == PKT_DMEM_READ);
  assign pkt_end = {1'b0, pkt_address} + {5'b0, pkt_length};
  assign code_end = {1'b0, pkt_address[8:0]} + pkt_length[9:0];
  assign reg_range_ok = (pkt_end <= 17'h00006) || ((pkt_address >= 16'h0100) && (pkt_end <= CHANNEL_END));
  assign mem_range_ok = pkt_end <= 17'h00200;
  assign code_range_ok = (pkt_address[15:10] == '0) && (pkt_length[11:10] == '0) && (code_end <= 10'h200);

  always_comb begin
    check_code = '0;
    case (pkt_type)
      PKT_REG_WR,
      PKT_REG_RD: begin
        if (!reg_range_ok) begin
          check_code = ERR_ADDRESS;
        end
      end
      PKT_IMEM_LOAD: begin
        if (core_busy) begin
          check_code = ERR_IMEM_BUSY;
        end else if (!mem_range_ok) begin
          check_code = ERR_ADDRESS;
        end
      end
      PKT_DMEM_LOAD,
      PKT_DMEM_READ: begin
        if (core_busy) begin
          check_code = ERR_DMEM_BUSY;
        end else if (!mem_range_ok) begin
          check_code = ERR_ADDRESS;
        end
      end
      PKT_CODE_LOAD: begin
        if (!code_range_ok) begin
          check_code = ERR_ADDRESS;
        end else if (code_in_use[pkt_address[9]]) begin
          check_code = ERR_CODE_BUSY;
        end
      end
      PKT_MAILBOX: begin
        check_code = '0;
      end
      default: begin
        check_code = ERR_ADDRESS;
      end
    endcase
  end

  always_comb begin
    case (address[2:0])
      3'd0:    local_rdata = ID_VALUE;
      3'd1:    local_rdata = {31'b0, core_run};
      3'd2:    local_rdata = status_word;
      3'd3:    local_rdata = error_count;
      3'd4:    local_rdata = l1_word_count;
      3'd5:    local_rdata = l5_word_count;
      default: local_rdata = 32'b0;
    endcase
  end

  assign rx_ready = !cut_pending && (
      (state == P_HEAD) ||
      ((state == P_WRITE) && (words_left != '0) && !ch_valid) ||
      ((state == P_DROP) && (words_left != '0)));
  assign rx_take = rx_valid && rx_ready;
  assign last_word = words_left == 12'd1;
  assign ctrl_write = rx_take && (state == P_WRITE) && (pkt_type == PKT_REG_WR) && !address[8] && (address[2:0] == 3'd1);
  assign run_start = ctrl_write && rx_word[0] && !core_run;
  assign mb_push = rx_take && (state == P_WRITE) && (pkt_type == PKT_MAILBOX) && !mb_full;

  // Read data of the data memory are registered straight from the macro pin.
  always_ff @(posedge clk) begin
    dmem_data <= dmem_rd_data;
  end

  // Write address and data are taken on every edge; the enables qualify them.
  always_ff @(posedge clk) begin
    mem_wr_addr <= address[8:0];
    mem_wr_data <= rx_word;
  end

  assign imem_wr_addr = mem_wr_addr;
  assign imem_wr_data = mem_wr_data;
  assign dmem_wr_addr = mem_wr_addr;
  assign dmem_wr_data = mem_wr_data;
  assign code_wr_addr = mem_wr_addr;
  assign code_wr_data = mem_wr_data;

  always_ff @(posedge clk) begin
    if (state == P_HEAD) begin
      pkt_type <= rx_word[31:28];
      pkt_length <= rx_word[27:16];
      pkt_address <= rx_word[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= P_HEAD;
      cut_pending <= 1'b0;
      address <= '0;
      words_left <= '0;
      err_code <= '0;
      error_count <= '0;
      core_run <= 1'b0;
      imem_wr_en <= 1'b0;
      dmem_wr_en <= 1'b0;
      code_wr_en <= '0;
      dmem_rd_en <= 1'b0;
      dmem_rd_addr <= '0;
      ch_valid <= 1'b0;
      ch_we <= 1'b0;
      ch_addr <= '0;
      ch_wdata <= '0;
      reply_valid <= 1'b0;
      reply_word <= '0;
      reply_last <= 1'b0;
    end else begin
      imem_wr_en <= 1'b0;
      dmem_wr_en <= 1'b0;
      code_wr_en <= '0;

      if (reply_take) begin
        reply_valid <= 1'b0;
      end

      if (ch_valid && ch_ack) begin
        ch_valid <= 1'b0;
      end

      if (host_cut) begin
        cut_pending <= 1'b1;
      end

      case (state)
        P_HEAD: begin
          if (!host_cut) begin
            cut_pending <= 1'b0;
          end
          if (rx_take) begin
            address <= rx_word[15:0];
            words_left <= rx_word[27:16];
            err_code <= '0;
            state <= P_CHECK;
          end
        end

        P_CHECK: begin
          err_code <= check_code;
          if (check_code != '0) begin
            state <= (pkt_is_read || (pkt_length == '0)) ? P_ERROR_HEAD : P_DROP;
          end else if (pkt_is_read) begin
            state <= P_READ_HEAD;
          end else if (pkt_length == '0) begin
            state <= P_HEAD;
          end else begin
            state <= P_WRITE;
          end
        end

        P_WRITE: begin
          if (rx_take) begin
            address <= address + 16'd1;
            words_left <= words_left - 12'd1;
            case (pkt_type)
              PKT_REG_WR: begin
                if (address[8]) begin
                  ch_valid <= 1'b1;
                  ch_we <= 1'b1;
                  ch_addr <= address[7:0];
                  ch_wdata <= rx_word;
                end
              end
              PKT_IMEM_LOAD: begin
                imem_wr_en <= 1'b1;
              end
              PKT_DMEM_LOAD: begin
                dmem_wr_en <= 1'b1;
              end
              PKT_CODE_LOAD: begin
                // A channel may have been enabled since the header was checked.
                if (code_in_use[address[9]]) begin
                  if (err_code == '0) begin
                    err_code <= ERR_CODE_BUSY;
                  end
                end else begin
                  code_wr_en[address[9]] <= 1'b1;
                end
              end
              default: begin
                if (mb_full && (err_code == '0)) begin
                  err_code <= ERR_MAILBOX;
                end
              end
            endcase
          end else if (!ch_valid) begin
            if (words_left == '0) begin
              state <= (err_code != '0) ? P_ERROR_HEAD : P_HEAD;
            end else if (cut_pending) begin
              cut_pending <= host_cut;
              err_code <= ERR_CUT;
              words_left <= '0;
              state <= P_ERROR_HEAD;
            end
          end
        end

        P_DROP: begin
          if (rx_take) begin
            words_left <= words_left - 12'd1;
            if (last_word) begin
              state <= P_ERROR_HEAD;
            end
          end else if (cut_pending) begin
            cut_pending <= host_cut;
            err_code <= ERR_CUT;
            words_left <= '0;
            state <= P_ERROR_HEAD;
          end
        end

        P_READ_HEAD: begin
          if (cut_pending) begin
            state <= P_HEAD;
          end else if (!reply_valid) begin
            reply_valid <= 1'b1;
            reply_word <= {(pkt_type == PKT_REG_RD) ? PKT_REG_DATA : PKT_DMEM_DATA, pkt_length, pkt_address};
            reply_last <= pkt_length == '0;
            state <= (pkt_length == '0) ? P_HEAD : P_READ;
          end
        end

        P_READ: begin
          if (cut_pending) begin
            reply_valid <= 1'b0;
            state <= P_HEAD;
          end else if (!reply_valid) begin
            if (words_left == '0) begin
              state <= P_HEAD;
            end else if (pkt_type == PKT_DMEM_READ) begin
              dmem_rd_en <= 1'b1;
              dmem_rd_addr <= address[8:0];
              state <= P_DMEM_ADDR;
            end else if (address[8]) begin
              ch_valid <= 1'b1;
              ch_we <= 1'b0;
              ch_addr <= address[7:0];
              state <= P_CH_WAIT;
            end else begin
              reply_valid <= 1'b1;
              reply_word <= local_rdata;
              reply_last <= last_word;
              address <= address + 16'd1;
              words_left <= words_left - 12'd1;
            end
          end
        end

        P_CH_WAIT: begin
          if (ch_ack) begin
            reply_valid <= 1'b1;
            reply_word <= ch_rdata;
            reply_last <= last_word;
            address <= address + 16'd1;
            words_left <= words_left - 12'd1;
            state <= P_READ;
          end
        end

        P_DMEM_ADDR: begin
          dmem_rd_en <= 1'b0;
          state <= P_DMEM_DATA;
        end

        P_DMEM_DATA: begin
          state <= P_DMEM_TAKE;
        end

        P_DMEM_TAKE: begin
          reply_valid <= 1'b1;
          reply_word <= dmem_data;
          reply_last <= last_word;
          address <= address + 16'd1;
          words_left <= words_left - 12'd1;
          state <= P_READ;
        end

        P_ERROR_HEAD: begin
          if (cut_pending) begin
            error_count <= error_count + 32'd1;
            state <= P_HEAD;
          end else if (!reply_valid) begin
            error_count <= error_count + 32'd1;
            reply_valid <= 1'b1;
            reply_word <= {PKT_ERROR, 12'd1, pkt_address};
            reply_last <= 1'b0;
            state <= P_ERROR_CODE;
          end
        end

        P_ERROR_CODE: begin
          if (cut_pending) begin
            reply_valid <= 1'b0;
            state <= P_HEAD;
          end else if (!reply_valid) begin
            reply_valid <= 1'b1;
            reply_word <= {29'b0, err_code};
            reply_last <= 1'b1;
            state <= P_HEAD;
          end
        end

        default: begin
          state <= P_HEAD;
        end
      endcase

      // A halt of the core on its own wins over a write in the same cycle.
      // The write then meets a running core and has no effect, and the run
      // bit never stays at 1 on a halted core.
      if (core_halt) begin
        core_run <= 1'b0;
      end else if (ctrl_write) begin
        core_run <= rx_word[0];
      end
    end
  end

  // GAP RECORD QUEUES
  // A record keeps its kind, lost words and word count. The GAP header and
  // the band bit are rebuilt as it is sent.
  logic [1:0]  gap_accept;
  logic [1:0]  gap_pop;
  logic [57:0] gap_head [2];

  for (genvar band = 0; band < 2; band++) begin : g_gap_queue
    logic [57:0] record [8];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  level;
    logic [3:0]  level_next;
    logic        room;

    assign gap_accept[band] = gap_push[band] && room;
    assign level_next = level + {3'b0, gap_accept[band]} - {3'b0, gap_pop[band]};
    assign gap_head[band] = record[read_index];
    assign gap_room[band] = room;

    always_ff @(posedge clk) begin
      if (gap_accept[band]) begin
        record[write_index] <= {gap_word0[band][29:28], gap_word0[band][23:0], gap_word1[band]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        level <= '0;
        room <= 1'b1;
      end else begin
        if (gap_accept[band]) begin
          write_index <= write_index + 3'd1;
        end
        if (gap_pop[band]) begin
          read_index <= read_index + 3'd1;
        end
        level <= level_next;
        room <= level_next != 4'd8;
      end
    end
  end

  // PACKET ORDER
  // Each record and report leaves a tag here on the edge it is complete, the
  // L1 record, the L5 record and the report of one edge in that order. The
  // depth covers both record queues and 32 single-word reports.
  localparam int ORDER_DEPTH = 48;
  localparam logic [1:0] TAG_L1 = 2'd0;
  localparam logic [1:0] TAG_L5 = 2'd1;
  localparam logic [1:0] TAG_REPORT = 2'd2;

  function automatic logic [5:0] order_step(input logic [5:0] index, input logic [1:0] steps);
    logic [6:0] sum;
    sum = {1'b0, index} + {5'b0, steps};
    order_step = (sum >= 7'(ORDER_DEPTH)) ? 6'(sum - 7'(ORDER_DEPTH)) : sum[5:0];
  endfunction

  logic [1:0] order_tag [ORDER_DEPTH];
  logic [5:0] order_write_index;
  logic [5:0] order_read_index;
  logic [5:0] order_level;
  logic [1:0] order_pushes;
  logic [5:0] l5_slot;
  logic [5:0] report_slot;
  logic [1:0] order_head;
  logic       order_pop;

  assign order_pushes = {1'b0, gap_accept[0]} + {1'b0, gap_accept[1]} + {1'b0, rf_complete};
  assign l5_slot = order_step(order_write_index, {1'b0, gap_accept[0]});
  assign report_slot = order_step(order_write_index, {1'b0, gap_accept[0]} + {1'b0, gap_accept[1]});
  assign order_head = order_tag[order_read_index];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
      if (gap_accept[0] && (order_write_index == 6'(slot))) begin
        order_tag[slot] <= TAG_L1;
      end
      if (gap_accept[1] && (l5_slot == 6'(slot))) begin
        order_tag[slot] <= TAG_L5;
      end
      if (rf_complete && (report_slot == 6'(slot))) begin
        order_tag[slot] <= TAG_REPORT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write_index <= '0;
      order_read_index <= '0;
      order_level <= '0;
    end else begin
      order_write_index <= order_step(order_write_index, order_pushes);
      if (order_pop) begin
        order_read_index <= order_step(order_read_index, 2'd1);
      end
      order_level <= order_level + {4'b0, order_pushes} - {5'b0, order_pop};
    end
  end

  // A reply is complete once it starts, so it takes no tag. It counts the
  // packets ahead of it instead, and a reply cut by a host reset leaves
  // nothing behind in the queue.
  logic       reply_start;
  logic [5:0] reply_ahead;

  assign reply_start = ((state == P_READ_HEAD) || (state == P_ERROR_HEAD)) && !cut_pending && !reply_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_ahead <= '0;
    end else if (reply_start) begin
      reply_ahead <= order_level - {5'b0, order_pop};
    end else if (order_pop && (reply_ahead != '0)) begin
      reply_ahead <= reply_ahead - 6'd1;
    end
  end

  // TRANSMIT ARBITER
  // Whole packets only, in the order in which they are complete. A record or
  // report that is cut by a host reset before its last word keeps its tag,
  // except a report whose body had started, which is discarded.
  logic [11:0] tx_left;
  logic        tx_take;
  logic        tx_band;
  logic [57:0] tx_record;
  logic        reply_ready;
  logic        report_end;

  assign reply_ready = reply_valid && (reply_ahead == '0) && !cut_pending && !host_cut;
  assign tx_take = tx_valid && tx_ready;
  assign tx_record = gap_head[tx_band];
  assign reply_take = (tx_state == T_REPLY) && tx_take;
  assign gap_pop[0] = (tx_state == T_GAP) && !tx_band && (tx_left == 12'd2) && tx_take && !host_cut;
  assign gap_pop[1] = (tx_state == T_GAP) && tx_band && (tx_left == 12'd2) && tx_take && !host_cut;
  assign rf_pop = (tx_state == T_DISCARD) ||
                  (((tx_state == T_REPORT_HEAD) || (tx_state == T_REPORT_BODY)) && tx_take && !host_cut);
  assign report_end = ((tx_state == T_REPORT_HEAD) && tx_take && !host_cut && (rf_head[27:16] == '0)) ||
                      ((tx_state == T_REPORT_BODY) && tx_take && !host_cut && (tx_left == 12'd1)) ||
                      ((tx_state == T_DISCARD) && (tx_left == 12'd1));
  assign order_pop = gap_pop[0] || gap_pop[1] || report_end;

  always_comb begin
    case (tx_state)
      T_REPLY: begin
        tx_valid = reply_valid;
        tx_word = reply_word;
      end
      T_GAP: begin
        tx_valid = 1'b1;
        case (tx_left[1:0])
          2'd0:    tx_word = {PKT_GAP, 12'd2, 16'h0000};
          2'd1:    tx_word = {2'b00, tx_record[57:56], 3'b000, tx_band, tx_record[55:32]};
          default: tx_word = tx_record[31:0];
        endcase
      end
      T_REPORT_HEAD,
      T_REPORT_BODY: begin
        tx_valid = 1'b1;
        tx_word = rf_head;
      end
      default: begin
        tx_valid = 1'b0;
        tx_word = rf_head;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= T_IDLE;
      tx_left <= '0;
      tx_band <= 1'b0;
    end else begin
      case (tx_state)
        T_IDLE: begin
          tx_left <= '0;
          if (reply_ready) begin
            tx_state <= T_REPLY;
          end else if (order_level != '0) begin
            tx_band <= order_head[0];
            tx_state <= (order_head == TAG_REPORT) ? T_REPORT_HEAD : T_GAP;
          end
        end

        T_REPLY: begin
          if (host_cut || (tx_take && reply_last)) begin
            tx_state <= T_IDLE;
          end
        end

        T_GAP: begin
          if (host_cut) begin
            tx_state <= T_IDLE;
          end else if (tx_take) begin
            tx_left <= tx_left + 12'd1;
            if (tx_left == 12'd2) begin
              tx_state <= T_IDLE;
            end
          end
        end

        T_REPORT_HEAD: begin
          if (host_cut) begin
            tx_state <= T_IDLE;
          end else if (tx_take) begin
            tx_left <= rf_head[27:16];
            tx_state <= (rf_head[27:16] == '0) ? T_IDLE : T_REPORT_BODY;
          end
        end

        T_REPORT_BODY: begin
          if (host_cut) begin
            tx_state <= T_DISCARD;
          end else if (tx_take) begin
            tx_left <= tx_left - 12'd1;
            if (tx_left == 12'd1) begin
              tx_state <= T_IDLE;
            end
          end
        end

        T_DISCARD: begin
          tx_left <= tx_left - 12'd1;
          if (tx_left == 12'd1) begin
            tx_state <= T_IDLE;
          end
        end

        default: begin
          tx_state <= T_IDLE;
        end
      endcase
    end
  end

endmodule
