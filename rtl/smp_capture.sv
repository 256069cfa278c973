// Sample capture, packing and sample buffer writes of both bands.
module smp_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  smp_data,
  input  logic        smp_valid,
  output logic        l1_wr_en,
  output logic [8:0]  l1_wr_addr,
  output logic [31:0] l1_wr_data,
  output logic        l5_wr_en,
  output logic [8:0]  l5_wr_addr,
  output logic [31:0] l5_wr_data,
  output logic [9:0]  l1_wr_ptr_gray,
  output logic [9:0]  l5_wr_ptr_gray,
  input  logic [9:0]  l1_rel_ptr_gray,
  input  logic [9:0]  l5_rel_ptr_gray,
  output logic        side_alive,
  input  logic [1:0]  peer_alive,
  output logic [1:0]  side_ack,
  input  logic [1:0]  peer_ack,
  output logic [1:0]  gap_req,
  input  logic [1:0]  gap_ack,
  output logic [31:0] l1_gap_record,
  output logic [31:0] l5_gap_record,
  output logic [1:0]  overrun
);

  localparam logic [3:0] GAP_OVERRUN = 4'd1;

  // INPUT REGISTERS
  logic [7:0] sample;
  logic       sample_valid;

  always_ff @(posedge clk) begin
    sample <= smp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // PACKER
  // Both bands share the sample index. Each new sample enters at the top of
  // the shift register, so after eight samples sample 0 sits in bits [3:0].
  logic [2:0]  sample_index;
  logic        word_done;
  logic [27:0] l1_shift;
  logic [27:0] l5_shift;
  logic [31:0] l1_word;
  logic [31:0] l5_word;

  assign word_done = sample_valid && (sample_index == 3'd7);
  assign l1_word = {sample[3:0], l1_shift};
  assign l5_word = {sample[7:4], l5_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      l1_shift <= l1_word[31:4];
      l5_shift <= l5_word[31:4];
    end
  end

  // CROSSING HANDSHAKES
  logic [1:0] alive;
  logic [1:0] clear;
  logic [1:0] open;

  for (genvar band = 0; band < 2; band++) begin : g_xing
    xing_side u_xing (
      .clk           (clk),
      .rst_n         (rst_n),
      .peer_alive_in (peer_alive[band]),
      .peer_ack_in   (peer_ack[band]),
      .alive         (alive[band]),
      .ack           (side_ack[band]),
      .clear         (clear[band]),
      .open          (open[band])
    );
  end

  // Both core-side handshakes see the sample side alive only once both bands
  // are. Signals that cross leave from a flop, never from gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_alive <= 1'b0;
    end else begin
      side_alive <= alive[0] && alive[1];
    end
  end

  // BAND WRITERS
  logic [1:0][31:0] band_word;
  logic [1:0][9:0]  rel_ptr_gray;
  logic [1:0]       wr_en;
  logic [1:0][8:0]  wr_addr;
  logic [1:0][31:0] wr_data;
  logic [1:0][9:0]  wr_ptr_gray;
  logic [1:0][31:0] gap_record;

  assign band_word[0] = l1_word;
  assign band_word[1] = l5_word;
  assign rel_ptr_gray[0] = l1_rel_ptr_gray;
  assign rel_ptr_gray[1] = l5_rel_ptr_gray;

  for (genvar band = 0; band < 2; band++) begin : g_band
    logic [9:0]  rel_gray_sync;
    logic [9:0]  rel_ptr;
    logic [9:0]  wr_ptr;
    logic [9:0]  wr_ptr_done;
    logic        full;
    logic        ack_seen;
    logic        waiting;
    logic        dropping;
    logic [23:0] lost;
    logic [23:0] lost_next;
    logic        issue;
    logic        write;

    sync_gray #(
      .WIDTH (10)
    ) u_rel_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rel_ptr_gray[band]),
      .q     (rel_gray_sync)
    );

    sync_bit u_gap_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gap_ack[band]),
      .q     (ack_seen)
    );

    for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_gray
      assign rel_ptr[bit_index] = ^rel_gray_sync[9:bit_index];
    end

    // Full against the last release pointer seen, which never runs ahead of the core.
    assign full = (wr_ptr[9] != rel_ptr[9]) && (wr_ptr[8:0] == rel_ptr[8:0]);
    assign waiting = gap_req[band] != ack_seen;

    // An overrun record is issued once there is room again, and a word that
    // completes in the same cycle is counted into it. No word is written while
    // the record waits, so the gap sits exactly at the write pointer.
    assign issue = open[band] && dropping && !waiting && !full;
    assign write = open[band] && word_done && !dropping && !waiting && !full;
    assign lost_next = (lost == 24'hFFFFFF) ? lost : lost + 24'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_en[band] <= 1'b0;
      end else begin
        wr_en[band] <= write;
      end
    end

    always_ff @(posedge clk) begin
      wr_addr[band] <= wr_ptr[8:0];
      wr_data[band] <= band_word[band];
    end

    // Pointers and the gap request are cleared on this clock only, while the
    // crossing is closed. The published Gray pointer trails the write by one
    // cycle, so the macro has finished the write before the core can see it.
    always_ff @(posedge clk) begin
      if (clear[band]) begin
        wr_ptr <= '0;
        wr_ptr_done <= '0;
        wr_ptr_gray[band] <= '0;
        gap_req[band] <= 1'b0;
      end else begin
        if (write) begin
          wr_ptr <= wr_ptr + 10'd1;
        end
        wr_ptr_done <= wr_ptr;
        wr_ptr_gray[band] <= wr_ptr_done ^ (wr_ptr_done >> 1);
        if (issue) begin
          gap_req[band] <= !gap_req[band];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        gap_record[band] <= {GAP_OVERRUN, 4'b0, word_done ? lost_next : lost};
      end
    end

    // DROP COUNT
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dropping <= 1'b0;
        lost <= '0;
        overrun[band] <= 1'b0;
      end else begin
        if (clear[band] || issue) begin
          dropping <= 1'b0;
          lost <= '0;
        end else if (open[band] && word_done && (dropping || waiting || full)) begin
          dropping <= 1'b1;
          lost <= lost_next;
        end
        overrun[band] <= open[band] && (dropping || waiting);
      end
    end
  end

  // OUTPUTS
  assign l1_wr_en = wr_en[0];
  assign l1_wr_addr = wr_addr[0];
  assign l1_wr_data = wr_data[0];
  assign l5_wr_en = wr_en[1];
  assign l5_wr_addr = wr_addr[1];
  assign l5_wr_data = wr_data[1];
  assign l1_wr_ptr_gray = wr_ptr_gray[0];
  assign l5_wr_ptr_gray = wr_ptr_gray[1];
  assign l1_gap_record = gap_record[0];
  assign l5_gap_record = gap_record[1];

endmodule
