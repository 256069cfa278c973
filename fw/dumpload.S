    .include "clarion.inc"

    .equ LOAD_REPORT,     REPORT | (4 << 16) | 0x100

    .text
    .globl _start
_start:
    li gp, MMIO
    li tp, DMEM
    sw zero, SLOTS(tp)
    sw zero, SLOTS + 4(tp)
    sw zero, SLOTS + 8(tp)
    sw zero, SLOTS + 12(tp)
    mailbox s1                        # channel
    mailbox s2                        # chip of the second integration

    # Both slots of the channel
    dump_base s3, s1, t0
    addi s4, s3, DUMP_SLOT
    li s5, LOAD_REPORT
    or s5, s5, s1

# FIRST EPOCH, LOADS FROM ITS OWN SLOT
    mv a0, s1
    jal to_epoch
    corr.dsp a5, s1
    lw s6, 0(s3)
    lw s7, 60(s3)
    lw s8, 52(s3)
    sw s5, TX_DATA(gp)
    sw s6, TX_DATA(gp)
    sw s7, TX_DATA(gp)
    sw s8, TX_DATA(gp)
    sw a5, TX_DATA(gp)
    mv a0, s1
    jal send_dump

    # The second integration restarts the code near its end to keep the
    # run short.
    field t0, s1, CODE_CHIP
    corr.wr t0, s2
    corr.run s1

# SECOND EPOCH, LOADS FROM BOTH SLOTS
    mv a0, s1
    jal to_epoch
    corr.dsp a5, s1
    lw s6, 0(s4)
    lw s7, DUMP_STAMP(s3)
    lw s8, 56(s4)
    sw s5, TX_DATA(gp)
    sw s6, TX_DATA(gp)
    sw s7, TX_DATA(gp)
    sw s8, TX_DATA(gp)
    sw a5, TX_DATA(gp)
    mv a0, s1
    jal send_dump
    corr.run s1
    ecall

    .include "channel.inc"
    .include "epoch_word.inc"
