// Carrier wipe-off of one 2-bit complex sample with the 3-bit replica.
module wipe_off (
  input  logic [3:0] nibble,   // {Q sign, Q magnitude, I sign, I magnitude}
  input  logic [2:0] angle,    // carrier phase [31:29]
  output logic [5:0] i_out,
  output logic [5:0] q_out
);

  logic signed [2:0] i_value;
  logic signed [2:0] q_value;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [5:0] i_cos;
  logic signed [5:0] q_sin;
  logic signed [5:0] q_cos;
  logic signed [5:0] i_sin;

  // SAMPLE VALUES
  assign i_value = nibble[1] ? (nibble[0] ? -3'sd3 : -3'sd1) : (nibble[0] ? 3'sd3 : 3'sd1);
  assign q_value = nibble[3] ? (nibble[2] ? -3'sd3 : -3'sd1) : (nibble[2] ? 3'sd3 : 3'sd1);

  // REPLICA
  always_comb begin
    case (angle)
      3'd0:    begin cosine = 3'sd3;  sine = 3'sd1;  end
      3'd1:    begin cosine = 3'sd1;  sine = 3'sd3;  end
      3'd2:    begin cosine = -3'sd1; sine = 3'sd3;  end
      3'd3:    begin cosine = -3'sd3; sine = 3'sd1;  end
      3'd4:    begin cosine = -3'sd3; sine = -3'sd1; end
      3'd5:    begin cosine = -3'sd1; sine = -3'sd3; end
      3'd6:    begin cosine = 3'sd1;  sine = -3'sd3; end
      default: begin cosine = 3'sd3;  sine = -3'sd1; end
    endcase
  end

  // PRODUCTS
  assign i_cos = 6'(i_value) * 6'(cosine);
  assign q_sin = 6'(q_value) * 6'(sine);
  assign q_cos = 6'(q_value) * 6'(cosine);
  assign i_sin = 6'(i_value) * 6'(sine);

  assign i_out = i_cos + q_sin;
  assign q_out = q_cos - i_sin;

endmodule
