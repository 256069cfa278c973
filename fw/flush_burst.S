    .include "clarion.inc"

    .equ BURST,           40
    .equ BURST_REPORT,    REPORT | (17 << 16) | 0x500
    .equ HELD_GAP,        2
    .equ DUMP_PENDING,    8

    .text
    .globl _start
_start:
    li gp, MMIO

# BURSTS
    # A mailbox word {slot[8], channel[3:0]} starts one burst of the channel.
    # A flush meets the burst, so the channel ends held at the flush gap. A
    # gap dump that is still pending is handed over, the channel is released
    # and the report holds its STATUS at the hold and the 16 words of the slot.
command:
    mailbox s0
    andi s1, s0, 15
    field s2, s1, CHAN_STATUS

    .rept BURST
    corr.dsp zero, s1
    .endr

1:  corr.rd s3, s2
    andi t0, s3, HELD_GAP
    beqz t0, 1b
    andi t0, s3, DUMP_PENDING
    beqz t0, 2f
    corr.dsp a5, s1
2:  corr.run s1

# REPORT
    andi t0, s0, 0x100
    srli t0, t0, 2
    dump_base t1, s1, t2
    add t1, t1, t0
    li t2, BURST_REPORT
    or t2, t2, s1
    srli t0, t0, 2
    or t2, t2, t0
    sw t2, TX_DATA(gp)
    sw s3, TX_DATA(gp)
    addi t2, t1, 64
3:  lw t3, 0(t1)
    sw t3, TX_DATA(gp)
    addi t1, t1, 4
    bne t1, t2, 3b
    j command
