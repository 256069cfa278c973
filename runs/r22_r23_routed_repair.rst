Runs r22 and r23: a narrow routed repair in two rounds
======================================================

Runs r22 and r23 start from the routed database of run r21 (5_3_fillcell.odb
of commit f380b76, the state before its routed repair) and run the routed
repair again with the scripts of later commits, at 10 threads. Placement,
tree and routing of r21 come from the same scripts as the current flow, so
these runs stand for the current flow from detailed routing on; they are not
a run from a clean checkout. Their changes to the routed repair:

* Nets into SRAM input pins that the routing step's antenna rounds left over
  the limit get a buf_4 at the pin before the repair (flow/macro_antennas.tcl).
* The router routes again only the nets beside the new, resized or moved
  cells, not beside every cell on a changed net.
* Where the router stops on a pin without an access point (DRT-1231), the
  pin's net and its cell's neighbours are routed again and the routing starts
  again (make eco-route).
* Run r23 is the second round, on r22's routed and extracted database, with
  shift-mode ports timed at the scan_clk pin again (constraints/shift.sdc)
  and a buffer at every scan port.

Run r22: the first round (commits 51cf9a5 and 4313c71)
------------------------------------------------------

Extraction took 3 minutes and the repair session 8. With r21's extracted
wires the scenes read as in r21 (func setup -0.532 ns at ss, shift hold
-0.060 ns at ff). The session buffered 6 SRAM input pins whose nets the
routing step had left over the antenna limit (the three of signoff's report
and u_csum_l1 din0[28], u_dmem addr0[4] and din0[2]), and the repair added
61 cells as in r21: 67 cells added and 190 nets to route again. Its own
estimate after the repair was +0.102 ns of setup and +0.051 ns of hold.

The first routing try listed 88 changed cells and released 934 nets beside
them (r21: 18,605). Pin access took 8 minutes, and the router stopped 1.5
minutes into its first pass::

  [ERROR DRT-1231] Pin u_corr_array.ch_lag\[123\]$_DFF_PN0_/RESET_B does not have access point

That pin's net (net19022, a reset leaf of 45 pins) still had its wire, and no
changed cell lay within 30 um of the flop, so a neighbour rule could not have
foreseen it. The second try, with that net and the 30 nets beside its flop
routed again too (964 nets in all), took 43 minutes: pin access 7 minutes,
routing 11 minutes to no violation, then an antenna round. check_antennas
found 8 nets after routing, the round inserted 30 diodes, and after it found
none. The three SRAM nets that no diode round had fixed in r21 were among
the buffered pins.

Run r23: the second round (commit 85c5f89)
------------------------------------------

The first try of the repair session stopped in the hold repair::

  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[2]'.

The new scan_in[2] buffer was marked dont_touch, and the hold repair wanted
delay in front of it. Only output port buffers are kept now, and the
session ran again.

With the wires of r22's round extracted, and shift-mode ports timed at the
pin:

============ =================== ===================
scene        extracted           repaired
============ =================== ===================
func_slow    -0.636 / +0.326     +0.115 / +0.326
func_fast    +5.096 / +0.049     +5.096 / +0.053
shift_slow   +4.239 / -2.366     +4.239 / +0.326
shift_fast   +5.382 / -0.929     +5.382 / +0.053
============ =================== ===================

Figures are setup / hold worst slack in ns. Func setup read -0.636 ns where
r22's repair had estimated +0.102 ns: the repair sees the wires of its own
new cells only as wire-load estimates (EST-0027), which is why the flow now
runs two rounds. The shift hold misses are the tester inputs, which now
arrive at the pin while scan_clk reaches their flops about 3.3 ns later at
ss; the repair added 128 hold buffers on 88 endpoints. repair_design found 70
slew and 19 capacitance misses on the extracted wires and inserted only 2
buffers for them. The session found no SRAM pin over the antenna limit, gave
5 scan inputs and 3 scan outputs a buffer, and added 138 cells in all, with
278 nets to route again. The router listed 142 changed cells and released 290
more nets.

The router listed 142 changed cells and released 290 more nets; pin access
found every pin, so the first try ran through. Pin access took 9 minutes and
routing 9 more to no violation. check_antennas found 10 nets, the first
round inserted 62 diodes, the second 24 more (each round about 13 minutes),
and one net was left; the whole step took 53 minutes (the scan_in[2] net
into its first hold buffer). The three new scan_out buffers were kept from
the repair, and global_connect skips kept cells, so they were on no supply
net: flow/eco_supplies.tcl joined them before the final stage (0 supply
pins left open), and flow/eco_route.tcl now releases the marks before its
global_connect. The final stage and the GDS were done at 20:36, and the
layout picture in the README is this database.

Checks of the final database
----------------------------

``signoff run signoff/clarion_corr.toml -j 6 --record`` at commit d5cb770
(the scripts of r23's round plus the supply fix), recorded in
runs/signoff.csv. It took 92 minutes, DRC the last check::

  OPEN  electrical   11 of 19 items passed, 1844 s
          fail slew/func/ss_100C_1v60: 753 pins over; worst wire17259/A 2.403 ns (at most 1.5), hold19565/X 2.4 ns (at most 1.499)
          fail capacitance/func/ss_100C_1v60: 20 pins over; worst hold19565/X 162.1 fF (at most 100.7), place13174/X 241.9 fF (at most 198.7)
          fail slew/func/tt_025C_1v80: 2 pins over; worst hold19565/X 1.523 ns (at most 1.495), wire17259/A 1.526 ns (at most 1.5)
          (the same four in shift mode)
  OPEN  slack        41 of 42 items passed, 1858 s
          fail setup/func/ss_100C_1v60: -0.86376 ns (at least 0), scan_in[0] to u_clk_rst.u_core_rst_sync.first$_DFF_PN0_/SCD; 6 of 36754 endpoints miss, by 1.897 ns in all
  OPEN  antenna      0 of 1 items passed, 2108 s
          fail nets: 1 nets break an antenna rule: scan_in_2_port_net_19434 on met3 at hold19450/A (ratio 8092.83, at most 6781.76)
  PASS  clocks       16 of 16 items passed, 2441 s
  PASS  sdc          23 of 23 items passed, 2442 s
  PASS  power        6 of 6 items passed, 2475 s
  PASS  lvs          11 of 11 items passed, 3361 s
  PASS  routing      6 of 6 items passed, 3585 s
  PASS  ir           2 of 2 items passed, 3690 s
  PASS  drc          3 of 3 items passed, 5523 s
  SIGNOFF OPEN clarion_corr (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold per path group, worst slack in ns from signoff's reports
(func mode; shift mode has only scan_clk):

=================== ============ ============ ============ ============
group               setup ss     setup ff     hold ss      hold ff
=================== ============ ============ ============ ============
core_clk            -0.864       +4.967       +0.322       +0.052
smp_clk             +14.024      +16.474      +0.569       +0.107
host_clk            +1.707       +6.806       +0.722       +0.176
recovery, removal   +5.326       +10.143      +0.363       +0.107
scan_clk (shift)    n/a          n/a          +0.322       +0.052
=================== ============ ============ ============ ============

What each open line shows:

* slack: the 6 failing endpoints are func-mode paths from scan inputs, the
  worst scan_in[0] into the first stage of the core reset synchronizer
  (-0.864 ns). The second round's shift hold repair put delay cells there
  (hold19576, hold19454, hold19455) that drive long wires: 91 and 125 fF,
  with a 1.84 ns slew at ss. The repair had estimated +0.115 ns, because it
  saw those new wires as wire-load estimates. use_held_word, r21's worst
  path, no longer fails.
* electrical: 753 slew misses at ss, as in r21: the clock gate test enables
  behind one scan_en buffer of 199 loads, and the new hold cells above
  (hold19565: 162 fF against 100.7). The port buffer item now passes.
* antenna: one net, scan_in[2]'s port net into its first hold buffer on
  met3 (8,093 against 6,782); no net into an SRAM pin is left.

The project's own scripts on 6_final.odb:

* ``make clock-check``: core_clk 4.500 / 0.711 ns, smp_clk 2.688 / 0.516,
  host_clk 1.548 / 0.068, scan_clk 3.784 / 1.144 (insertion / skew at ss);
  core_clk and scan_clk insertion and scan_clk skew fail, as in r21. In
  shift mode the earliest sink is a sample-domain flop at 2.640 ns and the
  latest a core flop at 3.784 ns: the routed sample tree is about 0.5 ns
  faster than its placement estimate, by which the tree stage balanced the
  scan branches (scan_clk to sample: 3.198 to 3.672 ns estimated). A
  session of its own on this database, with the resolved shift constraints
  and the slow SPEF of the hand-off, gave these shift-mode arrivals at ss by
  domain: core flops 3.163 to 3.996 ns, sample flops 2.731 to 3.391 ns, host
  flops 3.214 to 3.291 ns. The core tree alone therefore spreads more than
  the 0.6 ns that shift mode allows, so balancing the scan branches again
  would not be enough; the core tree's routed spread must shrink as well.
* ``make scan-shift``: 8 of 8 chains pass, 14,531 flops (vvp 483 s).
* ``make reset-sim``: 0 of 12 control outputs unknown, pass.
* ``make restart-check``: restart by raw edge 6, no short gated pulse, pass.
* ``make handoff``: every view written (netlists, LEF, SPEF at three corners,
  resolved SDC per mode, Liberty per corner and mode, each in its own
  session). host_tx_valid's clock-to-output reads 2.70, 1.44 and 0.94 ns
  at ss, tt and ff in the func views.

Not checked
-----------

* Neither run starts from a clean checkout, and the placement and tree are
  run r21's, built with shift-mode ports at the mean scan_clk arrival.
