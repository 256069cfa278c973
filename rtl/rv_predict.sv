// Static prediction in ID: every JAL and every backward branch is taken.
module rv_predict (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] word,        // register fields unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]  pc,          // word address of the instruction
  output logic        taken,
  output logic [8:0]  target
);

  logic jal;
  logic branch;

  assign jal = word[6:0] == 7'b1101111;
  assign branch = word[6:0] == 7'b1100011 && word[14:13] != 2'b01;
  assign taken = jal || (branch && word[31]);

  // Only offset bits [10:2] reach the 512-word PC, so a target off the word
  // grid is aligned down.
  assign target = pc + (jal ? word[30:22] : {word[30:25], word[11:9]});

endmodule
