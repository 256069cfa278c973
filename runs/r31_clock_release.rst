Run r31: clock trees within the clock limits
============================================

Run r31 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone
of commit 4ab0368 with an empty build folder and an empty HOME, started at
07:24 on this machine. It carries four changes to the clock trees:

* The core root gate takes core_clk straight from the pin, and the root
  multiplexer only feeds the three raw-clock flops (rtl/clk_rst_ctrl.sv).
  In shift mode constraints/shift.sdc holds core_clk low, since its only
  load is then the gate, whose output the multiplexer at B deselects.
* The global route step gives the 45 trunk, spine and scan feed nets a rule
  of double width and spacing on met3 and met4 (flow/global_route_step.tcl,
  as in run r30).
* The routed repair keeps the wires of the ruled nets: its routing step
  releases no ruled net, and its legalization keeps three sites clear on
  either side of every unchanged cell on a ruled net.
* Each round of the routed repair aligns the core taps (func mode) and the
  scan_clk groups (shift mode) on its extracted wires before the data repair
  (flow/eco_align.tcl).

The routed repair stopped twice on the way and the clone was brought
forward to the fixing commit each time, between stages, without rebuilding
anything that had already run:

* Before the routed repair, the clone moved to commit 338d249, which
  differs in flow/eco_align.tcl, flow/eco_timing.tcl and
  constraints/shift.sdc. The shift.sdc of commit 4ab0368 bounded the root
  gate's enable with a set_max_delay and left core_clk as an input without
  a delay in shift mode, which ``signoff run --early`` rejected in CI
  (constrained: 1 input without set_input_delay). The two-mode repairs
  after the tree and on the global routes ran with that file. Neither
  version constrains a path that those repairs changed, but that they would
  have given the same result was not shown.
* The first round of the routed repair then stopped inside the alignment
  with ``[ERROR GRT-0703] No segment was found in the routing that connects
  to the pin position``. The alignment ran inside the repair session, after
  ``global_route -start_incremental``, and the global router's incremental
  update failed on a net whose delay cell had been given a shorter master.
  Commit bc6db42 moves the alignment into a session of its own without the
  global router, takes the wires off the nets that it changes and lets the
  repair session route them globally with every other unwired net. The run
  went on from the routed repair at 10:10 with that commit.

Tree stage and routed tree
--------------------------

``make clock-stages`` and ``make clock-check`` on the tree database
(4_cts.odb, placement estimate with the tree stage's clock wire RC) and on
the routed database before the repair (5_3_fillcell.odb, extracted wires),
at ss:

=================================== ===================== =====================
group                               tree stage (estimate) routed, before repair
=================================== ===================== =====================
core_clk, func mode                 3.731 to 4.307 ns     3.339 to 3.992 ns
smp_clk                             2.588 to 3.045 ns     2.305 to 2.727 ns
host_clk                            1.792 to 1.980 ns     1.610 to 1.778 ns
scan_clk, core group                3.319 to 3.895 ns     3.052 to 3.706 ns
scan_clk, sample group              3.321 to 3.778 ns     2.708 to 3.130 ns
scan_clk, host group                3.601 to 3.789 ns     3.258 to 3.426 ns
scan_clk, raw core flops            3.651 ns              3.450 ns
scan_clk, raw sample flops          3.714 ns              3.284 ns
=================================== ===================== =====================

The estimate is pessimistic everywhere, by 0.2 to 0.3 ns on the core group
and by 0.61 to 0.65 ns on the sample group, so the shift balance of the
tree stage, which took the sample group as the latest in shift mode and
gave the core branch a clkbuf_8 (0.34 ns) to match it, leaves the routed
sample group 0.46 ns early. This is the misjudgement of review item R26,
and the routed alignment is there to correct it.

The routed stages of the latest core_clk sink before the repair:

======================================== ======== ========================
stage                                    ss (ns)  tree stage estimate (ns)
======================================== ======== ========================
core_clk pin (driving cell)              0.075    0.085
root gate, sdlclkp_4                     0.459    0.468
trunk, two clkinv_16                     0.558    0.748
multiplexer at B (nand2_4, nand2_8)      0.427    0.457
spine, side and express clkinv_16        0.789    0.831
segment clkinv_16                        0.221    0.237
tap alignment delay, clkdlybuf4s18_1     0.591    0.603
tap, clkinv_8                            0.358    0.372
channel gate, sdlclkp_4                  0.514    0.506
B to the pin                             2.473    2.548
total                                    3.992    4.307
======================================== ======== ========================

Against run r27's routed tree (root multiplexer 0.32 ns, 4.648 ns in all)
the root gate now follows the pin directly, and the ruled trunk takes
0.56 ns. The latest sink is not behind the farthest tap: it sits behind a
tap that the tree stage padded to the latest midrange and whose channel
gates spread its sinks.

``make clock-wires`` on the same database: the 45 ruled nets (the rule
takes every net named clk_trunk*, clk_spine* or scan_feed*, the 28 segment
nets among them) have 24,229 um of wire, 2,154 um of it on met1 and met2.
The 28 segment nets hold 1,775 um of that, 50 to 85 um each at ten or
eleven pins, which is their pin access, and on every path that the stage
report follows a segment wire takes 0 to 2 ps at ss. No other ruled net
has more than 81 um on met1 and met2 (scan_feed_west, 50 pins), and the
east express wire that had 640 um there in run r27 has 6 um.

Routed repair
-------------

The first round's alignment (flow/eco_align.tcl) took 3.752 ns, the
midrange of the latest tap without delay cells, as the target in func mode,
shortened or took out 115 delay cells of taps that arrived later, and then
padded every tap to the latest midrange with 261 cells. In shift mode it
took the core branch's clkbuf_8 out and padded the sample, host and raw
groups. Each tap ends within 0.17 ns of its target, not within the 50 ps
aimed at: a delay cell is 0.27 to 0.6 ns at ss, and a trial insertion
takes the extracted wires off the nets it touches, so the timer sees the
rest of a segment without its wire. The second round shortened nothing and
added 299 cells.

``make clock-check`` and ``make clock-wires`` on the database after the
first round (5_route.odb of round 1, extracted wires, ss):

============================ ===================== =====================
figure                       before the repair     after round 1
============================ ===================== =====================
core_clk insertion, skew     3.992, 0.653 ns       4.224, 0.541 ns
smp_clk insertion, skew      2.727, 0.422 ns       2.727, 0.423 ns
host_clk insertion, skew     1.778, 0.168 ns       1.779, 0.168 ns
scan_clk insertion, skew     3.706, 0.998 ns       3.997, 0.605 ns
ruled wire on met1 and met2  2,154 um              4,822 um
============================ ===================== =====================

Skew fell on both clocks, as intended, but insertion delay rose by 0.23 to
0.29 ns, for two reasons:

* Every group is padded to the latest midrange, and the latest is a tap
  that could not be trimmed closer than the size of one delay cell. The
  target is therefore up to 0.17 ns above the latest unpadded tap, and a
  second round pads again from the new latest, so the insertion delay
  climbs with each round. A target bounded by the latest unpadded tap, with
  finer steps than whole delay cells, would hold it, and was not tried.
* The trunk and express nets lost their wires although the routing step no
  longer releases them: clk_spine_east_express_3 went from 5 to 641 um of
  met1 and met2, clk_trunk_1 from 10 to 103 um. The detailed router rips up
  and reroutes neighbouring wires while it clears violations round the
  changed nets, ruled nets included, and the rule holds the layer choice of
  the global route only. Holding those wires needs them taken out of the
  router's reach (as special nets, for example), which the flow does not
  do yet.

Hold after the first round's routing was -0.157 ns at ss and -0.171 ns at
ff on the extracted wires. The second round's alignment alone brought it to
+0.026 ns at ff, before its repair.

Second round and stop
---------------------

The second round extracted setup +0.079 ns and hold -0.171 ns at ff, and its
repair ended at setup +0.119 ns at ss and hold +0.050 ns at ff in both
modes with 193 cells added. Its routing step then stopped, after one restart
on a pin without access (DRT-1231 on an untouched reset pin, as in earlier
runs), in the router's own check at the end:

::

   Error: clk_trunk_0_net 2 pin not visited #guides = 37
   Error: clk_trunk_1_net 1 pin not visited #guides = 139
   Error: checkConnectivity break, net clk_spine_west_express_0_net
   [ERROR DRT-0206] checkConnectivity error.

The trunk and express nets had kept their wires, since the routing step no
longer releases a ruled net, but the router had ripped up parts of them
while it rerouted the nets beside them, as in the first round, and this
time left them open. Run r31 therefore has no final database and no
signoff run, and the project's own checks on a final database were not run.

Outcome
-------

Keeping a ruled net's wire while the router works beside it does not hold:
the router moves such wires anyway, onto met1 and met2 in the first round
and into an open net in the second. A flow that keeps these wires must take
them out of the router's reach, and the padding of the alignment must be
bounded, before the four changes can be judged by a whole run. Neither was
done in the time left, and a third try of run r31 could not have reached a
signoff verdict before this record was due. No release is therefore made
from it, and main keeps the flow, RTL and constraints of release 1.0 (commit
0219bec): commit bec293b and those after it that carried the changes are
reverted. Kept from the run are the shift groups of ``make clock-stages``,
the tree stage's alignment procedures in flow/clock_align.tcl (the same
steps as before), the findings below and the review rows R22 to R26.

* With the root gate on the core_clk pin, core_clk was routed at 3.99 ns
  before the repair, 0.26 ns under run r30 (run r27's tree with the same
  wire rule). The trees of the two runs were built apart, so not all of the
  difference is the root gate. shift.sdc must then hold core_clk low
  in shift mode (``signoff run --early`` passed constrained, exceptions and
  sdc that way on the placed database of commit 4ab0368).
* The routed repair's RSZ-0074 of run r30 comes from repair_timing itself:
  on a database in which every net still holds its wire it estimates the
  nets that it changes from global routes, and the global router makes none
  for wired nets. A round that adds nothing before repair_timing therefore
  stops there. Run r31 guarded against it by sizing only in such a round;
  the guard is not in release 1.0's flow, which never met the condition.
* ``set_mode`` does not change the timer's command mode in this OpenROAD
  (``sta::set_cmd_scene`` does), which the flow's per-mode commands in
  flow/repair_modes.tcl and flow/eco_timing.tcl rely on.
* repair_antennas stops on a kept net (ODB-0373), so the routed repair's
  routing step must release kept nets before its antenna rounds if a later
  step keeps nets.

What was not run
----------------

Run r31 has no final database, so no signoff run, hand-off views, scan
shift, reset simulation or restart check were made on it. The flow on main
was not run again after the reverts: it is the flow of release 1.0, which
run r27 built, except that the tree stage's procedures now live in
flow/clock_align.tcl, with the same steps in the same order. The CI flow
through placement passed on commit bc6db42 (34 minutes on a clean clone
with an empty HOME, beside run r31).
