Run r19: every level of the trees bounded in load
=================================================

In run r18 the stages below B were slow because of their loads, not their
number. A segment driver carried up to 56 taps, the multiplexer at B drove
four express stages in 0.35 ns, and the taps, formed from 150 sinks each,
drove up to 24 leaves. Before this run we checked single changes in
tree-only sessions, which run flow/clock_trunk.tcl and the tree builder on
the placement of run r17 and then ``scripts/clock_stages.tcl`` at ss, without
the tap alignment. They showed the following:

* Taps of channel gates hung on the express wires loaded the far one with
  1.67 pF (1.10 ns).
* A nand2_8 at B loaded with six express stages took 0.59 ns.
* clkinv_16 taps made the segment drivers slower than they made the taps
  faster (latest sink 4.54 against 4.46 ns), and so did clkbuf_16 segment
  drivers with the multiplexer driving four express stages (4.58 ns).
* B moved to x = 1,807 um, the middle of the core sinks' extent, put the
  latest sink 0.04 ns earlier in func mode and scan_clk 0.15 ns later at B,
  since the trunk and the scan feed grow by what the east side loses.

Run r19 bounds every level of flow/clock_trunk.tcl:

* The ungated sinks are cut into leaves first (24 sinks, 120 um), and the
  taps are formed from six leaves or eight gates in each half of a column.
* A segment is ten or fewer consecutive taps of one side, driven by a
  clkinv_16 at their median. The multiplexer at B drives one clkinv_16 for
  each side, which drives clkinv_16 express stages beside B for four
  segments each. Every tap is a clkinv_8.
* A gate copy takes six or fewer flops within 80 um.
* The sample tree is a clkinv_16 beside its root, clkbuf_16 area drivers for
  five drivers, clkinv_8 drivers for six leaves and the leaves.

The run is ``do-4_1_cts`` alone on the placement of run r17 (16 minutes at
two threads), measured on 4_1_cts.odb with placement parasitics:

::

  INFO  core_clk: 13531 sinks, 4.021 to 4.608 ns, skew 0.586 ns
  INFO  smp_clk: 375 sinks, 2.413 to 2.787 ns, skew 0.374 ns
  INFO  scan_clk: 14547 sinks, 3.271 to 3.858 ns, skew 0.586 ns
  INFO  clock pin slew at tt: worst 143 ps at u_corr_array.ch_ctrl\[57\]$_DFF_P_/CLK, 0 of 14547 pins over 150 ps

========================== ============ ============ ============
figure (ss unless noted)   r17          r18          r19
========================== ============ ============ ============
core_clk insertion, skew   6.42, 1.69   5.10, 0.59   4.61, 0.59
scan_clk insertion, skew   5.81, 1.69   4.36, 0.59   3.86, 0.59
smp_clk insertion, skew    3.68, 0.32   3.16, 0.36   2.79, 0.37
host_clk insertion, skew   1.79, 0.12   1.81, 0.12   1.81, 0.12
clock pin slew at tt       144 ps, 0    156 ps, 7    143 ps, 0
taps                       114          221          302
channel gates              524          1,427        1,472
design area (um2)          3,259,703    3,254,655    3,252,835
========================== ============ ============ ============

The sample tree, the host tree and the clock pin slew now meet their limits,
and so do both skews, but scan_clk only by 14 ps. The core tree still misses
its insertion delay by 0.61 ns and scan_clk by 0.86 ns. The alignment target
is set by the taps of channel gates at the east end. In the tree-only session
of this design the latest of them sat 2.43 ns below B, against the 1.9 ns
that both modes allow:

::

  spine                      clk_spine_east                     clkinv_16                    0.354   0.006      7    300.1    2.393
  spine                      clk_spine_east_express_5           clkinv_16                    0.524   0.127      4    599.7    3.044
  spine                      clk_spine_east_segment_20          clkinv_16                    0.480   0.004     10    234.9    3.528
  tap                        core_tap_256                       clkinv_8                     0.394   0.010     13    183.1    3.931
  channel gate               _142679__clone_52                  sdlclkp_4                    0.529   0.001      6     38.1    4.461

Even the farthest tap's flops, 2.18 mm east of B, sit 1.93 ns below B before
their 0.50 ns of alignment cells. Every stage takes 0.3 to 0.65 ns at ss with
the loads that these fanouts need, and the 2.2 mm east of B cost one express
stage of 0.6 ns. The tree-only sessions above did not find a level whose
removal or resizing gains more than about 0.1 ns.

Setup, hold and the mode repair were not run, and nothing was routed. All
figures rest on placement parasitics.
