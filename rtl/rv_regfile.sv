// Integer register file with a pipeline write port and a discriminator write port.
module rv_regfile (
  input  logic        clk,
  input  logic [4:0]  read_addr1,
  output logic [31:0] read_data1,
  input  logic [4:0]  read_addr2,
  output logic [31:0] read_data2,
  input  logic        write_en1,
  input  logic [4:0]  write_addr1,
  input  logic [31:0] write_data1,
  input  logic        write_en2,
  input  logic [4:0]  write_addr2,
  input  logic [31:0] write_data2
);

  logic [31:1][31:0] registers;

  // STORAGE
  // The scoreboard keeps the two ports off one register in one cycle. The
  // discriminator port still wins, so the file has a defined order.
  for (genvar index = 1; index < 32; index++) begin : g_register
    always_ff @(posedge clk) begin
      if (write_en2 && write_addr2 == index)
        registers[index] <= write_data2;
      else if (write_en1 && write_addr1 == index)
        registers[index] <= write_data1;
    end
  end

  // READ PORTS
  assign read_data1 = (read_addr1 == 5'd0) ? 32'd0 : registers[read_addr1];
  assign read_data2 = (read_addr2 == 5'd0) ? 32'd0 : registers[read_addr2];

endmodule
