    .include "clarion.inc"

    .equ HOLD_REPORT,     REPORT | (2 << 16) | 0x700
    .equ RUN_REPORT,      REPORT | (1 << 16) | 0x710
    .equ SLOT_REPORT,     REPORT | (18 << 16) | 0x600
    .equ HELD_EPOCH,      1
    .equ HELD_GAP,        2
    .equ GAP_HELD,        8             # L1 gap held in the block STATUS, L5 the next bit

    .text
    .globl _start
_start:
    li gp, MMIO

# DESPREADS AT THE WRITER
    # Mailbox words: the channel, then the word count at which to end. The
    # channel despreads one group at a time and STATUS is read after each.
command:
    mailbox s0
    mailbox s5
    andi s1, s0, 15
    field s2, s1, CHAN_STATUS
    field s3, s1, SAMPLE_PTR
    srli t0, s1, SAMPLE_SHIFT
    li s4, GAP_HELD
    sll s4, s4, t0
    li s6, 0                          # gap holds
follow:
    corr.dsp zero, s1
    corr.rd t1, s2
    andi t2, t1, HELD_GAP
    bnez t2, held
    andi t2, t1, HELD_EPOCH
    beqz t2, follow_check
    corr.run s1
follow_check:
    corr.rd t2, s3
    bltu t2, s5, follow
    j slots

# GAP HOLD
    # The hold is reported before anything waits, so the host sees it while
    # smp_clk is still stopped. The release then waits for a mailbox word
    # and for the band's gap in the block STATUS.
held:
    addi s6, s6, 1
    corr.rd t2, s3
    li t0, HOLD_REPORT
    or t0, t0, s1
    sw t0, TX_DATA(gp)
    sw t2, TX_DATA(gp)
    sw t1, TX_DATA(gp)
    mailbox t0
wait_gap:
    lw t0, BLOCK_STATUS(gp)
    and t0, t0, s4
    beqz t0, wait_gap
    corr.run s1
    corr.rd t2, s3
    li t0, RUN_REPORT
    or t0, t0, s1
    sw t0, TX_DATA(gp)
    sw t2, TX_DATA(gp)
    j follow_check

# SLOT REPORTS
    # {gap holds, SAMPLE_PTR, the 16 words of the slot}
slots:
    dump_base t1, s1, t2
    li s7, 0
slot:
    li t2, SLOT_REPORT
    or t2, t2, s1
    slli t3, s7, 4
    or t2, t2, t3
    sw t2, TX_DATA(gp)
    sw s6, TX_DATA(gp)
    corr.rd t3, s3
    sw t3, TX_DATA(gp)
    addi t2, t1, 64
slot_word:
    lw t3, 0(t1)
    sw t3, TX_DATA(gp)
    addi t1, t1, 4
    bne t1, t2, slot_word
    addi s7, s7, 1
    li t3, 2
    bne s7, t3, slot
    j command
