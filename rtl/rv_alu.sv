// Integer ALU of the core's EX stage.
module rv_alu (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [3:0]  op,      // {funct7[5], funct3} of the OP encodings
  output logic [31:0] result
);

  logic        subtract;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] total;        // {carry, sum, carry-in}
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] sum;
  logic        less_signed;
  logic        less_unsigned;
  logic        shift_left;
  logic [31:0] shift_source;
  logic [32:0] shift_extended;
  logic [31:0] shift_right;
  logic [31:0] shift_reversed;

  function automatic logic [31:0] reverse(input logic [31:0] value);
    for (int index = 0; index < 32; index++) begin
      reverse[index] = value[31 - index];
    end
  endfunction

  // ADDER
  // SUB, SLT and SLTU subtract. SRA also sets op[3], but its sum is unused.
  // The carry-in rides in an extra low bit, so the synthesis sees one
  // two-operand adder rather than a three-operand sum.
  assign subtract = op[3] || op[2:1] == 2'b01;
  assign total = {1'b0, a, 1'b1} + {1'b0, b ^ {32{subtract}}, subtract};
  assign sum = total[32:1];
  assign less_unsigned = !total[33];
  assign less_signed = (a[31] != b[31]) ? a[31] : sum[31];

  // SHIFTER
  // One right shifter serves all three shifts, left shifts reversing the operand and result.
  assign shift_left = op[2:0] == 3'b001;
  assign shift_source = shift_left ? reverse(a) : a;
  assign shift_extended = {op[3] && a[31], shift_source};
  assign shift_right = 32'($signed(shift_extended) >>> b[4:0]);
  assign shift_reversed = reverse(shift_right);

  // RESULT
  always_comb begin
    case (op[2:0])
      3'b000: result = sum;
      3'b001: result = shift_reversed;
      3'b010: result = {31'd0, less_signed};
      3'b011: result = {31'd0, less_unsigned};
      3'b100: result = a ^ b;
      3'b101: result = shift_right;
      3'b110: result = a | b;
      default: result = a & b;
    endcase
  end

endmodule
