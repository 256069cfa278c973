    .include "clarion.inc"

    .text
    .globl _start
_start:
    li gp, MMIO
    li t0, REPORT | (2 << 16) | 0x222
    sw t0, TX_DATA(gp)
    li t0, 0x600d0001
    sw t0, TX_DATA(gp)
    li t0, 0x600d0002
    sw t0, TX_DATA(gp)
    ecall
