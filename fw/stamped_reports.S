    .include "clarion.inc"

    .equ FIRST_CYCLE,     400
    .equ INTERVAL,        400
    .equ REPORTS,         8

    .text
    .globl _start
_start:
    li gp, MMIO
    li s0, 0                          # report number
    li s1, FIRST_CYCLE                # cycle at which the next report is due
    li s2, REPORTS
    li s3, REPORT | (2 << 16)

# ONE REPORT EVERY INTERVAL CYCLES
# Payload: the CYCLE value read before the header, and the due cycle.
2:  lw t0, CYCLE(gp)
    bltu t0, s1, 2b
    or t1, s3, s0
    sw t1, TX_DATA(gp)
    sw t0, TX_DATA(gp)
    sw s1, TX_DATA(gp)
    addi s0, s0, 1
    addi s1, s1, INTERVAL
    bne s0, s2, 2b
    ecall
