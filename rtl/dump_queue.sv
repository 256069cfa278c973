// Dump of one band, held from its despread until written to the coherent-sum buffer.
module dump_queue #(
  parameter int SAMPLES_PER_OP = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         store,         // D1
  input  logic         store_stall,   // store, from a flop that feeds the stalls only
  input  logic [3:0]   channel,
  input  logic         slot,
  input  logic         gap,
  input  logic [31:0]  last_word,
  input  logic [31:0]  phase,
  input  logic         set_samples,   // D2
  input  logic [3:0]   samples,
  input  logic         set_phase,
  input  logic [31:0]  phase_fix,
  input  logic         capture,       // D4
  input  logic [239:0] taps,
  input  logic [15:0]  dump_number,
  input  logic [15:0]  despreads,
  input  logic [31:0]  disc_result,   // valid while word 13 is written
  output logic         busy,
  output logic [3:0]   slot_index,    // {channel mod P, slot} for load checks
  output logic [31:0]  last_word_out,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [31:0]  wr_data
);

  localparam int LOW_BITS = $clog2(SAMPLES_PER_OP);

  logic [239:0] held_taps;

  logic [3:0]  held_channel;
  logic        held_slot;
  logic        held_gap;
  logic [3:0]  held_samples;
  logic [31:0] held_phase;
  logic [15:0] held_number;
  logic [15:0] held_despreads;
  logic [3:0]  index;
  logic [3:0]  word;
  logic        busy_held;

  // CONTENTS
  always_ff @(posedge clk) begin
    if (store) begin
      held_channel <= channel;
      held_slot <= slot;
      held_gap <= gap;
      last_word_out <= last_word;
      held_phase <= phase;
    end
    if (set_samples) begin
      held_samples <= samples;
    end
    if (set_phase) begin
      held_phase <= phase_fix;
    end
    if (capture) begin
      held_taps <= taps;
      held_number <= dump_number;
      held_despreads <= despreads;
    end
  end

  // WRITER
  // Word 13 goes out right after the taps, in the cycle in which the
  // discriminator presents its result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_held <= 1'b0;
      wr_en <= 1'b0;
      index <= '0;
    end else begin
      if (store) begin
        busy_held <= 1'b1;
      end
      if (capture) begin
        wr_en <= 1'b1;
        index <= '0;
      end else if (wr_en) begin
        index <= index + 4'd1;
        if (index == 4'd15) begin
          wr_en <= 1'b0;
          busy_held <= 1'b0;
        end
      end
    end
  end

  // The queue shows busy from the cycle in which its dump is in D1, as the
  // stall needs. Taking that from the D1 registers keeps the late dump
  // decision of D0 away from this flop, and a copy of the store flag keeps
  // the loads of D1 off the path to the core.
  assign busy = busy_held || store_stall;

  always_comb begin
    case (index)
      4'd10:   word = 4'd13;
      4'd11:   word = 4'd10;
      4'd12:   word = 4'd11;
      4'd13:   word = 4'd12;
      default: word = index;
    endcase
  end

  always_comb begin
    case (word)
      4'd10:   wr_data = last_word_out;
      4'd11:   wr_data = {15'd0, held_gap, 4'd0, held_channel, 4'd0, held_samples};
      4'd12:   wr_data = held_phase;
      4'd13:   wr_data = disc_result;
      4'd14:   wr_data = {16'd0, held_number};
      4'd15:   wr_data = {16'd0, held_despreads};
      default: wr_data = 32'(signed'(held_taps[24*word[3:0] +: 24]));
    endcase
  end

  assign slot_index = 4'({held_channel[LOW_BITS-1:0], held_slot});
  assign wr_addr = {slot_index, word};

endmodule
