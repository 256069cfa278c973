Run r37: the clean make signoff of the release 1.2 mends
=======================================================

Release 1.2 had three defects. A despread right behind the handover of a
released channel's gap dump started P samples late and read its word before
it was written. A stop of smp_clk within two edges of a word write stalled
the core for the whole stop. And its clock trees missed limits that release
1.1 had met (smp_clk) or missed by less (core_clk, scan_clk). This run lays
out the mends of all three as one change, from a clean checkout in one piece.
It ends in SIGNOFF FAIL on two checks that the mends broke (crossings and
electrical, below), so no release is made from it.

Causes and mends
----------------

* Handover. The despread that hands over a gap dump leaves its channel live
  and writes no field, but the select of the next despread of that channel
  took the pointer and the NCO fields from the write bus, and the word wait
  exempted a channel that still owed the dump. rtl/corr_array.sv now stalls
  that despread, and holds a code prime, for the cycle in which D0 holds the
  handover, so it is judged on its own word and selects the channel's own
  fields (review row R27). crossing_corners item 5 fails on release 1.2 in
  the 7 of 24 passes whose flush falls between the second despread and
  corr.run, and passes on the mended RTL (also at P = 8 in a trial build).
* Stop. The shown write pointer trails a write by one edge and its Gray copy
  by two, and the gap was shown only once the pointer had reached it, so a
  gate that closed within two edges of a write froze both. rtl/clk_rst_ctrl.sv
  now closes the sample gate only on an edge after which the core side sees
  every word written (smp_drained from rtl/smp_capture.sv), which holds the
  stop back by up to two edges. The capture shows a stop gap that cannot be
  sent on the stop's own edge, and takes back into the stop gap the words
  that a gap still waiting for the core side keeps unseen (review row R28).
  crossing_corners item 6 fails on release 1.2 in the 6 of 24 passes with
  k = 6 and 7, and gap_corners item 16 fails on release 1.2, and on the
  mended RTL with the capture of release 1.2; both pass on the mended RTL.
* Clock trees. In the placement of release 1.2's netlist a few sample flops
  lay up to 2.2 mm east of the sample buffers, and the area driver that
  reached them set smp_clk's insertion delay and skew. The tree stage now
  moves sample flops more than 100 um outside the box of the middle 90% of
  the domain's sinks to its edge (12 in this run). The shift balance took
  its target from the latest group, which the tree stage's pessimistic
  sample estimate made the sample group, so the core group was delayed by
  0.54 ns in run r34; the core group is now the target. The core root gate
  takes core_clk from its pin, as in the trial of run r31, and shift.sdc
  holds core_clk low.

Run r36, the first clean run of these changes (commit c9e49d3), stopped in
global routing with 57 overflows at the north face of u_dmem (GRT-0116),
where the channel's first row of gcells also holds 0.8 um of the macro. The
overflow fell from 1,193 violations after 5 iterations to 1 to 3 from
iteration 20 on, so more iterations would not have cleared it. A global
route of run r36's tree database with met3 and met4 planned at 90% of their
tracks, in place of 80% and 85%, routed without overflow at 6 and at 12
threads. Commit 0882e96 sets that, and run r37 started again from a clean
clone.

Run
---

Run r37 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a fresh clone
of commit 0882e96 under /var/cache, with an empty build folder, an empty
HOME and the pinned thread counts. It ran in one piece: 2 hours 1 minute of
flow and 47 minutes of signoff, nearly all of it DRC (2,835 s). Its placement and tree
databases are identical to run r36's (same checksums). The netlist has
104,138 cells (run r34: 103,637).

================================ ============ ============
step                             run r37      run r34
================================ ============ ============
after the tree, repaired         -0.019       -0.117
global routes, repaired          -0.224       -0.047
round 1 extracted / repaired     -0.415 /     -0.075 /
                                 +0.106       +0.138
round 2 extracted / repaired     -0.171 /     +0.095 /
                                 +0.114       +0.116
signoff, final database          +0.110       +0.088
================================ ============ ============

Figures are setup worst slack at ss in func mode, in ns. Round 1 split
eight clock gates (140.0 to 148.9 ps at tt on the flow's nominal
extraction), added 92 cells and routed 236 nets again, with one restart of
its routing step on a pin without access; round 2 split none and added one
cell.

``signoff run signoff/clarion_corr.toml --record -j 12``:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 378 s
           fail reset/core_rst_n#2: smp_rst_n to u_clk_rst.smp_gate_en: stage 1 of 2
           (u_clk_rst.smp_gate_en) must feed one flip-flop of its own clock and nothing
           else, and feeds l1_gap_record[0], l1_gap_record[10], l1_gap_record[11] and 148 more
   FAIL  electrical   18 of 19 items passed, 878 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
   PASS  slack        42 of 42 items passed, 881 s
   PASS  clocks       16 of 16 items passed, 1071 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  lvs          11 of 11 items passed, 1655 s
   PASS  routing      6 of 6 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2835 s
   SIGNOFF FAIL clarion_corr (not signed off): 27 passed; failed: crossings, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Both failures come from the mends, not from the layout:

* crossings. The reset entry of the raw-clock flops says that they take
  the pin directly and hold their reset value at their D inputs while it
  releases. The sample gate enable's D input now also reads the capture's
  drained flag, which comes from flops outside that group, so signoff takes
  u_clk_rst.smp_gate_en for the first stage of a reset chain, and a first
  stage may feed only the next flop. The flag is logically masked while the
  gate is closed, but the structure does not show it. A mend must keep the
  drained flag out of the D inputs of the flops that take the reset pin, for
  example by a stop stage of its own that feeds only the gate enable, with
  the capture's last-edge flag kept by a copy behind the gate.
* electrical. With the root gate on the core_clk pin the port net reaches
  the gate and the root multiplexer, and signoff wants a buffer or pad at
  each switching port. Run r31 had the same netlist there but never reached
  signoff. A clock buffer at the pin ahead of both cells, held in place like
  the trunk, mends it at about 0.1 ns of insertion delay.

The rest passes: setup +0.110 ns at ss (func), hold +0.049 ns at ff in both
modes, recovery +0.90 ns at ss, worst register clock pin 139.5 ps at tt
(l5_word_count[23]), no pin over its slew, capacitance or fanout limit, no
antenna violation, IR drop 0.57% on VSS and 0.55% on VDD, power on the
workload 163.5 mW at tt (an estimate, SRAMs 67.4 mW on typical-only views,
clock 40.1 mW), and DRC, LVS, routing, equivalence, gate-level simulation,
bench (with crossing_corners items 5 and 6 and gap_corners item 16),
coverage (97.84% lines, 95.16% branches) and mutants (28 of 30, 18 of 20).

The project's own checks on the final database: the floorplan check passes,
the scan shift passes all 8 chains (16,251 flops), the four-state reset
simulation leaves 0 of 12 control outputs unknown, and the restart check
passes with 6 cycles and no short pulse. The clock check:

================== ========== ========== ========== ========== ======================
clock              insertion  limit      skew       limit      release 1.2 (run r35)
================== ========== ========== ========== ========== ======================
core_clk           4.248      4.0        0.683      0.8        4.695, 0.791
smp_clk            2.356      3.0        0.356      0.6        3.102, 0.691
host_clk           1.616      3.0        0.142      0.6        1.579, 0.047
scan_clk (shift)   3.710      3.0        1.080      0.6        4.414, 1.316
================== ========== ========== ========== ========== ======================

Figures are in ns at ss, from ``make clock-check`` on the final database.
smp_clk meets both limits again, and core_clk and scan_clk end under their
release 1.0 figures (4.65, and 3.90 and 1.22 ns), but they still miss the
requirements' limits, so their rows stay in signoff/pending. At the tree
stage (placement estimate) the same check read core_clk 4.340 and 0.571 ns,
smp_clk 2.587 and 0.364 ns and scan_clk 3.701 and 0.571 ns, against 4.647
and 0.640, 3.739 and 1.031, and 4.471 and 1.031 ns on run r34's tree. The
routed sample group is early in shift mode (its SRAM clock pins at 2.63 ns
against 3.71 ns for the latest core flop), which sets scan_clk's skew.

``make handoff`` wrote the hand-off views without error. Not run: a
``--release`` signoff, the bench at P = 8 (crossing_corners item 5 passed
there in a trial build only), and a layout of the two mends above.
