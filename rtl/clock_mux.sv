// Clock multiplexer built from kit NAND2 and inverter cells so that synthesis leaves the clock path alone.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // SELECT AND ITS INVERSE
  logic select_n;
  logic select_p;

  sky130_fd_sc_hd__inv_2 u_inv_select_n (
    .A (select),
    .Y (select_n)
  );

  sky130_fd_sc_hd__inv_2 u_inv_select_p (
    .A (select_n),
    .Y (select_p)
  );

  // NAND2 STAGES
  // Two NAND2 stages take about 0.25 ns at ss against about 0.6 ns for the
  // kit's mux2, which matters on the scan_clk path.
  logic clk0_n;
  logic clk1_n;

  sky130_fd_sc_hd__nand2_4 u_nand_clk0 (
    .A (clk0),
    .B (select_n),
    .Y (clk0_n)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_clk1 (
    .A (clk1),
    .B (select_p),
    .Y (clk1_n)
  );

  sky130_fd_sc_hd__nand2_8 u_nand_out (
    .A (clk0_n),
    .B (clk1_n),
    .Y (clk_out)
  );

endmodule
