Run r12: carry-save CORDIC, operands from flops, shift-mode hold
=================================================================

Run r12 is commit 9466999. It ran ``make place`` with 4 threads in 35
minutes, then the tree (18 minutes), the shift-mode hold stage (80 seconds),
global routing (20 minutes), detailed routing with two antenna rounds (96
minutes), fill, the final stage and the GDS with 8 threads.

Changes since run r11
---------------------

- cordic_stage forms its second iteration in carry-save form from the first
  iteration's operands, for both directions, and selects by the signs at the
  end.
- The core forwards operands at the end of ID, so every EX operand, address,
  branch compare and store datum starts from a flop. The multiplier's Booth
  digits are recoded in ID.
- The band reader steps the upper bits of the word count at a registered
  rollover position. The context pick takes every field of a despread in D0
  from the write bus, and the context registers load on every edge.

Results
-------

From the placement repair (3_5_place_dp.log)::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |  WNS   | StTNS  | EnTNS
       0*|       0 |       0 |        0 |      0 |   0 | +0.0% | -3.556 | -104.9 | -952.4
    final|       0 |     101 |       44 |     11 |  14 | +0.0% | -0.682 |  -12.0 |  -58.4

Read again on 3_place.odb with the project's constraints and placement
parasitics, core_clk reads WNS -0.74 ns and TNS -70.3 ns. smp_clk and host_clk
meet. The period's 5% is 0.67 ns, so the placed design is at 5.1% of the
period by the flow's figure and 5.5% by ours.

=================================== ============ ============ ============
figure                              r09          r11          r12
=================================== ============ ============ ============
cells after synthesis               82,437       90,651       97,961
area after synthesis (um2)          2,847,514    2,875,956    2,933,040
WNS placed, before repair (ns)      -9.22        -6.83        -3.56
WNS placed, after repair (ns)       not run      -1.33        -0.74
TNS placed, after repair (ns)       not run      -344         -70.3
ms_cycles (bench)                   70,939       70,939       71,169
=================================== ============ ============ ============

The worst groups are now a CORDIC stage (-0.74 ns, 9 endpoints), the fetch
word into the ALU operand registers (-0.72 ns), the discriminator's early and
late magnitudes (-0.67 ns) and the command registers into the core's fetch
address (-0.59 ns). The cell count rose another 7,300, mostly in the wider
carry-save stages, for 2% more area.

After the tree
--------------

The tree stage's setup repair ended at -0.41 ns (TNS -18 ns), against -3.41 ns
in run r09. The shift-mode hold stage inserted 27 buffers on the test nets and
256 hold buffers, and took shift-mode hold from -3.71 ns to +0.05 ns at
placement parasitics.

Routed and signed off
---------------------

Detailed routing reached no violations; the antenna rounds found 71 and then
7 violations. The GDS was streamed again with the fill layers of
scripts/fill_layers.py, and ``make eco-supplies`` joined 1,058 tree cells that
were still on no supply net (global_connect skips dont_touch cells). The
signoff run of every check was made in groups with ``--only``:

=============== ======= ==========================================================
check           result  figure or cause
=============== ======= ==========================================================
lock, design,   pass    gatesim on both netlists from three random starts and all
bench, gatesim          ones
size, equiv,    pass    crossings pass with the gap record loaded under the
structure,              synchronized request
crossings
rtl             open    170 of 14,924 registers reported with next states that
                        differ from the RTL, as in r09
placement,      pass    die 3,630.5 by 1,825.3 um, 49.7% utilization after the
macros, routing         tree and repairs, 5,960 mm of wire
grid            pass    after ``make eco-supplies`` (4,232 supply pins on no net
                        before it)
antenna         open    1 net, scan_feed_west_net on met3 (10,174 against 5,785)
power           pass    145.3 mW on the workload, 68.5 mW of it in the SRAMs
ir              pass    0.55% on VSS and 0.54% on VDD, at u_dmem, fed at the 132
                        met5 pin shapes of each rail
electrical      open    2,448 pins over 1.5 ns of slew at ss, 374 over their
                        capacitance
slack           open    setup -3.53 ns at ss (1,110 endpoints, TNS -640 ns);
                        shift hold -0.15 to -0.22 ns (up to 45 endpoints)
clocks          open    clock pin slew at tt up to 597 ps against 150 ps
sdc, corners,   pass
parasitics,
constrained,
exceptions
lvs             pass    42 minutes, SRAMs as black boxes
drc             pass    86 minutes, in the whole run below
=============== ======= ==========================================================

The project's own scripts on the final netlist: scan shift 8 of 8 chains
(once the walk passed the buffered test_mode input of the scan output
gates), four-state reset 0 of 12 control outputs unknown, restart in 6
cycles with no short pulse, and the clock check core_clk 5.09 ns insertion
and 0.85 ns skew, scan_clk 4.60 and 1.45 ns, smp_clk 2.63 and 0.40 ns, host_clk
1.63 and 0.09 ns.

Routed setup is 3.1 ns worse than after the tree. Global routing runs without
its incremental repair, so nothing repairs the routed wires, and the worst
paths are again the core's held-word select into the multiplier's operand
register and the operand registers of EX.

A whole ``signoff run --record`` of commit 3fd2652 on this database followed,
with 6 threads in 84 minutes. It repeated every figure above, passed DRC and
LVS, and wrote the first runs/signoff.csv. Its verdict was FAIL only because
the pending row for the missing record no longer matched anything.
