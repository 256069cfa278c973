Runs r28 to r30: clock trunk and spine wires on met1 and met2
=============================================================

Cause
-----

On run r27's final database ``make clock-stages`` gives the routed delay of
every stage to the latest core_clk sink (ss, extracted wires). The east
express stage ``clk_spine_east_express_4`` drives four segment inverters
between 1.8 and 2.1 mm east of B::

  spine      clk_spine_east             clkinv_16   0.312   0.013      6    249.8    2.155
  spine      clk_spine_east_express_4   clkinv_16   0.298   0.520      4    611.0    2.973

Its wire takes 0.520 ns. On the tree stage's placement estimate, where a
clock net that drives no register is a met3 wire, the farthest express
stage's wire takes 0.115 ns. ``make clock-wires`` (scripts/clock_wires.tcl,
new) gives the routed layers of every trunk, spine and scan feed net. On run
r27's final database 3,288 of their 24,998 um of wire lie on met1 and met2:

=============================== ======= ======= ======= ======= =====
net                             met1    met2    met3    met4    pins
=============================== ======= ======= ======= ======= =====
clk_spine_east_express_4        368     272     1,626   104     5
clk_spine_east_express_5        0       265     2,131   425     3
clk_trunk_1                     195     14      922     0       2
scan_feed_branch                47      317     30      581     2
clk_spine_east_express_0        5       14      569     0       5
=============================== ======= ======= ======= ======= =====

Lengths are in um. met1 and met2 have 0.89 ohm/um in the platform's RC
table, met3 and met4 0.157 ohm/um, so 640 um of met1 and met2 weigh as much
as 3.6 mm of met3. flow/pre_global_route.tcl sets ``set_routing_layers
-clock met3-met4``, which should hold these nets off met1 and met2 except at
their pins. The segment nets have 40 to 80 um of met1 and met2 each, which
is their pin access at ten or eleven pins.

Run r28: the layer settings in the repair session
-------------------------------------------------

flow/repair_modes.tcl routes again, after its repairs, the nets whose pins
moved, in a session of its own that did not source
flow/pre_global_route.tcl. Commit eb509c8 sourced it there, and run r28 ran
``make signoff`` on a clean clone of that commit. It gave the same figures
as run r27 step by step: the same tree, the same repair on the global routes
(setup -1.228 ns before and +0.069 ns after at ss), the same antenna rounds,
the same wire length per layer after detailed routing and the same first
extraction of the routed repair (setup -0.237 ns at ss). The guides of
``clk_spine_east_express_4`` in 5_1_grt.odb were equal to run r27's (538 um
of met1 and 426 um of met2). Commit b07e553 reverts the change, and run r28
was stopped in its routed repair, since it repeated run r27.

Global route sessions on run r27's tree
---------------------------------------

The flow's own global route step, run again on a copy of run r27's tree
database (4_cts.odb) with the committed flow, gave the same guides as run
r27, so the met1 comes from that step and not from the repair session. Three
sessions then ran ``pin_access`` and ``global_route -congestion_iterations
30`` on the same 4_cts.odb with the layer settings of
flow/pre_global_route.tcl, each loading something else:

=========================================== ======= ======= ======= ======= =============
loaded besides the database                 met1    met2    met3    met4    clock nets
=========================================== ======= ======= ======= ======= =============
nothing                                     62      196     2,089   648     0
Liberty views, no constraints               524     172     1,768   337     0
Liberty views and 4_cts.sdc (as the flow)   538     426     1,724   117     2,940
=========================================== ======= ======= ======= ======= =============

The figures are the guide lengths in um of ``clk_spine_east_express_4``, and
the last column is the router's count of clock nets (GRT-0019). With no
Liberty view loaded the router keeps the net on met3 and met4 apart from its
pin access. With the Liberty views loaded it gives the net long runs of met1,
with or without clocks. Why the Liberty views change the layer range of this
net was not found: its loads are the inputs of four clkinv_16, none a
register clock pin, and ``clk_spine_east_express_5`` (two such loads) kept
to met3 and met4 in run r29 below. Run r30 below gives these nets a
non-default rule instead.

Run r29: the global route with the clocks removed
-------------------------------------------------

Run r29 started from a copy of run r27's tree database and ran ``make
route`` in a clone of commit b07e553 whose global route step had a hook of
its own, not committed: it sourced flow/pre_global_route.tcl and wrapped
``global_route``, so that the router ran with every clock deleted and
4_cts.sdc was read again after it. The first try stopped inside the router
with ORD-2018, raised by the timer while it seeded the input delays that
have a reference pin (the port budgets), so the second try added
``-critical_nets_percentage 0``: no net is routed as timing-critical, as
when no clock is defined, and the second try ran through.

The router found no clock net. ``clk_spine_east_express_5`` kept to 18 um
of met1 and 18 um of met2 guides (r27: 38 and 417) and ``clk_trunk_1`` had
210 um of met1 (r27: 311), but ``clk_spine_east_express_4`` still had 537 um
of met1 and 351 um of met2. The repair on the global routes ended at setup
+0.102 ns and hold +0.343 ns at ss (r27: +0.069 and +0.343 ns), hold +0.050
ns at ff in both modes.

Detailed routing then ended with no violation and 9 antenna nets after its
two rounds (r27: 8). ``make clock-wires`` and ``make clock-check`` on the
5_2_route.odb of both runs, before any routed repair:

=========================================== ============== ==============
figure (ss, extracted wires)                run r27        run r29
=========================================== ============== ==============
trunk, spine and feed wire on met1 and met2 3,281 um       3,053 um
of it, clk_spine_east_express_4             368 / 272 um   377 / 188 um
core_clk insertion delay, skew              4.648, 0.851   4.643, 0.838
scan_clk insertion delay, skew (shift)      3.899, 1.312   3.880, 1.307
smp_clk insertion delay, skew               2.628, 0.476   2.634, 0.484
host_clk insertion delay, skew              1.535, 0.057   1.535, 0.053
=========================================== ============== ==============

Limits: 4.0 and 0.8 ns for core_clk, 3.0 and 0.6 ns for the others. The
latest core_clk sink is behind ``clk_spine_east_express_4`` in both runs,
whose wire kept its met1, so run r29 moved the figures by 5 to 19 ps. Even
a clean met3 route would not close the limits. On run r27's final database
the routed express stage takes 0.818 ns (0.298 ns cell and 0.520 ns wire),
input to the next inverter's input; the placement estimate on run r27's
4_cts.odb gives 0.63 to 0.66 ns for the same stage (its larger estimated
load slows the cell). Its sinks would gain about 0.2 ns, and core_clk would
stay near 4.45 ns of insertion delay against 4.0.

Run r30: a wire rule on the trunk, spine and feed nets
------------------------------------------------------

Run r30 started, like run r29, from a copy of run r27's tree database and
ran ``make route``, in a clone of commit 8a28e77 whose global route step
sourced flow/pre_global_route.tcl and then gave the 45 trunk, spine and
scan feed nets a non-default rule of double width and double spacing on
met3 and met4 (``create_ndr``, ``assign_ndr``). The clocks stayed loaded. A
session of the same global route on run r27's tree with the Liberty views
and no constraints had first kept ``clk_spine_east_express_4`` to 30 um of
met1 and 30 um of met2 guides with this rule. Commit d0fae67 put the same
step in the flow as flow/global_route_step.tcl (differing from run r30's
only in its comments and the number of its error message), and commit
e2869a1 takes it out again, for the routed repair below.

The router found 2,940 clock nets, as in run r27, and gave
``clk_spine_east_express_4`` 30 um of met1, 30 um of met2, 2,156 um of met3
and 376 um of met4 guides. It ended with no overflow and 8,407,650 um of
wire (r27: 8,396,368 um). The repair on the global routes went from setup
-1.260 ns to +0.092 ns at ss (r27: -1.228 to +0.069 ns), with hold +0.340 ns
at ss and +0.050 ns at ff in both modes. Detailed routing ended with no
violation and 7 antenna nets after its two rounds (r27: 8).

On the 5_2_route.odb of each run, before any routed repair (ss, extracted
wires; ``make clock-check`` and ``make clock-wires``):

=========================================== ============== ==============
figure                                      run r27        run r30
=========================================== ============== ==============
trunk, spine and feed wire on met1 and met2 3,281 um       2,244 um
of it, clk_spine_east_express_4             368 / 272 um   54 / 13 um
core_clk insertion delay, skew              4.648, 0.851   4.256, 0.634
scan_clk insertion delay, skew (shift)      3.899, 1.312   3.522, 0.941
smp_clk insertion delay, skew               2.628, 0.476   2.634, 0.491
host_clk insertion delay, skew              1.535, 0.057   1.538, 0.066
=========================================== ============== ==============

core_clk skew meets its limit of 0.8 ns there, and the other three misses
shrink by 0.37 to 0.39 ns: core_clk insertion delay still misses 4.0 ns by
0.26 ns, and scan_clk misses 3.0 ns by 0.52 ns and 0.6 ns of skew by
0.34 ns. Of the remaining 2,244 um on met1 and met2, 1,825 um belong to
the 28 segment nets, which drive ten or eleven taps each over short
distances, and no other net has more than 74 um.

Routed repair of run r30
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco`` then ran on run r30. Its first round extracted setup -0.244
ns at ss and hold -0.049 ns at ff (r27: -0.237 and -0.029 ns), gave 2 long
wires a repeater, and its routing step, after one restart on a pin without
access as in run r27, routed 54 changed cells and 536 nets beside them
again. The second round then extracted setup -0.020 ns and hold -0.095 ns
at ss, and hold -0.167 ns at ff (r27: +0.179, +0.341 and +0.050 ns). The
worst hold path at ff runs from u_corr_array.ch_acc[3705] (clock at 1.052
ns) to the scan input of u_corr_array.acc_base[107] (clock at 1.512 ns).
The second round's repair_timing then stopped with ``[ERROR RSZ-0074]
Failed to build tree from global routes for pin 'place10738/X' and net
'net10737'``, so run r30 has no final database.

On the 5_route.odb that the first round wrote:

=========================================== ============== ==============
figure (ss, extracted wires)                r30 routed     r30 after the
                                                           first round
=========================================== ============== ==============
trunk, spine and feed wire on met1 and met2 2,244 um       5,591 um
of it, clk_spine_east_express_4             54 / 13 um     281 / 39 um
core_clk insertion delay, skew              4.256, 0.634   3.879, 1.094
scan_clk insertion delay, skew (shift)      3.522, 0.941   3.503, 1.173
=========================================== ============== ==============

The round's routing step releases the wires of every net with a pin
beside a changed cell, and the trunk and spine nets pass many such cells:
their new wires went back onto met1 and met2, and the earliest core_clk
sink moved from 3.622 to 2.786 ns. The rule is therefore not on main: the
routed repair must first keep the ruled nets' wires (or route them again
with the rule), and the RSZ-0074 stop must be understood, before the rule
can go into a clean ``make signoff``.

What was not run
----------------

Runs r29 and r30 had no final stage and no signoff run, and their figures
are from the project's own extraction (scripts/check_clocks.tcl). Run r27
stays the run of record, and the flow on main is run r27's.
