Run r03: placement at P = 4
===========================

Commit 1e6be1e, ``make place`` with 6 threads, from synthesis to detailed
placement. Synthesis gave 61,661 cells with 176 channel clock gates, one fewer
thousand than run r01 because the channel registers now sit behind
``dlclkp_4`` gates instead of enable flops. The flow sizes the core from the
synthesized netlist at 45% and 2:1, so it is 3,508 x 1,752 um here (die 3,529 x
1,775 um, as the floorplan check of run r04 printed for the same netlist).

Timing at ss_100C_1v60 after detailed placement, ideal clocks::

    wns max -24.12
    tns max -39511.36
    core_clk period_min = 37.46 fmax = 26.70
    host_clk period_min = 15.26 fmax = 65.53
    smp_clk period_min = 14.30 fmax = 69.92

Hold was met (worst +0.06 ns), and the design area was 2,989,137 um2, 49% of the
core.

The worst core_clk path is the one of run r02 at a smaller size. It leaves the
core's command flop ``u_rv_core.ex_command_wb``, enters the array's D0 stage
(context multiplexer into the code NCO add) and ends in the dump queue. The add
is a chain of ``ha_1`` and ``fa_1`` cells, so the Kogge-Stone mapping is lost,
as run r02 found. The next worst is a crossing::

    Startpoint: l1_gap_record[0]$_DFFE_PP_ (smp_clk)
    Endpoint: u_corr_array.g_band[0].u_reader.gap_end[31]$_DFFE_PN0P_ (core_clk)
    13.33   max_delay
    -8.48   slack (VIOLATED)

The gap record is added to the word count in the cycle it crosses. It must be
registered on the core side first, which costs one cycle of the gap handshake.

Compared with run r02:

=========================== ============ ============
figure                      r02 (P = 8)  r03 (P = 4)
=========================== ============ ============
cells after synthesis       76,595       61,661
core_clk WNS (ns)           -35.48       -24.12
TNS (ns)                    -103,161     -39,511
core_clk fmax (MHz)         20.5         26.7
area (um2)                  3,211,225    2,989,137
=========================== ============ ============

The layout picture of this run is doc/images/placed.png. Not run: the clock
tree, routing and anything after them; the global placement overflow was not
read.
