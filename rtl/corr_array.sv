// Correlator array with its channel contexts, despread pipeline, dumps and the core side of the sample buffers.
module corr_array #(
  parameter int SAMPLES_PER_OP = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // core commands
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [3:0]  cmd_chan,
  input  logic [3:0]  cmd_field,
  input  logic [31:0] cmd_wdata,
  input  logic [4:0]  cmd_rd,
  output logic        cmd_stall,
  output logic        cmd_sets_rd,
  output logic [31:0] cmd_rdata,
  output logic        disc_wb_valid,
  output logic [4:0]  disc_wb_rd,
  output logic [31:0] disc_wb_data,

  // host channel registers
  input  logic        host_ch_valid,
  input  logic        host_ch_we,
  input  logic [7:0]  host_ch_addr,
  input  logic [31:0] host_ch_wdata,
  output logic        host_ch_ack,
  output logic [31:0] host_ch_rdata,

  // memories
  output logic        sbuf_l1_rd_en,
  output logic [8:0]  sbuf_l1_rd_addr,
  input  logic [31:0] sbuf_l1_rd_data,
  output logic        sbuf_l5_rd_en,
  output logic [8:0]  sbuf_l5_rd_addr,
  input  logic [31:0] sbuf_l5_rd_data,
  output logic [1:0]  code_rd_en,
  output logic [8:0]  code0_rd_addr,
  output logic [8:0]  code1_rd_addr,
  input  logic [31:0] code0_rd_data,
  input  logic [31:0] code1_rd_data,
  output logic [1:0]  code_in_use,
  output logic [1:0]  csum_wr_en,
  output logic [7:0]  csum_l1_wr_addr,
  output logic [31:0] csum_l1_wr_data,
  output logic [7:0]  csum_l5_wr_addr,
  output logic [31:0] csum_l5_wr_data,
  input  logic        csum_chk_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  csum_chk_addr,   // the word within a slot is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csum_chk_stall,

  // sample buffer crossings
  input  logic [9:0]  l1_wr_ptr_gray,
  input  logic [9:0]  l5_wr_ptr_gray,
  output logic [9:0]  l1_rel_ptr_gray,
  output logic [9:0]  l5_rel_ptr_gray,
  output logic [1:0]  side_alive,
  input  logic        peer_alive,
  output logic [1:0]  side_ack,
  input  logic [1:0]  peer_ack,
  input  logic [1:0]  gap_req,
  output logic [1:0]  gap_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] l1_gap_record,   // only the stop flag and the lost words are used
  input  logic [31:0] l5_gap_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  smp_overrun,
  input  logic [23:0] l1_words_gray,
  input  logic [23:0] l5_words_gray,

  // gap records and status
  output logic [1:0]        gap_record_push,
  output logic [1:0][31:0]  gap_record_word0,
  output logic [1:0][31:0]  gap_record_word1,
  input  logic [1:0]        gap_record_room,
  output logic [31:0] l1_word_count,
  output logic [31:0] l5_word_count,
  output logic [3:0]  band_status
);

  localparam int P = SAMPLES_PER_OP;
  localparam int CHANNELS = 2 * P;
  localparam int LOW_BITS = $clog2(P);
  localparam int GROUPS = 8 / P;
  localparam int CA_LENGTH = 1023;
  localparam int L5_LENGTH = 10230;
  localparam int MEMORY_LENGTH = 4092;
  localparam int XA_SHORT = 8190;

  localparam logic [1:0] OP_DSP = 2'd0;
  localparam logic [1:0] OP_WR = 2'd1;
  localparam logic [1:0] OP_RD = 2'd2;
  localparam logic [1:0] OP_RUN = 2'd3;

  localparam logic [1:0] SOURCE_CA = 2'd0;
  localparam logic [1:0] SOURCE_L5 = 2'd1;
  localparam logic [1:0] SOURCE_MEMORY = 2'd2;

  function automatic logic [13:0] code_length(input logic [1:0] source);
    case (source)
      SOURCE_CA:     code_length = 14'(CA_LENGTH);
      SOURCE_L5:     code_length = 14'(L5_LENGTH);
      SOURCE_MEMORY: code_length = 14'(MEMORY_LENGTH);
      default:       code_length = 14'd0;
    endcase
  endfunction

  // Samples of a despread that starts at sample `first` of its word.
  function automatic logic [3:0] group_count(input logic [2:0] first);
    if (SAMPLES_PER_OP == 8) begin
      group_count = 4'd8 - {1'b0, first};
    end else begin
      group_count = 4'd4 - {2'b00, first[1:0]};
    end
  endfunction

  // A rate times a sample count of 0 to 8 is one shifted term plus or minus
  // a second. These are the shifts and the sign of the second.
  function automatic logic [8:0] multiple_terms(input logic [3:0] count);
    case (count)
      4'd1:    multiple_terms = {4'd1, 4'd0, 1'b0};
      4'd2:    multiple_terms = {4'd2, 4'd0, 1'b0};
      4'd3:    multiple_terms = {4'd4, 4'd1, 1'b1};
      4'd4:    multiple_terms = {4'd4, 4'd0, 1'b0};
      4'd5:    multiple_terms = {4'd4, 4'd1, 1'b0};
      4'd6:    multiple_terms = {4'd8, 4'd2, 1'b1};
      4'd7:    multiple_terms = {4'd8, 4'd1, 1'b1};
      4'd8:    multiple_terms = {4'd8, 4'd0, 1'b0};
      default: multiple_terms = '0;
    endcase
  endfunction

  function automatic logic [35:0] scaled(input logic [31:0] rate, input logic [3:0] factor);
    case (factor)
      4'd1:    scaled = {4'd0, rate};
      4'd2:    scaled = {3'd0, rate, 1'b0};
      4'd4:    scaled = {2'd0, rate, 2'b00};
      4'd8:    scaled = {1'd0, rate, 3'b000};
      default: scaled = '0;
    endcase
  endfunction

  // Samples of the word that holds the last sample of an integration, after
  // a despread that uses `used` samples from sample `first`.
  function automatic logic [3:0] samples_in_word(input logic [3:0] last, input logic [2:0] first,
                                                 input logic [3:0] used);
    if (used == '0) begin
      samples_in_word = last;
    end else if ((first != '0) && (last != '0)) begin
      samples_in_word = last + used;
    end else begin
      samples_in_word = used;
    end
  endfunction

  // SAMPLE BUFFER CROSSINGS
  logic [31:0] word_count [2];
  logic [9:0]  buffer_base [2];
  logic [9:0]  buffer_base_early [2];
  logic [1:0]  stream_open;
  logic [1:0]  overrun;
  logic [1:0]  gap_valid;
  logic [31:0] gap_begin [2];
  logic [31:0] gap_end [2];
  logic [11:0] end_lag [2];
  logic [1:0]  gap_declare;
  logic [1:0]  gap_flush;
  logic [1:0]  channels_busy;
  logic [11:0] max_lag [2];
  logic [9:0]  wr_ptr_gray [2];
  logic [9:0]  rel_ptr_gray [2];
  logic [24:0] record_in [2];
  logic [23:0] words_gray [2];

  assign wr_ptr_gray[0] = l1_wr_ptr_gray;
  assign wr_ptr_gray[1] = l5_wr_ptr_gray;
  assign record_in[0] = l1_gap_record[24:0];
  assign record_in[1] = l5_gap_record[24:0];
  assign words_gray[0] = l1_words_gray;
  assign words_gray[1] = l5_words_gray;
  assign l1_rel_ptr_gray = rel_ptr_gray[0];
  assign l5_rel_ptr_gray = rel_ptr_gray[1];

  for (genvar band = 0; band < 2; band++) begin : g_band
    band_reader #(
      .BAND (1'(band))
    ) u_reader (
      .clk           (clk),
      .rst_n         (rst_n),
      .wr_ptr_gray   (wr_ptr_gray[band]),
      .rel_ptr_gray  (rel_ptr_gray[band]),
      .peer_alive_in (peer_alive),
      .peer_ack_in   (peer_ack[band]),
      .side_alive    (side_alive[band]),
      .side_ack      (side_ack[band]),
      .gap_req       (gap_req[band]),
      .gap_ack       (gap_ack[band]),
      .gap_record    (record_in[band]),
      .overrun_in    (smp_overrun[band]),
      .words_gray    (words_gray[band]),
      .channels_busy (channels_busy[band]),
      .max_lag       (max_lag[band]),
      .word_count    (word_count[band]),
      .base          (buffer_base[band]),
      .base_early    (buffer_base_early[band]),
      .stream_open   (stream_open[band]),
      .overrun       (overrun[band]),
      .gap_valid     (gap_valid[band]),
      .gap_begin     (gap_begin[band]),
      .gap_end       (gap_end[band]),
      .end_lag       (end_lag[band]),
      .declare       (gap_declare[band]),
      .flush         (gap_flush[band]),
      .record_push   (gap_record_push[band]),
      .record_word0  (gap_record_word0[band]),
      .record_word1  (gap_record_word1[band]),
      .record_room   (gap_record_room[band])
    );
  end

  assign l1_word_count = word_count[0];
  assign l5_word_count = word_count[1];
  assign band_status = {gap_valid[1], gap_valid[0], stream_open[1], stream_open[0]};

  // CHANNEL STATE
  // Arrays have sixteen entries so that any cmd_chan indexes them, and the
  // entries beyond the last channel read as zero.
  logic [6:0]   ch_ctrl [16];
  logic         ch_enabled [16];
  logic [31:0]  ch_carr_rate [16];
  logic [31:0]  ch_carr_phase [16];
  logic [31:0]  ch_code_rate [16];
  logic [31:0]  ch_code_frac [16];
  logic [13:0]  ch_code_chip [16];
  logic [12:0]  ch_code_init [16];
  logic [7:0]   ch_history [16];
  logic [31:0]  ch_pointer [16];
  logic [2:0]   ch_first [16];
  logic         ch_held_epoch [16];
  logic         ch_held_gap [16];
  logic         ch_gap_pending [16];
  logic         ch_gap_ahead [16];
  logic         ch_restarted [16];
  logic         ch_code_ready [16];
  logic         ch_dump_slot [16];
  logic [15:0]  ch_ignored [16];
  logic         ch_available [16];
  logic         ch_available_next [16];
  logic         ch_settled [16];
  logic [11:0]  ch_lag [16];
  logic [3:0]   ch_last_samples [16];
  logic [31:0]  ch_last_word [16];
  logic [26:0]  ch_code_state [16];
  logic [239:0] ch_acc [16];
  logic         ch_acc_empty_next [16];
  logic [15:0]  ch_despreads [16];
  logic [15:0]  ch_dump_number [16];

  // Shared write buses and their enables, decoded below.
  logic [15:0]  d0_sel;
  logic [CHANNELS-1:0] d1_sel;
  logic [CHANNELS-1:0] d2_sel;
  logic [CHANNELS-1:0] acc_write;
  logic [CHANNELS-1:0] counts_write;
  logic         reg_write;
  logic         we_ctrl;
  logic         we_carr_rate;
  logic         we_carr_phase;
  logic         we_code_rate;
  logic         we_code_frac;
  logic         we_code_chip;
  logic         we_code_init;
  logic         we_history;
  logic         we_pointer;
  logic [6:0]   bus_ctrl;
  logic [31:0]  bus_carr_rate;
  logic [31:0]  bus_carr_phase;
  logic [31:0]  bus_code_rate;
  logic [31:0]  bus_code_frac;
  logic [13:0]  bus_code_chip;
  logic [12:0]  bus_code_init;
  logic [7:0]   bus_history;
  logic [31:0]  bus_pointer;
  logic [2:0]   bus_first;
  logic         flag_pointer_jump;
  logic         flag_advanced;
  logic         flag_held_gap;
  logic         flag_clear_pending;
  logic         flag_run;
  logic         flag_ignored;
  logic         flag_primed;
  logic [CHANNELS-1:0] code_done;
  logic         flag_stop;
  logic         flag_dump_taken;
  logic         we_last;
  logic [3:0]   bus_last;
  logic         flag_counted;
  logic [31:0]  bus_word;
  logic         we_code_state;
  logic [26:0]  bus_code_state;
  logic [239:0] bus_acc;
  logic         bus_acc_empty;
  logic [15:0]  bus_despreads;
  logic [15:0]  bus_dump_number;

  for (genvar index = 0; index < 16; index++) begin : g_channel
    if (index < CHANNELS) begin : g_used
      localparam logic BAND = (index >= P);
      localparam int CODE_BITS = BAND ? 27 : 21;

      corr_channel #(
        .BAND      (BAND),
        .CODE_BITS (CODE_BITS)
      ) u_channel (
        .clk             (clk),
        .rst_n           (rst_n),
        .d0_sel          (d0_sel[index]),
        .we_ctrl         (we_ctrl),
        .we_carr_rate    (we_carr_rate),
        .we_carr_phase   (we_carr_phase),
        .we_code_rate    (we_code_rate),
        .we_code_frac    (we_code_frac),
        .we_code_chip    (we_code_chip),
        .we_code_init    (we_code_init),
        .we_history      (we_history),
        .we_pointer      (we_pointer),
        .ctrl_in         (bus_ctrl),
        .carr_rate_in    (bus_carr_rate),
        .carr_phase_in   (bus_carr_phase),
        .code_rate_in    (bus_code_rate),
        .code_frac_in    (bus_code_frac),
        .code_chip_in    (bus_code_chip),
        .code_init_in    (bus_code_init),
        .history_in      (bus_history),
        .pointer_in      (bus_pointer),
        .first_in        (bus_first),
        .reg_write       (reg_write),
        .pointer_jump    (flag_pointer_jump),
        .advanced        (flag_advanced),
        .set_held_gap    (flag_held_gap),
        .clear_pending   (flag_clear_pending),
        .run             (flag_run),
        .count_ignored   (flag_ignored),
        .primed          (flag_primed),
        .declare         (gap_declare[BAND]),
        .flush           (gap_flush[BAND]),
        .code_done       (code_done[index]),
        .d1_sel          (d1_sel[index]),
        .epoch_stop      (flag_stop),
        .dump_taken      (flag_dump_taken),
        .we_last         (we_last),
        .last_in         (bus_last),
        .counted         (flag_counted),
        .word_in         (bus_word),
        .d2_sel          (d2_sel[index]),
        .we_code_state   (we_code_state),
        .code_state_in   (bus_code_state[CODE_BITS-1:0]),
        .acc_write       (acc_write[index]),
        .acc_in          (bus_acc),
        .counts_write    (counts_write[index]),
        .acc_empty_in    (bus_acc_empty),
        .despreads_in    (bus_despreads),
        .dump_number_in  (bus_dump_number),
        .word_count      (word_count[BAND]),
        .gap_valid       (gap_valid[BAND]),
        .end_lag         (end_lag[BAND]),
        .ctrl            (ch_ctrl[index]),
        .enabled         (ch_enabled[index]),
        .carr_rate       (ch_carr_rate[index]),
        .carr_phase      (ch_carr_phase[index]),
        .code_rate       (ch_code_rate[index]),
        .code_frac       (ch_code_frac[index]),
        .code_chip       (ch_code_chip[index]),
        .code_init       (ch_code_init[index]),
        .history         (ch_history[index]),
        .pointer         (ch_pointer[index]),
        .first           (ch_first[index]),
        .held_epoch      (ch_held_epoch[index]),
        .held_gap        (ch_held_gap[index]),
        .gap_pending     (ch_gap_pending[index]),
        .gap_ahead       (ch_gap_ahead[index]),
        .restarted       (ch_restarted[index]),
        .code_ready      (ch_code_ready[index]),
        .dump_slot       (ch_dump_slot[index]),
        .ignored         (ch_ignored[index]),
        .available       (ch_available[index]),
        .available_next  (ch_available_next[index]),
        .pointer_settled (ch_settled[index]),
        .lag             (ch_lag[index]),
        .last_samples    (ch_last_samples[index]),
        .last_word       (ch_last_word[index]),
        .code_state      (ch_code_state[index]),
        .acc             (ch_acc[index]),
        .acc_empty_next  (ch_acc_empty_next[index]),
        .despreads       (ch_despreads[index]),
        .dump_number     (ch_dump_number[index])
      );
    end else begin : g_unused
      assign ch_ctrl[index] = '0;
      assign ch_enabled[index] = 1'b0;
      assign ch_carr_rate[index] = '0;
      assign ch_carr_phase[index] = '0;
      assign ch_code_rate[index] = '0;
      assign ch_code_frac[index] = '0;
      assign ch_code_chip[index] = '0;
      assign ch_code_init[index] = '0;
      assign ch_history[index] = '0;
      assign ch_pointer[index] = '0;
      assign ch_first[index] = '0;
      assign ch_held_epoch[index] = 1'b0;
      assign ch_held_gap[index] = 1'b0;
      assign ch_gap_pending[index] = 1'b0;
      assign ch_gap_ahead[index] = 1'b0;
      assign ch_restarted[index] = 1'b0;
      assign ch_code_ready[index] = 1'b1;
      assign ch_dump_slot[index] = 1'b0;
      assign ch_ignored[index] = '0;
      assign ch_available[index] = 1'b0;
      assign ch_available_next[index] = 1'b0;
      assign ch_settled[index] = 1'b1;
      assign ch_lag[index] = '0;
      assign ch_last_samples[index] = '0;
      assign ch_last_word[index] = '0;
      assign ch_code_state[index] = '0;
      assign ch_acc[index] = '0;
      assign ch_acc_empty_next[index] = 1'b1;
      assign ch_despreads[index] = '0;
      assign ch_dump_number[index] = '0;
    end
  end

  // BAND SUMMARIES
  // The largest lag of a band is found by a tree of compares, since it
  // reaches the release pointer in the band reader.
  logic [11:0] lag_tree [2][1:2*P-1];

  always_comb begin
    channels_busy = '0;
    code_in_use = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (ch_enabled[index] && (ch_gap_ahead[index] || ch_held_gap[index])) begin
        channels_busy[index >= P] = 1'b1;
      end
      if (ch_enabled[index] && (ch_ctrl[index][2:1] == SOURCE_MEMORY)) begin
        code_in_use[ch_ctrl[index][6]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int band = 0; band < 2; band++) begin
      for (int index = 0; index < P; index++) begin
        lag_tree[band][P+index] = ch_lag[P*band+index];
      end
      for (int node = P - 1; node > 0; node--) begin
        lag_tree[band][node] = (lag_tree[band][2*node] > lag_tree[band][2*node+1]) ? lag_tree[band][2*node] :
                               lag_tree[band][2*node+1];
      end
      max_lag[band] = lag_tree[band][1];
    end
  end

  // PIPELINE REGISTERS
  // D0 holds the command accepted in the cycle before, and D1 to D4 carry
  // the despread (or code prime) that left D0 one to four cycles earlier.
  logic         d0_command;      // a core command
  logic         d0_host;         // a host access
  logic         d0_prime;        // a memory-code prime
  logic [1:0]   d0_op;
  logic [3:0]   d0_chan;
  logic         d0_ok;
  logic         d0_band;
  logic [3:0]   d0_field;
  logic [31:0]  d0_wdata;
  logic [4:0]   d0_rd;
  logic         d0_host_we;
  logic         d0_lost;         // the word was missing while the band overran or stopped
  logic         d0_near;
  logic         d0_despread;
  logic         d0_changes;      // a write or corr.run
  logic         d0_advancing;    // a despread that moves the pointer on
  logic         d0_could_dump;
  logic         op_dsp;
  logic         near_wide;       // within 2P chips of the epoch, or past it
  logic         word_done;

  logic         d1_valid;
  logic         d1_acc;
  logic         d1_epoch;
  logic         d1_epoch_n;      // inverted copies for the core's stalls
  logic         d1_dump_n;
  logic         d1_gap;
  logic         d1_prime;
  logic [3:0]   d1_chan;
  logic         d1_band;
  logic [4:0]   d1_rd;
  logic         d1_rd_write;
  logic [2:0]   d1_first;
  logic [3:0]   d1_count;
  logic [3:0]   d1_to_epoch;
  logic [3:0]   d1_advance;
  logic [13:0]  d1_chip;
  logic [1:0]   d1_source;
  logic         d1_boc;
  logic [12:0]  d1_init;
  logic         d1_history_chip;
  logic         d1_restarted;
  logic [31:0]  d1_pointer;
  logic         d1_slot;
  logic [31:0]  d1_phase_next;
  logic [31:0]  d1_carr_phase;
  logic [31:0]  d1_carr_rate;
  logic [31:0]  d1_code_frac;
  logic [31:0]  d1_code_rate;
  logic [P-1:1] d1_in_count;     // the sample lies in the despread
  logic [13:0]  d1_wrapped;      // CODE_CHIP - L
  logic [2:0]   d1_angle [P];
  logic [4:0]   d1_half [P];      // code phase [35:31] of each sample
  logic [11:0]  d1_memory_index;
  logic         d1_memory_last;
  logic         d1_memory_bank;

  logic         d2_valid;
  logic         d2_acc;
  logic         d2_dump;
  logic         d2_prime;
  logic [3:0]   d2_chan;
  logic         d2_band;
  logic [4:0]   d2_rd;
  logic         d2_rd_write;
  logic         d2_counted;
  logic [2:0]   d2_first;
  logic [2*GROUPS-1:0] d2_take [P];  // one-hot {band, group} of each slot that accumulates
  logic         d2_epoch;
  logic [3:0]   d2_last;
  logic [3:0]   d2_used;
  logic [26:0]  d2_state;
  logic [2:0]   d2_angle [P];
  logic [3:0]   d2_half [P];
  logic [3:0]   d2_advance;
  logic [3:0]   d2_wrap;
  logic [3:0]   d2_short;
  logic [1:0]   d2_source;
  logic         d2_boc;
  logic [12:0]  d2_init;
  logic         d2_history_chip;
  logic         d2_history_use;
  logic [11:0]  d2_memory_index;
  logic         d2_memory_last;
  logic         d2_memory_bank;

  logic         fix_valid;
  logic [3:0]   fix_chan;
  logic         fix_band;
  logic [31:0]  fix_carr_phase;
  logic [31:0]  fix_code_frac;
  logic [13:0]  fix_code_chip;
  logic [2:0]   fix_first;
  logic [31:0]  fix_carr_base;
  logic [31:0]  fix_carr_main;
  logic [31:0]  fix_carr_side;
  logic [31:0]  fix_code_base;
  logic [31:0]  fix_code_main;
  logic [31:0]  fix_code_side;
  logic         fix_minus;

  logic         d3_valid;
  logic         d3_acc;
  logic         d3_dump;
  logic [3:0]   d3_chan;
  logic         d3_band;
  logic [4:0]   d3_rd;
  logic         d3_rd_write;
  logic         d3_counted;
  logic [5:0]   d3_i [P];
  logic [5:0]   d3_q [P];
  logic [4:0]   d3_negate [P];

  logic         d4_valid;
  logic         d4_dump;
  logic [3:0]   d4_chan;
  logic         d4_band;
  logic [4:0]   d4_rd;
  logic         d4_rd_write;
  logic         d4_counted;
  logic [8:0]   d4_sum [10];

  logic [1:0]   d4_capture;      // the dump in D4 goes to this band's queue

  logic [1:0]   dump_busy;
  logic [31:0]  queue_last_word [2];
  logic         jump_cancel;

  // HOST ACCESS
  // A host access takes the select slot of a cycle in which the core is
  // held, and then runs through D0 like a command. The slot is held until
  // the access goes, so the core cannot slip a despread of the same channel
  // in between.
  logic       host_slot;
  logic       host_go;
  logic       host_blocked;
  logic [3:0] host_chan;
  logic [3:0] host_field;
  logic       in_flight_host;
  logic       host_behind;       // D0 holds a despread of the accessed channel
  logic       host_trial;        // the access in D0 went right behind such a despread
  logic       host_retry;
  logic       host_cancel;

  assign host_chan = host_ch_addr[7:4];
  assign host_field = host_ch_addr[3:0];
  assign in_flight_host = (d1_valid && (d1_chan == host_chan)) || (d2_valid && (d2_chan == host_chan)) ||
                          (d3_valid && (d3_chan == host_chan)) || (d4_valid && (d4_chan == host_chan));
  assign host_behind = d0_despread && (d0_chan == host_chan);
  assign host_blocked = d1_epoch || (host_retry && host_behind) ||
                        (host_ch_we && (host_field == 4'd0) && (in_flight_host || host_behind));
  assign host_go = host_slot && !host_blocked;

  // The select forwards the results of a despread in D0 whether or not it
  // changes its channel. An access that went right behind a despread of its
  // channel is therefore dropped in D0, from registers, unless that
  // despread went on normally without reaching its epoch. It then takes the
  // slot again and waits for D0 to clear.
  assign host_cancel = host_trial && (!d1_acc || d1_epoch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_slot <= 1'b0;
      host_ch_ack <= 1'b0;
      host_trial <= 1'b0;
      host_retry <= 1'b0;
    end else begin
      host_slot <= host_ch_valid && !host_ch_ack && (host_slot ? !host_go : (!d0_host || host_cancel));
      host_ch_ack <= d0_host && !host_cancel;
      host_trial <= host_go && host_behind;
      if (d0_host) begin
        host_retry <= host_cancel;
      end
    end
  end

  // STALL
  // Built from registers and the command's op, channel and rd only, since it
  // reaches the whole core pipeline. The command in D0 has not written its
  // channel yet, so a command that depends on what it may change waits here.
  logic [15:0] despread_blocked;
  logic [15:0] word_ready;       // the word of the channel's next despread is written
  logic [15:0] near_channel;     // the next despread of the channel may reach the epoch
  logic        in_flight_cmd;
  logic        same_chan;
  logic        cmd_band;
  logic        dump_ahead;
  logic        result_ahead;
  logic        accept;

  // A despread advances the code by at most P chips, so only a channel
  // within P chips of its epoch, or past it, can reach the epoch.
  always_comb begin
    near_channel = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      near_channel[index] = ({1'b0, ch_code_chip[index]} + 15'(P)) >= {1'b0, code_length(ch_ctrl[index][2:1])};
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      logic band;
      logic live;
      logic word_wait;
      band = (index >= P);
      live = ch_enabled[index] && !ch_held_epoch[index] && !ch_held_gap[index];
      word_ready[index] = (d0_advancing && (d0_chan == 4'(index))) ? ch_available_next[index] :
                                                                     ch_available[index];
      word_wait = !word_ready[index] && !overrun[band] && !(ch_gap_ahead[index] && gap_valid[band]);
      despread_blocked[index] = (live && !ch_gap_pending[index] &&
                                 (!ch_code_ready[index] || !ch_settled[index] || word_wait || dump_busy[band])) ||
                                (ch_enabled[index] && ch_gap_pending[index] && dump_busy[band]);
    end
  end

  assign in_flight_cmd = (d1_valid && (d1_chan == cmd_chan)) || (d2_valid && (d2_chan == cmd_chan)) ||
                         (d3_valid && (d3_chan == cmd_chan)) || (d4_valid && (d4_chan == cmd_chan));
  assign same_chan = d0_chan == cmd_chan;
  assign cmd_band = int'(cmd_chan) >= P;

  // A despread behind one of another channel that may dump waits a cycle if
  // both would take the same dump queue or mark the same rd. A despread
  // behind a dump that marks its rd waits until the core's scoreboard shows
  // the mark.
  assign dump_ahead = d0_could_dump && !same_chan &&
                      ((d0_band == cmd_band) || ((cmd_rd != '0) && (d0_rd == cmd_rd)));
  assign result_ahead = !d1_dump_n && d1_rd_write && (d1_rd == cmd_rd);

  // Every command waits while an epoch despread is in D1, because the fix-up
  // may take the write buses in the next cycle. A corr.wr waits for
  // despreads of its channel in D1 to D4, since enabling a channel restarts
  // state that D1 and D4 write.
  // The core's stalls read inverted copies of the D1 dump flags, which
  // synthesis keeps apart from the originals, so that flops with no other
  // loads start the path to the fetch address.
  // A channel released before it handed over its gap dump stays live
  // behind the despread that hands it over, and that despread writes no
  // field. The next despread of the channel waits a cycle, so that it is
  // judged on its word and selects the fields from the channel.
  assign cmd_stall = host_slot || !d1_epoch_n ||
                     (d0_despread && same_chan && ((cmd_op != OP_DSP) || ch_gap_pending[cmd_chan])) ||
                     ((cmd_op == OP_DSP) && ((d0_changes && same_chan) || despread_blocked[cmd_chan] ||
                                             dump_ahead || result_ahead)) ||
                     ((cmd_op == OP_WR) && in_flight_cmd);
  assign accept = cmd_valid && !cmd_stall;

  // CONTEXT SELECT
  // The channel's context is picked in EX and registered for D0. A field that
  // D0 or the fix-up writes in the same cycle is taken from the write bus, so
  // a despread right behind one of its own channel starts from the new phases.
  // The registers load on every edge, and D0 looks at them only behind a
  // command or host access. An enable from the core's valid would fan out
  // from the run flop to every context bit.
  logic        prime;
  logic        sel_live;
  logic [3:0]  sel_chan;
  logic        sel_forward;
  logic [3:0]  target;
  logic        d0_active;

  logic [6:0]  ctx_ctrl;
  logic [31:0] ctx_carr_rate;
  logic [31:0] ctx_carr_phase;
  logic [31:0] ctx_code_rate;
  logic [31:0] ctx_code_frac;
  logic [13:0] ctx_code_chip;
  logic [12:0] ctx_code_init;
  logic [7:0]  ctx_history;
  logic [31:0] ctx_pointer;
  logic [2:0]  ctx_first;
  logic [13:0] ctx_length;

  // The rate multiples of the NCO steps are formed here from the first
  // sample of the despread, so D0 starts its adds from registers.
  logic [6:0]  pick_ctrl;
  logic [2:0]  pick_first;
  logic        first_forward;
  logic        phase_forward;
  logic        frac_forward;
  logic        chip_forward;
  logic [31:0] pick_carr_rate;
  logic [31:0] pick_code_rate;
  logic [3:0]  pick_main;
  logic [3:0]  pick_side;
  logic        pick_minus;
  logic [31:0] carr_main;
  logic [31:0] carr_side;
  logic [35:0] code_main;
  logic [35:0] code_side;
  logic        side_minus;

  // A memory-code channel without its first code word primes it through D0
  // while the despread waits.
  assign sel_live = ch_enabled[cmd_chan] && !ch_held_epoch[cmd_chan] && !ch_held_gap[cmd_chan];
  assign prime = cmd_valid && (cmd_op == OP_DSP) && (int'(cmd_chan) < CHANNELS) && !host_slot && !d1_epoch &&
                 !d0_prime && !((d0_changes || d0_despread) && same_chan) && sel_live && !ch_code_ready[cmd_chan] &&
                 (ch_ctrl[cmd_chan][2:1] == SOURCE_MEMORY);

  assign sel_chan = host_slot ? host_chan : cmd_chan;
  assign sel_forward = d0_active && (target == sel_chan);
  assign pick_ctrl = (sel_forward && we_ctrl) ? bus_ctrl : ch_ctrl[sel_chan];
  assign pick_carr_rate = (sel_forward && we_carr_rate) ? bus_carr_rate : ch_carr_rate[sel_chan];
  assign pick_code_rate = (sel_forward && we_code_rate) ? bus_code_rate : ch_code_rate[sel_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_command <= 1'b0;
      d0_host <= 1'b0;
      d0_prime <= 1'b0;
    end else begin
      d0_command <= accept;
      d0_host <= host_go;
      d0_prime <= prime;
    end
  end

  always_ff @(posedge clk) begin
    d0_op <= cmd_op;
    d0_chan <= sel_chan;
    d0_ok <= int'(sel_chan) < CHANNELS;
    d0_band <= int'(sel_chan) >= P;
    d0_field <= host_slot ? host_field : cmd_field;
    d0_wdata <= host_slot ? host_ch_wdata : cmd_wdata;
    d0_rd <= cmd_rd;
    d0_host_we <= host_ch_we;
    d0_lost <= !word_ready[sel_chan] && overrun[int'(sel_chan) >= P];
    d0_near <= chip_forward ? (!op_dsp || near_wide) : near_channel[sel_chan];
    ctx_ctrl <= pick_ctrl;
    ctx_length <= code_length(pick_ctrl[2:1]);
    ctx_carr_rate <= pick_carr_rate;
    ctx_carr_phase <= phase_forward ? bus_carr_phase : ch_carr_phase[sel_chan];
    ctx_code_rate <= pick_code_rate;
    ctx_code_frac <= frac_forward ? bus_code_frac : ch_code_frac[sel_chan];
    ctx_code_chip <= chip_forward ? bus_code_chip : ch_code_chip[sel_chan];
    ctx_code_init <= (sel_forward && we_code_init) ? bus_code_init : ch_code_init[sel_chan];
    ctx_history <= (sel_forward && we_history) ? bus_history : ch_history[sel_chan];
    ctx_pointer <= first_forward ? bus_pointer : ch_pointer[sel_chan];
    ctx_first <= pick_first;
    carr_main <= 32'(scaled(pick_carr_rate, pick_main));
    carr_side <= 32'(scaled(pick_carr_rate, pick_side)) ^ {32{pick_minus}};
    code_main <= scaled(pick_code_rate, pick_main);
    code_side <= scaled(pick_code_rate, pick_side) ^ {36{pick_minus}};
    side_minus <= pick_minus;
  end

  // D0 CONTEXT
  // The flags that change outside D0 are read from the channel in D0 itself.
  // A dump of the same channel in D1 has not reached the epoch hold, the
  // slot and the restart flag yet, so D0 applies it here.
  logic        d1_same;
  logic        ctx_enabled;
  logic        ctx_held_epoch;
  logic        ctx_held_gap;
  logic        ctx_gap_pending;
  logic        ctx_gap_ahead;
  logic        ctx_restarted;
  logic        ctx_dump_slot;
  logic [15:0] ctx_ignored;
  logic        ctx_available;
  logic [1:0]  ctx_source;

  assign d1_same = d1_chan == d0_chan;
  assign ctx_enabled = ch_enabled[d0_chan];
  assign ctx_held_epoch = ch_held_epoch[d0_chan] || (d1_epoch && d1_same);
  assign ctx_held_gap = ch_held_gap[d0_chan];
  assign ctx_gap_pending = ch_gap_pending[d0_chan] && !(d1_epoch && d1_same);
  assign ctx_gap_ahead = ch_gap_ahead[d0_chan];
  assign ctx_restarted = ch_restarted[d0_chan] && !(d1_epoch && d1_same);
  assign ctx_dump_slot = ch_dump_slot[d0_chan] ^ ((d1_epoch || d1_gap) && d1_same);
  assign ctx_ignored = ch_ignored[d0_chan];
  assign ctx_available = ch_available[d0_chan];
  assign ctx_source = ctx_ctrl[2:1];

  // D0 DECISIONS
  logic        op_wr;
  logic        op_run;
  logic        live;
  logic        gap_dump;
  logic        past_gap;
  logic        word_lost;
  logic        at_gap;
  logic        normal;
  logic        epoch;
  logic        before_gap;
  logic        before_resume;
  logic [31:0] resume;
  logic [1:0]  band_before_gap;
  logic [1:0]  band_before_resume;
  logic [31:0] band_resume [2];
  logic [8:0]  band_address [2];

  assign d0_despread = d0_command && (d0_op == OP_DSP);
  assign d0_changes = (d0_command && ((d0_op == OP_WR) || (d0_op == OP_RUN))) || (d0_host && d0_host_we);
  assign d0_advancing = d0_despread && word_done;

  assign op_dsp = d0_despread && d0_ok;
  assign op_wr = ((d0_command && (d0_op == OP_WR)) || (d0_host && d0_host_we && !host_cancel)) && d0_ok;
  assign op_run = d0_command && (d0_op == OP_RUN) && d0_ok;

  // A channel released before it handed over its gap dump is live, and its
  // next despread dumps without taking samples.
  assign live = ctx_enabled && !ctx_held_epoch && !ctx_held_gap;
  assign gap_dump = ctx_enabled && ctx_gap_pending;

  // The pointer is compared with the gap and the resume word of both bands
  // and the band picks the results, so the band flop drives few loads. The
  // picks are AND-OR terms rather than multiplexers, which synthesis would
  // move in front of a single shared compare or subtract.
  always_comb begin
    for (int band = 0; band < 2; band++) begin
      logic [8:0] address_early;
      logic [8:0] address_late;
      band_before_gap[band] = $signed(ctx_pointer - gap_begin[band]) < 0;
      band_resume[band] = gap_valid[band] ? gap_end[band] : word_count[band];
      band_before_resume[band] = $signed(ctx_pointer - band_resume[band]) < 0;
      address_early = ctx_pointer[8:0] - buffer_base_early[band][8:0];
      address_late = ctx_pointer[8:0] - buffer_base[band][8:0];
      band_address[band] = ({9{band_before_gap[band]}} & address_early) |
                           ({9{!band_before_gap[band]}} & address_late);
    end
  end

  assign before_gap = (!d0_band && band_before_gap[0]) || (d0_band && band_before_gap[1]);
  assign past_gap = ctx_gap_ahead && gap_valid[d0_band] && !before_gap;
  assign word_lost = !ctx_available && (overrun[d0_band] || d0_lost);
  assign at_gap = live && !ctx_gap_pending && (past_gap || word_lost);
  assign normal = live && !ctx_gap_pending && !at_gap;

  assign resume = band_resume[d0_band];
  assign before_resume = (!d0_band && band_before_resume[0]) || (d0_band && band_before_resume[1]);

  // The stall of the next command needs to know early whether this despread
  // can dump, so the test takes the near flag of the select instead of the
  // code add. Behind a despread of the same channel the flag allows for its
  // advance of up to P chips.
  assign d0_could_dump = op_dsp && (gap_dump || (live && (d0_near || ctx_gap_ahead || overrun[d0_band])));

  // D0 NCO
  // The NCO advance and the chip count close in this cycle, and the select
  // takes them from the write bus, so a despread of the same channel can
  // follow in the next one.
  logic [3:0]  count;
  logic [2:0]  first_next;
  logic [31:0] carr_phase_next;
  logic [33:0] frac_sum;
  logic [1:0]  frac_carry;
  logic [3:0]  chips_base;
  logic [3:0]  advance;
  logic        reaches;
  logic [14:0] distance;
  logic [3:0]  to_epoch;
  logic [13:0] chip_wrapped;
  logic [9:0]  chip_high_up;
  logic [9:0]  wrapped_high_up;
  logic [13:0] chip_other;
  logic [2:0]  chip_pick;
  logic [3:0]  advance_by [3];
  logic [2:0]  reaches_by;
  logic [13:0] chip_next_by [3];
  logic [2:0]  carry_is;
  logic [31:0] pointer_next;

  assign count = group_count(ctx_first);

  if (P == 8) begin : g_group8
    assign word_done = 1'b1;
    assign first_next = 3'd0;
  end else begin : g_group4
    assign word_done = ctx_first[2];
    assign first_next = ctx_first[2] ? 3'd0 : 3'd4;
  end

  // Each advance is one three-operand add. The code fraction carries 0 to 2
  // chips into the upper bits of the rate multiples.
  assign carr_phase_next = ctx_carr_phase + carr_main + carr_side + {31'd0, side_minus};
  assign frac_sum = {2'b00, ctx_code_frac} + {2'b00, code_main[31:0]} + {2'b00, code_side[31:0]} +
                    {33'd0, side_minus};
  assign frac_carry = frac_sum[33:32];
  assign chips_base = code_main[35:32] + code_side[35:32];
  assign distance = {1'b0, ctx_length} - {1'b0, ctx_code_chip};
  assign to_epoch = distance[14] ? 4'd0 : ((distance[13:4] != '0) ? 4'd15 : distance[3:0]);
  assign near_wide = distance[14] || (distance <= 15'(2 * P));
  assign chip_wrapped = ctx_code_chip - ctx_length;
  assign chip_high_up = ctx_code_chip[13:4] + 10'd1;
  assign wrapped_high_up = chip_wrapped[13:4] + 10'd1;

  // The advance, the epoch test and the new chip index are formed beside the
  // add for each carry of the fraction, and the carry picks them. The chip
  // index takes a four-bit add whose carry picks the upper bits.
  always_comb begin
    for (int carry = 0; carry < 3; carry++) begin
      logic [4:0] chip_low;
      logic [4:0] wrapped_low;
      advance_by[carry] = chips_base + 4'(carry);
      reaches_by[carry] = distance[14] || ((distance[13:4] == '0) && (advance_by[carry] >= distance[3:0]));
      chip_low = {1'b0, ctx_code_chip[3:0]} + {1'b0, advance_by[carry]};
      wrapped_low = {1'b0, chip_wrapped[3:0]} + {1'b0, advance_by[carry]};
      chip_next_by[carry] = ({14{reaches_by[carry]}} &
                             {wrapped_low[4] ? wrapped_high_up : chip_wrapped[13:4], wrapped_low[3:0]}) |
                            ({14{!reaches_by[carry]}} &
                             {chip_low[4] ? chip_high_up : ctx_code_chip[13:4], chip_low[3:0]});
    end
  end

  assign carry_is = {frac_carry == 2'd2, frac_carry == 2'd1, frac_carry == 2'd0};
  assign advance = ({4{carry_is[0]}} & advance_by[0]) | ({4{carry_is[1]}} & advance_by[1]) |
                   ({4{carry_is[2]}} & advance_by[2]);
  assign reaches = |(carry_is & reaches_by);
  assign epoch = normal && reaches;

  assign pointer_next = ctx_pointer + {31'd0, word_done};

  // D0 SAMPLE PHASES
  // The phases of every sample of the group are added here beside the NCO
  // step, and only their upper bits go on to D1.
  logic [31:0] carr_phases [P];
  logic [35:0] code_phases [P];

  always_comb begin
    for (int sample = 0; sample < P; sample++) begin
      logic [3:0] main_shift;
      logic [3:0] side_shift;
      logic       minus;
      {main_shift, side_shift, minus} = multiple_terms(4'(sample));
      carr_phases[sample] = ctx_carr_phase + 32'(scaled(ctx_carr_rate, main_shift)) +
                            (32'(scaled(ctx_carr_rate, side_shift)) ^ {32{minus}}) + {31'd0, minus};
      code_phases[sample] = {4'd0, ctx_code_frac} + scaled(ctx_code_rate, main_shift) +
                            (scaled(ctx_code_rate, side_shift) ^ {36{minus}}) + {35'd0, minus};
    end
  end

  // D0 MEMORY ADDRESSES
  logic [12:0] memory_sum;
  logic [11:0] memory_index;
  logic [6:0]  memory_word;
  logic        read_samples;
  logic        read_code;

  assign memory_sum = {1'b0, 12'(ctx_code_chip)} + 13'd8;
  assign memory_index = (memory_sum >= 13'(MEMORY_LENGTH)) ? 12'(memory_sum - 13'(MEMORY_LENGTH)) :
                        memory_sum[11:0];
  assign memory_word = d0_prime ? (memory_index[11:5] - 7'd1) : memory_index[11:5];
  assign read_samples = op_dsp && normal;
  assign read_code = (op_dsp && normal && (ctx_source == SOURCE_MEMORY)) || d0_prime;

  assign sbuf_l1_rd_en = read_samples && !d0_band;
  assign sbuf_l5_rd_en = read_samples && d0_band;
  assign sbuf_l1_rd_addr = band_address[0];
  assign sbuf_l5_rd_addr = band_address[1];
  assign code_rd_en[0] = read_code && !ctx_ctrl[6];
  assign code_rd_en[1] = read_code && ctx_ctrl[6];
  assign code0_rd_addr = {ctx_ctrl[5:4], memory_word};
  assign code1_rd_addr = {ctx_ctrl[5:4], memory_word};

  // D0 WRITES
  // One source drives the buses in a cycle, which is the fix-up of an epoch
  // inside a word or the command in D0.
  logic [3:0]  write_field;
  logic [31:0] write_data;
  logic [31:0] fix_pointer;

  assign target = fix_valid ? fix_chan : d0_chan;
  assign d0_active = fix_valid || d0_command || d0_host || d0_prime;
  assign reg_write = op_wr;
  assign write_field = d0_field;
  assign write_data = d0_wdata;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      d0_sel[index] = d0_active && (target == 4'(index));
    end
  end

  assign we_ctrl = reg_write && (write_field == 4'd0);
  assign we_carr_rate = reg_write && (write_field == 4'd1);
  assign we_carr_phase = (reg_write && (write_field == 4'd2)) || fix_valid || (op_dsp && normal);
  assign we_code_rate = reg_write && (write_field == 4'd3);
  assign we_code_frac = (reg_write && (write_field == 4'd4)) || fix_valid || (op_dsp && normal);
  assign we_code_chip = (reg_write && (write_field == 4'd5)) || fix_valid || (op_dsp && normal);
  assign we_code_init = reg_write && (write_field == 4'd6);
  assign we_history = reg_write && (write_field == 4'd7);
  assign we_pointer = (reg_write && (write_field == 4'd8)) || fix_valid || (op_dsp && normal) ||
                      (op_run && ctx_held_gap);

  // A despread in D0 that does not advance either leaves its channel held
  // or disabled, so a despread of that channel right behind it is ignored,
  // or hands over a gap dump, behind which the stall and the prime keep the
  // channel out of the select for a cycle. Host accesses behind any
  // despread that does not accumulate are retried. The select thus takes
  // the NCO fields, the pointer and the first sample from the write bus
  // whenever D0 holds a despread, which keeps the gap and epoch tests of D0
  // out of the select.
  assign phase_forward = sel_forward && (op_dsp || fix_valid || (reg_write && (write_field == 4'd2)));
  assign frac_forward = sel_forward && (op_dsp || fix_valid || (reg_write && (write_field == 4'd4)));
  assign chip_forward = sel_forward && (op_dsp || fix_valid || (reg_write && (write_field == 4'd5)));
  assign first_forward = sel_forward && (op_dsp || fix_valid || (reg_write && (write_field == 4'd8)) ||
                                         (op_run && ctx_held_gap));
  assign pick_first = first_forward ? bus_first : ch_first[sel_chan];
  assign {pick_main, pick_side, pick_minus} = multiple_terms(group_count(pick_first));

  assign bus_ctrl = write_data[6:0];
  assign bus_carr_rate = write_data;
  assign bus_code_rate = write_data;
  assign bus_code_init = write_data[12:0];
  assign bus_history = write_data[7:0];
  assign bus_carr_phase = fix_valid ? fix_carr_phase : op_dsp ? carr_phase_next : write_data;
  assign bus_code_frac = fix_valid ? fix_code_frac : op_dsp ? frac_sum[31:0] : write_data;

  // The carry of the fraction picks the chip bus last, right in front of
  // the channels. Writes other than a despread take the first term, since
  // the fraction is unknown before it is written.
  assign chip_other = fix_valid ? fix_code_chip : op_dsp ? chip_next_by[0] : write_data[13:0];
  assign chip_pick = (op_dsp && !fix_valid) ? carry_is : 3'b001;
  assign bus_code_chip = ({14{chip_pick[0]}} & chip_other) | ({14{chip_pick[1]}} & chip_next_by[1]) |
                         ({14{chip_pick[2]}} & chip_next_by[2]);

  assign bus_pointer = fix_valid ? fix_pointer : op_dsp ? pointer_next :
                       (op_run && before_resume) ? resume :
                       op_run ? ctx_pointer : write_data;
  assign bus_first = fix_valid ? fix_first : op_dsp ? first_next : 3'd0;

  assign flag_pointer_jump = !op_dsp;
  assign flag_advanced = op_dsp && word_done;
  assign flag_held_gap = op_dsp && at_gap;
  assign flag_clear_pending = op_dsp && gap_dump;
  assign flag_run = op_run;
  assign flag_ignored = op_dsp && !live && !gap_dump;
  assign flag_primed = d0_prime;

  // D0 READS
  // Results are registered at the end of D0, so corr.rd data reach the core
  // in its WB stage.
  logic [31:0] read_value;
  logic [13:0] remain_chips;

  assign remain_chips = ctx_length - 14'd1 - ctx_code_chip;

  always_comb begin
    case (d0_field)
      4'd0:    read_value = {25'd0, ctx_ctrl};
      4'd1:    read_value = ctx_carr_rate;
      4'd2:    read_value = ctx_carr_phase;
      4'd3:    read_value = ctx_code_rate;
      4'd4:    read_value = ctx_code_frac;
      4'd5:    read_value = {18'd0, ctx_code_chip};
      4'd6:    read_value = {19'd0, ctx_code_init};
      4'd7:    read_value = {24'd0, ctx_history};
      4'd8:    read_value = ctx_pointer;
      4'd9:    read_value = {ctx_ignored, 8'd0, 1'b0, ctx_first, ctx_gap_pending, ctx_enabled,
                             ctx_held_gap, ctx_held_epoch};
      4'd10:   read_value = {2'b00, remain_chips, 16'hFFFF - ctx_code_frac[31:16]};
      default: read_value = '0;
    endcase
    if (!d0_ok) begin
      read_value = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (d0_command && (d0_op == OP_RD)) begin
      cmd_rdata <= read_value;
    end
    if (d0_host) begin
      host_ch_rdata <= read_value;
    end
  end

  // D1 ENTRY
  // rd is marked busy in the core's scoreboard from D1, while the despread
  // is in the core's WB stage.
  logic d1_enter;

  assign d1_enter = (op_dsp && (normal || at_gap || gap_dump)) || d0_prime;
  assign cmd_sets_rd = (d1_epoch || d1_gap) && d1_rd_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_acc <= 1'b0;
      d1_epoch <= 1'b0;
      d1_epoch_n <= 1'b1;
      d1_dump_n <= 1'b1;
      d1_gap <= 1'b0;
      d1_prime <= 1'b0;
    end else begin
      d1_valid <= d1_enter;
      d1_acc <= op_dsp && normal;
      d1_epoch <= op_dsp && epoch;
      d1_epoch_n <= !(op_dsp && epoch);
      d1_dump_n <= !(op_dsp && (epoch || at_gap || gap_dump));
      d1_gap <= op_dsp && (at_gap || gap_dump);
      d1_prime <= d0_prime;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_enter) begin
      d1_chan <= d0_chan;
      d1_band <= d0_band;
      d1_rd <= d0_rd;
      d1_rd_write <= d0_rd != '0;
      d1_first <= ctx_first;
      d1_count <= count;
      d1_wrapped <= chip_wrapped;
      for (int sample = 1; sample < P; sample++) begin
        d1_in_count[sample] <= 4'(sample) < count;
      end
      d1_to_epoch <= to_epoch;
      d1_advance <= advance;
      d1_chip <= ctx_code_chip;
      d1_source <= ctx_source;
      d1_boc <= ctx_ctrl[3];
      d1_init <= ctx_code_init;
      d1_history_chip <= ctx_history[0];
      d1_restarted <= ctx_restarted;
      d1_pointer <= ctx_pointer;
      d1_slot <= ctx_dump_slot;
      d1_phase_next <= carr_phase_next;
      d1_carr_phase <= ctx_carr_phase;
      d1_carr_rate <= ctx_carr_rate;
      d1_code_frac <= ctx_code_frac;
      d1_code_rate <= ctx_code_rate;
      for (int sample = 0; sample < P; sample++) begin
        d1_angle[sample] <= carr_phases[sample][31:29];
        d1_half[sample] <= code_phases[sample][35:31];
      end
      d1_memory_index <= memory_index;
      d1_memory_last <= memory_word == 7'd127;
      d1_memory_bank <= ctx_ctrl[6];
    end
  end

  // D1 EPOCH SAMPLE
  // The first sample whose half-chip count reaches 2L is the epoch.
  logic [P-1:0] reached;
  logic [P-1:0] epoch_first;
  logic         epoch_inside;
  logic [3:0]   used;
  logic [3:0]   epoch_advance;
  logic [13:0]  epoch_chip;

  // A despread counts at least one sample, so sample 0 always lies in it.
  always_comb begin
    reached[0] = d1_epoch && ({1'b0, d1_half[0][3:0]} >= {d1_to_epoch, 1'b0});
    for (int sample = 1; sample < P; sample++) begin
      reached[sample] = d1_epoch && d1_in_count[sample] &&
                        ({1'b0, d1_half[sample][3:0]} >= {d1_to_epoch, 1'b0});
    end
    epoch_first[0] = reached[0];
    for (int sample = 1; sample < P; sample++) begin
      epoch_first[sample] = reached[sample] && !reached[sample-1];
    end
    epoch_inside = reached != '0;
    used = d1_count;
    epoch_advance = '0;
    epoch_chip = '0;
    for (int sample = P - 1; sample >= 0; sample--) begin
      if (epoch_first[sample]) begin
        used = 4'(sample);
        epoch_advance = d1_half[sample][4:1];
      end
      epoch_chip = epoch_chip | ({14{epoch_first[sample]}} & (d1_wrapped + {10'd0, d1_half[sample][4:1]}));
    end
  end

  // D1 LAST WORD SAMPLES
  // A despread that goes on accumulating uses all its samples. The dump
  // queue takes the count of an epoch despread in D2, once used is
  // registered.
  logic [3:0] last_samples;

  assign last_samples = ch_last_samples[d1_chan];
  assign flag_stop = d1_epoch;
  assign flag_dump_taken = d1_epoch || d1_gap;
  assign we_last = d1_acc || d1_gap;
  assign flag_counted = d1_acc && (used != '0);
  assign bus_word = d1_pointer;
  assign bus_last = (d1_epoch || d1_gap) ? 4'd0 : samples_in_word(last_samples, d1_first, d1_count);

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      d1_sel[index] = d1_chan == 4'(index);
    end
  end

  // D1 MEMORY DATA
  // Read data are registered straight from the macro pins.
  logic [31:0] sample_word [2];
  logic [31:0] code_word [2];

  always_ff @(posedge clk) begin
    if (d1_acc && !d1_band) begin
      sample_word[0] <= sbuf_l1_rd_data;
    end
    if (d1_acc && d1_band) begin
      sample_word[1] <= sbuf_l5_rd_data;
    end
    if ((d1_acc || d1_prime) && (d1_source == SOURCE_MEMORY) && !d1_memory_bank) begin
      code_word[0] <= code0_rd_data;
    end
    if ((d1_acc || d1_prime) && (d1_source == SOURCE_MEMORY) && d1_memory_bank) begin
      code_word[1] <= code1_rd_data;
    end
  end

  // D2 ENTRY
  // The generator state is picked here, from the write of D2 when that is
  // to the same channel, so D2 starts from a register. The rate multiples
  // for the fix-up are formed here as well, once the epoch sample is known.
  logic [3:0]  to_short;
  logic        state_from_d2;
  logic        state_from_jump;
  logic [26:0] state_pick;
  logic [26:0] code_state_next;
  logic [26:0] jump_state;
  logic [3:0]  epoch_main;
  logic [3:0]  epoch_side;
  logic        epoch_minus;
  logic [LOW_BITS-1:0] offset;

  // D2 picks the nibbles of the aligned group of P samples, so the sample
  // data are rotated here into the slots of their nibbles. The tap sums do
  // not depend on the order.
  assign offset = d1_first[LOW_BITS-1:0];

  always_comb begin
    state_pick = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      state_pick = state_pick | ({27{d1_chan == 4'(index)}} & ch_code_state[index]);
    end
    state_pick = ({27{!state_from_d2 && !state_from_jump}} & state_pick) |
                 ({27{state_from_d2}} & code_state_next) | ({27{state_from_jump}} & jump_state);
  end

  assign {epoch_main, epoch_side, epoch_minus} = multiple_terms(used);

  assign to_short = ((d1_source == SOURCE_L5) && (d1_chip < 14'(XA_SHORT))) ?
                    (((14'(XA_SHORT) - d1_chip) > 14'd15) ? 4'd15 : 4'(14'(XA_SHORT) - d1_chip)) : 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_acc <= 1'b0;
      d2_dump <= 1'b0;
      d2_prime <= 1'b0;
      fix_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d2_acc <= d1_acc;
      d2_dump <= d1_epoch || d1_gap;
      d2_prime <= d1_prime;
      fix_valid <= d1_epoch && epoch_inside;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      d2_chan <= d1_chan;
      d2_band <= d1_band;
      d2_rd <= d1_rd;
      d2_rd_write <= d1_rd_write;
      d2_counted <= d1_acc && (used != '0);
      d2_first <= d1_first;
      d2_epoch <= d1_epoch;
      d2_last <= last_samples;
      d2_used <= used;
      d2_state <= state_pick;
      for (int slot = 0; slot < P; slot++) begin
        d2_take[slot] <= (d1_acc && (LOW_BITS'(slot) >= offset) && ({1'b0, LOW_BITS'(slot) - offset} < used)) ?
                         (2*GROUPS)'(1) << (GROUPS * int'(d1_band) + int'(d1_first) / P) : '0;
        d2_angle[slot] <= d1_angle[LOW_BITS'(slot) - offset];
        d2_half[slot] <= d1_half[LOW_BITS'(slot) - offset][3:0];
      end
      d2_advance <= epoch_inside ? epoch_advance : d1_advance;
      d2_wrap <= d1_to_epoch;
      d2_short <= to_short;
      d2_source <= d1_source;
      d2_boc <= d1_boc;
      d2_init <= d1_init;
      d2_history_chip <= d1_history_chip;
      d2_history_use <= d1_restarted && (d1_chip == '0);
      d2_memory_index <= d1_memory_index;
      d2_memory_last <= d1_memory_last;
      d2_memory_bank <= d1_memory_bank;
    end
  end

  // The fix-up follows D1 in the next cycle, so its registers load in every
  // cycle.
  always_ff @(posedge clk) begin
    fix_chan <= d1_chan;
    fix_band <= d1_band;
    fix_code_chip <= epoch_chip;
    fix_first <= d1_first + used[2:0];
    fix_carr_base <= d1_carr_phase;
    fix_carr_main <= 32'(scaled(d1_carr_rate, epoch_main));
    fix_carr_side <= 32'(scaled(d1_carr_rate, epoch_side)) ^ {32{epoch_minus}};
    fix_code_base <= d1_code_frac;
    fix_code_main <= 32'(scaled(d1_code_rate, epoch_main));
    fix_code_side <= 32'(scaled(d1_code_rate, epoch_side)) ^ {32{epoch_minus}};
    fix_minus <= epoch_minus;
  end

  // The fix-up adds the phases at the epoch sample, since D0 passes on only
  // the upper bits of its sample phases.
  assign fix_carr_phase = fix_carr_base + fix_carr_main + fix_carr_side + {31'd0, fix_minus};
  assign fix_code_frac = fix_code_base + fix_code_main + fix_code_side + {31'd0, fix_minus};
  assign fix_pointer = fix_band ? queue_last_word[1] : queue_last_word[0];

  // D2 SAMPLES AND WIPE-OFF
  // Every nibble of both words is wiped off with the phase of its slot, and
  // a one-hot select of band and group picks the results afterwards, so the
  // pick does not load the sample registers in front of the wipe-off. A slot
  // that does not accumulate picks nothing and gives zero.
  logic [5:0] nibble_i [2][GROUPS][P];
  logic [5:0] nibble_q [2][GROUPS][P];
  logic [5:0] wiped_i [P];
  logic [5:0] wiped_q [P];

  for (genvar band = 0; band < 2; band++) begin : g_word
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      for (genvar slot = 0; slot < P; slot++) begin : g_wipe
        wipe_off u_wipe (
          .nibble (sample_word[band][4*(P*group+slot) +: 4]),
          .angle  (d2_angle[slot]),
          .i_out  (nibble_i[band][group][slot]),
          .q_out  (nibble_q[band][group][slot])
        );
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < P; slot++) begin
      wiped_i[slot] = '0;
      wiped_q[slot] = '0;
      for (int band = 0; band < 2; band++) begin
        for (int group = 0; group < GROUPS; group++) begin
          wiped_i[slot] = wiped_i[slot] | ({6{d2_take[slot][GROUPS*band+group]}} & nibble_i[band][group][slot]);
          wiped_q[slot] = wiped_q[slot] | ({6{d2_take[slot][GROUPS*band+group]}} & nibble_q[band][group][slot]);
        end
      end
    end
  end

  // D2 CODE
  logic [9:0]  window;
  logic        jump_done;
  logic [3:0]  jump_chan;
  logic        jump_take;
  logic        d2_code_write;

  code_gen u_code_gen (
    .source       (d2_source),
    .state        (d2_state),
    .init         (d2_init),
    .advance      (d2_advance),
    .wrap_offset  (d2_wrap),
    .short_offset (d2_short),
    .history_chip (d2_history_chip),
    .history_use  (d2_history_use),
    .memory_word  (d2_memory_bank ? code_word[1] : code_word[0]),
    .memory_index (d2_memory_index),
    .memory_last  (d2_memory_last),
    .prime        (d2_prime),
    .window       (window),
    .state_next   (code_state_next)
  );

  // Tap k of a sample at half-chip offset h uses window chip (h + 4 - k) / 2.
  logic [4:0] negate [P];

  always_comb begin
    for (int sample = 0; sample < P; sample++) begin
      for (int tap = 0; tap < 5; tap++) begin
        logic [4:0] position;
        position = {1'b0, d2_half[sample]} + 5'd4 - 5'(tap);
        negate[sample][tap] = window[position[4:1]] ^ (d2_boc && position[0]);
      end
    end
  end

  assign d2_code_write = d2_acc || d2_prime;
  assign jump_take = jump_done && !d2_code_write && !jump_cancel;
  assign we_code_state = d2_code_write || jump_take;
  assign bus_code_state = d2_code_write ? code_state_next : jump_state;
  assign state_from_d2 = d2_code_write && (d2_chan == d1_chan);
  assign state_from_jump = jump_take && (jump_chan == d1_chan);

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      d2_sel[index] = (d2_code_write ? d2_chan : jump_chan) == 4'(index);
      code_done[index] = jump_take && (jump_chan == 4'(index));
    end
  end

  // D3 ENTRY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      d3_acc <= 1'b0;
      d3_dump <= 1'b0;
    end else begin
      d3_valid <= d2_valid && !d2_prime;
      d3_acc <= d2_acc;
      d3_dump <= d2_dump;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      d3_chan <= d2_chan;
      d3_band <= d2_band;
      d3_rd <= d2_rd;
      d3_rd_write <= d2_rd_write;
      d3_counted <= d2_counted;
      for (int sample = 0; sample < P; sample++) begin
        d3_i[sample] <= wiped_i[sample];
        d3_q[sample] <= wiped_q[sample];
        d3_negate[sample] <= negate[sample];
      end
    end
  end

  // D3 TAP SUMS
  // A negated term is added as its complement and its carry-in, all in one
  // multi-operand add, so the carries form a single adder tree.
  logic [8:0] tap_sum [10];

  always_comb begin
    for (int tap = 0; tap < 5; tap++) begin
      tap_sum[2*tap] = '0;
      tap_sum[2*tap+1] = '0;
      for (int sample = 0; sample < P; sample++) begin
        tap_sum[2*tap] = tap_sum[2*tap] + (9'(signed'(d3_i[sample])) ^ {9{d3_negate[sample][tap]}}) +
                         9'(d3_negate[sample][tap]);
        tap_sum[2*tap+1] = tap_sum[2*tap+1] + (9'(signed'(d3_q[sample])) ^ {9{d3_negate[sample][tap]}}) +
                           9'(d3_negate[sample][tap]);
      end
    end
  end

  // The accumulators of the channel are picked here, from the write of D4
  // when that is to the same channel, and cleared when the channel has
  // dumped, so the add in D4 starts from a register. The pick is an AND-OR
  // of selects that are decided a cycle ahead, from the channel entering D3
  // and the empty flag that channel will show. The selects of the sums are
  // registered once for every tap, so that no flop drives more than one tap.
  logic [CHANNELS-1:0] d3_hit;
  logic [3:0]   chan_next;
  logic         counts_forward_next;
  logic         acc_forward_next;
  logic [CHANNELS-1:0] take_next;
  logic [CHANNELS-1:0] number_next;
  logic [CHANNELS:0] count_select;      // the top bit takes the write of D4
  logic [CHANNELS:0] number_select;
  logic [239:0] acc_pick;
  logic [15:0]  despreads_pick;
  logic [15:0]  number_pick;
  logic [239:0] acc_base;
  logic [15:0]  despreads_base;
  logic [15:0]  number_base;

  // D4 in the next cycle holds what D3 holds now.
  assign chan_next = d2_valid ? d2_chan : d3_chan;
  assign counts_forward_next = (d3_acc || d3_dump) && (d3_chan == chan_next);
  assign acc_forward_next = d3_acc && !d3_dump && (d3_chan == chan_next);

  always_comb begin
    for (int index = 0; index < CHANNELS; index++) begin
      d3_hit[index] = d3_chan == 4'(index);
      number_next[index] = !counts_forward_next && (chan_next == 4'(index));
      take_next[index] = number_next[index] && !ch_acc_empty_next[index];
    end
  end

  for (genvar tap = 0; tap < 10; tap++) begin : g_acc_pick
    logic [CHANNELS:0] select;
    logic [23:0]       picked;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= {acc_forward_next, take_next};
    end

    always_comb begin
      picked = {24{select[CHANNELS]}} & bus_acc[24*tap +: 24];
      for (int index = 0; index < CHANNELS; index++) begin
        picked = picked | ({24{select[index]}} & ch_acc[index][24*tap +: 24]);
      end
    end

    assign acc_pick[24*tap +: 24] = picked;
  end

  always_ff @(posedge clk) begin
    count_select <= {acc_forward_next, take_next};
    number_select <= {counts_forward_next, number_next};
  end

  always_comb begin
    despreads_pick = {16{count_select[CHANNELS]}} & bus_despreads;
    number_pick = {16{number_select[CHANNELS]}} & bus_dump_number;
    for (int index = 0; index < CHANNELS; index++) begin
      despreads_pick = despreads_pick | ({16{count_select[index]}} & ch_despreads[index]);
      number_pick = number_pick | ({16{number_select[index]}} & ch_dump_number[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d4_valid <= 1'b0;
      d4_dump <= 1'b0;
      d4_capture <= '0;
      acc_write <= '0;
      counts_write <= '0;
    end else begin
      d4_valid <= d3_valid;
      d4_dump <= d3_dump;
      d4_capture <= {d3_dump && d3_band, d3_dump && !d3_band};
      for (int index = 0; index < CHANNELS; index++) begin
        acc_write[index] <= d3_acc && d3_hit[index];
        counts_write[index] <= (d3_acc || d3_dump) && d3_hit[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d3_valid) begin
      d4_chan <= d3_chan;
      d4_band <= d3_band;
      d4_rd <= d3_rd;
      d4_rd_write <= d3_rd_write;
      d4_counted <= d3_counted;
      for (int tap = 0; tap < 10; tap++) begin
        d4_sum[tap] <= tap_sum[tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    acc_base <= acc_pick;
    despreads_base <= despreads_pick;
    number_base <= number_pick;
  end

  // D4 ACCUMULATE
  // The add closes in this cycle, so the next despread of the channel picks
  // the new sums in D3.
  logic [239:0] acc_new;
  logic [15:0]  despreads_total;
  logic [15:0]  dump_number_old;

  always_comb begin
    for (int tap = 0; tap < 10; tap++) begin
      acc_new[24*tap +: 24] = acc_base[24*tap +: 24] + 24'(signed'(d4_sum[tap]));
    end
  end

  assign dump_number_old = number_base;
  assign despreads_total = despreads_base + {15'd0, d4_counted};

  assign bus_acc = acc_new;
  assign bus_acc_empty = d4_dump;
  assign bus_despreads = despreads_total;
  assign bus_dump_number = d4_dump ? (dump_number_old + 16'd1) : dump_number_old;

  // DUMP QUEUES
  logic [3:0]   queue_slot [2];
  logic [1:0]   queue_wr_en;
  logic [7:0]   queue_wr_addr [2];
  logic [31:0]  queue_wr_data [2];
  logic [31:0]  dump_last_word;
  logic [31:0]  dump_phase;
  logic [31:0]  disc_result;

  // The queue takes the contents of the dump in D1, from registers, and is
  // busy from that cycle on. A gap dump is stamped from the channel, since a
  // SAMPLE_PTR write or a corr.run from a gap may have moved the pointer
  // since its last sample. The fix-up takes the pointer of an epoch dump.
  assign dump_last_word = d1_epoch ? d1_pointer : ch_last_word[d1_chan];
  assign dump_phase = d1_epoch ? d1_phase_next : d1_carr_phase;

  for (genvar band = 0; band < 2; band++) begin : g_queue
    dump_queue #(
      .SAMPLES_PER_OP (P)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .store         ((d1_epoch || d1_gap) && (d1_band == 1'(band))),
      .store_stall   (!d1_dump_n && (d1_band == 1'(band))),
      .channel       (d1_chan),
      .slot          (d1_slot),
      .gap           (d1_gap),
      .last_word     (dump_last_word),
      .phase         (dump_phase),
      .set_samples   (d2_dump && (d2_band == 1'(band))),
      .samples       (d2_epoch ? samples_in_word(d2_last, d2_first, d2_used) : d2_last),
      .set_phase     (fix_valid && (fix_band == 1'(band))),
      .phase_fix     (fix_carr_phase),
      .capture       (d4_capture[band]),
      .taps          (acc_new),
      .dump_number   (dump_number_old),
      .despreads     (despreads_total),
      .disc_result   (disc_result),
      .busy          (dump_busy[band]),
      .slot_index    (queue_slot[band]),
      .last_word_out (queue_last_word[band]),
      .wr_en         (queue_wr_en[band]),
      .wr_addr       (queue_wr_addr[band]),
      .wr_data       (queue_wr_data[band])
    );
  end

  assign csum_wr_en = queue_wr_en;
  assign csum_l1_wr_addr = queue_wr_addr[0];
  assign csum_l1_wr_data = queue_wr_data[0];
  assign csum_l5_wr_addr = queue_wr_addr[1];
  assign csum_l5_wr_data = queue_wr_data[1];

  // The queue holds the slot of a dump only from the end of D1, so a load
  // also waits for the slot of a dump in D1 and for the slot of any despread
  // in D0, whose dump is not known early enough.
  logic [3:0] d0_slot_index;
  logic [3:0] d1_slot_index;

  assign d0_slot_index = 4'({d0_chan[LOW_BITS-1:0], ch_dump_slot[d0_chan] ^ (!d1_dump_n && d1_same)});
  assign d1_slot_index = 4'({d1_chan[LOW_BITS-1:0], d1_slot});
  assign csum_chk_stall = csum_chk_valid &&
                          ((dump_busy[csum_chk_addr[8]] &&
                            (csum_chk_addr[7:4] == queue_slot[csum_chk_addr[8]])) ||
                           (!d1_dump_n && (d1_band == csum_chk_addr[8]) &&
                            (csum_chk_addr[7:4] == d1_slot_index)) ||
                           (d0_despread && (d0_band == csum_chk_addr[8]) &&
                            (csum_chk_addr[7:4] == d0_slot_index)));

  // DISCRIMINATOR
  discriminator u_discriminator (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (d4_dump),
    .in_write   (d4_rd_write),
    .in_rd      (d4_rd),
    .in_ie      (acc_new[71:48]),
    .in_qe      (acc_new[95:72]),
    .in_ip      (acc_new[119:96]),
    .in_qp      (acc_new[143:120]),
    .in_il      (acc_new[167:144]),
    .in_ql      (acc_new[191:168]),
    .out_valid  (disc_wb_valid),
    .out_rd     (disc_wb_rd),
    .out_result (disc_result)
  );

  assign disc_wb_data = disc_result;

  // CODE RESTART
  logic [15:0] jump_need;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      jump_need[index] = (index < CHANNELS) && !ch_code_ready[index] &&
                         (ch_ctrl[index][2:1] == ((index >= P) ? SOURCE_L5 : SOURCE_CA));
    end
  end

  // Register writes and despreads never share D0, so the cancel decodes the
  // field and leaves the despread's epoch and gap tests out of the restart.
  assign jump_cancel = d0_sel[jump_chan] && reg_write &&
                       ((write_field == 4'd0) || (write_field == 4'd5) || (write_field == 4'd6) ||
                        (write_field == 4'd7) || fix_valid);

  code_jump #(
    .CHANNELS (16)
  ) u_code_jump (
    .clk          (clk),
    .rst_n        (rst_n),
    .need         (jump_need),
    .channel      (jump_chan),
    .is_l5        (int'(jump_chan) >= P),
    .chip         (ch_code_chip[jump_chan]),
    .init         (ch_code_init[jump_chan]),
    .history_chip (ch_history[jump_chan][0]),
    .restarted    (ch_restarted[jump_chan]),
    .cancel       (jump_cancel),
    .done         (jump_done),
    .state        (jump_state),
    .take         (jump_take)
  );

endmodule
