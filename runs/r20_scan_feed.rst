Run r20: scan feed with a light pin
===================================

In run r19 scan_clk reached the output of the multiplexer at B at 1.28 ns,
against the 1.1 ns that the shift budget allows there. The pin itself took
0.22 ns, because since run r18 it drives the clkinv_16 at the head of the
branch to the sample roots (38 fF) besides the two clkbuf_16 of the other
branches:

::

  port scan_clk                                                                                                               0.222
  scan feed                  scan_feed_branch                   clkbuf_16                    0.543   0.020      1    203.7    0.784

Run r20 keeps the core and sample trees of run r19 and changes only the
branch to the sample roots in flow/clock_trunk.tcl, so that the pin drives
three clkbuf_16. It was built twice, each time with ``do-4_1_cts`` alone on
the placement of run r17 (15 minutes at two threads).

* The first build made the branch two clkbuf_16. They took the sample roots
  0.45 ns later than the two clkinv_16 had, so the sample flops became the
  latest in shift mode (3.44 to 3.82 ns) and the shift balance delayed the
  core tree to them.
* The second build puts one clkbuf_16 at the pin ahead of the two clkinv_16.
  The core tree is again the latest in shift mode, with the sample flops
  (3.11 to 3.48 ns) left 0.10 ns early because no delay cell brings them closer.

Measured on 4_1_cts.odb of the second build with placement parasitics:

::

  FAIL  core_clk insertion delay 4.608 ns (at most 4.0)
  PASS  core_clk skew 0.586 ns (at most 0.8)
  PASS  smp_clk insertion delay 2.788 ns (at most 3.0)
  FAIL  scan_clk insertion delay 3.699 ns (at most 3.0)
  PASS  scan_clk skew 0.597 ns (at most 0.6)
  INFO  clock pin slew at tt: worst 143 ps at u_corr_array.ch_ctrl\[57\]$_DFF_P_/CLK, 0 of 14547 pins over 150 ps

=============================== ============ ============ ============
figure (ss unless noted)        r19          r20, first   r20
=============================== ============ ============ ============
scan_clk pin to B, unbalanced   1.28         1.12         1.12
scan_clk insertion, skew        3.86, 0.59   3.93, 0.59   3.70, 0.60
core_clk insertion, skew        4.61, 0.59   4.61, 0.59   4.61, 0.59
smp_clk insertion, skew         2.79, 0.37   2.79, 0.37   2.79, 0.37
host_clk insertion, skew        1.81, 0.12   1.81, 0.12   1.81, 0.12
clock pin slew at tt            143 ps, 0    143 ps, 0    143 ps, 0
=============================== ============ ============ ============

The second build is the tree that flow/clock_trunk.tcl now builds. It misses
the core_clk insertion limit by 0.61 ns and the scan_clk insertion limit by
0.70 ns, and meets the skews, the sample and host limits and the clock pin
slew. The scan_clk skew meets its limit by 3 ps only, so any change of the
tree can break it.

Below B the tree is the same as in run r19, and its latest flops, behind
channel gates at the east end, sit about 2.4 ns below B before alignment,
against 1.9 ns. We did not build a variant with a
double-width, double-spacing rule on the express wires. The placement
estimate models no such rule, and the wire term of the far express stage is
about 0.1 ns, so halving its resistance can gain at most about 0.05 ns.

Setup, hold and the mode repair were not run, and nothing was routed. All
figures rest on placement parasitics.
