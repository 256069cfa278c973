Run r12: carry-save CORDIC, operands from flops, shift-mode hold
=================================================================

Run r12 is commit 9466999. It ran ``make place`` with 4 threads in 35
minutes, then goes on through the tree, the shift-mode hold stage and routing
with 8 threads.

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
