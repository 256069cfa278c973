Run r38: the clean make signoff of release 1.3
=============================================

Run r37 (runs/r37_mends_of_release_1_2.rst) laid out the mends of release
1.2's three defects and failed two signoff checks: crossings, where the
sample gate enable read the capture's drained flag, and electrical, where
the core_clk pin met the root gate and multiplexer with no buffer. Commit
da62026 mended both but was not laid out. This run lays out the result of
one more change to the sample stop stage, from a clean checkout in one
piece, and signs it off as release 1.3.

The sample stop stage
---------------------

Signoff's reset scheme takes each flop on a raw reset pin whose D input
reads more than one plain copy of another flop on that pin as the first
stage of a chain, which may feed only the next flop, through no logic but
what ``gated_by`` names. On commit da62026 the stop stage smp_stop_ready
read the drained flag and fed the gate enable through logic that took the
enable and the synchronized request, and the gate enable, which also read
itself, was again a first stage. ``signoff run --only crossings -D
stage=2_floorplan`` on the floorplan database of that commit (40 s) said
so::

   FAIL  crossings    10 of 11 items passed, 40 s
           fail reset/core_rst_n#2: smp_rst_n to u_clk_rst.smp_gate_en: stage 1 of 2
           (u_clk_rst.smp_gate_en) must feed one flip-flop of its own clock and nothing
           else, and feeds l1_gap_record[0], ... and 150 more, smp_rst_n to
           u_clk_rst.smp_stop_ready: logic between stage 1 (u_clk_rst.smp_stop_ready)
           and u_clk_rst.smp_gate_en takes u_clk_rst.smp_gate_en, u_clk_rst.smp_stop_sync

Listing the enable and the request under ``gated_by`` cleared the second
part only. Commit 8ed57ab therefore builds the stage so that every flop on
smp_rst_n but one reads one plain copy of another:

* smp_stop_armed, behind the gate, takes the drained flag while the request
  is high and holds until it falls, and marks the last edge for the
  capture, as before;
* smp_stop_ready, on the raw clock, takes the same function and reads the
  armed copy in place of itself, and feeds only smp_gate_keep;
* the gate enable is the OR of smp_gate_open (a copy of the synchronized
  request) and smp_gate_keep (a copy of smp_stop_ready), and the
  acknowledge is a copy of smp_gate_keep.

The gate still closes at raw edge 4 to 7 of a request and opens at the
first edge after the request falls, but the sample acknowledge now falls at
raw edge 5, one edge after the gate opens. Two intermediate forms were
tried and left: holding the stage by its own output (crossings: the stage
then feeds itself) and taking the acknowledge from the OR (crossings: the
acknowledge reads two flops). A form without the hold reopened the gate
one edge after closing it when the drained flag fell on the last edge;
the bench caught it (crossing_corners item 6, 11 of 24 passes, and
``smp_stop_ack fell while smp_stop_req is high``). On commit 8ed57ab
crossings passed on the floorplan database and on run r38's placed
database, and ``signoff run --only lock,design,bench,coverage,mutants``
passed: bench 18 of 18, coverage 97.85% of lines and 95.27% of branches,
mutants 28 of 30 and 18 of 20 with the same four survivors (15, 20, 93 and
109). The bench's restart figure is 7, counted two edges after the
acknowledge, which on smp_clk is one edge late.

Run
---

Run r38 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a fresh clone
of commit 8ed57ab under /var/cache, with an empty build folder, an empty
HOME and the pinned thread counts. It ran in one piece: 2 hours 1 minute of
flow (17 minutes of placement, 10 of the tree, 11 of global routing and its
repair, 34 of detailed routing, 41 of routed repair, 5 of finish) and 42
minutes of signoff, 37 of them DRC. The netlist has 104,105 cells. Global
routing ran with no overflow. The tree stage put clk_trunk_port
(clkbuf_16) on the core_clk pin, which then drives only that buffer.

================================ ============ ============
step                             run r38      run r37
================================ ============ ============
after the tree, repaired         -0.032       -0.019
global routes, repaired          0.000        -0.224
round 1 extracted / repaired     +0.025 /     -0.415 /
                                 +0.129       +0.106
round 2 extracted / repaired     +0.130 /     -0.171 /
                                 +0.130       +0.114
signoff, final database          +0.128       +0.110
================================ ============ ============

Figures are setup worst slack at ss in func mode, in ns. Round 1 split five
clock gates (140.7 to 145.7 ps at tt on the flow's nominal extraction),
gave five long wires a repeater, added 106 cells and routed 236 nets again,
with one restart of its routing step on a pin without access (DRT-1231);
round 2 split none and added one cell.

``signoff run signoff/clarion_corr.toml --record -j 12`` ended
``SIGNOFF PASS clarion_corr: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``: setup +0.128 ns at ss (func), hold +0.044 ns at
ff in both modes, recovery +2.25 ns at ss, removal +0.93 ns at ss and +0.28
ns at ff, worst register clock pin 138.4 ps at tt
(u_corr_array.ch_pointer[505]), no pin over its slew, capacitance or
fanout limit and a buffer at every port, crossings 9 of 9, no antenna
violation, IR drop 0.57% on VSS and 0.56% on VDD, power on the workload
166.0 mW at tt (an estimate, SRAMs 67.4 mW on typical-only views, clock
41.9 mW), and DRC, LVS, routing, equivalence, RTL comparison, gate-level
simulation (24 of 24), bench, coverage and mutants as above.
runs/signoff.csv holds its 22 recorded figures.

The project's own checks on the final database: the floorplan check
passes, the scan shift passes all 8 chains (16,254 flops), and the
four-state reset simulation leaves 0 of 12 control outputs unknown. The
restart bench of commit 8ed57ab did not compile (Icarus: ``sorry: unpacked
array parameters are not supported yet``, from the acknowledge limits that
commit da62026 wrote); commit 9000c46 mends the bench alone. With it, on
run r38's final database, the four-state ``make restart-check`` fails with
19 unknown sample pulses at each probe (128 full, none short; core side
333 full, none unknown), and ``make restart-check-zero``, the same bench
from flops without a reset at 0, passes with none short or unknown and 6
restart cycles. doc/restart.rst traces the unknowns to the synchronous
clear of the capture's shown pointer (x | !x in four-state simulation). The
clock check:

================== ========== ========== ========== ========== ======================
clock              insertion  limit      skew       limit      run r37
================== ========== ========== ========== ========== ======================
core_clk           4.535      4.0        0.560      0.8        4.248, 0.683
smp_clk            2.440      3.0        0.260      0.6        2.356, 0.356
host_clk           1.572      3.0        0.063      0.6        1.616, 0.142
scan_clk (shift)   3.771      3.0        0.914      0.6        3.710, 1.080
================== ========== ========== ========== ========== ======================

Figures are in ns at ss, from ``make clock-check`` on the final database.
smp_clk meets both limits, and core_clk and scan_clk end under their
release 1.0 figures (4.65, and 3.90 and 1.22 ns) but still miss the
requirements' limits, so their rows stay in signoff/pending. core_clk's
latest sink is u_corr_array.ch_acc[2375] at 4.535 ns, behind the clock
buffer at the pin (the raw-clock flops beside the root gate see 0.51 ns),
the root gate and the tree below B, in a placement that differs from run
r37's.

``make handoff`` wrote the hand-off views without error. After the run,
``signoff run signoff/clarion_corr.toml --release -j 12`` on the same final
database, with its own output folder, ended ``PASS  record  24 of 24 items
passed`` and ``SIGNOFF PASS clarion_corr: 30 passed; not applicable:
frozen, rebuilt, levels, faults`` (DRC 2,749 s). Not run: the bench at
P = 8, and a ``make signoff`` in one piece at commit 9000c46 or later,
whose RTL, constraints and flow equal commit 8ed57ab's.
