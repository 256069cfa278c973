    .include "clarion.inc"

    .text
    .globl _start
_start:
    li gp, MMIO
    li t0, REPORT | 0xc11             # one header-only report at every start
    sw t0, TX_DATA(gp)
    mailbox s0                        # bit 0 set ends with EBREAK

    # A dozen instructions before the halt
    addi t1, s0, 1
    addi t1, t1, 2
    slli t2, t1, 3
    xor t2, t2, s0
    addi t1, t1, 4
    add t2, t2, t1
    srli t3, t2, 1
    or t3, t3, t1
    addi t3, t3, -5
    and t4, t3, t2
    sub t4, t4, t1
    andi t5, s0, 1
    bnez t5, 2f
    ecall
2:  ebreak
