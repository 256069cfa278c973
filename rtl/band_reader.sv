// Core side of one sample-buffer crossing, with its word count, release pointer and gaps.
module band_reader #(
  parameter logic BAND = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  wr_ptr_gray,
  output logic [9:0]  rel_ptr_gray,
  input  logic        peer_alive_in,
  input  logic        peer_ack_in,
  output logic        side_alive,
  output logic        side_ack,
  input  logic        gap_req,
  output logic        gap_ack,
  input  logic [24:0] gap_record,      // stop joined, lost words
  input  logic        overrun_in,      // the sample side has a gap open
  input  logic [23:0] words_gray,      // words completed since the crossing opened
  input  logic        channels_busy,   // an enabled channel is ahead of or held at the gap
  input  logic [11:0] max_lag,         // words behind of the slowest enabled channel
  output logic [31:0] word_count,
  output logic [9:0]  base,            // buffer pointer of a count is count - base
  output logic [9:0]  base_early,      // the same for counts before an overrun gap
  output logic        stream_open,
  output logic        overrun,         // a gap is open or not yet declared
  output logic        gap_valid,
  output logic [31:0] gap_begin,
  output logic [31:0] gap_end,
  output logic [11:0] end_lag,         // words from the gap end to the word count
  output logic        declare,         // a gap is declared on this edge
  output logic        flush,           // the crossing closed, so every enabled channel is held
  output logic        record_push,
  output logic [31:0] record_word0,
  output logic [31:0] record_word1,
  input  logic        record_room
);

  localparam logic [1:0] KIND_OVERRUN = 2'd1;
  localparam logic [1:0] KIND_STOP = 2'd2;
  localparam logic [1:0] KIND_FLUSH = 2'd3;

  // HANDSHAKE AND SYNCHRONIZERS
  logic       clear;
  logic       open;
  logic [9:0] wr_gray_seen;
  logic       req_sync;
  logic       req_seen;

  xing_side u_xing (
    .clk           (clk),
    .rst_n         (rst_n),
    .peer_alive_in (peer_alive_in),
    .peer_ack_in   (peer_ack_in),
    .alive         (side_alive),
    .ack           (side_ack),
    .clear         (clear),
    .open          (open)
  );

  sync_gray #(
    .WIDTH (10)
  ) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_seen)
  );

  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gap_req),
    .q     (req_sync)
  );

  logic        overrun_sync;
  logic [23:0] words_seen_gray;

  sync_bit u_overrun_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overrun_in),
    .q     (overrun_sync)
  );

  sync_gray #(
    .WIDTH (24)
  ) u_words_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (words_gray),
    .q     (words_seen_gray)
  );

  assign stream_open = open;

  // GAP STATE
  logic [1:0]  gap_kind;
  logic [23:0] gap_lost;
  logic [9:0]  gap_pointer;
  logic        pending;
  logic        take_record;
  logic        flush_event;
  logic        settle;
  logic [23:0] flush_lost;
  logic [31:0] count_flushed;
  logic        owed;
  logic        passed;
  logic        retire;

  // WORD COUNT
  // The count is kept across sample-domain resets. While the crossing is
  // closed the peer clears its pointer, so the buffer restarts at the count.
  // The base moves only with the flush, because a despread in the cycles
  // before it still reads the buffer words of the old base.
  logic [9:0] wr_ptr;
  logic [9:0] wr_ptr_seen;
  logic [9:0] wr_ptr_last;
  logic [9:0] wr_ptr_older;
  logic [9:0] rel_ptr;
  logic [9:0] rel_next;
  logic       open_last;
  logic [1:0] lag_age;

  // The Gray code is decoded by a prefix tree of four levels, since a chain
  // of nine gates would start the count path.
  logic [9:0] gray_prefix [5];

  assign gray_prefix[0] = wr_gray_seen;

  for (genvar level = 0; level < 4; level++) begin : g_gray
    assign gray_prefix[level+1] = gray_prefix[level] ^ (gray_prefix[level] >> (1 << level));
  end

  assign wr_ptr_seen = gray_prefix[4];

  // The low count bits run exactly base ahead of the pointer, so the new low
  // bits are the pointer plus base. The upper bits step when the pointer
  // passes the position where the low bits roll over. The compares take the
  // pointer in Gray code: at the highest bit where it differs from the
  // position, the pointer is below exactly when the position has a 1 there,
  // so the decode stays off the carry.
  function automatic logic reaches(input logic [9:0] pointer_gray, input logic [9:0] position);
    logic [9:0] differs;
    logic [9:0] same_above;
    differs = pointer_gray ^ position ^ (position >> 1);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      same_above[bit_index] = (differs >> (bit_index + 1)) == '0;
    end
    reaches = (differs & same_above & position) == '0;
  endfunction

  function automatic logic passes(input logic [9:0] rollover, input logic [9:0] seen_gray,
                                  input logic [9:0] last);
    logic from_last;
    logic to_seen;
    from_last = last < rollover;
    to_seen = reaches(seen_gray, rollover);
    passes = reaches(seen_gray, last) ? (from_last && to_seen) : (from_last || to_seen);
  endfunction

  // The record is taken on the edge that sets req_seen, with the synchronized
  // request as its load enable. It changed with the request, at least two
  // edges before req_seen shows the request, so the copy is steady.
  logic [24:0] record_held;

  always_ff @(posedge clk) begin
    if (req_sync != req_seen) begin
      record_held <= gap_record;
    end
  end

  logic [31:0] count_seen;
  logic [31:0] count_recorded;
  logic [31:0] count_lost;
  logic [31:0] count_lost_wrap;
  logic [9:0]  rollover;                // pointer at which the low count bits reach zero
  logic [9:0]  rollover_lost;

  assign rollover_lost = rollover - record_held[9:0];
  assign count_lost = word_count + {8'd0, record_held[23:0]};
  assign count_lost_wrap = word_count + {8'd0, record_held[23:0]} + 32'd1024;

  // The upper bits are picked by gates rather than a mux, since synthesis
  // folds a mux between a sum and its increment into an adder behind the
  // select.
  logic [21:0] step_seen;
  logic [21:0] step_recorded;

  assign step_seen = {22{passes(rollover, wr_gray_seen, wr_ptr)}};
  assign step_recorded = {22{passes(rollover_lost, wr_gray_seen, wr_ptr)}};

  assign count_seen[9:0] = wr_ptr_seen + base;
  assign count_seen[31:10] = (step_seen & (word_count[31:10] + 22'd1)) |
                             (~step_seen & word_count[31:10]);
  assign count_recorded[9:0] = wr_ptr_seen - rollover_lost;
  assign count_recorded[31:10] = (step_recorded & count_lost_wrap[31:10]) |
                                 (~step_recorded & count_lost[31:10]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      wr_ptr <= '0;
      wr_ptr_last <= '0;
      wr_ptr_older <= '0;
      base <= '0;
      rollover <= '0;
      open_last <= 1'b0;
      req_seen <= 1'b0;
    end else begin
      open_last <= open;
      req_seen <= req_sync;
      wr_ptr_last <= wr_ptr;
      wr_ptr_older <= wr_ptr_last;
      if (clear) begin
        wr_ptr <= '0;
      end
      if (settle) begin
        word_count <= count_flushed;
        base <= count_flushed[9:0];
        rollover <= 10'd0 - count_flushed[9:0];
      end else if (open) begin
        word_count <= count_seen;
        wr_ptr <= wr_ptr_seen;
        if (take_record) begin
          word_count <= count_recorded;
          base <= base + record_held[9:0];
          rollover <= rollover_lost;
        end
      end
    end
  end

  // RELEASE POINTER
  // The lag arrives two cycles late, so it is taken against the write
  // pointer and the overrun offset of that cycle. Behind an overrun gap the
  // lost words are in the lag but not in the buffer. The pointer moves one
  // word a cycle, so its Gray code changes in one bit.
  logic [11:0] lag_held;
  logic [11:0] offset_now;
  logic [11:0] offset_last;
  logic [11:0] offset_older;
  logic [11:0] lag_less_lost;

  assign offset_now = (!gap_valid || (gap_kind != KIND_OVERRUN)) ? 12'd0 :
                      (gap_lost[23:12] != '0) ? 12'hFFF : gap_lost[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_held <= '0;
      offset_last <= '0;
      offset_older <= '0;
    end else begin
      lag_held <= max_lag;
      offset_last <= offset_now;
      offset_older <= offset_last;
    end
  end

  // A channel more than a buffer behind has lost its words already, and the
  // pointer then stays where it is. The distance to the target is formed
  // for both signs of the lag difference at once.
  logic [12:0] lag_difference;
  logic [9:0]  target_ahead;
  logic [9:0]  target_behind;
  logic [9:0]  target_distance;

  assign lag_difference = {1'b0, lag_held} - {1'b0, offset_older};
  assign lag_less_lost = lag_difference[12] ? 12'd0 : lag_difference[11:0];
  assign target_ahead = wr_ptr_older - rel_ptr;
  assign target_behind = wr_ptr_older - rel_ptr + offset_older[9:0] - lag_held[9:0];
  assign target_distance = lag_difference[12] ? target_ahead : target_behind;
  assign rel_next = (lag_less_lost <= 12'd512) && (target_distance != '0) &&
                    (target_distance <= 10'd512) ? rel_ptr + 10'd1 : rel_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_ptr <= '0;
      rel_ptr_gray <= '0;
      lag_age <= '0;
    end else if (clear) begin
      rel_ptr <= '0;
      rel_ptr_gray <= '0;
      lag_age <= '0;
    end else if (open) begin
      if (lag_age != 2'd3) begin
        lag_age <= lag_age + 2'd1;
      end else begin
        rel_ptr <= rel_next;
        rel_ptr_gray <= rel_next ^ (rel_next >> 1);
      end
    end
  end

  // FLUSH COUNT
  // The peer counts every word it completes while open, and that count is
  // read one cycle after the crossing closes, when its last change has
  // passed the synchronizer. Completed words that the word count does not
  // hold yet are lost at the flush.
  // The Gray decode and the sum with the base are registered, so they trail
  // the synchronizer by a cycle. The count steps at most once a word, so
  // the sum one higher stands in when the Gray code has moved since.
  logic [23:0] words_base;              // word count when the peer's count restarted
  logic [23:0] words_seen;
  logic [23:0] words_prefix [6];
  logic [23:0] words_gray_last;
  logic [23:0] words_total;
  logic [23:0] words_total_next;

  assign words_prefix[0] = words_seen_gray;

  for (genvar level = 0; level < 5; level++) begin : g_words
    assign words_prefix[level+1] = words_prefix[level] ^ (words_prefix[level] >> (1 << level));
  end

  assign words_seen = (words_seen_gray != words_gray_last) ? words_total_next : words_total;
  assign flush_lost = words_seen - word_count[23:0];
  assign count_flushed = settle ? word_count + {8'd0, flush_lost} : word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 1'b0;
      words_base <= '0;
      words_gray_last <= '0;
      words_total <= '0;
      words_total_next <= '0;
    end else begin
      settle <= flush_event;
      words_gray_last <= words_seen_gray;
      words_total <= words_prefix[5] + words_base;
      words_total_next <= words_prefix[5] + words_base + 24'd1;
      if (settle) begin
        words_base <= count_flushed[23:0];
      end
    end
  end

  // GAP SLOT
  // A gap of the peer is declared once the band holds none and the record
  // queue has room. Its first record goes out on the next edge, and a
  // second one waits for room, so no other gap is declared before it. The
  // channels are marked on the edge after the declaration, so the gap
  // cannot retire in that cycle.
  logic [23:0] lost_now;
  logic        stop_now;
  logic        owed_overrun;
  logic        owed_stop;
  logic        owed_flush;
  logic [23:0] owed_lost;
  logic [31:0] owed_count;

  assign lost_now = record_held[23:0];
  assign stop_now = record_held[24];
  assign flush_event = open_last && !open;
  assign pending = open && (req_seen != gap_ack);
  assign owed = owed_overrun || owed_stop || owed_flush;
  assign take_record = pending && !gap_valid && !owed && record_room && !settle;
  assign passed = (wr_ptr - rel_ptr) <= (wr_ptr - gap_pointer);
  assign retire = gap_valid && !declare && !channels_busy && passed;
  assign flush = settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_valid <= 1'b0;
      gap_kind <= '0;
      gap_lost <= '0;
      gap_begin <= '0;
      gap_end <= '0;
      gap_pointer <= '0;
      gap_ack <= 1'b0;
      declare <= 1'b0;
    end else begin
      declare <= 1'b0;

      if (retire) begin
        gap_valid <= 1'b0;
      end

      // A flush replaces a declared gap, since it holds every channel.
      if (settle) begin
        gap_valid <= 1'b1;
        gap_kind <= KIND_FLUSH;
        gap_lost <= '0;
        gap_begin <= word_count;
        gap_end <= count_flushed;
        gap_pointer <= '0;
        declare <= 1'b1;
      end else if (take_record) begin
        gap_valid <= 1'b1;
        gap_kind <= (lost_now != '0) ? KIND_OVERRUN : KIND_STOP;
        gap_lost <= lost_now;
        gap_begin <= count_seen;
        gap_end <= count_recorded;
        gap_pointer <= wr_ptr_seen;
        gap_ack <= !gap_ack;
        declare <= 1'b1;
      end

      // The peer restarts its request with the crossing.
      if (clear) begin
        gap_ack <= 1'b0;
      end
    end
  end

  // RECORDS
  // Records leave in the order overrun, stop, flush. Records still waiting
  // for room when a flush comes take its count, and the lost words add up.
  logic [1:0] push_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_overrun <= 1'b0;
      owed_stop <= 1'b0;
      owed_flush <= 1'b0;
      owed_lost <= '0;
      owed_count <= '0;
    end else begin
      if (record_push) begin
        if (owed_overrun) begin
          owed_overrun <= 1'b0;
        end else if (owed_stop) begin
          owed_stop <= 1'b0;
        end else begin
          owed_flush <= 1'b0;
        end
      end

      if (settle) begin
        owed_flush <= 1'b1;
        owed_count <= count_flushed;
        if (flush_lost != '0) begin
          owed_overrun <= 1'b1;
          owed_lost <= (owed_overrun && !record_push) ? owed_lost + flush_lost : flush_lost;
        end
      end else if (take_record) begin
        owed_overrun <= lost_now != '0;
        owed_stop <= stop_now;
        owed_lost <= lost_now;
        owed_count <= count_recorded;
      end
    end
  end

  assign push_kind = owed_overrun ? KIND_OVERRUN : owed_stop ? KIND_STOP : KIND_FLUSH;
  assign record_push = owed && record_room;
  assign record_word0 = {2'b00, push_kind, 3'b000, BAND, (push_kind == KIND_OVERRUN) ? owed_lost : 24'd0};
  assign record_word1 = owed_count;

  // HOLDS
  // A word that is missing behind an open or undeclared gap holds the
  // channel that waits for it. The flag waits three cycles, because the
  // words written before the gap reach the channels two cycles after the
  // flag, through the Gray decode, the word count and the channel's own
  // compare, and the two synchronizers can resolve a cycle apart.
  logic       overrun_raw;
  logic [2:0] overrun_age;

  assign overrun_raw = overrun_sync || pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_age <= '0;
    end else if (!open || !overrun_raw) begin
      overrun_age <= '0;
    end else begin
      overrun_age <= {overrun_age[1:0], 1'b1};
    end
  end

  assign overrun = open && overrun_raw && overrun_age[2];

  // Words written before an overrun gap keep their place in the buffer.
  assign base_early = (gap_valid && (gap_kind == KIND_OVERRUN)) ? (base - gap_lost[9:0]) : base;

  // Lags are clipped to twelve bits.
  logic [31:0] end_distance;

  assign end_distance = word_count - gap_end;
  assign end_lag = (end_distance[31:12] != '0) ? 12'hFFF : end_distance[11:0];

endmodule
