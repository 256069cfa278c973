Run r32: the clean ``make signoff`` of the mended RTL
=====================================================

Release 1.0 had thirteen defects that show at the ports of ``clarion_corr``:
six of them lose or corrupt data (gap records, word counts, the report
FIFO), the others break the order of packets, CORE_CTRL, the stall of a
host access to a channel and the host port at a core reset. Each is mended
at its cause in the RTL, the specification (doc/interface.rst), the
reference model and the other documents follow, and the mended design is
laid out once, in this run.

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
     - a stop of smp_clk inside a stop of core_clk declares no gap
     - the sample side finds a stop on the last edge before its gate closes and sends it as a gap
     - 033b708
   * - 2
     - a channel held at its epoch inside a word loses that word to the writer
     - the channel's lag counts the held word while the epoch despread's pointer step waits for its fix-up
     - 9045656
   * - 3
     - a flush while a band drops words takes them out of the word count
     - the sample side keeps a count of completed words that the core side reads at the flush
     - 033b708, a00889f
   * - 4
     - an overrun under continuous samples never ends
     - a gap is acknowledged at its declaration, and words are written behind a gap that waits
     - 033b708, 1d758c1
   * - 5
     - a half-stored report takes in the next program's report
     - starting the core drops a report left open
     - de04686
   * - 6
     - gap records are lost behind a stalled host_tx
     - eight records a band wait in the packet engine, and a gap retires without its record
     - fa5132e, 033b708
   * - 7
     - packets leave out of the order of completion
     - tags in the order of completion, and a reply counts the packets ahead of it
     - fa5132e
   * - 8
     - a gap dump's stamp follows the pointer
     - each channel keeps the word count of its last samples
     - e8bde58, a5449d7
   * - 9
     - a channel released from a flush gap during the sample reset gets a second dump
     - a waiting despread is held only behind a gap that is open or not yet declared
     - 033b708
   * - 10
     - a stop while a band drops words is placed before them
     - an overrun that is still dropping words takes the stop into its gap
     - 033b708
   * - 11
     - CORE_CTRL = 1 in the cycle after a halt by ECALL sticks
     - the halt clears the run bit on its own edge and wins over a write
     - 7903d06
   * - 12
     - a host access to a channel waits for a run of despreads
     - the host slot is held until the access goes
     - af70c1e
   * - 13
     - host_rx takes three words after core_rst_n asserts
     - the host domain keeps its own copy of the core reset
     - 75c5888

The first layout of the mends (a placement of commit 5683fcc, not recorded
otherwise) missed setup by 0.64 ns at ss on 67 endpoints, all behind the
Gray decode of the completed-word count: the flush formed the decode, the
sum with the base and the new word count in one cycle. Commit a00889f
registers the decoded sums, one of them a word higher for a Gray step in the
last cycle, which gives the same count in the same cycle.

Tests
-----

Each defect has a scenario in the bench runs ``gap_corners`` and
``host_corners`` (doc/verification.rst), written from the specification and
checked at the ports. With the bench of commit c2bbeb0 and the RTL of
release 1.0 (commit 2d7ad7b), every scenario fails, and the ``restart`` run
fails on the host port rule of defect 13
(``signoff run --only design,bench``). The first failing line of each:

.. code-block:: text

   ITEM 1 FAIL: L1 records none, expected {2, L1, 0} at 10; L5 records none, expected {2, L5, 0} at 10; ...
   ITEM 2 FAIL: L1 records {1, L1, 5} at 521, expected {1, L1, 6} at 521
   ITEM 3 FAIL: L1 word count after the flush is 520 (00000208), expected 569 (00000239); ...
   ITEM 4 FAIL: records {1, L1, 37} at 553 {1, L1, 157} at 710 {1, L1, 23} at 733 {1, L1, 23} at 756 ...
   ITEM 5 FAIL: report of the next program after 11 words cut never came (a0020222 ...) (10 misses, 0 bench errors)
   ITEM 6 FAIL: L1 records {2, L1, 0} at 5 ... {2, L1, 0} at 25, expected {2, L1, 0} at 5 ... {2, L1, 0} at 40
   ITEM 7 FAIL: round 0: packet 6 is L1 record, expected report 4 (2 misses, 0 bench errors)
   ITEM 8 FAIL: channel 0 dump word 10 is 3 (00000003), expected 0 (00000000); ...
   ITEM 9 FAIL: the despread after the release was answered while the sample side was in reset; ...
   ITEM 10 FAIL: L1 records {2, L1, 0} at 520 {1, L1, 44} at 564, expected {1, L1, 44} at 564 {2, L1, 0} at 564
   ITEM 11 FAIL: phase 1/3, gap 17: CORE_CTRL reads 1 with STATUS[0] 0 (2 misses, 0 bench errors)
   ITEM 12 FAIL: run of 300 despreads took 572 cycles with a host read of its channel, 304 alone (4 misses, 0 bench errors)
   ITEM 13 FAIL: round 0: 3 words taken from 575132.675 ns, after core_rst_n asserted at 575132.322 ns (8 misses, 8 bench errors)

On the mended RTL every scenario passes. Items 14 and 15 of ``gap_corners``
were added for two mutants that the runs left alive. Item 14 fails on
release 1.0 too, item 15 passes there.

``make function`` on commit c2bbeb0 passes lock, design, bench (eleven
runs), coverage (97.83% of lines, 95.22% of branches) and mutants (28 of 30
over all modules, 18 of 20 in control logic). Mutant 93 (the core's running
flag after ECALL kept for one more cycle) survives, and no check from the
specification catches it (doc/verification.rst).

Layout
------

Run r32 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a fresh clone
of commit a00889f in a folder under /var/cache, with an empty build folder
and the pinned thread counts (6 for placement, 8 for the tree, 12 for
routing and the routed repair). It ran in one piece, with no step by hand,
from RTL to the signoff run, the project's own checks and the hand-off
views: 2 hours 19 minutes of flow and 49 minutes of signoff, of which DRC
took 50 minutes beside the other checks.

================================ ============ ==========================
stage                            minutes      run r27
================================ ============ ==========================
synthesis and placement          22           15
tree and two-mode repair         13           8
global route and its repair      13           9
detailed route, antenna rounds   43           31
routed repair, two rounds        42           39
final stage                      7            7
================================ ============ ==========================

The netlist has 103,936 cells (run r27: 97,267), and the placed database
109,891. Setup worst slack at ss in func mode, from the flow's repair
reports and the routed repair's own extraction:

================================ ============ ==========================
step                             run r32      run r27
================================ ============ ==========================
placed                           -0.033       +0.004
after the tree                   -0.084       +0.033
global routes, repaired          -0.016       +0.069
round 1 extracted / repaired     -0.388 /     -0.237 /
                                 +0.092       +0.175
round 2 extracted / repaired     -1.607 /     not recorded
                                 +0.138
signoff, final database          +0.138       +0.177
================================ ============ ==========================

Figures are in ns. Global routing had no overflow. The second round's
extraction found the worst path into u_rv_core.u_mul.two[6] at -1.319 ns in
its repair's first iteration, on wires that the first round had routed
again; the repair met it with 6 resized cells and 1 buffer, and signoff
reads +0.138 ns on the final database, so the second round was needed.
Hold is +0.050 ns at ff in both modes, after 300 hold buffers at the tree,
47 on the global routes and 10 and 2 in the two routed-repair rounds.

``signoff run signoff/clarion_corr.toml --record -j 12``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 962 s
   PASS  electrical   19 of 19 items passed, 957 s
   PASS  power        6 of 6 items passed, 1014 s
   PASS  clocks       16 of 16 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1675 s
   PASS  lvs          11 of 11 items passed, 1738 s
   PASS  routing      6 of 6 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 2977 s
   SIGNOFF PASS clarion_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The signoff run on commit a00889f has the bench of that commit, without
gap_corners items 14 and 15, so its mutant check reads 26 of 30 and 18 of
20 (both passing); ``make function`` on commit c2bbeb0 reads 28 of 30.

The project's own checks on the final database: the floorplan check
passes, the scan shift passes all 8 chains (16,243 flops), the four-state
reset simulation leaves 0 of 12 control outputs unknown, and the restart
check passes with 6 cycles and no short pulse. The clock check fails, as
for release 1.0, so ``make signoff`` exits with status 2 after writing
every result:

================== ========== ========== ========== ==========
clock              insertion  limit      skew       limit
================== ========== ========== ========== ==========
core_clk           4.613      4.0        0.766      0.8
smp_clk            2.585      3.0        0.558      0.6
host_clk           1.589      3.0        0.059      0.6
scan_clk (shift)   3.834      3.0        0.884      0.6
================== ========== ========== ========== ==========

Figures are in ns at ss, from ``make clock-check``. Against run r27, core_clk
skew falls from 0.851 to 0.766 ns and meets its limit, and scan_clk skew
from 1.22 to 0.88 ns. The tree scripts are those of release 1.0, so the
change comes from the placement of the new netlist. Insertion delay on
core_clk and scan_clk and skew on scan_clk stay open in signoff/pending.

``signoff run signoff/clarion_corr.toml --release -j 12`` on the same clone
and final database, after ``runs/signoff.csv`` had taken the run's figures,
gave ``SIGNOFF PASS clarion_corr: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, the record check now comparing the figures
within 2%.

Not checked in this run: the bench at P = 8, and the hand-off views beyond
their being written (``make handoff`` ended without error).
