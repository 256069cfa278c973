// Radix-4 Booth multiplier for MUL, MULH, MULHSU and MULHU, from the end of ID to the end of MEM.
module rv_mul (
  input  logic        clk,
  input  logic        load,      // a MUL moves from ID to EX
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [1:0]  op,        // funct3[1:0] of the MUL in ID
  output logic [31:0] result     // for the instruction in MEM
);

  localparam int DIGITS = 17;

  // Each partial product is sign-extended by inverting its sign bit and
  // adding one constant for all rows, which keeps the rows 34 bits wide.
  function automatic logic [63:0] sign_constant();
    logic [63:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (64'd1 << (33 + 2 * digit));
    end
    return total;
  endfunction

  function automatic logic [63:0] add_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] add_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic        a_signed;
  logic        b_signed;
  logic [34:0] multiplier;       // {sign, sign, b, 0}
  logic [DIGITS-1:0] next_negative;
  logic [DIGITS-1:0] next_one;
  logic [DIGITS-1:0] next_two;
  logic [32:0] multiplicand;
  logic [DIGITS-1:0] negative;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic        wants_high;
  logic [63:0] level0 [18];
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [63:0] stage_row [4];
  logic        high_half;
  logic [63:0] product;

  // BOOTH RECODING
  // The digits are recoded in ID and registered with the multiplicand, so
  // in EX every row select is a flop. The registers load only for MUL,
  // which keeps the tree still otherwise.
  assign a_signed = op == 2'b01 || op == 2'b10;
  assign b_signed = op == 2'b01;
  assign multiplier = {{2{b_signed && b[31]}}, b, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    logic [2:0] group;

    assign group = multiplier[2 * digit +: 3];
    assign next_negative[digit] = group[2];
    assign next_one[digit] = group[1] ^ group[0];
    assign next_two[digit] = group == 3'b100 || group == 3'b011;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      multiplicand <= {a_signed && a[31], a};
      negative <= next_negative;
      one <= next_one;
      two <= next_two;
      wants_high <= op != 2'b00;
    end
  end

  // PARTIAL PRODUCTS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [33:0] magnitude;
    logic [33:0] partial;
    logic [63:0] row;

    assign magnitude = one[digit] ? {multiplicand[32], multiplicand}
                     : (two[digit] ? {multiplicand, 1'b0} : 34'd0);
    assign partial = magnitude ^ {34{negative[digit]}};
    assign row = 64'({!partial[33], partial[32:0]}) << (2 * digit);

    // The +1 of a negative digit sits in the two free bits below the next row.
    if (digit == 0) begin : g_first
      assign level0[digit] = row;
    end else begin : g_next
      assign level0[digit] = row | (64'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  assign level0[17] = sign_constant() | (64'(negative[DIGITS - 1]) << 32);

  // CARRY-SAVE TREE
  for (genvar group = 0; group < 6; group++) begin : g_level1
    assign level1[2 * group] = add_sum(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
    assign level1[2 * group + 1] = add_carry(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
  end

  for (genvar group = 0; group < 4; group++) begin : g_level2
    assign level2[2 * group] = add_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    assign level2[2 * group + 1] = add_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign level3[2 * group] = add_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    assign level3[2 * group + 1] = add_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar group = 0; group < 2; group++) begin : g_level4
    assign level4[2 * group] = add_sum(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    assign level4[2 * group + 1] = add_carry(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
  end

  // STAGE REGISTER
  // Four rows are registered, which leaves the last two carry-save levels
  // and the final add to MEM. They are captured on every edge without an
  // enable. A MUL held in EX recomputes the same rows from its held operands,
  // so the edge that moves it to MEM keeps them.
  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      stage_row[row] <= level4[row];
    end
    high_half <= wants_high;
  end

  // FINAL ADD
  assign level5[0] = add_sum(stage_row[0], stage_row[1], stage_row[2]);
  assign level5[1] = add_carry(stage_row[0], stage_row[1], stage_row[2]);
  assign level5[2] = stage_row[3];

  assign level6[0] = add_sum(level5[0], level5[1], level5[2]);
  assign level6[1] = add_carry(level5[0], level5[1], level5[2]);
  assign product = level6[0] + level6[1];
  assign result = high_half ? product[63:32] : product[31:0];

endmodule
