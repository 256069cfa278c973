// Load alignment and sign extension of the core's WB stage.
module rv_load (
  input  logic [31:0] word,
  input  logic [1:0]  offset,
  input  logic [1:0]  size,       // 0 byte, 1 half-word, 2 word
  input  logic        zero_extend,
  output logic [31:0] value
);

  logic [15:0] shifted;
  logic        byte_sign;
  logic        half_sign;

  assign shifted = 16'(word >> {offset, 3'b000});
  assign byte_sign = !zero_extend && shifted[7];
  assign half_sign = !zero_extend && shifted[15];

  always_comb begin
    case (size)
      2'd0: value = {{24{byte_sign}}, shifted[7:0]};
      2'd1: value = {{16{half_sign}}, shifted[15:0]};
      default: value = word;
    endcase
  end

endmodule
