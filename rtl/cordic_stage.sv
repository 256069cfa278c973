// Two vectoring iterations of the phase CORDIC, registered.
module cordic_stage #(
  parameter int FIRST = 0
) (
  input  logic        clk,
  input  logic [26:0] x_in,
  input  logic [26:0] y_in,
  input  logic [15:0] z_in,
  output logic [26:0] x_out,
  output logic [26:0] y_out,
  output logic [15:0] z_out
);

  localparam int NEXT = FIRST + 1;

  // Angle of iteration i in units of pi / 2^15.
  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      13:      angle = 16'd1;
      14:      angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  // Carry in enters as a generate at an extra bit 0.
  function automatic logic [26:0] add_carry(input logic [26:0] a, input logic [26:0] b,
                                            input logic carry);
    logic [27:0] sum;
    sum = {a, 1'b1} + {b, carry};
    add_carry = sum[27:1];
  endfunction

  // Two carry-save rows and one adder, with a spare carry bit after each row.
  function automatic logic [26:0] add_four(input logic [26:0] a, input logic [26:0] b,
                                           input logic [26:0] c, input logic [26:0] d,
                                           input logic carry_a, input logic carry_b,
                                           input logic carry_c);
    logic [26:0] sum_first;
    logic [26:0] carry_first;
    logic [26:0] sum_second;
    logic [26:0] carry_second;
    sum_first    = a ^ b ^ c;
    carry_first  = {(a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]), carry_a};
    sum_second   = sum_first ^ carry_first ^ d;
    carry_second = {(sum_first[25:0] & carry_first[25:0]) | (sum_first[25:0] & d[25:0])
                    | (carry_first[25:0] & d[25:0]), carry_b};
    add_four     = add_carry(sum_second, carry_second, carry_c);
  endfunction

  // FIRST ITERATION TERMS
  // Each update adds the shifted term, inverted with a carry in to subtract.
  logic               down_first;
  logic signed [26:0] x_shift;
  logic signed [26:0] y_shift;
  logic [26:0]        x_term;
  logic [26:0]        y_term;
  logic               x_carry;
  logic               y_carry;
  logic [26:0]        x_mid;
  logic [26:0]        y_mid;

  assign down_first = y_in[26];
  assign x_carry    = down_first;
  assign y_carry    = !down_first;
  assign x_shift    = $signed(y_in) >>> FIRST;
  assign y_shift    = $signed(x_in) >>> FIRST;
  assign x_term     = x_shift ^ {27{x_carry}};
  assign y_term     = y_shift ^ {27{y_carry}};

  // The full sums are needed only for their sign bits.
  assign x_mid = add_carry(x_in, x_term, x_carry);
  assign y_mid = add_carry(y_in, y_term, y_carry);

  // SHIFTED MID VALUES IN CARRY-SAVE FORM
  // Shifting right by NEXT is exact on the two operands with the carry out of
  // the dropped bits added back. Bits 26 down to 26-NEXT of the shifted result
  // all copy the wrapped sign, which is rebuilt from the operand sign bits and
  // the assumed result sign, so every candidate is exact even on overflow.
  logic [NEXT+1:0] x_low;
  logic [NEXT+1:0] y_low;
  logic            x_drop;                     // carry out of the dropped bits
  logic            y_drop;
  logic            x_differ;                   // sign bits of the operands differ
  logic            y_differ;
  logic [26:0]     x_high;
  logic [26:0]     y_high;

  assign x_low    = {1'b0, x_in[NEXT-1:0], 1'b1} + {1'b0, x_term[NEXT-1:0], x_carry};
  assign y_low    = {1'b0, y_in[NEXT-1:0], 1'b1} + {1'b0, y_term[NEXT-1:0], y_carry};
  assign x_drop   = x_low[NEXT+1];
  assign y_drop   = y_low[NEXT+1];
  assign x_differ = x_in[26] ^ x_term[26];
  assign y_differ = y_in[26] ^ y_term[26];
  assign x_high   = {{(NEXT + 1){x_differ}}, x_in[25:NEXT]};
  assign y_high   = {{(NEXT + 1){y_differ}}, y_in[25:NEXT]};

  // Second operand of the shifted value for a given sign of the full sum.
  function automatic logic [26:0] shifted_term(input logic [26:0] term, input logic differ,
                                               input logic sign);
    shifted_term = {{NEXT{sign & !differ}}, 1'b0, term[25:NEXT]};
  endfunction

  // SECOND ITERATION CANDIDATES
  // Both directions are formed from the stage inputs, indexed by the sign of
  // y_mid, which selects one at the register. y_out also needs the sign of x_mid.
  logic        down_second;
  logic        x_mid_sign;
  logic [26:0] x_next [2];
  logic [26:0] y_next [2][2];
  logic [15:0] z_next [2];
  logic [15:0] z_first;

  assign down_second = y_mid[26];
  assign x_mid_sign  = x_mid[26];

  // To subtract, both operands are inverted and the constant two less the
  // dropped carry goes in as one carry bit and the inverted dropped carry.
  assign x_next[0] = add_four(x_in, x_term, y_high, shifted_term(y_term, y_differ, 1'b0),
                              x_carry, y_drop, 1'b0);
  assign x_next[1] = add_four(x_in, x_term, ~y_high, ~shifted_term(y_term, y_differ, 1'b1),
                              x_carry, 1'b1, !y_drop);

  for (genvar sign = 0; sign < 2; sign++) begin : g_x_mid_sign
    assign y_next[0][sign] = add_four(y_in, y_term, ~x_high,
                                      ~shifted_term(x_term, x_differ, 1'(sign)),
                                      y_carry, 1'b1, !x_drop);
    assign y_next[1][sign] = add_four(y_in, y_term, x_high,
                                      shifted_term(x_term, x_differ, 1'(sign)),
                                      y_carry, x_drop, 1'b0);
  end

  assign z_first   = down_first ? -angle(FIRST) : angle(FIRST);
  assign z_next[0] = z_in + (z_first + angle(NEXT));
  assign z_next[1] = z_in + (z_first - angle(NEXT));

  always_ff @(posedge clk) begin
    x_out <= x_next[down_second];
    y_out <= y_next[down_second][x_mid_sign];
    z_out <= z_next[down_second];
  end

endmodule
