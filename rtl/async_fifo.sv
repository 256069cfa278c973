// Asynchronous FIFO of 16 words with registered ports on both sides.
module async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_enable,  // the write side may accept
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_open,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_open
);

  logic [WIDTH-1:0] entry [16];

  // CROSSING HANDSHAKE
  logic wr_alive;
  logic wr_ack;
  logic wr_clear;
  logic rd_alive;
  logic rd_ack;
  logic rd_clear;

  xing_side u_wr_xing (
    .clk           (wr_clk),
    .rst_n         (wr_rst_n),
    .peer_alive_in (rd_alive),
    .peer_ack_in   (rd_ack),
    .alive         (wr_alive),
    .ack           (wr_ack),
    .clear         (wr_clear),
    .open          (wr_open)
  );

  xing_side u_rd_xing (
    .clk           (rd_clk),
    .rst_n         (rd_rst_n),
    .peer_alive_in (wr_alive),
    .peer_ack_in   (wr_ack),
    .alive         (rd_alive),
    .ack           (rd_ack),
    .clear         (rd_clear),
    .open          (rd_open)
  );

  // WRITE SIDE
  logic [4:0]       wr_ptr;
  logic [4:0]       wr_ptr_next;
  logic [4:0]       wr_ptr_gray;
  logic [4:0]       rd_ptr_gray;
  logic [4:0]       rd_gray_sync;
  logic [4:0]       rd_ptr_seen;
  logic [4:0]       level;
  logic [5:0]       level_pending;
  logic             accept;
  logic             room;
  logic             pending;
  logic [WIDTH-1:0] pending_data;

  sync_gray #(
    .WIDTH (5)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_gray_sync)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_rd_bin
    assign rd_ptr_seen[bit_index] = ^rd_gray_sync[4:bit_index];
  end

  // The accepted word is written one cycle later from a register, so ready
  // is predicted with that word and the one that may arrive next counted in.
  assign wr_ready = room && wr_enable;
  assign accept = wr_valid && wr_ready;
  assign level = wr_ptr - rd_ptr_seen;
  assign level_pending = {1'b0, level} + {5'b0, pending};
  assign wr_ptr_next = wr_ptr + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      room <= 1'b0;
      pending <= 1'b0;
    end else begin
      room <= wr_open && (accept ? (level_pending <= 6'd14) : (level_pending <= 6'd15));
      pending <= accept && wr_open;
    end
  end

  always_ff @(posedge wr_clk) begin
    pending_data <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (pending && wr_open) begin
      wr_ptr <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (pending && wr_open) begin
      entry[wr_ptr[3:0]] <= pending_data;
    end
  end

  // READ SIDE
  // Entries are written on the other clock and read here only once the
  // synchronized write pointer covers them.
  logic [4:0] rd_ptr;
  logic [4:0] rd_ptr_next;
  logic [4:0] wr_gray_sync;
  logic       empty;
  logic       load;

  sync_gray #(
    .WIDTH (5)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  assign empty = rd_ptr_gray == wr_gray_sync;
  assign load = rd_open && !empty && (!rd_valid || rd_ready);
  assign rd_ptr_next = rd_ptr + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_ptr_gray <= '0;
    end else if (load) begin
      rd_ptr <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else if (!rd_open) begin
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= entry[rd_ptr[3:0]];
    end
  end

endmodule
