Run r18: channel gates drive their flops, spine fed from B
==========================================================

The stage table of run r17 (``make clock-stages`` on its 4_cts.odb,
doc/plan.rst, section "Clock trees") shows where the core tree loses its
time. Below B a gated flop sits behind three spine stages, a tap, a channel
gate and a leaf, and the tap alignment pads every tap to the latest one.
That latest tap drives a channel gate that sat at the centre of flops up to
1 mm apart and drove their leaves through 324 fF:

::

  tap                        core_tap_25                        clkinv_8                     0.592   0.008     14    356.2    4.068
  channel gate               _142584_                           sdlclkp_4                    1.570   0.009      7    324.1    5.647
  leaf                       gate_leaf__142584__1               clkbuf_16                    0.771   0.002      9     63.4    6.420

The far end of the spine is also slow. The local driver ``clk_spine_local_east_2``
drives 48 taps and 330 fF, and in the sample tree one clkbuf_16 beside the
root drives forty drivers and 1.2 pF in 1.44 ns, because the 120 um leaf span
also cut the groups of drivers.

On the placed database of run r17, which has no tree, the same target fails
as it must, in every mode and corner:

::

  FAIL  net core_gclk has 9315 register clock pins, so the database has no clock tree
  FAIL  no core taps (core_tap_N), so the core tree was not built

Run r18 changes flow/clock_trunk.tcl as follows:

* Every channel gate is copied for every seven of its flops within 80 um, and
  each copy drives its flops without a leaf, so a gated flop sits one cell
  below its tap like an ungated one.
* One clkinv_16 at B for each side and reach (within and beyond 1.1 mm)
  drives the segment drivers directly, so every segment is two inversions
  below B. Segments are 600 um long, and every tap is a clkbuf_16.
* The scan feed drops its shared clkbuf_8, and the sample drivers take six
  leaves within 400 um.

flow/post_cts.tcl tries the delay cells longest first and stops within
50 ps of the target. The tree stage took 21 minutes at two threads against
26 minutes at eight for run r17.

The run is ``do-4_1_cts`` alone on the placement of run r17, measured on
4_1_cts.odb with placement parasitics by ``make clock-check`` and ``make
clock-stages``:

::

  FAIL  core_clk insertion delay 5.101 ns (at most 4.0)
  PASS  core_clk skew 0.590 ns (at most 0.8)
  FAIL  smp_clk insertion delay 3.155 ns (at most 3.0)
  FAIL  scan_clk insertion delay 4.360 ns (at most 3.0)
  PASS  scan_clk skew 0.590 ns (at most 0.6)
  INFO  clock pin slew at tt: worst 156 ps at u_corr_array.ch_acc\[3247\]$_DFF_P_/CLK, 7 of 14547 pins over 150 ps

========================== ============ ============
figure (ss unless noted)   r17          r18
========================== ============ ============
core_clk insertion, skew   6.42, 1.69   5.10, 0.59
scan_clk insertion, skew   5.81, 1.69   4.36, 0.59
smp_clk insertion, skew    3.68, 0.32   3.16, 0.36
host_clk insertion, skew   1.79, 0.12   1.81, 0.12
clock pin slew at tt       144 ps, 0    156 ps, 7
taps                       114          221
channel gates (copies)     524 (356)    1,427 (1,259)
cells ahead of clock pins  1,972        2,552
========================== ============ ============

The gate copies removed the outlier and core_clk skew now meets its limit,
but the tree is still slow everywhere. Every tap got at least one delay
cell, because the latest taps arrive at about 4.8 ns. The 1,427 gates need
221 taps, so a segment driver carries up to 56 taps (274 fF, 0.50 ns), the
far express stage drives 487 fF and the multiplexer at B drives four express
stages (0.35 ns). The seven-flop gates leave 7 clock pins at 156 ps at tt, so
a copy must take six flops or fewer.

Setup, hold and the mode repair (flow/repair_modes.tcl) were not run, and
nothing was routed. All figures rest on placement parasitics.
