Run r34: the clean ``make signoff`` of the crossing mends
========================================================

Release 1.1 had three defects at the sample crossing that show at the ports
of ``clarion_corr``. A despread in the cycle in which a sample reset closes
the crossing read another buffer word, a channel waiting at the writer when
core_clk restarted was held before the overrun gap and lost the words kept
in the buffer, and a ``corr.run`` between a flush and the channel's next
despread dropped the flush's gap dump. Each is mended at its cause in the
RTL, the specification (doc/interface.rst), the integration notes, the
review table and the reference model follow, and the mended design is laid
out once, in this run.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 4 36 44 16

   * - item
     - defect
     - mend
     - commit
   * - 1
     - the band reader loaded the buffer base from the first cycle in which
       the crossing was closed, one cycle before the flush holds the
       channels, so a despread in that cycle read through the new base
     - the base, the word count and the rollover position move only with the
       flush
     - 5f4f6da
   * - 2
     - the gap flag reached the holds before the write pointer that made the
       waiting word available: after a core_clk restart through the
       pointer's Gray decode, word count and channel compare, and on the
       sample side after a stop on the edge of a word write, whose pointer
       step was not yet shown
     - the sample side shows the gap only with the pointer that holds every
       word before it, and the core side passes the flag to the holds three
       cycles after its synchronizer
     - 5f4f6da
   * - 3
     - ``corr.run`` cleared the owed gap dump with the hold
     - ``corr.run`` leaves the dump owed, and the next despread hands it over
       without taking samples. A gap dump in the cycle of a flush counts as
       the earlier of the two, and a declaration does not mark a channel that
       ``corr.run`` moves past the declared gap in the same cycle
     - 5f4f6da, 82e9145, c7856a3

The sample-side half of item 2 was found by reading the crossing for other
places where the flag can lead the words. Its cost is a stall: a despread
that waits at the writer when smp_clk stops within two edges of a word write
now stalls until the clock runs again, where release 1.1 held the channel
and its release skipped that word without a record.

The first placement of the mends (commit 82e9145, run r33, stopped in the
repair on global routes at -0.41 ns) had passed the eleven runs before
crossing_corners. Its item 3 then failed in 3 of 28 passes: a ``corr.run``
in the cycle of the flush's declaration released the channel, the
declaration marked it again, and the first despread at the flush's word
count was held at the flush gap with a second, empty gap dump. Commit
c7856a3 mends that, and run r34 lays out the result.

Tests
-----

The bench run ``crossing_corners`` (doc/verification.rst, Crossing
corners) holds one scenario for each item and a fourth for the sample-side
half of item 2, written from the specification and checked at the ports
against dump sums that the bench forms from the samples it pushed. With the
bench of commit c81c51f and the RTL of release 1.1 (commit a00889f), all
four items fail, and the other eleven runs pass (``signoff run --only
design,bench``):

.. code-block:: text

   ITEM 1 FAIL: 48 of 48 passes did not dump exactly the despreads before the flush, each on its own word, first pass 0,
     flush after 10 despreads of words 0 to 4: IVE, QVE, IE, QE, IP, QP, IL, QL, IVL, QVL = 64, 16, 64, 16, 64, 16, 12, 20,
     -32, -32 where 78, 10, 78, 10, 78, 10, 26, 14, -18, -38 is right
   ITEM 2 FAIL: step 60110000 not answered within 300000 ns; channel 0 at SAMPLE_PTR 81 with STATUS 001d0006; channel 4 at
     SAMPLE_PTR 576 with STATUS 003f0006; records {1, L5, 330} at 906
   ITEM 3 FAIL: 4 of 28 passes did not give one gap dump of the despreads before the flush and then an integration from its
     word count, first pass 4, flush at word 218: 1 dump where 2 are due, dump 8 of 70 despreads, stamp 224, gap 1
   ITEM 4 FAIL: 8 of 32 passes did not despread every word before the stop and resume at the stop record's count, first
     pass 0, L1, stop after word 12 with the last edge 2 after its last sample: gap dump IVE, QVE, IE, QE, IP, QP, IL, QL,
     IVL, QVL, stamp, carrier phase, despreads = 58, -14, -50, -74, -94, -54, -82, -122, -46, -118, b, e364cddf, 18 where
     56, 8, -52, -52, -96, -32, -84, -100, -48, -96, c, 563d9c4f, 1a is right

In item 2 on release 1.1, channel 0 is held at word 81 with the L1 gap not
yet sent, and the buffer stays full behind it, so the gap is never declared
and the firmware's track step is never answered. On commit 82e9145 item 3
read ``3 of 28 passes ... 3 dumps where 2 are due``, the defect above. In
item 4 the channel is held at word 12, the last before the stop, and
``corr.run`` moves it to 13, so word 12 is never despread and no record
counts it. The mended RTL with the ``smp_capture.sv`` of release 1.1, in
which only the core side waits, passes items 1 to 3 and fails item 4 in
the same 8 passes. On the RTL of run r34 every item passes; items 1 to 3
also with ``+seed=2`` to ``+seed=5``. In the passing item 4 the core sits in
the waiting despread for the whole 3 us stop, as doc/interface.rst now
states.

``make function`` on commit 02bce9a passes lock, design, bench (twelve
runs), coverage (97.84% of lines, 95.25% of branches) and mutants (28 of 30
over all modules, 18 of 20 in control logic, with the survivors 14, 19, 93
and 108 of release 1.1). The local ``.ci/run`` on a clean clone of commit
ee810c0 with an empty HOME passed in 35 minutes beside this run.

Layout
------

Run r34 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a fresh clone
of commit 02bce9a in a folder under /var/cache, with an empty build folder
and the pinned thread counts. It ran in one piece: 2 hours 28 minutes of flow
and about 48 minutes of signoff, nearly all of it DRC (2,868 s), with the
other checks beside it. The netlist has 103,637 cells (run r32: 103,936).

================================ ============ ============ ============
step                             run r34      run r33      run r32
================================ ============ ============ ============
placed                           -0.022       -0.128       -0.033
after the tree                   -0.117       -0.120       -0.084
global routes, before repair     -1.086       -1.278       not recorded
global routes, repaired          -0.047       stopped      -0.016
round 1 extracted / repaired     -0.075 /                  -0.388 /
                                 +0.138                    +0.092
round 2 extracted / repaired     +0.095 /                  -1.607 /
                                 +0.116                    +0.138
signoff, final database          +0.088                    +0.138
================================ ============ ============ ============

Figures are setup worst slack at ss in func mode, in ns. Global routing had
no overflow. The tree added 401 hold buffers and the global routes 80. Hold
is +0.050 ns at ff in both modes. Signoff's worst setup path runs from
u_corr_array.fix_valid to u_corr_array.d2_state[8].

``signoff run signoff/clarion_corr.toml --record -j 12``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 926 s
   FAIL  clocks       14 of 16 items passed, 1115 s
           fail slew/func/tt_025C_1v80: 159.2 ps (at most 150), u_corr_array.ch_last_word[473]$_DFF_PN0_/CLK; 12 of 16251 pins over
           fail slew/shift/tt_025C_1v80: 159.2 ps (at most 150), u_corr_array.ch_last_word[473]$_DFF_PN0_/CLK; 12 of 16251 pins over
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  lvs          11 of 11 items passed, 1698 s
   PASS  routing      6 of 6 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 2868 s
   SIGNOFF FAIL clarion_corr (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

So run r34 is not signed off. The twelve clock pins over 150 ps at tt are
the ch_last_word flops behind two synthesis clock gates (_151800_ and
_151822_, sdlclkp_4 with six flops each), both on core_tap_123. A trial in
OpenROAD on the final database with signoff's tt parasitics swapped the tap
for a clkinv_16 and its delay cell for stronger ones: the gates' CLK slew
fell from 159 to 155 ps, but the flops stayed at 159 ps, so each gate's own
output net sets it. sdlclkp_4 is the largest gate of the library, so the
mend is a second gate for three of each gate's flops, or the flops placed
closer to their gate, by an ECO on the routed database followed by a full
signoff. That ECO was not run here. Run r32 met the same check with 143 ps.

The project's own checks on the final database: the floorplan check passes
(46.2%), the scan shift passes all 8 chains (16,251 flops), the four-state
reset simulation leaves 0 of 12 control outputs unknown, and the restart
check passes with 6 cycles and no short pulse. The clock check fails on
more limits than in run r32:

================== ========== ========== ========== ==========
clock              insertion  limit      skew       limit
================== ========== ========== ========== ==========
core_clk           4.695      4.0        0.791      0.8
smp_clk            3.102      3.0        0.691      0.6
host_clk           1.579      3.0        0.047      0.6
scan_clk (shift)   4.399      3.0        1.301      0.6
================== ========== ========== ========== ==========

Figures are in ns at ss, from ``make clock-check``. smp_clk now misses both
of its limits, where run r32 read 2.585 and 0.558 ns. ``make clock-stages``
on the final database shows the cause: the sample tree's area driver
smp_drive_area_4 (clkbuf_16) drives 603 fF through 0.30 ns of wire and takes
0.87 ns, so its leaves arrive at up to 3.10 ns while the earliest sample
sink sees 2.41 ns. The tree scripts are those of release 1.1, so the change
comes from the placement of the new netlist. In shift mode the sample group
arrives at 3.10 to 3.79 ns and the core group at 3.61 to 4.40 ns, which
gives scan_clk its 1.30 ns.

Power on the workload is 164.9 mW at tt (an estimate, with the SRAMs on
typical-only views), IR drop 0.57% on VSS and 0.55% on VDD. ``make
handoff`` wrote the hand-off views without error.

Not checked in this run: the bench at P = 8, a ``--release`` signoff, and
the ECO of the clock pin slew.
