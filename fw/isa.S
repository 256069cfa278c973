    .include "clarion.inc"

    .equ SCRATCH,         0x000
    .equ RESULTS,         0x400
    .equ CHUNK,           24            # results a report
    .equ FIRST_ADDRESS,   0x1000

    .set results, 0

# Results collect in data memory and leave in reports at the end, so each
# check runs without a report store in its way.
.macro result reg
    sw \reg, RESULTS + 4 * results(tp)
    .set results, results + 1
.endm

    .text
    .globl _start
_start:
    li gp, MMIO
    li tp, DMEM
    li s0, 0x12345678
    li s1, 0x9abcdef0
    li s2, -1
    li s3, 0x80000000
    li s4, 7
    li s5, 33

# UPPER IMMEDIATES
    lui a0, 0xfedcb
    result a0
auipc_here:
    auipc a0, 0x12
    result a0

# IMMEDIATE ARITHMETIC
    addi a0, s0, -2048
    result a0
    addi a0, zero, 2047
    result a0
    slti a0, s1, 5
    result a0
    slti a0, s4, -1
    result a0
    sltiu a0, s4, -1
    result a0
    sltiu a0, s2, 5
    result a0
    xori a0, s0, -1
    result a0
    ori a0, s1, 0x7ff
    result a0
    andi a0, s0, 0x0f0
    result a0
    andi a0, s1, -16
    result a0
    slli a0, s0, 31
    result a0
    srli a0, s1, 1
    result a0
    srai a0, s1, 4
    result a0
    srai a0, s3, 31
    result a0
    slli a0, s0, 0
    result a0

# REGISTER ARITHMETIC
    add a0, s0, s1
    result a0
    add a0, s3, s3
    result a0
    sub a0, s0, s1
    result a0
    sub a0, zero, s3
    result a0
    sll a0, s0, s5
    result a0
    srl a0, s1, s5
    result a0
    sra a0, s1, s5
    result a0
    sra a0, s3, s2
    result a0
    slt a0, s1, s0
    result a0
    slt a0, s0, s1
    result a0
    sltu a0, s1, s0
    result a0
    sltu a0, s0, s1
    result a0
    xor a0, s0, s1
    result a0
    or a0, s0, s1
    result a0
    and a0, s0, s1
    result a0

# WRITES TO X0
    addi zero, s0, 1
    add a0, zero, zero
    result a0
    lw zero, RESULTS(tp)
    or a0, zero, s4
    result a0

# MULTIPLY
    mul a0, s0, s1
    result a0
    mulh a0, s0, s1
    result a0
    mulh a0, s2, s2
    result a0
    mulh a0, s3, s3
    result a0
    mulhsu a0, s1, s2
    result a0
    mulhsu a0, s2, s3
    result a0
    mulhu a0, s1, s2
    result a0
    mulhu a0, s3, s3
    result a0
    mul a0, s3, s2
    result a0

# DIVIDE
    div a0, s0, s4
    result a0
    div a0, s1, s4
    result a0
    neg t0, s4
    div a0, s1, t0
    result a0
    divu a0, s1, s4
    result a0
    rem a0, s1, s4
    result a0
    rem a0, s0, t0
    result a0
    remu a0, s1, s4
    result a0

# DIVIDE BY ZERO AND OVERFLOW
    div a0, s0, zero
    result a0
    divu a0, s0, zero
    result a0
    rem a0, s1, zero
    result a0
    remu a0, s1, zero
    result a0
    div a0, s3, s2
    result a0
    rem a0, s3, s2
    result a0
    divu a0, s3, s2
    result a0
    remu a0, s3, s2
    result a0

# FORWARDING
    add a0, s0, s1
    add a1, a0, a0
    result a1
    add a0, s0, s4
    addi t0, zero, 3
    add a1, a0, t0
    result a1
    sub a0, s1, s4
    addi t0, zero, 5
    addi t1, zero, 6
    add a1, t1, a0
    result a1
    add a0, s0, s1
    add a1, s1, s2
    add a2, a0, a1
    result a2
    addi a0, zero, 1
    addi a0, a0, 2
    addi a0, a0, 3
    slli a0, a0, 4
    result a0
    addi zero, s0, 1
    add a0, zero, s4
    result a0

# LOAD USE
    sw s0, SCRATCH(tp)
    lw a0, SCRATCH(tp)
    addi a1, a0, 1
    result a1
    lw a0, SCRATCH(tp)
    sw a0, SCRATCH + 4(tp)
    lw a1, SCRATCH + 4(tp)
    result a1
    addi a0, tp, SCRATCH + 8
    sw a0, SCRATCH + 12(tp)
    lw a1, SCRATCH + 12(tp)
    sw s1, 0(a1)
    lw a2, SCRATCH + 8(tp)
    result a2
    lw a0, SCRATCH(tp)
    add a1, s4, a0
    result a1
    lw a0, SCRATCH(tp)
    nop
    sub a1, a0, s4
    result a1

# MULTIPLY AND DIVIDE USE
    mul a0, s0, s4
    add a1, a0, s4
    result a1
    mul a0, s0, s1
    mul a1, a0, s4
    mulhu a2, a1, a0
    result a1
    result a2
    div a0, s1, s4
    addi a1, a0, 1
    result a1
    divu a0, s1, s4
    remu a1, a0, s4
    result a1
    div a0, s0, s4
    addi a0, zero, 5
    result a0
    lw a0, SCRATCH(tp)
    mul a1, a0, a0
    result a1

# STORE ADDRESS AND DATA FORWARDING
    addi a0, tp, SCRATCH + 16
    sw s1, 0(a0)
    addi a1, s0, 1
    sw a1, SCRATCH + 20(tp)
    lw a2, SCRATCH + 16(tp)
    lw a3, SCRATCH + 20(tp)
    result a2
    result a3

# BYTE AND HALF STORES
    sw zero, SCRATCH + 24(tp)
    li t0, 0x11
    sb t0, SCRATCH + 24(tp)
    li t0, 0x2222
    sb t0, SCRATCH + 25(tp)
    li t0, 0x333333
    sb t0, SCRATCH + 26(tp)
    li t0, -0x80
    sb t0, SCRATCH + 27(tp)
    lw a0, SCRATCH + 24(tp)
    result a0
    sw s2, SCRATCH + 28(tp)
    li t0, 0x5a5a1234
    sh t0, SCRATCH + 28(tp)
    lw a0, SCRATCH + 28(tp)
    result a0
    li t0, 0x8765
    sh t0, SCRATCH + 30(tp)
    lw a0, SCRATCH + 28(tp)
    result a0

# BYTE AND HALF LOADS
    li t0, 0x80f27f01
    sw t0, SCRATCH + 32(tp)
    lb a0, SCRATCH + 32(tp)
    result a0
    lb a0, SCRATCH + 33(tp)
    result a0
    lb a0, SCRATCH + 34(tp)
    result a0
    lb a0, SCRATCH + 35(tp)
    result a0
    lbu a0, SCRATCH + 32(tp)
    result a0
    lbu a0, SCRATCH + 33(tp)
    result a0
    lbu a0, SCRATCH + 34(tp)
    result a0
    lbu a0, SCRATCH + 35(tp)
    result a0
    lh a0, SCRATCH + 32(tp)
    result a0
    lh a0, SCRATCH + 34(tp)
    result a0
    lhu a0, SCRATCH + 32(tp)
    result a0
    lhu a0, SCRATCH + 34(tp)
    result a0
    lb a0, SCRATCH + 35(tp)
    addi a1, a0, 1
    result a1

    # Misaligned addresses are aligned down.
    lw a0, SCRATCH + 34(tp)
    result a0
    lh a0, SCRATCH + 35(tp)
    result a0

# NEGATIVE OFFSETS
    # The data memory is told apart on the sum, so a base beyond the
    # memory with a negative offset is inside it.
    addi a1, tp, SCRATCH + 48
    sw s1, -8(a1)
    lw a0, SCRATCH + 40(tp)
    result a0
    sw s0, SCRATCH + 44(tp)
    lw a0, -4(a1)
    result a0
    sb s4, -1(a1)
    lhu a0, -2(a1)
    result a0
    addi a2, tp, 2047
    addi a2, a2, SCRATCH + 41
    lw a0, -2048(a2)
    result a0
    sw s2, -2048(a2)
    lw a0, SCRATCH + 40(tp)
    result a0

# FORWARD BRANCHES
    li a0, 0
    slli a0, a0, 1
    beq s0, s0, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    beq s0, s1, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bne s0, s1, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bne s0, s0, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    blt s1, s0, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    blt s0, s1, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bge s0, s1, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bge s1, s0, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bltu s0, s1, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bltu s1, s0, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bgeu s1, s0, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bgeu s0, s1, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bge s4, s4, 1f
    ori a0, a0, 1
1:  slli a0, a0, 1
    bltu s4, s4, 1f
    ori a0, a0, 1
1:  result a0

# BACKWARD BRANCHES
    li a0, 0
    li t0, 3
1:  addi a0, a0, 1
    addi t0, t0, -1
    bne t0, zero, 1b
    result a0
    li a0, 0
    li t0, -4
1:  addi a0, a0, 1
    addi t0, t0, 1
    blt t0, zero, 1b
    result a0
    li a0, 0
    li t0, 2
1:  addi a0, a0, 1
    addi t0, t0, -1
    bge t0, zero, 1b
    result a0
    li a0, 0
    li t0, 0
1:  addi a0, a0, 1
    addi t0, t0, 1
    bltu t0, s4, 1b
    result a0
    li a0, 0
    li t0, 10
1:  addi a0, a0, 1
    addi t0, t0, -1
    bgeu t0, s4, 1b
    result a0
    li t1, 1
    li a0, 0
    li t0, 0
1:  addi a0, a0, 1
    xori t0, t0, 1
    beq t0, t1, 1b
    result a0

    # Operands straight from the stage before
    li a0, 0
    addi t0, s4, 1
    beq t0, s4, 1f
    ori a0, a0, 1
1:  lw t1, SCRATCH(tp)
    bne t1, s0, 1f
    ori a0, a0, 2
1:  mul t2, s4, s4
    bltu t2, s4, 1f
    ori a0, a0, 4
1:  result a0

# JUMPS
    jal ra, 1f
jal_link:
    li a0, 1
1:  result ra
    la t0, jump_target
    jalr ra, 0(t0)
    li a1, 0x55
    result a1
    la t0, jump_target - 4
    jalr ra, 5(t0)
    result a1
    sw t0, SCRATCH + 36(tp)
    lw t1, SCRATCH + 36(tp)
    jalr ra, 4(t1)
    result a1
    j 1f
    li a1, 0x66
1:  result a1
    j after_target

jump_target:
    addi a1, ra, 0
    result a1
    ret

after_target:
# JUMPS HELD IN DECODE
    # Each JAL waits in ID behind a divide, with an odd and an even word offset.
    li a0, 0
    div t0, s1, s4
    jal ra, 1f
    ori a0, a0, 1
    ori a0, a0, 2
1:  ori a0, a0, 4
    div t0, s1, s4
    jal ra, 2f
    ori a0, a0, 8
2:  ori a0, a0, 16
    ori a0, a0, 32
    result a0
    result ra

# NO-OPS
    li a0, 0x77
    csrrw a0, mscratch, s0
    result a0
    fence
    .insn r 0x5b, 0, 0, a0, s0, s1
    result a0

# CHANNEL READ BEHIND WRITE
    # Channel 1 stays disabled on a memory code, so its writes start no code
    # jump. Each corr.rd follows a corr.wr of its channel with no bubble, and
    # the chip written before differs, so the read sees the write only if the
    # array takes CODE_CHIP from the write bus.
    li s6, 1
    field t0, s6, CTRL
    li t1, 4
    corr.wr t0, t1
    field t0, s6, CODE_FRAC
    corr.wr t0, s1
    field a1, s6, CODE_CHIP
    field a2, s6, REMAIN
    li t1, 1234
    corr.wr a1, t1
    li t1, 2345
    corr.wr a1, t1
    corr.rd a0, a1
    result a0
    li t1, 3456
    corr.wr a1, t1
    corr.rd a0, a2
    result a0

# REPORTS
    li s0, results
    addi s1, tp, RESULTS
    li s2, FIRST_ADDRESS
    li s3, REPORT
send:
    li s4, CHUNK
    bgeu s0, s4, 1f
    mv s4, s0
1:  slli t0, s4, 16
    or t0, t0, s2
    or t0, t0, s3
    sw t0, TX_DATA(gp)

    # Stores of the header to read-only registers inside the report must
    # change neither the report nor the mailbox.
    sw t0, MB_DATA(gp)
    sw t0, TX_FREE(gp)
    sw t0, CYCLE(gp)

    sub s0, s0, s4
    add s2, s2, s4
2:  lw t0, 0(s1)
    sw t0, TX_DATA(gp)
    addi s1, s1, 4
    addi s4, s4, -1
    bnez s4, 2b
    bnez s0, send
    ecall
