// Code chips around the prompt chip and the next generator state of one despread.
module code_gen (
  input  logic [1:0]  source,        // 0 GPS C/A, 1 GPS L5, 2 memory code
  input  logic [26:0] state,
  input  logic [12:0] init,          // CODE_INIT
  input  logic [3:0]  advance,       // chips the prompt moves in this despread
  input  logic [3:0]  wrap_offset,   // first window chip that lies in the next period
  input  logic [3:0]  short_offset,  // first window chip past the XA short cycle
  input  logic        history_chip,  // HISTORY[0]
  input  logic        history_use,   // chip -1 comes from HISTORY
  input  logic [31:0] memory_word,
  input  logic [11:0] memory_index,  // (CODE_CHIP + 8) mod L
  input  logic        memory_last,   // the word read is the partial word 127
  input  logic        prime,
  output logic [9:0]  window,        // chips CODE_CHIP - 1 to CODE_CHIP + 8
  output logic [26:0] state_next
);

  localparam logic [12:0] G1_TAPS = 13'h0204;
  localparam logic [12:0] G2_TAPS = 13'h03A6;
  localparam logic [12:0] XA_TAPS = 13'h1B00;
  localparam logic [12:0] XB_TAPS = 13'h18ED;
  localparam logic [12:0] ONES = 13'h1FFF;
  localparam int MEMORY_LENGTH = 4092;

  // Stage i of an n-stage register is bit i-1. The feedback enters stage 1.
  function automatic logic [12:0] lfsr_step(input logic [12:0] value, input logic [12:0] taps, input int stages);
    logic [12:0] mask;
    mask = 13'((14'd1 << stages) - 14'd1);
    lfsr_step = ({value[11:0], ^(value & taps)}) & mask;
  endfunction

  function automatic logic [12:0] lfsr_steps(input logic [12:0] value, input logic [12:0] taps,
                                             input int stages, input logic [3:0] count);
    logic [12:0] stepped [9];
    stepped[0] = value;
    for (int index = 1; index < 9; index++) begin
      stepped[index] = lfsr_step(stepped[index-1], taps, stages);
    end
    lfsr_steps = (count > 4'd8) ? stepped[8] : stepped[count];
  endfunction

  // SHIFT-REGISTER WINDOW
  // Chip j of the window comes from the last stage after j steps, which is
  // stage n - j of the state now.
  logic        is_l5;
  logic [12:0] reg_a;
  logic [12:0] reg_b;
  logic        reg_prev;
  logic [8:0]  ahead_a;
  logic [8:0]  ahead_b;
  logic [15:0] ahead_init;
  logic [9:0]  lfsr_window;

  assign is_l5 = source == 2'd1;
  assign reg_a = is_l5 ? state[12:0] : {3'b000, state[9:0]};
  assign reg_b = is_l5 ? state[25:13] : {3'b000, state[19:10]};
  assign reg_prev = is_l5 ? state[26] : state[20];

  always_comb begin
    ahead_init = '0;
    for (int offset = 0; offset < 9; offset++) begin
      ahead_a[offset] = is_l5 ? reg_a[12-offset] : reg_a[9-offset];
      ahead_b[offset] = is_l5 ? reg_b[12-offset] : reg_b[9-offset];
      ahead_init[offset] = is_l5 ? init[12-offset] : init[9-offset];
    end
  end

  // A register that restarts shows ones in its last stage for the next
  // thirteen chips, so only B needs the start state inside the window.
  always_comb begin
    lfsr_window[0] = history_use ? history_chip : reg_prev;
    for (int offset = 0; offset < 9; offset++) begin
      logic       wrapped;
      logic       shortened;
      logic [3:0] restart_offset;
      wrapped = 4'(offset) >= wrap_offset;
      shortened = 4'(offset) >= short_offset;
      restart_offset = 4'(offset) - wrap_offset;
      lfsr_window[offset+1] = ((wrapped || shortened) ? 1'b1 : ahead_a[offset]) ^
                              (wrapped ? ahead_init[restart_offset] : ahead_b[offset]);
    end
  end

  // SHIFT-REGISTER STEP
  // Both codes are stepped with their own constant taps and the result is
  // selected afterwards, which keeps each step a few gates.
  logic [12:0] next_a;
  logic [12:0] next_b;
  logic [12:0] ca_a;
  logic [12:0] ca_b;
  logic [12:0] l5_a;
  logic [12:0] l5_b;
  logic [3:0]  past_wrap;
  logic [3:0]  past_short;

  assign past_wrap = advance - wrap_offset;
  assign past_short = advance - short_offset;

  always_comb begin
    if (advance >= wrap_offset) begin
      ca_a = lfsr_steps(ONES, G1_TAPS, 10, past_wrap);
      ca_b = lfsr_steps(init, G2_TAPS, 10, past_wrap);
      l5_a = lfsr_steps(ONES, XA_TAPS, 13, past_wrap);
      l5_b = lfsr_steps(init, XB_TAPS, 13, past_wrap);
    end else begin
      ca_a = lfsr_steps(reg_a, G1_TAPS, 10, advance);
      ca_b = lfsr_steps(reg_b, G2_TAPS, 10, advance);
      l5_a = (advance >= short_offset) ? lfsr_steps(ONES, XA_TAPS, 13, past_short) :
                                         lfsr_steps(reg_a, XA_TAPS, 13, advance);
      l5_b = lfsr_steps(reg_b, XB_TAPS, 13, advance);
    end
  end

  assign next_a = is_l5 ? l5_a : ca_a;
  assign next_b = is_l5 ? l5_b : ca_b;

  // MEMORY CODE WINDOW
  // The window may start in the previous word, whose last nine chips are
  // kept in the state (T, or U once the read moved on to a new word).
  logic [8:0]  tail_old;
  logic [8:0]  tail_new;
  logic [8:0]  tail_before;
  logic        word_moved;
  logic [40:0] joined;
  logic [9:0]  memory_window;

  assign tail_old = state[8:0];
  assign tail_new = state[17:9];
  assign word_moved = state[18];
  assign tail_before = word_moved ? tail_new : tail_old;
  assign joined = {memory_word, tail_before};

  always_comb begin
    memory_window = joined[{1'b0, memory_index[4:0]} +: 10];
    if (history_use) begin
      memory_window[0] = history_chip;
    end
  end

  logic [8:0]  word_tail;
  logic        next_moved;

  assign word_tail = memory_last ? memory_word[27:19] : memory_word[31:23];
  assign next_moved = ({1'b0, memory_index[4:0]} + {2'b00, advance} > 6'd31) ||
                      ({1'b0, memory_index} + {9'd0, advance} >= 13'(MEMORY_LENGTH));

  // SELECT
  always_comb begin
    state_next = '0;
    if (source == 2'd2) begin
      window = memory_window;
      if (prime) begin
        state_next[8:0] = tail_old;
        state_next[17:9] = word_tail;
        state_next[18] = 1'b1;
      end else begin
        state_next[8:0] = tail_before;
        state_next[17:9] = word_tail;
        state_next[18] = next_moved;
      end
    end else if (is_l5) begin
      window = lfsr_window;
      state_next[12:0] = next_a;
      state_next[25:13] = next_b;
      state_next[26] = lfsr_window[advance];
    end else begin
      window = lfsr_window;
      state_next[9:0] = next_a[9:0];
      state_next[19:10] = next_b[9:0];
      state_next[20] = lfsr_window[advance];
    end
  end

endmodule
