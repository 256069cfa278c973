Run r09, routed: the first full sign-off run
=============================================

The detailed route of run r09 (commit 30cd2ad), stopped at 10,386 violations
in an earlier session, was started again from its global route with 8
threads and the flow of commit 3232531. It reached no violations in its
eighth pass. Two antenna rounds followed, then fill, the final report and the
GDS::

    [INFO DRT-0199]   Number of violations = 38129.    pass 1
    [INFO DRT-0199]   Number of violations = 12366.    pass 2
    [INFO DRT-0199]   Number of violations = 10386.    pass 3
    [INFO DRT-0199]   Number of violations = 0.        pass 8
    [INFO GRT-0012] Found 82 antenna violations.       round 1
    [INFO GRT-0012] Found 6 antenna violations.        round 2

Detailed routing with both antenna rounds took 91 minutes, the final stage 7.5
minutes. The met1 shorts of the first pass (7,724 after pass 2) cleared in
the later passes without a change of settings, so the earlier stop was
early, not a sign of a route that could not close.

Sign-off
--------

``signoff run signoff/clarion_corr.toml`` ran on the routed database in six
groups of checks side by side (``--only``, each with its own ``--out``), on a
checkout of commit 3232531. Results:

=============== ======= ==========================================================
check           result  figure or cause
=============== ======= ==========================================================
lock, design    pass
bench, gatesim  pass    gatesim on both netlists, three random starts and all ones
size, equiv     pass    82,429 synthesized cells
structure       pass
rtl             open    170 of 14,571 registers unmatched between the final netlist
                        and the RTL (``d2_advance``, ``d2_take``, ``fix_carr_main``
                        and others); cause not found yet
crossings       open    the gap record register loaded on every edge, with no
                        enable from the synchronized request
placement       pass    die 6,434,929 um2, cell area 984,335 um2
macros, routing pass
grid            open    4,208 supply pins of cells added after the floorplan on no net
ir              open    follows from the grid: their current cannot be counted
antenna         open    2 nets: the ``csb1`` input of ``u_csum_l5`` on met3 (ratio
                        25,408 against 7,851), an smp_clk leaf net on met1 (1,102
                        against 400)
power           pass    142.7 mW on the workload
electrical      open    slew over 1.5 ns on 2,802 pins at ss, worst the test_mode
                        enables of the channel clock gates (5.8 ns); capacitance on
                        349 pins; scan output gates at 601 fF in shift mode
slack           open    setup -5.44 ns in func mode at ss (1,820 endpoints, TNS
                        -2,657 ns), hold -3.50 ns in shift mode at ss (157
                        endpoints: scan_in and the functional inputs against
                        scan_clk); func hold met at every corner
clocks          open    clock pin slew at tt up to 418 ps against 150 ps, 1,786 of
                        14,273 pins; port skew met
sdc, exceptions pass
constrained     pass
corners,        pass
parasitics
goals           open    ``macro_area_um2`` needs the layout group in the same run
lvs             pass    after the GDS was streamed again with the fill on the kit's
                        fill layers; the first GDS had it on 5/28 to 13/28
drc             pass    on the same GDS, 72 minutes; signoff did not check density
=============== ======= ==========================================================

Routed setup is 2 ns worse than the estimate after the tree (-3.41 ns), as
expected of a netlist whose repair stopped far from closure. The RTL and flow
of runs r11 and later address it.

The project's own scripts on the routed database (``make clock-check`` with
extracted wires): core_clk insertion 5.17 ns and skew 1.01 ns, scan_clk in
shift mode 4.64 and 1.30 ns, smp_clk 2.62 and 0.48 ns, host_clk 1.68 and
0.10 ns.

Fixes that followed
-------------------

- The gap record register takes the synchronized request as its enable
  (commit c2bd6b0).
- flow/post_cts.tcl and flow/post_global_route.tcl end with ``global_connect``,
  and flow/shift_hold.tcl repairs the test nets and shift-mode hold in a
  session with the shift constraints (commit 9466999). On this run's tree
  database it inserted 29 buffers on the test nets and 247 hold buffers, and
  shift hold went from -3.67 ns to +0.05 ns at placement parasitics.
- scripts/fill_layers.py gives the flow a layer map with the fill layers
  (commit 6fae190). r09's GDS, streamed again with it, passed DRC and LVS.
- Not yet addressed: the two antenna nets, the clock pin slew at the leaves,
  insertion delay and skew, and the unmatched registers of the rtl check.
