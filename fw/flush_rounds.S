    .include "clarion.inc"

    .equ ROUNDS,          30
    .equ SLOT_REPORT,     REPORT | (18 << 16) | 0x600
    .equ HELD_EPOCH,      1
    .equ STREAMS_OPEN,    6             # L1 and L5 stream open in the block STATUS
    .equ LAST_CHIP,       1022

    .text
    .globl _start
_start:
    li gp, MMIO

# ROUNDS
    # A mailbox word names the channel. Each round is two despreads and a
    # corr.run with nothing between them, so a flush can fall in any cycle.
command:
    mailbox s0
    andi s1, s0, 15
    .rept ROUNDS
    corr.dsp zero, s1
    corr.dsp zero, s1
    corr.run s1
    .endr

# HANDOVER AFTER THE ROUNDS
wait_streams:
    lw t0, BLOCK_STATUS(gp)
    andi t0, t0, STREAMS_OPEN
    li t1, STREAMS_OPEN
    bne t0, t1, wait_streams
    corr.dsp zero, s1
    corr.run s1

# DESPREADS TO THE EPOCH
    field t0, s1, CODE_CHIP
    li t1, LAST_CHIP
    corr.wr t0, t1
    field s2, s1, CHAN_STATUS
    li s3, 0
to_epoch:
    corr.dsp zero, s1
    addi s3, s3, 1
    corr.rd t1, s2
    andi t1, t1, HELD_EPOCH
    beqz t1, to_epoch
    corr.run s1

# SLOT REPORTS
    # {despreads to the epoch, SAMPLE_PTR, the 16 words of the slot}
    field t0, s1, SAMPLE_PTR
    corr.rd s4, t0
    dump_base t1, s1, t2
    li s5, 0
slot:
    li t2, SLOT_REPORT
    or t2, t2, s1
    slli t3, s5, 4
    or t2, t2, t3
    sw t2, TX_DATA(gp)
    sw s3, TX_DATA(gp)
    sw s4, TX_DATA(gp)
    addi t2, t1, 64
slot_word:
    lw t3, 0(t1)
    sw t3, TX_DATA(gp)
    addi t1, t1, 4
    bne t1, t2, slot_word
    addi s5, s5, 1
    li t3, 2
    bne s5, t3, slot
    j command
