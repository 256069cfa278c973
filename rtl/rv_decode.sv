// Instruction decoder of the core's ID stage.
module rv_decode (
  input  logic [31:0] word,
  output logic [4:0]  rs1,
  output logic [4:0]  rs2,
  output logic [4:0]  rd,
  output logic        rs1_used,
  output logic        rs2_used,
  output logic        rd_write,       // the pipeline writes rd (never x0)
  output logic        rd_claim,       // corr.dsp naming rd (never x0)
  output logic        late_result,    // result known only at the end of MEM
  output logic        a_is_reg,
  output logic        a_is_pc,
  output logic        b_is_imm,
  output logic [31:0] imm,
  output logic [3:0]  alu_op,
  output logic        branch,
  output logic [2:0]  branch_kind,
  output logic        jal,
  output logic        jalr,
  output logic        load,
  output logic        store,
  output logic [1:0]  size,
  output logic        load_unsigned,
  output logic        mul,
  output logic        div,
  output logic [1:0]  muldiv_op,
  output logic        custom,
  output logic [1:0]  custom_op,
  output logic        ecall
);

  // OPCODES
  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_CUSTOM0 = 7'b0001011;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_CUSTOM1 = 7'b0101011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [6:0]  funct7;
  logic [31:0] imm_i;
  logic [31:0] imm_s;
  logic [31:0] imm_u;
  logic        writes;
  logic        shift_legal;

  assign opcode = word[6:0];
  assign funct3 = word[14:12];
  assign funct7 = word[31:25];
  assign rs1 = word[19:15];
  assign rs2 = word[24:20];
  assign rd = word[11:7];

  // Shift immediates take funct7 zero, or 0100000 for SRAI.
  assign shift_legal = funct3[1:0] != 2'b01 || funct7 == 7'b0000000 || (funct3[2] && funct7 == 7'b0100000);

  // IMMEDIATES
  assign imm_i = {{20{word[31]}}, word[31:20]};
  assign imm_s = {{20{word[31]}}, word[31:25], word[11:7]};
  assign imm_u = {word[31:12], 12'b0};

  // CONTROL
  // Every field stays zero for an undefined encoding, which then runs as a
  // no-op. CSR instructions and FENCE are treated the same way.
  always_comb begin
    rs1_used = 1'b0;
    rs2_used = 1'b0;
    writes = 1'b0;
    late_result = 1'b0;
    a_is_reg = 1'b1;
    a_is_pc = 1'b0;
    b_is_imm = 1'b0;
    imm = imm_i;
    alu_op = 4'b0000;
    branch = 1'b0;
    jal = 1'b0;
    jalr = 1'b0;
    load = 1'b0;
    store = 1'b0;
    mul = 1'b0;
    div = 1'b0;
    custom = 1'b0;
    custom_op = 2'd0;
    ecall = 1'b0;

    if (word[1:0] == 2'b11) begin
      case (opcode)
        OPCODE_LUI: begin
          writes = 1'b1;
          a_is_reg = 1'b0;
          b_is_imm = 1'b1;
          imm = imm_u;
        end

        OPCODE_AUIPC: begin
          writes = 1'b1;
          a_is_reg = 1'b0;
          a_is_pc = 1'b1;
          b_is_imm = 1'b1;
          imm = imm_u;
        end

        OPCODE_JAL: begin
          writes = 1'b1;
          a_is_reg = 1'b0;
          jal = 1'b1;
        end

        OPCODE_JALR: begin
          if (funct3 == 3'b000) begin
            rs1_used = 1'b1;
            writes = 1'b1;
            b_is_imm = 1'b1;
            jalr = 1'b1;
          end
        end

        OPCODE_BRANCH: begin
          if (funct3[2:1] != 2'b01) begin
            rs1_used = 1'b1;
            rs2_used = 1'b1;
            branch = 1'b1;
          end
        end

        OPCODE_LOAD: begin
          if (funct3 != 3'b011 && funct3[2:1] != 2'b11) begin
            rs1_used = 1'b1;
            writes = 1'b1;
            late_result = 1'b1;
            b_is_imm = 1'b1;
            load = 1'b1;
          end
        end

        OPCODE_STORE: begin
          if (funct3[2] == 1'b0 && funct3[1:0] != 2'b11) begin
            rs1_used = 1'b1;
            rs2_used = 1'b1;
            b_is_imm = 1'b1;
            imm = imm_s;
            store = 1'b1;
          end
        end

        OPCODE_OP_IMM: begin
          if (shift_legal) begin
            rs1_used = 1'b1;
            writes = 1'b1;
            b_is_imm = 1'b1;
            alu_op = {funct3 == 3'b101 && word[30], funct3};
          end
        end

        OPCODE_OP: begin
          if (funct7 == 7'b0000000) begin
            rs1_used = 1'b1;
            rs2_used = 1'b1;
            writes = 1'b1;
            alu_op = {1'b0, funct3};
          end else if (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)) begin
            rs1_used = 1'b1;
            rs2_used = 1'b1;
            writes = 1'b1;
            alu_op = {1'b1, funct3};
          end else if (funct7 == 7'b0000001) begin
            rs1_used = 1'b1;
            rs2_used = 1'b1;
            writes = 1'b1;
            late_result = !funct3[2];
            mul = !funct3[2];
            div = funct3[2];
          end
        end

        OPCODE_CUSTOM0: begin
          if (funct3 == 3'b000 && funct7 == 7'b0000000) begin
            rs1_used = 1'b1;
            custom = 1'b1;
            custom_op = 2'd0;
          end
        end

        OPCODE_CUSTOM1: begin
          if (funct3[2] == 1'b0 && funct3[1:0] != 2'b11 && funct7 == 7'b0000000) begin
            rs1_used = 1'b1;
            rs2_used = funct3 == 3'b000;
            writes = funct3 == 3'b001;
            late_result = funct3 == 3'b001;
            custom = 1'b1;
            custom_op = funct3[1:0] + 2'd1;
          end
        end

        OPCODE_SYSTEM: begin
          if (funct3 == 3'b000 && word[31:21] == 11'd0 && rs1 == 5'd0 && rd == 5'd0) begin
            ecall = 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

  assign rd_write = writes && rd != 5'd0;
  assign rd_claim = custom && custom_op == 2'd0 && rd != 5'd0;
  assign branch_kind = funct3;
  assign size = funct3[1:0];
  assign load_unsigned = funct3[2];
  assign muldiv_op = funct3[1:0];

endmodule
