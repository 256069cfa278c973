Verification plan
=================

The testbench ``tb/clarion_corr_tb.sv`` drives the ports of ``clarion_corr``
and checks what leaves them. It is written from doc/interface.rst. The Python
reference model in ``model/`` writes the stimulus and the expected output of
each run into ``tests/cases/RUN/``, and the bench replays them. The firmware in
``fw/`` is assembled with the Debian riscv64 binutils, and its images enter the
cases as IMEM_LOAD packets.

Case files
----------

Each case folder holds plain text files, one hexadecimal value per line.

=============== ==============================================================
file            contents
=============== ==============================================================
``rx.hex``      host rx words in order (32-bit)
``smp.hex``     sample bytes in order, one per ``smp_valid`` edge (8-bit)
``tx.hex``      expected host tx packets in order (32-bit)
``events.txt``  stops and resets that the bench applies, one a line:
                ``TIME_NS KIND DURATION_NS``, where KIND is ``core_stop``,
                ``smp_stop``, ``core_reset``, ``smp_reset`` or ``host_reset``
``params.txt``  ``NAME VALUE`` lines, for example ``smp_start_ns`` (first
                sample), ``timeout_ns`` and ``tx_words`` (expected words)
=============== ==============================================================

The bench splits the tx stream into packets by their headers and compares three
streams separately, each in order: REPORT packets (type 0xA) whose header
address is below 0xFF00, GAP packets (0xB), and all other packets. REPORT
packets at address 0xFF00 and above are timing reports of the firmware. They are
not compared, and the bench prints figures from them.

Timing report (address 0xFF00):

==== ===================================================================
word contents
==== ===================================================================
0    core cycles that one millisecond of samples took, waiting excluded
1    largest discriminator latency seen, in cycles, as defined below
==== ===================================================================

Figures
-------

================================ ====================================================
figure                           source
================================ ====================================================
``samples_per_instruction``      P, from the ID register
``channels``                     2P, from the ID register
``integration_cycles``           dump word 15 of a channel whose epoch lies on a word
                                 boundary with zero code Doppler
``ms_cycles``                    timing report word 0, largest over the run
``discriminator_cycles``         timing report word 1, largest over the run: cycles
                                 from the despread that ends an integration in EX
                                 to the cycle its rd result is written
``restart_cycles``               largest, over the restarts with reset in the restart
                                 run, of the cycles of the restarted domain from the
                                 request falling to the domain running
================================ ====================================================
