Run r01: first synthesis and the choice of P
============================================

Commit f2536d6, ``make synth`` with the project's synthesis script (Kogge-Stone
adders, flat, mapped against ss_100C_1v60), once at each legal
``SAMPLES_PER_OP``. The counts are every cell of ``1_2_yosys.v`` with the
eight macros, as ``synth_stat.txt`` gives them.

=================== ============ ============ ==================
P                   cells        area (um2)   enable flops
=================== ============ ============ ==================
8 (16 channels)     78,636       3,018,862    13,490
4 (8 channels)      62,946       2,803,172    9,536
=================== ============ ============ ==================

The plan estimated about 38,000 cells at P = 8. Both counts are well above it,
and the difference between them (15,700 cells for eight channels) is close to
the plan's share for channel state. Most of the excess is logic that does not
scale with the channel count: the context and write-back multiplexers of the
array, its pipeline registers, the discriminator (about 10,000 cells against
5,000 planned) and the report FIFO and mailbox of the packet engine (about
5,000 against 1,500).

We set P = 4, the legal value nearest 37,000 cells, as the requirements ask.
The excess of about 26,000 cells stays open and is listed as a weakness in the
README.

Also seen in this run: the clock gate pass matched no register, because its
selection named only ``corr_array.sv`` while the channel registers sit in
``corr_channel.sv``. Every channel register was therefore mapped to an enable
flop (``edfxtp_1``, 30.0 um2 against 20.0 um2 for ``dfxtp_1``). The selection is
widened for the next synthesis.
