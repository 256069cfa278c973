// Restoring division steps of the code error, registered.
module divide_stage #(
  parameter int STEPS = 2
) (
  input  logic        clk,
  input  logic [24:0] divisor_in,
  input  logic [24:0] remainder_in,
  input  logic [14:0] quotient_in,
  output logic [24:0] divisor_out,
  output logic [24:0] remainder_out,
  output logic [14:0] quotient_out
);

  logic [24:0] remainder [STEPS+1];
  logic [14:0] quotient [STEPS+1];
  logic [25:0] doubled [STEPS];
  logic [26:0] difference [STEPS];

  assign remainder[0] = remainder_in;
  assign quotient[0] = quotient_in;

  // The remainder stays below the divisor, so twice it fits in 26 bits.
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    assign doubled[step] = {remainder[step], 1'b0};
    assign difference[step] = {1'b0, doubled[step]} - {2'b00, divisor_in};
    assign remainder[step+1] = difference[step][26] ? doubled[step][24:0] : difference[step][24:0];
    assign quotient[step+1] = {quotient[step][13:0], !difference[step][26]};
  end

  always_ff @(posedge clk) begin
    divisor_out <= divisor_in;
    remainder_out <= remainder[STEPS];
    quotient_out <= quotient[STEPS];
  end

endmodule
