Run r02: first placement at P = 8
=================================

The first placement ran on a snapshot of the RTL taken before the move to
P = 4 (76,595 cells), with the floorplan, power grid, pin, macro and scan
scripts as committed in 78e429a, on 8 threads. It reached
detailed placement with a clean floorplan check and a passing
``signoff run --early``.

Timing at ss_100C_1v60 after detailed placement, ideal clocks::

    wns max -35.48
    tns max -103160.92
    core_clk period_min = 48.82 fmax = 20.49
    host_clk period_min = 15.00 fmax = 66.69
    smp_clk period_min = 14.57 fmax = 68.63

Hold was met at both corners (worst +0.14 ns), and the design area was
3,211,225 um2, 49% of the core. Global placement ended with 31% of its tiles
overflowed at the timing-driven stop, before legalization.

9,936 core_clk endpoints fail, and every one of the worst starts in the core.
The worst path leaves ``u_rv_core.wb_from_csum_l5``, passes the write-back and
forwarding multiplexers into the operand of a custom instruction, and then runs
through the array's D0 stage (context multiplexer, phase adds, epoch compare)
into the dump queue, all in one cycle. The adders on it are ripple chains: the
synthesis script runs ABC on the coarse netlist before ``extract_fa``, which
undoes the Kogge-Stone mapping.

Causes and the fixes that follow:

* The command enters the array combinationally in the core's EX cycle. It must
  be registered at the boundary, with D0 one cycle later, which the 20-cycle
  discriminator limit allows (15 today).
* The fine synthesis step needs ``-noabc`` so that the parallel-prefix adders
  survive. A unit trial of the core alone went from about -6 ns to -0.04 ns with it.
* host_clk and smp_clk meet their periods.

Not checked in this run: the fast corner beyond hold, and anything after
placement.
