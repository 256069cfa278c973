Firmware
========

The core runs one program at a time from its 512-word instruction memory. The
programs are RISC-V assembly in ``fw/``, built for RV32IM with the Debian
riscv64 binutils. The custom instructions are written with the ``.insn``
directive and the encodings of doc/interface.rst, wrapped in macros of the
same names (``corr.dsp`` and so on) in ``fw/clarion.inc``.

============ ================ ===========================================================
program      bench run        contents
============ ================ ===========================================================
workload     workload         sustained tracking of all eight channels, with reports and
                              timing reports
isa          isa              RV32IM instruction checks
epochs       epochs           two or three epochs in consecutive despreads
gaps         gaps             a channel held at its epoch while another meets an overrun
dumpload     epochs           loads from a coherent-sum slot right after an epoch despread
steps        gap_corners,     channel steps on MAILBOX commands
             crossing_corners
flush_burst  crossing_corners bursts of back-to-back despreads that a flush meets
flush_rounds crossing_corners rounds of two despreads and ``corr.run`` that a flush meets,
                              then despreads to an epoch
stop_hold    crossing_corners despreads at the writer that report a gap hold at once
============ ================ ===========================================================

Building
--------

``fw/build.sh`` assembles and links every ``fw/*.S`` in ``build/fw`` with the
linker script ``fw/clarion.ld`` (instruction memory at 0, data memory at
0x1000_0000, 2 KB each) and writes ``fw/images/NAME.hex``. An image holds one
32-bit word a line after a first line that names its source. It fails when a
program exceeds 512 words or has initialized data, since an image loads the
instruction memory only. ``fw/build.sh check`` rebuilds into ``build/fw`` and
fails when a committed image differs from its source. The workload takes 509
of the 512 words, most of them the unrolled block.

Every program clears or writes the data memory it reads, because the SRAM
content after power-up is unknown.

Workload
--------

Host setup
~~~~~~~~~~

The host configures every channel by REG_WR to the channel registers before it
starts the core: CTRL with the enable bit, rates, phases, CODE_INIT, HISTORY
and SAMPLE_PTR. All eight channels are enabled and share one SAMPLE_PTR, the
start word S. The host then sends one MAILBOX word and sets CORE_CTRL.

============ ============================================================
mailbox word contents
============ ============================================================
0            periods to run, each of 64 rounds (4,096 words). 0 runs
             without end, otherwise the program ends with ECALL
============ ============================================================

The firmware reads S from channel 0 and the rates of every channel, which
become the bases of its loop filters. A few limits follow from the arithmetic:

* CODE_CHIP is below L and CODE_RATE is at least 2^14.
* An integration is shorter than 128 rounds (8,192 words).
* The carrier loop pulls in from about 10 Hz of frequency error.

Rounds and passes
~~~~~~~~~~~~~~~~~

With P = 4 a word takes two despreads, one for each group of four samples. The
firmware therefore counts in despread positions, which number the despreads
from word 0. A channel's position is twice its SAMPLE_PTR, plus one when its
first sample (STATUS[7:4]) lies in the second group.

The firmware works in rounds of 64 words, or 128 despreads. Round r covers the
words S + 64 r to S + 64 r + 63 of both bands, and every channel starts and
ends each round at its first position. At the start of a round the firmware
polls the L1 and L5 word counts until both have passed the round's last word,
so no despread stalls on a missing word. The sample buffer then holds at most
about 120 words of the 512.

A round runs one pass of 128 despreads for each channel, channels 0 to 7 in
turn. The pass is an unrolled block of 128 ``corr.dsp t6, s1`` followed by the
loop control, which increments the channel and branches back while it is below
the next channel that has an epoch in this round. A block of 256 despreads for
rounds of 128 words would not fit the instruction memory.

For each channel we keep the position of its next epoch despread. An event
table in data memory holds a 16-bit channel mask for each of 128 rounds, and
each epoch sets the bit of its channel in the mask of the round that holds the
next one. A round reads and clears its own mask. In the common round the mask
is zero and the eight passes run with three cycles of loop control each.

A channel with an epoch in the round gets two partial passes instead of one.
The firmware enters the block at the offset that leaves exactly the despreads
before the epoch despread, issues the epoch despread itself, handles the
result, and enters the block again for the rest of the round. When the epoch
falls inside a group of samples, the channel's next despread starts in that
same group, so the rest of the round has one despread more. No despread is
ignored in normal tracking.

Epoch count
~~~~~~~~~~~

The number of despreads to the end of an integration is counted exactly, so
that a pass never runs past the epoch. With f the first sample of the next
despread within its group (STATUS[7:4] mod P), D the chips left to the epoch
(L less CODE_CHIP), F the CODE_FRAC and R the CODE_RATE, the first sample after
the K-th despread belongs to the next integration when

   (P K - f) R + F >= D 2^32

The epoch despread is the smallest such K. The firmware evaluates this with
MUL and MULHU, starting from the count of the last full integration, and steps
K up or down until it holds for K and fails for K - 1. Two evaluations are
normal. Until a channel has finished one full integration, the first guess
comes from a division on 2^-16 chip units.

Loop filters
~~~~~~~~~~~~

Both loops run once per integration in integer arithmetic, with arithmetic
shifts that round towards minus infinity.

============ ===========================================================================
loop         update
============ ===========================================================================
carrier      e = phase folded to +-pi/2 (bits [30:16] of rd, sign-extended), so data
             bits do not disturb it. acc = acc + e. CARR_RATE = base + (acc >>> 9) +
             (e >>> 4)
code         CODE_RATE = base + aid + (code error >>> 6), where aid is the upper
             word of the product (CARR_RATE - carrier base) x A, with
             A = 2^32 / 1540 on L1 and 2^32 / 115 on L5
============ ===========================================================================

One unit of e is 2^-16 of a cycle and one unit of rate is 2^-32 of a cycle a
sample, so a phase step over 1 ms is two rate units per unit of e. The carrier
loop is of second order with a noise bandwidth of about 16 Hz and a damping of
0.5. The code loop is of first order with carrier aiding and a bandwidth of
about 2 Hz.

Reports
~~~~~~~

Each epoch gives one tracking report, header 0xA007_00cc where cc is the
channel.

==== ==================================================================
word contents
==== ==================================================================
0    stamp, dump word 10
1    prompt I, dump word 4
2    prompt Q, dump word 5
3    discriminator result, as in rd
4    new CARR_RATE
5    new CODE_RATE
6    despreads in the integration, dump word 15
==== ==================================================================

After every 64 rounds the firmware sends a timing report (address 0xFF00). Its
period is 4,096 words, so word 0 is scaled by 1023/1024 to one millisecond of
4,092 words. Waiting counts from the first failed poll of a round to the poll
that succeeds. Word 1 is the largest discriminator latency of the period.

Cycle budget
~~~~~~~~~~~~

The budget is counted on the listing with these pipeline costs: one cycle an
instruction, two more when a load, ``corr.rd`` or multiply result is used by the
next instruction and one more when it is used by the one after, one for a
predicted backward branch, two for a taken forward branch, a backward branch
that falls through or a JALR, one for a JAL, 19 more for a divide (DIV, DIVU, REM
and REMU hold EX for 20 cycles whatever the operands) and 16 cycles from an
epoch despread to its rd result.

Per epoch:

===================================================== ======
step                                                  cycles
===================================================== ======
lowest channel with an epoch, dispatch                40
pass to the epoch despread, entry and exit            16
epoch despread, latency measurement and gap check     28
loop filters and new rates                            18
report                                                16
epoch count                                           53
progress check and event table                        23
rest of the round, entry and exit                     18
extra count steps and lookups, on average             8
total                                                 220
===================================================== ======

Per millisecond of samples (4,092 words a band):

=========================================== ========= ====== ======
work                                        count     each   cycles
=========================================== ========= ====== ======
despreads, with a repeated group per epoch  65,480    1      65,480
full passes, loop control                   504       3      1,512
rounds (poll, mask, gap check, round end)   64        33     2,112
epochs                                      8         220    1,760
timing report                               1         20     20
total                                                        70,884
=========================================== ========= ====== ======

That leaves 4,116 cycles (5.5%) of the 75,000. Against the count for P = 8
the despreads stay the same, the epochs halve and the rounds double, since a
round is half as long. An epoch costs 29 cycles more than at P = 8, because
the event table is updated by a subroutine call and the lowest channel with
an epoch is found by a search from the current channel, both of which save
instruction memory, and the epoch count forms the despread position. The
dispatch also checks whether the channel rejoins after a gap. The first
period of the workload run, which has no gap, measures 71,371 cycles on the
RTL, 487 more than the count. It also holds the first epoch of every
channel, after which the count of the next integration is still estimated by
division. The table was counted with one cycle for a load result used by the
next instruction. Since operands are forwarded at the end of ID, a load,
``corr.rd`` or multiply result costs one cycle more, which the table does not
include. The cost of gaps follows below.

Gaps
~~~~

A channel that reaches a gap is held there, with its partial
integration dumped, and ignores the rest of its pass. Two checks find it. After
each epoch despread the firmware reads the channel's STATUS, and at the end of
each round it reads the block STATUS and, when a gap is held on either band,
the STATUS of every channel. Each channel held at a gap is then taken through
these steps:

1. One despread hands over a gap dump that is still pending. A flush that
   comes after the channel's last despread of the round leaves one, and a
   channel without one ignores the despread.
2. ``corr.run`` releases the channel, which moves it to the first word after
   the gap.
3. The NCOs stand still over a gap, so the firmware moves them on by the n
   samples that the release skips. CARR_PHASE advances by n x CARR_RATE, and
   the code phase (CODE_CHIP and CODE_FRAC) by n x CODE_RATE, modulo L. The
   next sample of a channel is 8 x SAMPLE_PTR + STATUS[7:4], read before and
   after the release. The replica then stays on the signal as if the skipped
   samples had been despread, and the next epoch keeps its position. An epoch
   that fell among the skipped samples is replaced by the next one, counted
   from an estimate.
4. A gap report goes out at address 0x0010 plus the channel. It holds the 16
   words of the gap dump in their order (doc/interface.rst, Epochs and
   dumps), with the gap flag in word 11.
5. The channel rejoins the rounds at its new position.

The release skips no samples for a stop gap, the flushed words for a flush gap
and the lost words for an overrun. The rates and loop filters are left as they
were, and the gap dump does not enter the loops.

A channel whose new position lies in the current round finishes the round from
there. After an overrun of more words than the round has left, the position
lies in a later round, and the channel sits out every round before that one.
Its bit in the event table then marks the next round instead of its epoch.
In each of those rounds the epoch path finds the channel's position ahead of
the round start, moves the bit on by one round and skips the channel's pass.
In the round that holds the position, the channel runs from there to the end
of the round and its epoch bit is set again. The position is kept in the
channel's state, and every epoch moves it up to the channel's current
position, so the signed compare with the round start stays within range.

The workload run meets one gap in each period after the first:

====== =========================================== ===============
period gap                                         cycles (RTL)
====== =========================================== ===============
1      none                                        71,371
2      flush, 42 words into a round                73,294
3      overrun of 230 words during a core stop     72,347
4      stop of the sample clock                    73,317
====== =========================================== ===============

A gap in the middle of a round costs up to about 2,000 cycles. The reports,
releases and NCO updates of the eight channels take more than half of it, and
a channel held in the middle of its pass despreads the rest of the round
twice, first ignored after the hold and then again from its new position.
The 3,600 cycles spare in a
millisecond therefore pay for one gap. A second gap within the same
millisecond takes the load just past 75,000 cycles, and the core falls
behind the samples by the excess. The sample buffer has room for about 390
words of backlog, or about 7,000 cycles, so a burst of about three more gaps
can pass before it overruns and declares another gap.

Two further limits apply:

* A stop gap gives no lost words, and samples that arrive while
  ``smp_rst_n`` is asserted are dropped without a count. The NCOs therefore
  do not move over the time that the front end was stopped or the sample
  domain was in reset. The code moves by about one chip a microsecond on C/A
  and ten on L5, so only short stops and resets leave the replica within the
  early and late taps. After a longer one the host must set the channel up
  again.
* A code phase that lands on chip 0 restarts the generator there, and chip -1
  then comes from HISTORY, which holds the value that the host wrote. The
  late taps can be wrong for that one chip.

Discriminator latency
~~~~~~~~~~~~~~~~~~~~~

The epoch despread is bracketed by two CYCLE loads::

    lw    t1, CYCLE(gp)        # MEM while the despread is in EX
    corr.dsp a5, s1
    (seven loads of channel state)
    mv    t2, a5               # waits in ID for rd
    lw    t0, CYCLE(gp)

Take the despread's EX cycle as cycle 0 and let rd be written in cycle L. The
first load reads CYCLE in cycle 0. The ``mv`` can leave ID at the end of cycle L
and reach EX in L + 1, and the second load is in MEM in cycle L + 3. The
latency is therefore the difference of the two reads less 3. Without a wait
the sequence takes 10 cycles, so the figure is exact from 7 cycles up and
reads 7 below that. A core that lets ID see a register only in the cycle after
its write-back reads one cycle high.

Small programs
--------------

These programs also take their channel setup by REG_WR from the host, followed
by MAILBOX words. The isa, epochs, gaps and dumpload programs end with ECALL.
steps waits for its next command and ends with ECALL on an unknown one, and
flush_burst waits for its next MAILBOX word.

isa
~~~

Every RV32I and M instruction, forwarding from each stage, load-use cases,
multiply and divide results used at once, byte and half-word stores and loads
at every offset, aligned-down misaligned loads, loads and stores with negative
offsets (one from a base beyond the data memory), branches of every kind both
ways in both directions, JAL and JALR with their links, JALs with odd and even
word offsets that wait in ID behind a divide, divide by zero and the
signed overflow, CSR, FENCE and an unused custom-2 encoding as no-ops, and a
``corr.rd`` of CODE_CHIP and of REMAIN right behind a ``corr.wr`` of CODE_CHIP
to the same channel, which reads the written chip from the array's write bus. Each
result is stored to data memory as it is formed and the results leave at the
end in reports of up to 24 words at address 0x1000 plus the number of the first
result. Results are numbered in source order.

epochs
~~~~~~

========= ===================================================================
mailbox   contents
========= ===================================================================
0         number of groups
1 on      a channel mask for each group. The lowest three channels of a
          mask are its members
========= ===================================================================

The members of a group step together to the despread before their own epoch.
While every member has despreads left, a loop issues one despread of each
member a turn (5 cycles for three members, so 10 cycles a word against about
18 core cycles for a word of samples). The members that are left then step one
despread each in turn. Then their epoch despreads follow in consecutive
instructions, in channel order, with rd a1 to a3. Each member gets a dump
report and is released. A timing report at address 0xFF01 follows each group.
Its one word is the cycle, counted from the first epoch despread in EX, in
which the last rd of the group was written (the difference of two CYCLE reads
less 3, as above). Two epochs on different bands should read 16, while epochs
on one band also wait for the band's dump queue. Channels of later groups wait
at the start word and hold the sample buffer, so every epoch of the run must
lie within 400 words of it.

gaps
~~~~

========= ===================================================================
mailbox   contents
========= ===================================================================
0         channel A, to be held at its epoch
1         channel B, on the same band, with its epoch far away
2         wait W, in core cycles
3         despreads N of A after its release
========= ===================================================================

A runs to its epoch and stays held, so the band's release pointer stays on its
epoch word. B is then despread, one despread at a time, until its STATUS shows
a hold. It meets the overrun and is held at the gap. A gap dump that is still
pending is handed over by one more despread. Both dumps are reported. After W
cycles A is released and despread N times, which frees room in the buffer, so
the overrun gap is sent and declared. After another W
cycles B is released, and a report at address 0x0200 plus A gives STATUS and
SAMPLE_PTR of A, then of B, then a code wait flag.

Before B's loop, the program writes B's CARR_RATE and CODE_RATE back unchanged
and despreads B once, between two CYCLE loads. B's start word is written by
then and no dump of the band is queued. A rate write does not make the despread
wait for a new code, so the flag is 1 when the two loads are fewer than 16
cycles apart, which is about half of that wait.

The words lost in the overrun depend on when A is released, unless the sample
stream pauses before that. A case therefore pauses the stream between B's hold
and the end of the first wait, and makes W long enough for the overrun gap to
be declared before B is released.

dumpload
~~~~~~~~

========= ===================================================================
mailbox   contents
========= ===================================================================
0         channel C
1         CODE_CHIP for the second integration, below L
========= ===================================================================

C runs to its epoch, and the three loads right after the epoch despread read
words 0, 15 and 13 of its new slot. They go out in a report at address 0x0100
plus C with rd, followed by the dump report. The firmware then writes
CODE_CHIP, so the second integration is short, and releases C. After the
second epoch despread the loads read word 0 of the new slot, word 10 of the
old slot and word 14 of the new slot, and the same two reports follow.

steps
~~~~~

The program runs one command per MAILBOX word. A command is {op[31:28],
channel[23:16], argument[15:0]}, and an op outside the table below halts the
core. Every command but the slot read is answered by a step report at address
0x0300 plus the channel, holding the command, the last rd of its despreads and
a count.

== ========= ===================================================================
op command   effect and count
== ========= ===================================================================
1  despread  ``argument`` despreads, counted
2  hold      despreads, one at a time, until STATUS[1:0] shows a hold, and one
             more when STATUS[3] shows a gap dump pending. Counted
3  release   ``corr.run``
4  write     ``corr.wr`` of field argument[11:8] with the next mailbox word
5  slot      the 16 words of slot argument[0], in a report at address 0x0400 +
             16 slot + channel
6  track     channel field read as a mask. The channels of the mask despread
             in turn, 64 despreads each with rd x0, until every one is held at
             a gap or has SAMPLE_PTR at the next mailbox word. A hold at an
             epoch is released at once. When channels are held at gaps, the
             program waits for the gap bits of their bands in the block STATUS,
             releases them and starts again. Counts these rounds
7  releases  argument[7:0] times one despread, or two when argument[8] is set,
             followed by ``corr.run``. Counts the rounds
== ========= ===================================================================

flush_burst
~~~~~~~~~~~

Each MAILBOX word {slot[8], channel[3:0]} starts one burst of 40 ``corr.dsp``
of the channel with rd x0. They are unrolled, so they issue one a cycle. The
program then reads the channel's STATUS until it shows the gap hold, hands
over a gap dump that is still pending with one more despread, releases the
channel and sends a report at address 0x0500 + 16 slot + channel. The report
holds the STATUS read at the hold and the 16 words of the slot. The bench
resets the sample domain during every burst. Without a flush the program
waits for the hold for ever.

Report addresses
----------------

================ ======== ================================================
address          length   contents
================ ======== ================================================
channel          7        tracking report (workload)
0x0010 + channel 16       gap report (workload)
channel          17       rd and the 16 dump words (epochs, gaps, dumpload)
0x0100 + channel 4        slot loads after an epoch despread (dumpload)
0x0200 + channel 5        channel state and code wait flag (gaps)
0x0300 + channel 3        step report (steps)
0x0400 + channel 16       coherent-sum slot, plus 16 for slot 1 (steps)
0x0500 + channel 17       STATUS and a coherent-sum slot, plus 16 for slot 1
                          (flush_burst)
0x1000 + n       up to 24 results from number n (isa)
0xFF00           2        timing report (workload)
0xFF01           1        completion cycle of an epoch group (epochs)
================ ======== ================================================
