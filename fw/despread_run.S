    .include "clarion.inc"

    .equ RUN_LENGTH,      300
    .equ RUN_REPORT,      REPORT | (3 << 16) | 0x0d5

    .text
    .globl _start
_start:
    li gp, MMIO
    li s2, 0                          # channel
    field s3, s2, CARR_PHASE
    li s4, RUN_REPORT

# RUNS OF CORR.DSP, LENGTH FROM THE MAILBOX
# The jump enters the unrolled run so that exactly s0 despreads follow.
next:
    mailbox s0
    beqz s0, done
    la t1, run_end
    slli t2, s0, 2
    sub t1, t1, t2
    lw s5, CYCLE(gp)
    jr t1
    .rept RUN_LENGTH
    corr.dsp x0, s2
    .endr
run_end:
    lw s6, CYCLE(gp)
    sub s6, s6, s5
    corr.rd s7, s3
    sw s4, TX_DATA(gp)
    sw s0, TX_DATA(gp)
    sw s6, TX_DATA(gp)
    sw s7, TX_DATA(gp)
    j next

done:
    ecall
