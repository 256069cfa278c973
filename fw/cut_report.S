    .include "clarion.inc"

    .equ CUT_REPORT,      REPORT | (10 << 16) | 0x111
    .equ FIRST_REPORT,    REPORT | (20 << 16) | 0x112
    .equ SECOND_REPORT,   REPORT | (20 << 16) | 0x113
    .equ PAYLOAD,         0x5a000000

    .text
    .globl _start
_start:
    li gp, MMIO
    mailbox s0                        # payload words, 0 for a full FIFO
    li s1, PAYLOAD
    beqz s0, full

# HALF-STORED REPORT
    li t0, CUT_REPORT
    sw t0, TX_DATA(gp)
2:  sw s1, TX_DATA(gp)
    addi s1, s1, 1
    addi s0, s0, -1
    bnez s0, 2b
    j .

# STALL INSIDE THE SECOND REPORT
# The host holds host_tx_ready low, so the 21 words of the first report and
# 11 of the second fill the FIFO and the next store stalls the core.
full:
    li t0, FIRST_REPORT
    sw t0, TX_DATA(gp)
    li s0, 20
3:  sw s1, TX_DATA(gp)
    addi s1, s1, 1
    addi s0, s0, -1
    bnez s0, 3b
    li t0, SECOND_REPORT
    sw t0, TX_DATA(gp)
    li s0, 20
4:  sw s1, TX_DATA(gp)
    addi s1, s1, 1
    addi s0, s0, -1
    bnez s0, 4b
    j .
