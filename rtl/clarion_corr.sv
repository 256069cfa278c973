// Top level of the Clarion-CORR correlator processor.
module clarion_corr #(
  parameter int SAMPLES_PER_OP = 4
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        host_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        smp_rst_n,
  input  logic        host_rst_n,
  input  logic        core_stop_req,
  output logic        core_stop_ack,
  input  logic        smp_stop_req,
  output logic        smp_stop_ack,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  input  logic [31:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CHANNELS = 2 * SAMPLES_PER_OP;

  // CLOCKS AND RESETS
  logic core_gclk;
  logic smp_gclk;
  logic host_gclk;
  logic core_rst_sync_n;
  logic smp_rst_sync_n;
  logic host_rst_sync_n;
  logic smp_stopping;
  logic smp_drained;

  clk_rst_ctrl u_clk_rst (
    .core_clk        (core_clk),
    .smp_clk         (smp_clk),
    .host_clk        (host_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .smp_rst_n       (smp_rst_n),
    .host_rst_n      (host_rst_n),
    .core_stop_req   (core_stop_req),
    .core_stop_ack   (core_stop_ack),
    .smp_stop_req    (smp_stop_req),
    .smp_stop_ack    (smp_stop_ack),
    .smp_drained     (smp_drained),
    .smp_stopping    (smp_stopping),
    .core_gclk       (core_gclk),
    .smp_gclk        (smp_gclk),
    .host_gclk       (host_gclk),
    .core_rst_sync_n (core_rst_sync_n),
    .smp_rst_sync_n  (smp_rst_sync_n),
    .host_rst_sync_n (host_rst_sync_n)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'h00;

  // SAMPLE CAPTURE
  logic        sbuf_l1_wr_en;
  logic [8:0]  sbuf_l1_wr_addr;
  logic [31:0] sbuf_l1_wr_data;
  logic        sbuf_l5_wr_en;
  logic [8:0]  sbuf_l5_wr_addr;
  logic [31:0] sbuf_l5_wr_data;
  logic [9:0]  l1_wr_ptr_gray;
  logic [9:0]  l5_wr_ptr_gray;
  logic [9:0]  l1_rel_ptr_gray;
  logic [9:0]  l5_rel_ptr_gray;
  logic        smp_side_alive;
  logic [1:0]  core_side_alive;
  logic [1:0]  smp_side_ack;
  logic [1:0]  core_side_ack;
  logic [1:0]  gap_req;
  logic [1:0]  gap_ack;
  logic [31:0] l1_gap_record;
  logic [31:0] l5_gap_record;
  logic [1:0]  smp_overrun;
  logic [23:0] l1_words_gray;
  logic [23:0] l5_words_gray;

  smp_capture u_smp_capture (
    .clk             (smp_gclk),
    .rst_n           (smp_rst_sync_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .stopping        (smp_stopping),
    .drained         (smp_drained),
    .l1_wr_en        (sbuf_l1_wr_en),
    .l1_wr_addr      (sbuf_l1_wr_addr),
    .l1_wr_data      (sbuf_l1_wr_data),
    .l5_wr_en        (sbuf_l5_wr_en),
    .l5_wr_addr      (sbuf_l5_wr_addr),
    .l5_wr_data      (sbuf_l5_wr_data),
    .l1_wr_ptr_gray  (l1_wr_ptr_gray),
    .l5_wr_ptr_gray  (l5_wr_ptr_gray),
    .l1_rel_ptr_gray (l1_rel_ptr_gray),
    .l5_rel_ptr_gray (l5_rel_ptr_gray),
    .side_alive      (smp_side_alive),
    .peer_alive      (core_side_alive),
    .side_ack        (smp_side_ack),
    .peer_ack        (core_side_ack),
    .gap_req         (gap_req),
    .gap_ack         (gap_ack),
    .l1_gap_record   (l1_gap_record),
    .l5_gap_record   (l5_gap_record),
    .overrun         (smp_overrun),
    .l1_words_gray   (l1_words_gray),
    .l5_words_gray   (l5_words_gray)
  );

  // HOST PORT
  logic        rx_valid;
  logic [31:0] rx_word;
  logic        rx_ready;
  logic        tx_valid;
  logic [31:0] tx_word;
  logic        tx_ready;
  logic        host_open;

  host_port u_host_port (
    .host_clk      (host_gclk),
    .host_rst_n    (host_rst_sync_n),
    .core_clk      (core_gclk),
    .core_rst_n    (core_rst_sync_n),
    .core_rst_pin_n(core_rst_n),
    .test_mode     (test_mode),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_ready      (rx_ready),
    .tx_valid      (tx_valid),
    .tx_word       (tx_word),
    .tx_ready      (tx_ready),
    .host_open     (host_open)
  );

  // PACKET ENGINE
  logic        core_run;
  logic        core_running;
  logic        core_halt;
  logic        imem_wr_en;
  logic [8:0]  imem_wr_addr;
  logic [31:0] imem_wr_data;
  logic        pkt_dmem_wr_en;
  logic [8:0]  pkt_dmem_wr_addr;
  logic [31:0] pkt_dmem_wr_data;
  logic        pkt_dmem_rd_en;
  logic [8:0]  pkt_dmem_rd_addr;
  logic [31:0] pkt_dmem_rd_data;
  logic [1:0]  code_wr_en;
  logic [8:0]  code_wr_addr;
  logic [31:0] code_wr_data;
  logic [1:0]  code_in_use;
  logic        host_ch_valid;
  logic        host_ch_we;
  logic [7:0]  host_ch_addr;
  logic [31:0] host_ch_wdata;
  logic        host_ch_ack;
  logic [31:0] host_ch_rdata;
  logic        mmio_valid;
  logic        mmio_we;
  logic [5:0]  mmio_addr;
  logic [31:0] mmio_wdata;
  logic [31:0] mmio_rdata;
  logic        mmio_stall;
  logic [1:0]       gap_record_push;
  logic [1:0][31:0] gap_record_word0;
  logic [1:0][31:0] gap_record_word1;
  logic [1:0]       gap_record_room;
  logic [31:0] l1_word_count;
  logic [31:0] l5_word_count;
  logic [3:0]  band_status;

  pkt_engine #(
    .SAMPLES_PER_OP (SAMPLES_PER_OP)
  ) u_pkt_engine (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_ready      (rx_ready),
    .tx_valid      (tx_valid),
    .tx_word       (tx_word),
    .tx_ready      (tx_ready),
    .host_open     (host_open),
    .core_run      (core_run),
    .core_running  (core_running),
    .core_halt     (core_halt),
    .imem_wr_en    (imem_wr_en),
    .imem_wr_addr  (imem_wr_addr),
    .imem_wr_data  (imem_wr_data),
    .dmem_wr_en    (pkt_dmem_wr_en),
    .dmem_wr_addr  (pkt_dmem_wr_addr),
    .dmem_wr_data  (pkt_dmem_wr_data),
    .dmem_rd_en    (pkt_dmem_rd_en),
    .dmem_rd_addr  (pkt_dmem_rd_addr),
    .dmem_rd_data  (pkt_dmem_rd_data),
    .code_wr_en    (code_wr_en),
    .code_wr_addr  (code_wr_addr),
    .code_wr_data  (code_wr_data),
    .code_in_use   (code_in_use),
    .ch_valid      (host_ch_valid),
    .ch_we         (host_ch_we),
    .ch_addr       (host_ch_addr),
    .ch_wdata      (host_ch_wdata),
    .ch_ack        (host_ch_ack),
    .ch_rdata      (host_ch_rdata),
    .mmio_valid    (mmio_valid),
    .mmio_we       (mmio_we),
    .mmio_addr     (mmio_addr),
    .mmio_wdata    (mmio_wdata),
    .mmio_rdata    (mmio_rdata),
    .mmio_stall    (mmio_stall),
    .gap_push      (gap_record_push),
    .gap_word0     (gap_record_word0),
    .gap_word1     (gap_record_word1),
    .gap_room      (gap_record_room),
    .l1_word_count (l1_word_count),
    .l5_word_count (l5_word_count),
    .band_status   (band_status)
  );

  // CORE
  logic        imem_rd_en;
  logic [8:0]  imem_rd_addr;
  logic [31:0] imem_rd_data;
  logic        core_dmem_en;
  logic        core_dmem_we;
  logic [3:0]  core_dmem_wmask;
  logic [8:0]  core_dmem_addr;
  logic [31:0] core_dmem_wdata;
  logic [31:0] dmem_rdata;
  logic [1:0]  csum_rd_en;
  logic [7:0]  csum_rd_addr;
  logic [31:0] csum_l1_rd_data;
  logic [31:0] csum_l5_rd_data;
  logic        csum_chk_valid;
  logic [8:0]  csum_chk_addr;
  logic        csum_chk_stall;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [3:0]  cmd_chan;
  logic [3:0]  cmd_field;
  logic [31:0] cmd_wdata;
  logic [4:0]  cmd_rd;
  logic        cmd_stall;
  logic        cmd_sets_rd;
  logic [31:0] cmd_rdata;
  logic        disc_wb_valid;
  logic [4:0]  disc_wb_rd;
  logic [31:0] disc_wb_data;

  rv_core u_rv_core (
    .clk            (core_gclk),
    .rst_n          (core_rst_sync_n),
    .run            (core_run),
    .running        (core_running),
    .halt           (core_halt),
    .imem_rd_en     (imem_rd_en),
    .imem_rd_addr   (imem_rd_addr),
    .imem_rd_data   (imem_rd_data),
    .dmem_en        (core_dmem_en),
    .dmem_we        (core_dmem_we),
    .dmem_wmask     (core_dmem_wmask),
    .dmem_addr      (core_dmem_addr),
    .dmem_wdata     (core_dmem_wdata),
    .dmem_rdata     (dmem_rdata),
    .csum_rd_en     (csum_rd_en),
    .csum_rd_addr   (csum_rd_addr),
    .csum_l1_rd_data(csum_l1_rd_data),
    .csum_l5_rd_data(csum_l5_rd_data),
    .csum_chk_valid (csum_chk_valid),
    .csum_chk_addr  (csum_chk_addr),
    .csum_chk_stall (csum_chk_stall),
    .mmio_valid     (mmio_valid),
    .mmio_we        (mmio_we),
    .mmio_addr      (mmio_addr),
    .mmio_wdata     (mmio_wdata),
    .mmio_rdata     (mmio_rdata),
    .mmio_stall     (mmio_stall),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_chan       (cmd_chan),
    .cmd_field      (cmd_field),
    .cmd_wdata      (cmd_wdata),
    .cmd_rd         (cmd_rd),
    .cmd_stall      (cmd_stall),
    .cmd_sets_rd    (cmd_sets_rd),
    .cmd_rdata      (cmd_rdata),
    .disc_wb_valid  (disc_wb_valid),
    .disc_wb_rd     (disc_wb_rd),
    .disc_wb_data   (disc_wb_data)
  );

  // CORRELATOR ARRAY
  logic        sbuf_l1_rd_en;
  logic [8:0]  sbuf_l1_rd_addr;
  logic [31:0] sbuf_l1_rd_data;
  logic        sbuf_l5_rd_en;
  logic [8:0]  sbuf_l5_rd_addr;
  logic [31:0] sbuf_l5_rd_data;
  logic [1:0]  code_rd_en;
  logic [8:0]  code0_rd_addr;
  logic [8:0]  code1_rd_addr;
  logic [31:0] code0_rd_data;
  logic [31:0] code1_rd_data;
  logic [1:0]  csum_wr_en;
  logic [7:0]  csum_l1_wr_addr;
  logic [31:0] csum_l1_wr_data;
  logic [7:0]  csum_l5_wr_addr;
  logic [31:0] csum_l5_wr_data;

  corr_array #(
    .SAMPLES_PER_OP (SAMPLES_PER_OP)
  ) u_corr_array (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_chan        (cmd_chan),
    .cmd_field       (cmd_field),
    .cmd_wdata       (cmd_wdata),
    .cmd_rd          (cmd_rd),
    .cmd_stall       (cmd_stall),
    .cmd_sets_rd     (cmd_sets_rd),
    .cmd_rdata       (cmd_rdata),
    .disc_wb_valid   (disc_wb_valid),
    .disc_wb_rd      (disc_wb_rd),
    .disc_wb_data    (disc_wb_data),
    .host_ch_valid   (host_ch_valid),
    .host_ch_we      (host_ch_we),
    .host_ch_addr    (host_ch_addr),
    .host_ch_wdata   (host_ch_wdata),
    .host_ch_ack     (host_ch_ack),
    .host_ch_rdata   (host_ch_rdata),
    .sbuf_l1_rd_en   (sbuf_l1_rd_en),
    .sbuf_l1_rd_addr (sbuf_l1_rd_addr),
    .sbuf_l1_rd_data (sbuf_l1_rd_data),
    .sbuf_l5_rd_en   (sbuf_l5_rd_en),
    .sbuf_l5_rd_addr (sbuf_l5_rd_addr),
    .sbuf_l5_rd_data (sbuf_l5_rd_data),
    .code_rd_en      (code_rd_en),
    .code0_rd_addr   (code0_rd_addr),
    .code1_rd_addr   (code1_rd_addr),
    .code0_rd_data   (code0_rd_data),
    .code1_rd_data   (code1_rd_data),
    .code_in_use     (code_in_use),
    .csum_wr_en      (csum_wr_en),
    .csum_l1_wr_addr (csum_l1_wr_addr),
    .csum_l1_wr_data (csum_l1_wr_data),
    .csum_l5_wr_addr (csum_l5_wr_addr),
    .csum_l5_wr_data (csum_l5_wr_data),
    .csum_chk_valid  (csum_chk_valid),
    .csum_chk_addr   (csum_chk_addr),
    .csum_chk_stall  (csum_chk_stall),
    .l1_wr_ptr_gray  (l1_wr_ptr_gray),
    .l5_wr_ptr_gray  (l5_wr_ptr_gray),
    .l1_rel_ptr_gray (l1_rel_ptr_gray),
    .l5_rel_ptr_gray (l5_rel_ptr_gray),
    .side_alive      (core_side_alive),
    .peer_alive      (smp_side_alive),
    .side_ack        (core_side_ack),
    .peer_ack        (smp_side_ack),
    .gap_req         (gap_req),
    .gap_ack         (gap_ack),
    .l1_gap_record   (l1_gap_record),
    .l5_gap_record   (l5_gap_record),
    .smp_overrun     (smp_overrun),
    .l1_words_gray   (l1_words_gray),
    .l5_words_gray   (l5_words_gray),
    .gap_record_push  (gap_record_push),
    .gap_record_word0 (gap_record_word0),
    .gap_record_word1 (gap_record_word1),
    .gap_record_room  (gap_record_room),
    .l1_word_count   (l1_word_count),
    .l5_word_count   (l5_word_count),
    .band_status     (band_status)
  );

  // DATA MEMORY PORT 0
  // The packet engine loads the data memory only while the core is halted.
  logic        dmem_en;
  logic        dmem_we;
  logic [3:0]  dmem_wmask;
  logic [8:0]  dmem_addr;
  logic [31:0] dmem_wdata;

  assign dmem_en = core_running ? core_dmem_en : pkt_dmem_wr_en;
  assign dmem_we = core_running ? core_dmem_we : pkt_dmem_wr_en;
  assign dmem_wmask = core_running ? core_dmem_wmask : 4'hf;
  assign dmem_addr = core_running ? core_dmem_addr : pkt_dmem_wr_addr;
  assign dmem_wdata = core_running ? core_dmem_wdata : pkt_dmem_wr_data;

  // MEMORIES
  sram_512x32 u_sbuf_l1 (
    .clk0   (smp_gclk),
    .cs0    (sbuf_l1_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (sbuf_l1_wr_addr),
    .din0   (sbuf_l1_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (sbuf_l1_rd_en),
    .addr1  (sbuf_l1_rd_addr),
    .dout1  (sbuf_l1_rd_data)
  );

  sram_512x32 u_sbuf_l5 (
    .clk0   (smp_gclk),
    .cs0    (sbuf_l5_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (sbuf_l5_wr_addr),
    .din0   (sbuf_l5_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (sbuf_l5_rd_en),
    .addr1  (sbuf_l5_rd_addr),
    .dout1  (sbuf_l5_rd_data)
  );

  sram_512x32 u_imem (
    .clk0   (core_gclk),
    .cs0    (imem_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (imem_wr_addr),
    .din0   (imem_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (imem_rd_en),
    .addr1  (imem_rd_addr),
    .dout1  (imem_rd_data)
  );

  sram_512x32 u_dmem (
    .clk0   (core_gclk),
    .cs0    (dmem_en),
    .we0    (dmem_we),
    .wmask0 (dmem_wmask),
    .addr0  (dmem_addr),
    .din0   (dmem_wdata),
    .dout0  (dmem_rdata),
    .clk1   (core_gclk),
    .cs1    (pkt_dmem_rd_en),
    .addr1  (pkt_dmem_rd_addr),
    .dout1  (pkt_dmem_rd_data)
  );

  sram_512x32 u_code0 (
    .clk0   (core_gclk),
    .cs0    (code_wr_en[0]),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (code_wr_addr),
    .din0   (code_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (code_rd_en[0]),
    .addr1  (code0_rd_addr),
    .dout1  (code0_rd_data)
  );

  sram_512x32 u_code1 (
    .clk0   (core_gclk),
    .cs0    (code_wr_en[1]),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (code_wr_addr),
    .din0   (code_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (code_rd_en[1]),
    .addr1  (code1_rd_addr),
    .dout1  (code1_rd_data)
  );

  sram_256x32 u_csum_l1 (
    .clk0   (core_gclk),
    .cs0    (csum_wr_en[0]),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (csum_l1_wr_addr),
    .din0   (csum_l1_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (csum_rd_en[0]),
    .addr1  (csum_rd_addr),
    .dout1  (csum_l1_rd_data)
  );

  sram_256x32 u_csum_l5 (
    .clk0   (core_gclk),
    .cs0    (csum_wr_en[1]),
    .we0    (1'b1),
    .wmask0 (4'hf),
    .addr0  (csum_l5_wr_addr),
    .din0   (csum_l5_wr_data),
    .dout0  (),
    .clk1   (core_gclk),
    .cs1    (csum_rd_en[1]),
    .addr1  (csum_rd_addr),
    .dout1  (csum_l5_rd_data)
  );

endmodule
