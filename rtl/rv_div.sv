// Radix-4 iterative divider for DIV, DIVU, REM and REMU.
module rv_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,       // a division waits in EX
  input  logic        finish,      // its result leaves EX on this edge
  input  logic        flush,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  input  logic [1:0]  op,          // funct3[1:0]
  output logic        ready,
  output logic [31:0] result
);

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    TRIPLE,
    DIVIDE,
    DONE
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [31:0] quotient;           // dividend bits shift out as quotient digits shift in
  logic [31:0] remainder;
  logic [31:0] divisor_single;
  logic [33:0] divisor_triple;
  logic        negate_quotient;
  logic        negate_remainder;
  logic        negative_divisor;
  logic        want_remainder;
  logic        divisor_zero;
  logic        signed_op;
  logic [33:0] partial;
  // Bits [33:32] of a trial difference are zero whenever its sign is clear.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] minus_single;
  logic [34:0] minus_double;
  logic [34:0] minus_triple;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [31:0] remainder_next;
  logic [31:0] magnitude;
  logic        negate;

  assign signed_op = !op[0];

  // DIGIT SELECTION
  // The partial remainder is below four divisors, so one of the three trial
  // subtractions picks the digit.
  assign partial = {remainder, quotient[31:30]};
  assign minus_single = {1'b0, partial} - {3'b000, divisor_single};
  assign minus_double = {1'b0, partial} - {2'b00, divisor_single, 1'b0};
  assign minus_triple = {1'b0, partial} - {1'b0, divisor_triple};

  always_comb begin
    if (!minus_triple[34]) begin
      digit = 2'd3;
      remainder_next = minus_triple[31:0];
    end else if (!minus_double[34]) begin
      digit = 2'd2;
      remainder_next = minus_double[31:0];
    end else if (!minus_single[34]) begin
      digit = 2'd1;
      remainder_next = minus_single[31:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[31:0];
    end
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 4'd0;
    end else if (flush) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start)
            state <= MAGNITUDE;
          step <= 4'd0;
        end

        MAGNITUDE: begin
          state <= TRIPLE;
        end

        TRIPLE: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (step == 4'd15)
            state <= DONE;
          step <= step + 4'd1;
        end

        default: begin
          if (finish)
            state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  // The operands are taken as they are, made positive in the next cycle and
  // the triple divisor formed in the one after, one adder per cycle.
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      quotient <= dividend;
      remainder <= 32'd0;
      divisor_single <= divisor;
      negate_quotient <= signed_op && (dividend[31] != divisor[31]) && divisor != 32'd0;
      negate_remainder <= signed_op && dividend[31];
      negative_divisor <= signed_op && divisor[31];
      want_remainder <= op[1];
      divisor_zero <= divisor == 32'd0;
    end else if (state == MAGNITUDE) begin
      if (negate_remainder)
        quotient <= -quotient;
      if (negative_divisor)
        divisor_single <= -divisor_single;
    end else if (state == TRIPLE) begin
      divisor_triple <= {2'b00, divisor_single} + {1'b0, divisor_single, 1'b0};
    end else if (state == DIVIDE) begin
      quotient <= {quotient[29:0], digit};
      remainder <= remainder_next;
    end
  end

  // RESULT
  // Division by zero gives all ones and the dividend as remainder, and the
  // overflow case -2^31 / -1 falls out of the magnitudes as -2^31 and 0.
  assign ready = state == DONE;
  assign magnitude = want_remainder ? remainder : (divisor_zero ? 32'hffff_ffff : quotient);
  assign negate = want_remainder ? negate_remainder : negate_quotient;
  assign result = negate ? -magnitude : magnitude;

endmodule
