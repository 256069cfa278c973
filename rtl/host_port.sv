// Host stream ports and the two FIFOs between the host and core domains.
module host_port (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_pin_n,  // core_rst_n at the pin, ahead of its synchronizer
  input  logic        test_mode,
  input  logic [31:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,
  output logic        rx_valid,
  output logic [31:0] rx_word,
  input  logic        rx_ready,
  input  logic        tx_valid,
  input  logic [31:0] tx_word,
  output logic        tx_ready,
  output logic        host_open
);

  logic rx_core_open;
  logic tx_core_open;
  logic rx_fifo_valid;
  logic tx_fifo_ready;
  logic core_released;

  // CORE RESET ON HOST_CLK
  // The rx FIFO's handshake sees a core reset only after its synchronizer,
  // so this copy of the pin closes host_rx_ready at once as the reset
  // asserts and releases it on host_clk.
  reset_sync u_core_reset (
    .clk        (host_clk),
    .rst_n      (core_rst_pin_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_released)
  );

  // HOST TO CORE
  async_fifo #(
    .WIDTH (32)
  ) u_rx_fifo (
    .wr_clk    (host_clk),
    .wr_rst_n  (host_rst_n),
    .wr_enable (core_released),
    .wr_valid  (host_rx_valid),
    .wr_data   (host_rx_data),
    .wr_ready  (host_rx_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_open   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk    (core_clk),
    .rd_rst_n  (core_rst_n),
    .rd_valid  (rx_fifo_valid),
    .rd_data   (rx_word),
    .rd_ready  (rx_ready),
    .rd_open   (rx_core_open)
  );

  // CORE TO HOST
  async_fifo #(
    .WIDTH (32)
  ) u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_rst_n),
    .wr_enable (1'b1),
    .wr_valid  (tx_valid),
    .wr_data   (tx_word),
    .wr_ready  (tx_fifo_ready),
    .wr_open   (tx_core_open),
    .rd_clk    (host_clk),
    .rd_rst_n  (host_rst_n),
    .rd_valid  (host_tx_valid),
    .rd_data   (host_tx_data),
    .rd_ready  (host_tx_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_open   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // CORE SIDE
  // The FIFO's valid and ready flops fall one cycle after their side closes,
  // so the core side is gated at once to take no word from a flushed FIFO.
  assign rx_valid = rx_fifo_valid && rx_core_open;
  assign tx_ready = tx_fifo_ready && tx_core_open;
  assign host_open = rx_core_open && tx_core_open;

endmodule
