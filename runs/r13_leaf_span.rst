Runs r13 to r15: leaf span in the core and sample trees
========================================================

Signoff read clock pin slew up to 418 ps at tt on the routed run r09, against
150 ps, on 1,786 register clock pins. flow/clock_trunk.tcl cuts the loads of
a tap or gate into patches of 24 by columns and rows of their sorted
positions, and where the loads are sparse a patch reaches far: in r09 the
leaf ``core_tap_34_leaf_3`` drove 33 flops up to 574 um away, among them the
data memory's capture flops at the south edge.

Runs r13 to r15 each ran only the tree stage (``do-4_1_cts``, 3 threads, about
25 minutes) on the placement of run r12 with the patches split at the median
of their longer side until they fit a span. Slew is read at tt with placement
parasitics on every register clock pin. On r09's tree that read gave 238 ps
and 2,033 pins over 150 ps, so it finds the same problem as signoff, though
not the same figures.

======================= =========== =========== =========== ===========
figure                  r12         r13         r14         r15
======================= =========== =========== =========== ===========
span                    none        120 um,     200 um,     200 um,
                                    every patch tap and     every leaf
                                                sample
                                                leaves
channel gates (copies)  256 (88)    497 (329)   256 (88)    256 (88)
core leaves             793         1,857       986         1,235
clock pin slew, tt      339 ps      123 ps      335 ps      167 ps
pins over 150 ps        2,372       0           1,852       301
core_clk insertion      5.10 ns     6.19 ns     5.13 ns     5.77 ns
core_clk skew           0.75 ns     1.51 ns     0.75 ns     1.16 ns
smp_clk insertion       3.17 ns     3.83 ns     3.33 ns     3.33 ns
setup WNS after repair  -0.41 ns    -0.61 ns    -0.46 ns    -0.41 ns
======================= =========== =========== =========== ===========

r13 removed every slew miss, but the span also cut the accumulator gates'
flops into more patches, each with a gate copy, so the tree grew deeper and
core_clk insertion rose by 1.1 ns. r14 kept the gate copies as they were and
bounded only the leaves below taps and in the sample tree. Its remaining slew
misses are the leaves below the gate copies, so r15 bounds those too.
r15 brought the slew down to 167 ps with 301 pins over, but the extra leaves
below the gates put the gated flops later, and core_clk insertion rose to
5.77 ns and skew to 1.16 ns, which r12 had met.

No span was kept. Each setting traded the slew that signoff checks against
the insertion delay and skew of the requirements, and none met all three.
The leaves below the channel gates need their own level of the tree, or
stronger drivers, before their span can be bounded. flow/clock_trunk.tcl is
unchanged, and the clocks row of signoff/pending stands.
