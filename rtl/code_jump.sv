// Generator states for an arbitrary chip, computed after a code restart.
module code_jump #(
  parameter int CHANNELS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [CHANNELS-1:0] need,          // shift-register channels without a state
  output logic [3:0]          channel,       // channel whose settings are read
  input  logic                is_l5,
  input  logic [13:0]         chip,          // CODE_CHIP
  input  logic [12:0]         init,          // CODE_INIT
  input  logic                history_chip,  // HISTORY[0]
  input  logic                restarted,
  input  logic                cancel,         // a setting of the channel changed
  output logic                done,
  output logic [26:0]         state,
  input  logic                take           // the state is written on this edge
);

  localparam logic [12:0] G1_TAPS = 13'h0204;
  localparam logic [12:0] G2_TAPS = 13'h03A6;
  localparam logic [12:0] XA_TAPS = 13'h1B00;
  localparam logic [12:0] XB_TAPS = 13'h18ED;
  localparam logic [12:0] ONES = 13'h1FFF;
  localparam int CA_LENGTH = 1023;
  localparam int L5_LENGTH = 10230;
  localparam int XA_SHORT = 8190;

  // The state after N steps is found from x^N modulo the characteristic
  // polynomial x^n + sum of x^(n-t) over the taps t, since the output
  // sequence obeys a(k+N) = sum of r_j a(k+j) for r = x^N mod p.
  function automatic logic [12:0] times_x(input logic [12:0] value, input logic [12:0] taps, input int stages);
    logic [12:0] reduction;
    logic [12:0] shifted;
    reduction = '0;
    for (int tap = 1; tap <= 13; tap++) begin
      if (taps[tap-1]) begin
        reduction[stages-tap] = 1'b1;
      end
    end
    shifted = {value[11:0], 1'b0} & 13'((14'd1 << stages) - 14'd1);
    times_x = value[stages-1] ? (shifted ^ reduction) : shifted;
  endfunction

  function automatic logic [12:0] square(input logic [12:0] value, input logic [12:0] taps, input int stages);
    logic [12:0] power;
    square = '0;
    power = 13'd1;
    for (int term = 0; term < stages; term++) begin
      if (value[term]) begin
        square = square ^ power;
      end
      power = times_x(times_x(power, taps, stages), taps, stages);
    end
  endfunction

  function automatic logic [12:0] lfsr_step(input logic [12:0] value, input logic [12:0] taps, input int stages);
    lfsr_step = ({value[11:0], ^(value & taps)}) & 13'((14'd1 << stages) - 14'd1);
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    POWER,
    HANKEL,
    FINISH,
    DONE
  } phase_t;

  phase_t      phase;
  logic        l5;
  logic [13:0] target;
  logic [13:0] count_a;
  logic [13:0] count_b;
  logic [12:0] start_b;
  logic        history_held;
  logic        history_use;
  logic [3:0]  bit_index;
  logic [12:0] power_a;
  logic [12:0] power_b;
  logic [12:0] window_a;
  logic [12:0] window_b;
  logic [12:0] result_a;
  logic [12:0] result_b;

  // CHANNEL CHOICE
  logic [3:0] lowest;

  always_comb begin
    lowest = '0;
    for (int index = CHANNELS - 1; index >= 0; index--) begin
      if (need[index]) begin
        lowest = 4'(index);
      end
    end
  end

  // SETTINGS
  // The state is first found for the chip before CODE_CHIP, whose output is
  // the history chip, and then stepped once with the period restarts.
  logic [13:0] length;
  logic [13:0] previous_chip;
  logic [13:0] previous_a;

  assign length = is_l5 ? 14'(L5_LENGTH) : 14'(CA_LENGTH);
  assign previous_chip = (chip == '0) ? (length - 14'd1) : (chip - 14'd1);
  assign previous_a = (is_l5 && (previous_chip >= 14'(XA_SHORT))) ? (previous_chip - 14'(XA_SHORT)) : previous_chip;

  // ARITHMETIC
  logic [12:0] square_a;
  logic [12:0] square_b;
  logic [12:0] next_power_a;
  logic [12:0] next_power_b;
  int          stages;
  logic [12:0] reversed_a;
  logic [12:0] reversed_b;

  assign stages = l5 ? 13 : 10;
  assign square_a = l5 ? square(power_a, XA_TAPS, 13) : square(power_a, G1_TAPS, 10);
  assign square_b = l5 ? square(power_b, XB_TAPS, 13) : square(power_b, G2_TAPS, 10);

  always_comb begin
    next_power_a = square_a;
    next_power_b = square_b;
    if (count_a[bit_index]) begin
      next_power_a = l5 ? times_x(square_a, XA_TAPS, 13) : times_x(square_a, G1_TAPS, 10);
    end
    if (count_b[bit_index]) begin
      next_power_b = l5 ? times_x(square_b, XB_TAPS, 13) : times_x(square_b, G2_TAPS, 10);
    end
  end

  always_comb begin
    reversed_a = '0;
    reversed_b = '0;
    for (int index = 0; index < 13; index++) begin
      if (index < stages) begin
        reversed_a[index] = window_a[stages-1-index];
        reversed_b[index] = window_b[stages-1-index];
      end
    end
  end

  // RESULT
  logic        chip_before;
  logic [12:0] stepped_a;
  logic [12:0] stepped_b;
  logic [12:0] final_a;
  logic [12:0] final_b;
  logic        final_prev;

  assign chip_before = result_a[stages-1] ^ result_b[stages-1];
  assign stepped_a = l5 ? lfsr_step(result_a, XA_TAPS, 13) : lfsr_step(result_a, G1_TAPS, 10);
  assign stepped_b = l5 ? lfsr_step(result_b, XB_TAPS, 13) : lfsr_step(result_b, G2_TAPS, 10);

  always_comb begin
    final_prev = history_use ? history_held : chip_before;
    if (target == '0) begin
      final_a = ONES;
      final_b = start_b;
    end else begin
      final_a = (l5 && (target == 14'(XA_SHORT))) ? ONES : stepped_a;
      final_b = stepped_b;
    end
    if (!l5) begin
      final_a[12:10] = 3'b000;
      final_b[12:10] = 3'b000;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      channel <= '0;
      bit_index <= '0;
    end else if (cancel && (phase != IDLE)) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (need != '0) begin
            channel <= lowest;
            phase <= LOAD;
          end
        end
        LOAD: begin
          bit_index <= 4'd13;
          phase <= POWER;
        end
        POWER: begin
          bit_index <= bit_index - 4'd1;
          if (bit_index == 4'd0) begin
            bit_index <= '0;
            phase <= HANKEL;
          end
        end
        HANKEL: begin
          bit_index <= bit_index + 4'd1;
          if (int'(bit_index) == stages - 1) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= DONE;
        end
        default: begin
          if (take) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      LOAD: begin
        l5 <= is_l5;
        target <= chip;
        count_a <= previous_a;
        count_b <= previous_chip;
        start_b <= is_l5 ? init : {3'b000, init[9:0]};
        history_held <= history_chip;
        history_use <= restarted && (chip == '0);
        power_a <= 13'd1;
        power_b <= 13'd1;
        window_a <= is_l5 ? ONES : {3'b000, ONES[9:0]};
        window_b <= is_l5 ? init : {3'b000, init[9:0]};
      end
      POWER: begin
        power_a <= next_power_a;
        power_b <= next_power_b;
      end
      HANKEL: begin
        result_a[stages-1-int'(bit_index)] <= ^(power_a & reversed_a);
        result_b[stages-1-int'(bit_index)] <= ^(power_b & reversed_b);
        window_a <= l5 ? lfsr_step(window_a, XA_TAPS, 13) : lfsr_step(window_a, G1_TAPS, 10);
        window_b <= l5 ? lfsr_step(window_b, XB_TAPS, 13) : lfsr_step(window_b, G2_TAPS, 10);
      end
      FINISH: begin
        state <= l5 ? {final_prev, final_b, final_a} :
                      {6'b000000, final_prev, final_b[9:0], final_a[9:0]};
      end
      default: begin
      end
    endcase
  end

  assign done = phase == DONE;

endmodule
