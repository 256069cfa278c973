// Five-stage RV32IM core that issues despread commands to the correlator array.
module rv_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  output logic        running,
  output logic        halt,          // ECALL or EBREAK leaves WB on this edge
  output logic        imem_rd_en,
  output logic [8:0]  imem_rd_addr,
  input  logic [31:0] imem_rd_data,
  output logic        dmem_en,
  output logic        dmem_we,
  output logic [3:0]  dmem_wmask,
  output logic [8:0]  dmem_addr,
  output logic [31:0] dmem_wdata,
  input  logic [31:0] dmem_rdata,
  output logic [1:0]  csum_rd_en,
  output logic [7:0]  csum_rd_addr,
  input  logic [31:0] csum_l1_rd_data,
  input  logic [31:0] csum_l5_rd_data,
  output logic        csum_chk_valid,
  output logic [8:0]  csum_chk_addr,
  input  logic        csum_chk_stall,
  output logic        mmio_valid,
  output logic        mmio_we,
  output logic [5:0]  mmio_addr,
  output logic [31:0] mmio_wdata,
  input  logic [31:0] mmio_rdata,
  input  logic        mmio_stall,
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [3:0]  cmd_chan,
  output logic [3:0]  cmd_field,
  output logic [31:0] cmd_wdata,
  output logic [4:0]  cmd_rd,
  input  logic        cmd_stall,
  input  logic        cmd_sets_rd,
  input  logic [31:0] cmd_rdata,
  input  logic        disc_wb_valid,
  input  logic [4:0]  disc_wb_rd,
  input  logic [31:0] disc_wb_data
);

  localparam logic [1:0] SIZE_WORD = 2'd2;
  localparam logic [1:0] COMMAND_DESPREAD = 2'd0;

  // Tells whether (a + b)[31:low] equals match[31:low] without the carry
  // chain. If the sum matches, the carry into each bit is known from the bit
  // itself, so every bit is checked against its lower neighbour only.
  function automatic logic sum_matches(input logic [31:0] a, input logic [31:0] b,
                                       input logic [31:0] match, input int low,
                                       input logic carry_low);
    logic carry;
    sum_matches = (a[low] ^ b[low] ^ match[low]) == carry_low;
    for (int index = low + 1; index < 32; index++) begin
      carry = (a[index - 1] == b[index - 1]) ? a[index - 1] : !match[index - 1];
      sum_matches = sum_matches && ((a[index] ^ b[index] ^ match[index]) == carry);
    end
  endfunction

  // RUN CONTROL
  logic run_last;
  logic start;
  logic active;
  logic halting;

  // PIPELINE CONTROL
  logic       hold_mem;
  logic       hold_ex;
  logic       hold_id;
  logic       hold_fetch;
  logic       ex_wait;
  logic       id_hazard;
  logic       redirect;
  logic [8:0] redirect_pc;
  logic       ex_stop;

  // FETCH
  logic        fetch_valid;
  logic [8:0]  fetch_pc;
  logic [8:0]  next_pc;
  logic        fetch_enable;
  logic [31:0] fetch_word;

  // DECODE
  logic        id_valid;
  logic [8:0]  id_pc;
  logic [31:0] held_word;
  logic        use_held_word;
  logic        use_fetch_word;   // inverse copy of use_held_word
  logic [31:0] id_word;
  logic [4:0]  id_rs1;
  logic [4:0]  id_rs2;
  logic [4:0]  id_rd;
  logic        id_rd_write;
  logic        id_rd_claim;
  logic        id_late;
  logic        id_a_is_reg;
  logic        id_a_is_pc;
  logic        id_b_is_imm;
  logic [31:0] id_imm;
  logic [3:0]  id_alu_op;
  logic        id_branch;
  logic [2:0]  id_branch_kind;
  logic        id_predict;
  logic        fetch_predict;
  logic        held_predict;
  logic [8:0]  fetch_target;
  logic [8:0]  held_target;
  logic        id_jal;
  logic        id_jalr;
  logic        id_load;
  logic        id_store;
  logic [1:0]  id_size;
  logic        id_load_unsigned;
  logic        id_mul;
  logic        id_div;
  logic [1:0]  id_muldiv_op;
  logic        id_custom;
  logic [1:0]  id_custom_op;
  logic        id_ecall;
  logic [8:0]  id_target;
  logic [8:0]  id_pc_next;
  logic        predict_taken;
  logic [31:0] register_data1;
  logic [31:0] register_data2;
  logic [31:0] id_value1;
  logic [31:0] id_value2;
  logic        id_forward1_ex;
  logic        id_forward1_mem;
  logic        id_forward2_ex;
  logic        id_forward2_mem;
  logic [31:0] id_forward1;
  logic [31:0] id_forward2;
  logic [1:0][31:0] candidate_word;   // fetch_word, held_word
  logic [1:0]  candidate_hazard;
  logic [31:0] busy_now;

  // SCOREBOARD
  logic [31:1] busy;
  logic [31:0] busy_bits;
  logic [31:0] claimed;
  logic        set_busy;
  logic        claim_accept;
  logic        claim_d0;
  logic [4:0]  claim_d0_rd;
  logic        claim_d1;
  logic [4:0]  claim_d1_rd;

  // EXECUTE
  logic        ex_valid;
  logic [8:0]  ex_pc;
  logic [4:0]  ex_rd;
  logic        ex_rd_write;
  logic        ex_claim;
  logic        ex_late;
  logic [3:0]  ex_alu_op;
  logic [11:0] ex_offset;       // immediate of a load, store or JALR
  logic [31:0] offset;
  logic        ex_branch;
  logic [2:0]  ex_branch_kind;
  logic        ex_predicted;
  logic [8:0]  ex_alt_pc;
  logic        ex_jalr;
  logic        ex_link;
  logic [9:0]  ex_return;       // word address after a JAL or JALR
  logic        ex_load;
  logic        ex_store;
  logic [1:0]  ex_size;
  logic        ex_load_unsigned;
  logic        ex_mul;
  logic        ex_div;
  logic [1:0]  ex_muldiv_op;
  logic        ex_custom;
  logic [1:0]  ex_custom_op;
  logic        ex_ecall;
  logic [31:0] ex_value1;       // rs1
  logic [31:0] ex_value2;       // rs2
  logic [31:0] ex_alu_a;
  logic [31:0] ex_alu_b;
  logic [31:0] alu_result;
  logic [11:0] address;
  logic        branch_taken;
  logic        carry8;
  logic        carry11;
  logic        in_dmem;
  logic        in_csum;
  logic        in_mmio;
  logic        ex_access;
  logic [1:0]  load_offset;
  logic [31:0] store_data;
  logic [3:0]  store_mask;
  logic        csum_retry;
  logic        dsp_waits;
  logic        div_ready;
  logic [31:0] div_result;
  logic [31:0] other_result;
  logic [31:0] ex_result;

  // MEMORY
  logic        mem_valid;
  logic [4:0]  mem_rd;
  logic        mem_rd_write;
  logic        mem_late;        // a load, MUL or corr.rd
  logic [31:0] mem_result;
  logic        mem_mmio;
  logic        mem_store;
  logic [5:0]  mem_word_addr;
  logic        mem_from_dmem;
  logic        mem_from_csum_l1;
  logic        mem_from_csum_l5;
  logic        mem_from_mmio;
  logic        mem_from_command;
  logic        mem_from_mul;
  logic        mem_zero;
  logic [1:0]  mem_offset;
  logic [1:0]  mem_size;
  logic        mem_load_unsigned;
  logic        mem_ecall;
  logic [31:0] mul_result;
  logic [31:0] mem_value;

  // WRITE-BACK
  logic        wb_valid;
  logic [4:0]  wb_rd;
  logic        wb_rd_write;
  logic [31:0] wb_result;
  logic        wb_from_dmem;
  logic        wb_from_csum_l1;
  logic        wb_from_csum_l5;
  logic        wb_from_command;
  logic        wb_from_result;
  logic [1:0]  wb_offset;
  logic [1:0]  wb_size;
  logic        wb_load_unsigned;
  logic        wb_ecall;
  logic [31:0] dmem_word;
  logic [31:0] csum_l1_word;
  logic [31:0] csum_l5_word;
  logic [31:0] wb_word;
  logic [31:0] wb_value;
  logic        wb_write;

  // RUN CONTROL
  // A rise of run restarts at PC 0. ECALL and EBREAK halt the core on
  // leaving WB, and it stays halted until run falls and rises again.
  assign start = run && !run_last;
  assign active = running && run;
  assign halt = active && wb_valid && wb_ecall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_last <= 1'b0;
      running <= 1'b0;
      halting <= 1'b0;
    end else begin
      run_last <= run;
      if (!run)
        running <= 1'b0;
      else if (start)
        running <= 1'b1;
      else if (wb_valid && wb_ecall)
        running <= 1'b0;
      halting <= active && (halting || ex_stop);
    end
  end

  // STALLS
  // Each stage holds when a later one holds. The holds also steer the fetch
  // address, so every term is kept a few gates from a flop or an input.
  assign hold_mem = mmio_valid && mmio_stall;
  assign hold_ex = hold_mem || ex_wait;
  assign hold_id = hold_ex || id_hazard;

  // The fetch address has its own copy of hold_id without the run term, which
  // keeps it off the enable net of the EX flops. The two differ only while the
  // core is stopped, when nothing is fetched.
  assign hold_fetch = (mem_valid && mem_mmio && mmio_stall) || ex_wait || id_hazard;

  // FETCH
  // The next address goes to the macro before the edge, and its word is
  // captured at the following edge with nothing in between. On a hold the
  // same address is read again, so the word is there when ID moves on.
  assign fetch_enable = active && !halting && !ex_stop;
  assign imem_rd_en = start || fetch_enable;
  assign predict_taken = id_valid && id_predict;

  always_comb begin
    if (redirect)
      next_pc = redirect_pc;
    else if (hold_fetch)
      next_pc = fetch_pc;
    else if (start)
      next_pc = 9'd0;
    else if (predict_taken)
      next_pc = id_target;
    else
      next_pc = fetch_pc + 9'd1;
  end

  assign imem_rd_addr = next_pc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc <= 9'd0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_pc <= next_pc;
      fetch_valid <= imem_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= imem_rd_data;
  end

  // DECODE
  // fetch_word changes on every edge, so a word that must stay in ID is kept
  // in held_word instead of gating the capture flop.
  assign id_word = use_held_word ? held_word : fetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_valid <= 1'b0;
      use_held_word <= 1'b0;
      use_fetch_word <= 1'b1;
    end else begin
      if (!active || redirect || ex_stop || halting)
        id_valid <= 1'b0;
      else if (!hold_id)
        id_valid <= fetch_valid && !predict_taken;
      use_held_word <= hold_id;
      use_fetch_word <= !hold_id;
    end
  end

  // held_word is read only in the cycle after a hold, when it must equal the
  // word that was in ID, so it takes id_word on every edge and keeps the 32
  // enables off hold_id.
  always_ff @(posedge clk) begin
    held_word <= id_word;
    if (!hold_id)
      id_pc <= fetch_pc;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  rv_decode u_decode (
    .word          (id_word),
    .rs1           (id_rs1),
    .rs2           (id_rs2),
    .rd            (id_rd),
    .rs1_used      (),
    .rs2_used      (),
    .rd_write      (id_rd_write),
    .rd_claim      (id_rd_claim),
    .late_result   (id_late),
    .a_is_reg      (id_a_is_reg),
    .a_is_pc       (id_a_is_pc),
    .b_is_imm      (id_b_is_imm),
    .imm           (id_imm),
    .alu_op        (id_alu_op),
    .branch        (id_branch),
    .branch_kind   (id_branch_kind),
    .jal           (id_jal),
    .jalr          (id_jalr),
    .load          (id_load),
    .store         (id_store),
    .size          (id_size),
    .load_unsigned (id_load_unsigned),
    .mul           (id_mul),
    .div           (id_div),
    .muldiv_op     (id_muldiv_op),
    .custom        (id_custom),
    .custom_op     (id_custom_op),
    .ecall         (id_ecall)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PREDICTION
  // Both candidate words get their own target adder, so the held-word select
  // comes after the adders on the way to the fetch address. This select and
  // the hazard select take use_fetch_word, whose only loads they are, because
  // use_held_word drives the whole of id_word. The copy is kept inverted so
  // that synthesis does not merge the two flops.
  rv_predict u_predict_fetch (
    .word   (fetch_word),
    .pc     (id_pc),
    .taken  (fetch_predict),
    .target (fetch_target)
  );

  rv_predict u_predict_held (
    .word   (held_word),
    .pc     (id_pc),
    .taken  (held_predict),
    .target (held_target)
  );

  assign id_predict = use_fetch_word ? fetch_predict : held_predict;
  assign id_target = use_fetch_word ? fetch_target : held_target;
  assign id_pc_next = id_pc + 9'd1;

  // REGISTER READ
  // Results written in this cycle, by WB or by the discriminator, are
  // passed around the register file.
  rv_regfile u_regfile (
    .clk         (clk),
    .read_addr1  (id_rs1),
    .read_data1  (register_data1),
    .read_addr2  (id_rs2),
    .read_data2  (register_data2),
    .write_en1   (wb_write),
    .write_addr1 (wb_rd),
    .write_data1 (wb_value),
    .write_en2   (disc_wb_valid),
    .write_addr2 (disc_wb_rd),
    .write_data2 (disc_wb_data)
  );

  always_comb begin
    if (disc_wb_valid && disc_wb_rd == id_rs1 && id_rs1 != 5'd0)
      id_value1 = disc_wb_data;
    else if (wb_write && wb_rd == id_rs1)
      id_value1 = wb_value;
    else
      id_value1 = register_data1;

    if (disc_wb_valid && disc_wb_rd == id_rs2 && id_rs2 != 5'd0)
      id_value2 = disc_wb_data;
    else if (wb_write && wb_rd == id_rs2)
      id_value2 = wb_value;
    else
      id_value2 = register_data2;
  end

  // HAZARDS
  // The register fields of id_word reach a thousand read-mux loads, so the
  // hazards are found for both candidate words from their own decoders and
  // selected last. Only the selected one can be the word in ID.
  assign candidate_word[0] = fetch_word;
  assign candidate_word[1] = held_word;

  // A register waiting for a discriminator result is busy. The write in this
  // cycle already counts as done, since it is passed around the file.
  assign busy_bits = {busy, 1'b0};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      busy_now[index] = busy_bits[index] && !(disc_wb_valid && disc_wb_rd == 5'(index));
    end
  end

  // Whether a despread marks its rd busy is known only when it is in the
  // array's D1, two cycles after it was accepted, so a reader or writer of
  // that rd waits until then. A despread naming the same rd goes on, and
  // waits in EX if the mark was set.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      claimed[index] = (ex_valid && ex_claim && (ex_rd == 5'(index))) ||
                       (claim_d0 && (claim_d0_rd == 5'(index))) ||
                       (claim_d1 && (claim_d1_rd == 5'(index)));
    end
  end

  for (genvar source = 0; source < 2; source++) begin : g_hazard
    logic [4:0] rs1;
    logic [4:0] rs2;
    logic [4:0] rd;
    logic       rs1_used;
    logic       rs2_used;
    logic       rd_write;
    logic       rd_claim;
    logic       busy_conflict;
    logic       late_conflict;
    logic       claim_conflict;
    logic       load_conflict;

    /* verilator lint_off PINCONNECTEMPTY */
    rv_decode u_decode (
      .word          (candidate_word[source]),
      .rs1           (rs1),
      .rs2           (rs2),
      .rd            (rd),
      .rs1_used      (rs1_used),
      .rs2_used      (rs2_used),
      .rd_write      (rd_write),
      .rd_claim      (rd_claim),
      .late_result   (),
      .a_is_reg      (),
      .a_is_pc       (),
      .b_is_imm      (),
      .imm           (),
      .alu_op        (),
      .branch        (),
      .branch_kind   (),
      .jal           (),
      .jalr          (),
      .load          (),
      .store         (),
      .size          (),
      .load_unsigned (),
      .mul           (),
      .div           (),
      .muldiv_op     (),
      .custom        (),
      .custom_op     (),
      .ecall         ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign busy_conflict = (rs1_used && busy_now[rs1])
                        || (rs2_used && busy_now[rs2])
                        || ((rd_write || rd_claim) && busy_now[rd]);

    // Loads, MUL and corr.rd deliver at the end of MEM, one bubble for a
    // dependent instruction directly behind.
    assign late_conflict = ex_valid && ex_late && ex_rd_write
                        && ((rs1_used && rs1 == ex_rd) || (rs2_used && rs2 == ex_rd));

    assign claim_conflict = (rs1_used && claimed[rs1])
                         || (rs2_used && claimed[rs2])
                         || (rd_write && claimed[rd]);

    // Operands are forwarded at the end of ID, where a load or corr.rd word,
    // aligned in WB, and a product, formed in MEM, come too late. A reader
    // two instructions behind such a producer waits one more cycle.
    assign load_conflict = mem_valid && mem_late && mem_rd_write
                        && ((rs1_used && rs1 == mem_rd) || (rs2_used && rs2 == mem_rd));

    assign candidate_hazard[source] = busy_conflict || late_conflict || claim_conflict || load_conflict;
  end

  assign id_hazard = id_valid && (use_fetch_word ? candidate_hazard[0] : candidate_hazard[1]);

  // ID TO EX
  // The fields that reach a write enable or the command code at the ports
  // are reset with the valid bits, so those ports are known after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_store <= 1'b0;
      ex_custom_op <= 2'd0;
    end else begin
      if (!active)
        ex_valid <= 1'b0;
      else if (!hold_ex)
        ex_valid <= id_valid && !hold_id && !redirect && !ex_stop;
      if (!hold_ex) begin
        ex_store <= id_store;
        ex_custom_op <= id_custom_op;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_ex) begin
      ex_pc <= id_pc;
      ex_rd <= id_rd;
      ex_rd_write <= id_rd_write;
      ex_claim <= id_rd_claim;
      ex_late <= id_late;
      ex_alu_op <= id_alu_op;
      ex_offset <= id_imm[11:0];
      ex_branch <= id_branch;
      ex_branch_kind <= id_branch_kind;
      ex_predicted <= id_predict;
      ex_alt_pc <= id_predict ? id_pc_next : id_target;
      ex_jalr <= id_jalr;
      ex_link <= id_jal || id_jalr;
      ex_load <= id_load;
      ex_size <= id_size;
      ex_load_unsigned <= id_load_unsigned;
      ex_mul <= id_mul;
      ex_div <= id_div;
      ex_muldiv_op <= id_muldiv_op;
      ex_custom <= id_custom;
      ex_ecall <= id_ecall;
    end
  end

  // FORWARDING
  // Every operand of EX is a flop. Results are forwarded into them at the
  // end of ID, from the instruction in EX and from the MEM register, so no
  // forwarding multiplexer sits in EX. A producer is final on the edge that
  // moves ID on, so the operands simply hold while EX holds. Late results are
  // kept away by the hazards.
  assign id_forward1_ex = ex_valid && ex_rd_write && !ex_late && ex_rd == id_rs1;
  assign id_forward1_mem = mem_valid && mem_rd_write && !mem_late && mem_rd == id_rs1;
  assign id_forward2_ex = ex_valid && ex_rd_write && !ex_late && ex_rd == id_rs2;
  assign id_forward2_mem = mem_valid && mem_rd_write && !mem_late && mem_rd == id_rs2;

  always_comb begin
    if (id_forward1_ex)
      id_forward1 = ex_result;
    else if (id_forward1_mem)
      id_forward1 = mem_result;
    else
      id_forward1 = id_value1;

    if (id_forward2_ex)
      id_forward2 = ex_result;
    else if (id_forward2_mem)
      id_forward2 = mem_result;
    else
      id_forward2 = id_value2;
  end

  // The ALU has its own pair, with the PC and the immediate already chosen.
  always_ff @(posedge clk) begin
    if (!hold_ex) begin
      ex_value1 <= id_forward1;
      ex_value2 <= id_forward2;

      if (id_a_is_reg)
        ex_alu_a <= id_forward1;
      else if (id_a_is_pc)
        ex_alu_a <= {21'd0, id_pc, 2'b00};
      else
        ex_alu_a <= 32'd0;

      if (id_b_is_imm)
        ex_alu_b <= id_imm;
      else
        ex_alu_b <= id_forward2;
    end
  end

  // EXECUTE
  rv_alu u_alu (
    .a      (ex_alu_a),
    .b      (ex_alu_b),
    .op     (ex_alu_op),
    .result (alu_result)
  );

  // Loads, stores and JALR have their own adder. Their immediates are
  // sign-extended from 12 bits, so only those bits are kept, and only the low
  // 12 bits of the sum are formed. The regions are told apart below.
  assign offset = {{20{ex_offset[11]}}, ex_offset};
  assign address = ex_value1[11:0] + ex_offset;

  rv_branch u_branch (
    .a     (ex_value1),
    .b     (ex_value2),
    .kind  (ex_branch_kind),
    .taken (branch_taken)
  );

  // Every branch is resolved here. A JALR always redirects, and so does a
  // coherent-sum load that the array turns away, to be fetched again.
  assign redirect = (ex_valid && ((ex_branch && branch_taken != ex_predicted) || ex_jalr)) || csum_retry;

  always_comb begin
    if (ex_load)
      redirect_pc = ex_pc;
    else if (ex_jalr)
      redirect_pc = address[10:2];
    else
      redirect_pc = ex_alt_pc;
  end

  assign ex_stop = ex_valid && ex_ecall;

  // ADDRESS MAP
  // The regions are told from the adder inputs and two low carries, which
  // keeps the upper carry chain out of the chip selects and the stalls.
  assign carry8 = address[8] ^ ex_value1[8] ^ offset[8];
  assign carry11 = address[11] ^ ex_value1[11] ^ offset[11];
  assign in_dmem = sum_matches(ex_value1, offset, 32'h1000_0000, 11, carry11);
  assign in_csum = sum_matches(ex_value1, offset, 32'h2000_0000, 11, carry11);
  assign in_mmio = sum_matches(ex_value1, offset, 32'h3000_0000, 8, carry8);
  assign ex_access = ex_valid && active && (ex_load || ex_store);

  // Misaligned accesses are aligned down to their size.
  always_comb begin
    case (ex_size)
      2'd0: begin
        load_offset = address[1:0];
        store_mask = 4'b0001 << address[1:0];
        store_data = {4{ex_value2[7:0]}};
      end
      2'd1: begin
        load_offset = {address[1], 1'b0};
        store_mask = address[1] ? 4'b1100 : 4'b0011;
        store_data = {2{ex_value2[15:0]}};
      end
      default: begin
        load_offset = 2'd0;
        store_mask = 4'b1111;
        store_data = ex_value2;
      end
    endcase
  end

  // DATA MEMORY
  // Stores write at the edge that ends EX. A store held in EX writes the
  // same word again, which is harmless.
  assign dmem_en = ex_access && in_dmem;
  assign dmem_we = ex_store;
  assign dmem_wmask = store_mask;
  assign dmem_addr = address[10:2];
  assign dmem_wdata = store_data;

  // COHERENT-SUM BUFFERS
  // A load that the array stalls is dropped and fetched again rather than
  // held in EX, so the stall reaches only the fetch address and a few valid
  // flops. The buffer is not read on that try, so a dump being written never
  // meets a read of the same word.
  assign csum_chk_valid = ex_valid && active && ex_load && in_csum;
  assign csum_retry = csum_chk_valid && csum_chk_stall && !hold_mem;
  assign csum_chk_addr = address[10:2];
  assign csum_rd_en[0] = csum_chk_valid && !csum_chk_stall && !address[10];
  assign csum_rd_en[1] = csum_chk_valid && !csum_chk_stall && address[10];
  assign csum_rd_addr = address[9:2];

  // CORRELATOR COMMANDS
  // A despread whose rd is still busy from the despread just ahead waits here.
  assign dsp_waits = ex_claim && busy_bits[ex_rd];
  assign cmd_valid = ex_valid && active && ex_custom && !dsp_waits && !hold_mem;
  assign cmd_op = ex_custom_op;
  assign cmd_field = ex_value1[11:8];
  assign cmd_chan = ex_value1[3:0];
  assign cmd_wdata = ex_value2;
  assign cmd_rd = ex_rd;
  assign claim_accept = cmd_valid && !cmd_stall && ex_custom_op == COMMAND_DESPREAD && ex_claim;
  assign set_busy = claim_d1 && cmd_sets_rd;

  // MULTIPLY AND DIVIDE
  rv_mul u_mul (
    .clk    (clk),
    .load   (id_mul && !hold_ex),
    .a      (id_forward1),
    .b      (id_forward2),
    .op     (id_muldiv_op),
    .result (mul_result)
  );

  rv_div u_div (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (ex_valid && ex_div && active),
    .finish   (ex_valid && ex_div && !hold_ex),
    .flush    (!active),
    .dividend (ex_value1),
    .divisor  (ex_value2),
    .op       (ex_muldiv_op),
    .ready    (div_ready),
    .result   (div_result)
  );

  assign ex_wait = ex_valid && ((ex_div && !div_ready) || (ex_custom && (cmd_stall || dsp_waits)));

  // The ALU result, the latest, passes a single multiplexer.
  assign ex_return = {1'b0, ex_pc} + 10'd1;
  assign other_result = ex_link ? {20'd0, ex_return, 2'b00} : div_result;
  assign ex_result = (ex_link || ex_div) ? other_result : alu_result;

  // SCOREBOARD
  // The rd of an accepted despread follows it through the array's D0 and
  // D1, also when the core pipeline is flushed behind it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_d0 <= 1'b0;
      claim_d1 <= 1'b0;
    end else begin
      claim_d0 <= claim_accept;
      claim_d1 <= claim_d0;
    end
  end

  always_ff @(posedge clk) begin
    claim_d0_rd <= ex_rd;
    claim_d1_rd <= claim_d0_rd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int index = 1; index < 32; index++) begin
        if (set_busy && claim_d1_rd == 5'(index))
          busy[index] <= 1'b1;
        else if (disc_wb_valid && disc_wb_rd == 5'(index))
          busy[index] <= 1'b0;
      end
    end
  end

  // EX TO MEM
  // Store data go to their own register rather than through mem_result,
  // which leaves the ALU out of the write data path and keeps the forwarding
  // register near the core. No store writes rd, so mem_result need not
  // carry them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= 1'b0;
      mem_store <= 1'b0;
    end else begin
      if (!active)
        mem_valid <= 1'b0;
      else if (!hold_mem)
        mem_valid <= ex_valid && !ex_wait && !csum_retry;
      if (!hold_mem)
        mem_store <= ex_store;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_mem) begin
      mem_rd <= ex_rd;
      mem_rd_write <= ex_rd_write;
      mem_late <= ex_late;
      mem_result <= ex_result;
      mmio_wdata <= store_data;
      mem_mmio <= (ex_load || ex_store) && in_mmio;
      mem_word_addr <= address[7:2];
      mem_from_dmem <= ex_load && in_dmem;
      mem_from_csum_l1 <= ex_load && in_csum && !address[10];
      mem_from_csum_l5 <= ex_load && in_csum && address[10];
      mem_from_mmio <= ex_load && in_mmio;
      mem_from_command <= ex_custom;
      mem_from_mul <= ex_mul;
      mem_zero <= ex_load && !in_dmem && !in_csum && !in_mmio;
      mem_offset <= ex_load ? load_offset : 2'd0;
      mem_size <= ex_load ? ex_size : SIZE_WORD;
      mem_load_unsigned <= ex_load_unsigned;
      mem_ecall <= ex_ecall;
    end
  end

  // MEMORY
  assign mmio_valid = mem_valid && active && mem_mmio;
  assign mmio_we = mem_store;
  assign mmio_addr = mem_word_addr;

  always_comb begin
    if (mem_from_mmio)
      mem_value = mmio_rdata;
    else if (mem_from_mul)
      mem_value = mul_result;
    else if (mem_zero)
      mem_value = 32'd0;
    else
      mem_value = mem_result;
  end

  // MEM TO WB
  // Macro read data are registered straight from the pins, on every edge.
  always_ff @(posedge clk) begin
    dmem_word <= dmem_rdata;
    csum_l1_word <= csum_l1_rd_data;
    csum_l5_word <= csum_l5_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wb_valid <= 1'b0;
    else
      wb_valid <= active && mem_valid && !hold_mem;
  end

  always_ff @(posedge clk) begin
    wb_rd <= mem_rd;
    wb_rd_write <= mem_rd_write;
    wb_result <= mem_value;
    wb_from_dmem <= mem_from_dmem;
    wb_from_csum_l1 <= mem_from_csum_l1;
    wb_from_csum_l5 <= mem_from_csum_l5;
    wb_from_command <= mem_from_command;
    wb_from_result <= !mem_from_dmem && !mem_from_csum_l1 && !mem_from_csum_l5 && !mem_from_command;
    wb_offset <= mem_offset;
    wb_size <= mem_size;
    wb_load_unsigned <= mem_load_unsigned;
    wb_ecall <= mem_ecall;
  end

  // WRITE-BACK
  // The selects are one-hot, so the word is a flat AND-OR rather than a
  // priority chain in front of the alignment and the forwarding.
  assign wb_word = ({32{wb_from_dmem}} & dmem_word)
                 | ({32{wb_from_csum_l1}} & csum_l1_word)
                 | ({32{wb_from_csum_l5}} & csum_l5_word)
                 | ({32{wb_from_command}} & cmd_rdata)
                 | ({32{wb_from_result}} & wb_result);

  rv_load u_load (
    .word        (wb_word),
    .offset      (wb_offset),
    .size        (wb_size),
    .zero_extend (wb_load_unsigned),
    .value       (wb_value)
  );

  assign wb_write = wb_valid && wb_rd_write && active;

endmodule
