    .include "clarion.inc"

    .equ GROUP_REPORT,    0xa001ff01

    .text
    .globl _start
_start:
    li gp, MMIO
    li tp, DMEM
    sw zero, SLOTS(tp)
    sw zero, SLOTS + 4(tp)
    sw zero, SLOTS + 8(tp)
    sw zero, SLOTS + 12(tp)
    mailbox s0                        # groups

# GROUP LOOP
group:
    mailbox s7                        # channel mask

    # Up to three members, lowest channel first, filled in from s3
    li s1, 0
    li s2, 0
    li s3, 0
    li s4, 0
    li s5, 0
    li s6, 0
    li s8, 0
    li a0, 0
1:  andi t0, s7, 1
    beqz t0, 2f
    jal code_length
    li a3, 0
    jal epoch_word
    addi a3, a3, -1
    mv s1, s2
    mv s4, s5
    mv s2, s3
    mv s5, s6
    mv s3, a0
    mv s6, a3
    addi s8, s8, 1
2:  srli s7, s7, 1
    addi a0, a0, 1
    li t0, 3
    beq s8, t0, 3f
    bnez s7, 1b

    # Members step together, so that no member holds the sample buffer while
    # another runs far ahead. The lockstep loops run while every member has
    # despreads left, because the loop that steps the rest one at a time
    # falls behind the samples at two despreads a word.
3:  mv t2, s6                         # despreads every member has left
    li t0, 1
    beq s8, t0, 1f
    bgeu s5, t2, 1f
    mv t2, s5
1:  li t0, 3
    bne s8, t0, 1f
    bgeu s4, t2, 1f
    mv t2, s4
1:  beqz t2, single
    mv t1, t2
    li t0, 2
    blt s8, t0, lock1
    beq s8, t0, lock2

    # LOCKSTEP
lock3:
    corr.dsp a7, s1
    corr.dsp a7, s2
    corr.dsp a7, s3
    addi t1, t1, -1
    bnez t1, lock3
    sub s4, s4, t2
    sub s5, s5, t2
    j 1f
lock2:
    corr.dsp a7, s2
    corr.dsp a7, s3
    addi t1, t1, -1
    bnez t1, lock2
    sub s5, s5, t2
    j 1f
lock1:
    corr.dsp a7, s3
    addi t1, t1, -1
    bnez t1, lock1
1:  sub s6, s6, t2

    # ONE AT A TIME
single:
    li t6, 0
    beqz s4, 4f
    corr.dsp a7, s1
    addi s4, s4, -1
    li t6, 1
4:  beqz s5, 5f
    corr.dsp a7, s2
    addi s5, s5, -1
    li t6, 1
5:  beqz s6, 6f
    corr.dsp a7, s3
    addi s6, s6, -1
    li t6, 1
6:  bnez t6, single

    # EPOCH DESPREADS IN CONSECUTIVE INSTRUCTIONS
    li t0, 2
    blt s8, t0, one
    beq s8, t0, two
    lw t1, CYCLE(gp)
    corr.dsp a1, s1
    corr.dsp a2, s2
    corr.dsp a3, s3
    mv t2, a1
    mv t2, a2
    mv t2, a3
    lw t3, CYCLE(gp)
    j reports
two:
    lw t1, CYCLE(gp)
    corr.dsp a2, s2
    corr.dsp a3, s3
    mv t2, a2
    mv t2, a3
    lw t3, CYCLE(gp)
    j reports
one:
    lw t1, CYCLE(gp)
    corr.dsp a3, s3
    mv t2, a3
    lw t3, CYCLE(gp)

    # REPORTS AND RELEASE
reports:
    sub t3, t3, t1
    addi s9, t3, -3
    li t0, 3
    bne s8, t0, 1f
    mv a0, s1
    mv a5, a1
    jal send_dump
    corr.run s1
1:  li t0, 2
    blt s8, t0, 1f
    mv a0, s2
    mv a5, a2
    jal send_dump
    corr.run s2
1:  mv a0, s3
    mv a5, a3
    jal send_dump
    corr.run s3
    li t0, GROUP_REPORT
    sw t0, TX_DATA(gp)
    sw s9, TX_DATA(gp)

    addi s0, s0, -1
    bnez s0, group
    ecall

    .include "channel.inc"
    .include "epoch_word.inc"
