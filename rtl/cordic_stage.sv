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

  logic signed [26:0] x_first;
  logic signed [26:0] y_first;
  logic signed [26:0] x_mid;
  logic signed [26:0] y_mid;
  logic [15:0]        z_mid;
  logic signed [26:0] x_second;
  logic signed [26:0] y_second;
  logic [15:0]        z_second;

  assign x_first = x_in;
  assign y_first = y_in;

  // Each update is one adder with the operand inverted to subtract.
  function automatic logic [26:0] add_or_sub(input logic [26:0] base, input logic [26:0] term,
                                             input logic subtract);
    add_or_sub = base + (term ^ {27{subtract}}) + {26'd0, subtract};
  endfunction

  // FIRST ITERATION
  logic down_first;
  logic down_second;

  assign down_first = y_first[26];
  assign x_mid = add_or_sub(x_first, y_first >>> FIRST, down_first);
  assign y_mid = add_or_sub(y_first, x_first >>> FIRST, !down_first);
  assign z_mid = z_in + (down_first ? -angle(FIRST) : angle(FIRST));

  // SECOND ITERATION
  assign down_second = y_mid[26];
  assign x_second = add_or_sub(x_mid, y_mid >>> (FIRST + 1), down_second);
  assign y_second = add_or_sub(y_mid, x_mid >>> (FIRST + 1), !down_second);
  assign z_second = z_mid + (down_second ? -angle(FIRST + 1) : angle(FIRST + 1));

  always_ff @(posedge clk) begin
    x_out <= x_second;
    y_out <= y_second;
    z_out <= z_second;
  end

endmodule
