    .include "clarion.inc"

    .equ STEP_REPORT,     REPORT | (3 << 16) | 0x300
    .equ DUMP_REPORT,     REPORT | (16 << 16) | 0x400
    .equ BURST,           64            # despreads between status checks

    .equ HELD_EPOCH,      1
    .equ HELD_GAP,        2
    .equ DUMP_PENDING,    8

    .text
    .globl _start
_start:
    li gp, MMIO
    li tp, DMEM

# COMMAND LOOP
    # A command word is {op[31:28], channel or mask[23:16], argument[15:0]}.
    # Every command but the last is answered by a step report.
command:
    mailbox s0
    srli t0, s0, 28
    srli s1, s0, 16
    andi s1, s1, 0xff
    slli s2, s0, 16
    srli s2, s2, 16
    li s3, 0                          # despreads issued
    li a5, 0

    li t1, 1
    beq t0, t1, despread
    li t1, 2
    beq t0, t1, hold
    li t1, 3
    beq t0, t1, release
    li t1, 4
    beq t0, t1, write
    li t1, 5
    beq t0, t1, dump
    li t1, 6
    beq t0, t1, track
    li t1, 7
    beq t0, t1, releases
    ecall

# DESPREADS
despread:
    beqz s2, answer
1:  corr.dsp a5, s1
    addi s3, s3, 1
    bne s3, s2, 1b
    j answer

# DESPREADS UNTIL HELD
    # A gap dump that is still pending is handed over by one more despread.
hold:
    field s4, s1, CHAN_STATUS
1:  corr.dsp a5, s1
    addi s3, s3, 1
    corr.rd t1, s4
    andi t2, t1, HELD_EPOCH | HELD_GAP
    beqz t2, 1b
    andi t2, t1, DUMP_PENDING
    beqz t2, answer
    corr.dsp a5, s1
    addi s3, s3, 1
    j answer

release:
    corr.run s1
    j answer

# FIELD WRITE
    # The field is argument[11:8] and the value follows in the mailbox.
write:
    mailbox t1
    srli t2, s2, 8
    andi t2, t2, 15
    slli t2, t2, 8
    or t2, t2, s1
    corr.wr t2, t1
    j answer

# SLOT READ
    # argument[0] selects the slot
dump:
    dump_base t1, s1, t2
    andi t2, s2, 1
    slli t2, t2, 6
    add t1, t1, t2
    li t3, DUMP_REPORT
    or t3, t3, s1
    srli t2, t2, 2
    or t3, t3, t2
    sw t3, TX_DATA(gp)
    addi t2, t1, 64
1:  lw t3, 0(t1)
    sw t3, TX_DATA(gp)
    addi t1, t1, 4
    bne t1, t2, 1b
    j command

# DESPREADS AND RELEASES
    # argument[7:0] times one or two despreads (argument[8]) and a corr.run,
    # which is gap steps 1 and 2 whether or not the channel is held
releases:
    andi s4, s2, 0xff
    andi s5, s2, 0x100
    beqz s4, answer
1:  corr.dsp a5, s1
    beqz s5, 2f
    corr.dsp a5, s1
2:  corr.run s1
    addi s3, s3, 1
    bne s3, s4, 1b
    j answer

# TRACKING ROUNDS
    # The channels of the mask despread in turn, a burst of 64 each, until
    # every one is held at a gap or has its pointer at the word that follows
    # in the mailbox. Epoch holds are released at once. Channels held at a
    # gap are released once the block STATUS shows the gaps of their bands
    # held, and the answer counts these rounds.
track:
    mailbox s5                        # last word
    li s6, 0                          # rounds
round:
    li s7, 0                          # channels held at a gap
sweep:
    li s8, 0                          # channels that despread in this sweep
    li s9, 0
channel_loop:
    srl t0, s1, s9
    andi t0, t0, 1
    beqz t0, next_channel
    srl t0, s7, s9
    andi t0, t0, 1
    bnez t0, next_channel
    field s10, s9, SAMPLE_PTR
    corr.rd t2, s10
    bgeu t2, s5, next_channel
    # rd = x0, so that a marked channel's despreads do not wait for each
    # other's results.
    .rept BURST
    corr.dsp zero, s9
    .endr
    li s8, 1
    field s4, s9, CHAN_STATUS
    corr.rd t1, s4
    andi t2, t1, HELD_EPOCH
    beqz t2, 1f
    corr.run s9
    j next_channel
1:  andi t2, t1, HELD_GAP
    beqz t2, next_channel
    andi t2, t1, DUMP_PENDING
    beqz t2, 2f
    corr.dsp a5, s9
2:  li t0, 1
    sll t0, t0, s9
    or s7, s7, t0
next_channel:
    addi s9, s9, 1
    li t0, CHANNELS
    bltu s9, t0, channel_loop
    bnez s8, sweep

    # Gap bits of the bands with held channels
    beqz s7, track_done
    li s8, 0
    andi t0, s7, 0x0f
    beqz t0, 1f
    ori s8, s8, 8
1:  andi t0, s7, 0xf0
    beqz t0, 2f
    ori s8, s8, 16
2:  lw t0, BLOCK_STATUS(gp)
    and t0, t0, s8
    bne t0, s8, 2b
    li s9, 0
3:  srl t0, s7, s9
    andi t0, t0, 1
    beqz t0, 4f
    corr.run s9
4:  addi s9, s9, 1
    li t0, CHANNELS
    bltu s9, t0, 3b
    addi s6, s6, 1
    j round
track_done:
    mv s3, s6

# STEP REPORT
answer:
    li t0, STEP_REPORT
    or t0, t0, s1
    sw t0, TX_DATA(gp)
    sw s0, TX_DATA(gp)
    sw a5, TX_DATA(gp)
    sw s3, TX_DATA(gp)
    j command
