Run r35: the clock gate split of the routed repair, release 1.2
===============================================================

Run r34, the clean ``make signoff`` of the crossing mends (commit 02bce9a,
runs/r34_crossing_mends.rst), passed every signoff check but one: the clock
pin slew at tt, 159.2 ps against 150 on twelve ch_last_word flops behind two
clock gates. This run mends that in the flow's routed repair and signs off
the result.

Cause
-----

Both gates, _151800_ and _151822_, are sdlclkp_4, the largest clock gate
of the library, each with six flops spread over about 80 by 46 um. On
signoff's tt parasitics of run r34 each gate's output net carries 50 fF, 36
fF of it wire, and the cell's tt table gives 164 ps of output slew at
52 fF whatever its input slew, so the gate's own output stage sets the slew
at its flops. A trial on the final database of run r34 with a stronger tap
and delay cell ahead of the gates lowered the gates' CLK slew from 159 to
155 ps and left the flops at 159 ps.

Mend
----

Commit ed62a93 adds a step to each round of the routed repair (doc/plan.rst,
Timing repair). flow/eco_extract.tcl also extracts the wires with the
kit's nominal OpenRCX rules, and flow/eco_clock_gates.tcl reads them with
the tt views in a session of its own and lists every clock gate whose
registers' clock pins reach 140 ps (CLOCK_GATE_SLEW in flow/config.mk).
flow/eco_timing.tcl gives each listed gate a second gate of the same master
on the same clock, enable and test enable nets, moves the half of the
gate's registers that lies further from it to the new gate, places the new
gate at their centre and then repairs as before, so that legalization
places the gate and the repair times its registers. Nothing else in the
flow, the RTL or the constraints changes.

Run
---

Run r35 starts from run r34's routed database before its routed repair
(5_3_fillcell.odb): a copy of run r34's build folder, in a clone of commit
ed62a93 whose files were all given one old date, so that make rebuilt no
stage before the routed repair. Those stages' inputs are the same as in
run r34: commit ed62a93 differs from 02bce9a in the bench, its case
scripts, documents, records, signoff/pending and the routed repair alone
(flow/eco_*, the Makefile's eco target), and the two settings that it adds
to flow/config.mk are read only by the routed repair. ``make signoff
SIGNOFF_ARGS="--record -j 12"`` then ran the routed repair (43 minutes for
both rounds), the finish (6 minutes) and signoff (50 minutes), with the
project's own checks and the hand-off views beside it.

Round 1 listed five gates and split them:

=================== ========== ============= ================== ==================
gate                registers  at tt before  after (old gate)   after (new gate)
=================== ========== ============= ================== ==================
_151822_            6          159.2 ps      86.9 ps            89.0 ps
_151800_            6          154.5 ps      91.9 ps            88.0 ps
_151846__clone_839  6          142.2 ps      78.3 ps            83.8 ps
_151912__clone_335  6          141.6 ps      93.1 ps            63.5 ps
_151891__clone_466  5          141.2 ps      80.9 ps            58.9 ps
=================== ========== ============= ================== ==================

"Before" is the flow's judgement on its own nominal extraction of run r34's
routed database; "after" is read on signoff's tt parasitics of run r35's
final database, worst register clock pin on each gate. Round 2 found no
gate at 140 ps or more.

================================ ============ ============
step                             run r35      run r34
================================ ============ ============
round 1 extracted / repaired     -0.075 /     -0.075 /
                                 +0.138       +0.138
round 2 extracted / repaired     +0.131 /     +0.095 /
                                 +0.131       +0.116
signoff, final database          +0.134       +0.088
================================ ============ ============

Figures are setup worst slack at ss in func mode, in ns; the steps before
the routed repair are run r34's. Round 1 added 47 cells (the five gates and
42 of the repair) and routed 128 nets again; round 2 added 4 cells and
routed 8 nets again. Hold at ff is +0.052 ns after round 2 and +0.051 ns
at signoff, in both modes.

``signoff run signoff/clarion_corr.toml --record -j 12``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 973 s
   PASS  clocks       16 of 16 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 1661 s
   PASS  lvs          11 of 11 items passed, 1850 s
   PASS  routing      6 of 6 items passed, 1884 s
   PASS  drc          3 of 3 items passed, 2994 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS clarion_corr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst register clock pin at tt is now 139.8 ps
(u_corr_array.ch_carr_phase[267], behind _151938__clone_151, which the flow
read under 140 ps). Setup at ss is +0.134 ns (u_corr_array.fix_valid to
d2_state[8], as in run r34), hold +0.051 ns at ff in both modes. Power on the
workload is 164.9 mW at tt (an estimate, with the SRAMs on typical-only
views), IR drop 0.57% on VSS and 0.55% on VDD, no pin over its slew,
capacitance or fanout limit, no antenna violation, and DRC, LVS and routing
clean.

The project's own checks on the final database: the floorplan check passes
(46.2%), the scan shift passes all 8 chains (16,251 flops), the four-state
reset simulation leaves 0 of 12 control outputs unknown, and the restart
check passes with 6 cycles and no short pulse. The clock check misses the
same limits as in run r34:

================== ========== ========== ========== ==========
clock              insertion  limit      skew       limit
================== ========== ========== ========== ==========
core_clk           4.695      4.0        0.791      0.8
smp_clk            3.102      3.0        0.691      0.6
host_clk           1.579      3.0        0.047      0.6
scan_clk (shift)   4.414      3.0        1.316      0.6
================== ========== ========== ========== ==========

Figures are in ns at ss, from ``make clock-check``; these rows stand in
signoff/pending. ``make handoff`` wrote the hand-off views without error.
The ``make signoff`` target exits with status 2 for the clock check, after
writing every result.

``signoff run signoff/clarion_corr.toml --release -j 12`` on the same
final database, with its own ``--out``, then passed all 30 checks in 52
minutes, with the record compared against runs/signoff.csv:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3120 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS clarion_corr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The local ``.ci/run`` on a clean clone of commit 54c627c with an empty HOME
passed in 38 minutes, beside that run.

Not checked in this run: the bench at P = 8, and a clean ``make signoff``
of commit ed62a93 in one piece; run r34 is that run up to the routed repair.
