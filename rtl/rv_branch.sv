// Branch condition of the core's EX stage.
module rv_branch (
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [2:0]  kind,    // funct3 of the branch
  output logic        taken
);

  logic equal;
  logic less;
  logic signed_compare;

  assign signed_compare = !kind[1];
  assign equal = a == b;
  assign less = $signed({signed_compare && a[31], a}) < $signed({signed_compare && b[31], b});
  assign taken = kind[2] ? (less ^ kind[0]) : (equal ^ kind[0]);

endmodule
