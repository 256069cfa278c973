    .include "clarion.inc"

# CHANNEL STATE
    .equ ST_EPOCH,        0             # position of the next epoch despread
    .equ ST_CARR_ACC,     4
    .equ ST_CARR_BASE,    8
    .equ ST_CODE_BASE,    12
    .equ ST_DUMP,         16            # address of the next dump slot
    .equ ST_LENGTH,       20
    .equ ST_AID,          24
    .equ ST_COUNT,        28            # despreads in the running integration
    .equ ST_RESUME,       32            # position after the last gap or epoch
    .equ ST_SHIFT,        6             # 64 bytes a channel

# DATA MEMORY
    .equ EVENTS,          0x200         # 128 halfword channel masks, one a round

# ROUNDS
    .equ ROUND_WORDS,     64
    .equ ROUND_DESPREADS, ROUND_WORDS << WORD_SHIFT
    .equ PERIOD_ROUNDS,   64

# LOOP FILTERS
    .equ CARR_INT_SHIFT,  9
    .equ CARR_PROP_SHIFT, 4
    .equ CODE_SHIFT,      6
    .equ AID_L1,          2788954       # 2^32 / 1540
    .equ AID_L5,          37347760      # 2^32 / 115

# REPORTS
    .equ TRACK_REPORT,    REPORT | (7 << 16)
    .equ GAP_REPORT,      REPORT | (16 << 16) | 0x10

    .equ LATENCY_OVERHEAD, 3

# The instruction memory is 2 KB, so a code address fits one addi immediate.
.macro code_address rd, label
    addi \rd, zero, %lo(\label)
.endm

    .text
    .globl _start
_start:
    li gp, MMIO
    li tp, DMEM

    # CLEAR CHANNEL STATE AND EVENT TABLE
    # A count of 0 makes the first epoch count start from an estimate.
    mv t0, tp
    addi t1, tp, EVENTS + 256
1:  sw zero, 0(t0)
    addi t0, t0, 4
    bne t0, t1, 1b

    # RUN LENGTH FROM THE MAILBOX
    mailbox s5                        # periods left

    # CHANNEL SETUP
    li a0, 0
    mv a6, tp
setup:
    jal code_length
    sw a2, ST_LENGTH(a6)

    li t1, AID_L1
    slti t0, a0, BAND_CHANNELS
    bnez t0, 1f
    li t1, AID_L5
1:  sw t1, ST_AID(a6)

    field t0, a0, CARR_RATE
    corr.rd t1, t0
    sw t1, ST_CARR_BASE(a6)
    field t0, a0, CODE_RATE
    corr.rd t1, t0
    sw t1, ST_CODE_BASE(a6)
    dump_base t1, a0, t0
    sw t1, ST_DUMP(a6)

    # Every channel starts at the same position, so any of them gives the
    # start of the first round.
    li a3, 0
    jal epoch_word
    mv s6, a1                         # start of the first round
    sw a4, ST_EPOCH(a6)
    sw a1, ST_RESUME(a6)
    jal toggle

    addi a0, a0, 1
    addi a6, a6, 1 << ST_SHIFT
    li t0, CHANNELS
    bne a0, t0, setup

    # ROUND STATE
    mv s0, s6                         # first despread position of the round
    addi s11, tp, EVENTS              # event mask of the round
    li s10, PERIOD_ROUNDS             # rounds left in the period
    li s8, 0                          # waiting cycles of the period
    li s9, 0                          # largest latency of the period
    code_address a7, block_end
    addi s3, a7, 12                   # return from a pass
    code_address sp, next_stop        # where the epoch path goes on
    lw s7, CYCLE(gp)                  # start of the period

# ROUND LOOP
round:
    srli a6, s0, WORD_SHIFT
    addi a6, a6, ROUND_WORDS
    lw t0, L1_WORDS(gp)
    lw t1, L5_WORDS(gp)
    sub t0, t0, a6
    sub t1, t1, a6
    or t0, t0, t1
    bgez t0, 2f

    # Only the polls after the first one count as waiting.
    lw t2, CYCLE(gp)
1:  lw t0, L1_WORDS(gp)
    lw t1, L5_WORDS(gp)
    sub t0, t0, a6
    sub t1, t1, a6
    or t0, t0, t1
    bltz t0, 1b
    lw t3, CYCLE(gp)
    sub t3, t3, t2
    add s8, s8, t3

2:  lhu s4, 0(s11)                   # channels with an epoch
    sh zero, 0(s11)
    li s1, 0                          # channel of the pass

# FULL PASSES UP TO THE NEXT EPOCH CHANNEL
next_stop:
    li s2, CHANNELS                   # channel that ends the passes
    bnez s4, lowest
passes:
    beq s1, s2, stop

block:
    .rept ROUND_DESPREADS
    corr.dsp t6, s1
    .endr
block_end:
    addi s1, s1, 1
    bne s1, s2, block
    jr s3

stop:
    bnez s4, epoch

    # A channel that met a declared gap in this round is held there.
    lw t0, BLOCK_STATUS(gp)
    andi t0, t0, 0x18
    bnez t0, gap_scan

    # ROUND END
round_end:
    addi s0, s0, ROUND_DESPREADS
    addi s11, s11, 2
    andi s11, s11, ~0x100
    addi s10, s10, -1
    bnez s10, round

    # TIMING REPORT
    lw t0, CYCLE(gp)
    sub t1, t0, s7
    sub t1, t1, s8
    srli t2, t1, 10
    sub t1, t1, t2
    li t2, TIMING_REPORT
    sw t2, TX_DATA(gp)
    sw t1, TX_DATA(gp)
    sw s9, TX_DATA(gp)
    mv s7, t0
    li s8, 0
    li s9, 0
    li s10, PERIOD_ROUNDS
    addi s5, s5, -1
    bnez s5, round
    ecall

# EPOCH OF CHANNEL s1 IN THIS ROUND
epoch:
    addi t0, s4, -1
    and s4, s4, t0
    addi s2, s1, 1
    slli a6, s1, ST_SHIFT
    add a6, a6, tp

    # A channel whose position lies at or past the round start has left a
    # gap and rejoins from there. Every epoch moves ST_RESUME up, so the
    # signed compare never meets a position more than 128 rounds old.
    lw a1, ST_RESUME(a6)
    lw a4, ST_EPOCH(a6)
    mv a0, s1
    sub t0, a1, s0
    bgez t0, rejoin
    mv a1, s0

    # Passes return through s3 with s1 one past the channel.
epoch_pass:
    lw t0, ST_EPOCH(a6)
    sub t0, t0, a1
    slli t0, t0, 2
    sub t0, a7, t0
    jalr s3, 0(t0)
    addi s1, s1, -1

    # EPOCH DESPREAD
    # The seven loads between the despread and the first use of a5 take
    # fewer cycles than the discriminator, so that use still waits for it and
    # the difference of the CYCLE reads stays the latency plus three.
    lw t1, CYCLE(gp)
    corr.dsp a5, s1
    lw t3, ST_CARR_ACC(a6)
    lw t4, ST_CARR_BASE(a6)
    lw t5, ST_AID(a6)
    lw a3, ST_CODE_BASE(a6)
    lw a4, ST_DUMP(a6)
    lw a2, ST_LENGTH(a6)
    lw s2, ST_EPOCH(a6)
    mv t2, a5
    lw t0, CYCLE(gp)
    sub t0, t0, t1
    addi t0, t0, -LATENCY_OVERHEAD
    bgeu s9, t0, 1f
    mv s9, t0

    # A hold at a gap can take the place of the epoch.
1:  field t0, s1, CHAN_STATUS
    corr.rd t1, t0
    andi t1, t1, 2
    bnez t1, gap

    # CARRIER LOOP
    slli t0, a5, 1
    srai t0, t0, 17
    add t3, t3, t0
    sw t3, ST_CARR_ACC(a6)
    srai t3, t3, CARR_INT_SHIFT
    srai t0, t0, CARR_PROP_SHIFT
    add t3, t3, t0
    add t4, t4, t3

    # CODE LOOP
    mulh t5, t3, t5
    slli t2, a5, 16
    srai t2, t2, 16 + CODE_SHIFT
    add a3, a3, t5
    add a3, a3, t2

    # NEW RATES AND RELEASE
    field t0, s1, CARR_RATE
    corr.wr t0, t4
    field t0, s1, CODE_RATE
    corr.wr t0, a3
    corr.run s1

    # REPORT
    xori t0, a4, DUMP_SLOT
    sw t0, ST_DUMP(a6)
    lw t0, DUMP_STAMP(a4)
    lw t1, DUMP_IP(a4)
    lw t2, DUMP_QP(a4)
    lw t5, DUMP_DESPREADS(a4)
    li t3, TRACK_REPORT
    or t3, t3, s1
    sw t3, TX_DATA(gp)
    sw t0, TX_DATA(gp)
    sw t1, TX_DATA(gp)
    sw t2, TX_DATA(gp)
    sw a5, TX_DATA(gp)
    sw t4, TX_DATA(gp)
    sw a3, TX_DATA(gp)
    sw t5, TX_DATA(gp)

    # NEXT EPOCH
    lw a3, ST_COUNT(a6)
    jal epoch_word
    sw a3, ST_COUNT(a6)
    sw a4, ST_EPOCH(a6)
    sw a1, ST_RESUME(a6)

    # A disabled channel makes no progress and is dropped from the schedule,
    # to avoid looping on one round forever.
    sub t0, a4, s2
    addi s2, s1, 1
    blez t0, drop

    # ANOTHER EPOCH OR THE REST OF THE ROUND
place:
    sub t0, a4, s0
    addi t0, t0, -ROUND_DESPREADS
    bltz t0, epoch_pass
    jal toggle
    addi t0, s0, ROUND_DESPREADS
    sub t0, t0, a1
    slli t0, t0, 2
    sub t0, a7, t0
    jalr s3, 0(t0)
next_pass:
    addi s3, a7, 12
    jr sp

drop:
    addi s1, s1, 1
    j next_pass

# GAP HOLD OF CHANNEL s1
# A flush that comes after the channel's last despread of the round leaves its
# gap dump pending, and the first despread here hands it over. Without a
# pending dump the held channel ignores that despread.
gap:
    addi s2, s1, 1
    mv a0, s1
    corr.dsp zero, s1

    # The channel is placed again below, so an epoch of a later round is
    # taken off the event table first.
    lw a4, ST_EPOCH(a6)
    sub t0, a4, s0
    addi t0, t0, -ROUND_DESPREADS
    bltz t0, 1f
    jal toggle

    # RELEASE
1:  jal locate
    mv t3, a2
    corr.run s1
    jal locate
    sw a1, ST_RESUME(a6)
    sub t3, a2, t3                    # samples that the release skips
    beqz t3, report

    # The NCOs stand still over the gap. Both are moved on by the skipped
    # samples, so the replica stays on the signal as if they had been despread.
    field t0, s1, CARR_RATE
    corr.rd t1, t0
    field t0, s1, CARR_PHASE
    corr.rd t2, t0
    mul t1, t1, t3
    add t2, t2, t1
    corr.wr t0, t2
    field t0, s1, CODE_RATE
    corr.rd t1, t0
    field t0, s1, CODE_FRAC
    corr.rd t2, t0
    mul t4, t1, t3
    mulhu t1, t1, t3
    add t4, t2, t4
    sltu t2, t4, t2
    corr.wr t0, t4
    add t1, t1, t2
    field t0, s1, CODE_CHIP
    corr.rd t2, t0
    add t1, t1, t2
    lw a2, ST_LENGTH(a6)
    remu t1, t1, a2
    corr.wr t0, t1

    # An epoch inside the skipped samples has passed, so the count starts
    # again from an estimate.
    sub t0, a4, a1
    bgez t0, report
    li a3, 0
    jal epoch_word
    sw a4, ST_EPOCH(a6)

    # The report goes out while a restarted code generator gets ready.
report:
    lw t0, ST_DUMP(a6)
    xori t1, t0, DUMP_SLOT
    sw t1, ST_DUMP(a6)
    li t1, GAP_REPORT
    or t1, t1, s1
    sw t1, TX_DATA(gp)
    addi t2, t0, DUMP_SLOT
1:  lw t1, 0(t0)
    lw t4, 4(t0)
    addi t0, t0, 8
    sw t1, TX_DATA(gp)
    sw t4, TX_DATA(gp)
    bne t0, t2, 1b

    # A channel that leaves the gap beyond this round sits out each round
    # before its own, with its event bit in the next round's mask. The bit
    # brings it back here from the epoch path.
rejoin:
    sub t0, a1, s0
    addi t0, t0, -ROUND_DESPREADS - 1
    bltz t0, place
    addi a4, s0, ROUND_DESPREADS
    jal toggle
    j drop

gap_scan:
    code_address sp, scan
    li s1, 0
scan:
    li t0, CHANNELS
    beq s1, t0, 1f
    field t0, s1, CHAN_STATUS
    corr.rd t1, t0
    andi t1, t1, 2
    addi s1, s1, 1
    beqz t1, scan
    addi s1, s1, -1
    slli a6, s1, ST_SHIFT
    add a6, a6, tp
    j gap
1:  code_address sp, next_stop
    j round_end

# FLIP CHANNEL a0 IN THE MASK OF THE ROUND THAT HOLDS POSITION a4
toggle:
    sub t0, a4, s6
    srli t0, t0, 7
    andi t0, t0, 127
    slli t0, t0, 1
    add t0, t0, tp
    lhu t1, EVENTS(t0)
    li t2, 1
    sll t2, t2, a0
    xor t1, t1, t2
    sh t1, EVENTS(t0)
    ret

# NEXT SAMPLE OF CHANNEL s1 INTO a2, ITS DESPREAD POSITION INTO a1
locate:
    field t0, s1, SAMPLE_PTR
    corr.rd a2, t0
    field t0, s1, CHAN_STATUS
    corr.rd t1, t0
    slli a2, a2, 3
    srli t1, t1, 4
    andi t1, t1, 15
    add a2, a2, t1
    srli a1, a2, SAMPLE_SHIFT
    ret

# LOWEST CHANNEL WITH AN EPOCH
# The bits below s1 are already cleared.
lowest:
    mv s2, s1
1:  srl t0, s4, s2
    andi t0, t0, 1
    bnez t0, passes
    addi s2, s2, 1
    j 1b

    .include "epoch_word.inc"
