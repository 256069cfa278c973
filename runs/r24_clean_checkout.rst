Run r24: the current flow from a clean clone
============================================

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
8bcdfc0 in a folder under /var/cache, with an empty build folder and the
pinned thread counts (6 for placement, 8 for the tree, 10 for routing and
the routed repair). It is the first run of the flow with shift-mode ports
timed at the scan_clk pin, a buffer at every scan port and the two-round
routed repair.

First try: global placement stopped
-----------------------------------

Synthesis, floorplan and the first placement steps ran as before. Global
placement stopped after 36 minutes, in the step after the scan stitch::

  [ERROR EST-0104] inconsistent parasitics state
  Error: global_place.tcl, 78 EST-0104

The stitch of that commit added the scan port buffers with insert_buffer,
which the placer's parasitics state does not allow inside this hook. Commit
536457a makes them in the database, as the stitch makes its gates, and the
clone was fast-forwarded to it (the change touches flow/scan_stitch.tcl,
flow/eco_timing.tcl, signoff/pending and documents only) and ``make place``
run again from global placement. The run is therefore not one unbroken
``make signoff``.

Placement
---------

Global placement took 32 minutes, repair_design 1.4 and detailed placement
with its setup repair 2.8. Setup at ss after placement: +0.022 ns, no
failing endpoint (r21: +0.001 ns). ``make check-floorplan`` passed on
3_place.odb, with every chain running from its scan_in buffer to its
scan_out buffer (14,531 registers on 8 chains).

Tree and repair after the tree
------------------------------

The tree stage took 14 minutes and flow/repair_modes.tcl 7, with placement
parasitics:

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -0.373 / -2.483     -0.000 / +0.359
func_fast    +5.186 / -1.020     +5.191 / +0.050
shift_slow   +4.009 / -3.269     +4.009 / +0.362
shift_fast   +5.237 / -1.386     +5.237 / +0.050
============ =================== ===================

Figures are setup / hold worst slack in ns. With shift-mode ports timed at
the scan_clk pin, the tester inputs miss hold by up to 3.27 ns at ss before
the repair, since scan_clk reaches their flops that much later. The repair
inserted 31 buffers, resized 25 cells and added 283 hold buffers (r21: 157),
and kept func setup at 0.

``make clock-check`` on 4_cts.odb (placement parasitics), as insertion /
skew at ss in ns: core_clk 4.546 / 0.518, smp_clk 2.935 / 0.382, host_clk
1.718 / 0.103, scan_clk 3.670 / 0.518 in shift mode. core_clk and scan_clk
miss their insertion limits, as in r21.

Global routes
-------------

Global routing took 14 minutes and ended with no overflow (38% of the
resources used). The repair on the global routes took 13 minutes:

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -1.476 / +0.334     +0.081 / +0.370
func_fast    +5.121 / +0.019     +5.121 / +0.050
shift_slow   +4.172 / +0.334     +4.172 / +0.370
shift_fast   +5.321 / -0.023     +5.321 / +0.050
============ =================== ===================

The repair inserted 49 buffers, resized 126 cells and added 36 hold
buffers. The antenna repair then took the global routes from 2,081 nets over
the limit to 8, in five rounds with 12,028 diodes.

Detailed routing
----------------

Detailed routing took 91 minutes with its antenna rounds (10 threads): 53,761
violations after the first pass, none at the end. check_antennas then found
19 nets, the first round inserted 122 diodes, and 6 nets were left after both
rounds: five into SRAM input pins (u_csum_l1 din0[1] and din0[3], u_dmem
addr1[8], u_csum_l5 din0[9], u_sbuf_l5 din0[30]) and the input of the
scan_clk delay cell of the host branch. The routed repair buffers such SRAM
pins.

Routed repair
-------------

The clone was fast-forwarded again, to commit 9361a90, whose routed repair
is the committed one (two rounds, the scan port and supply fixes of runs
r22 and r23); only scripts of that stage and documents changed. With the routed wires extracted, before the repair:

============ =================== ===================
scene        extracted           repaired (estimate)
============ =================== ===================
func_slow    -0.315 / +0.157     +0.115 / +0.308
func_fast    +5.116 / -0.031     +5.116 / +0.050
shift_slow   +4.226 / +0.089     +4.226 / +0.308
shift_fast   +5.380 / -0.065     +5.380 / +0.050
============ =================== ===================

Figures are setup / hold worst slack in ns. Routed setup before the repair
is -0.315 ns (r21: -0.532 ns), and the tester inputs, whose hold the repair
after the tree had fixed, miss nothing at ss. The first round buffered the
5 SRAM input pins and added 67 cells in all, 185 nets to route again. It
also gave all 8 scan inputs another buf_4: the stitch's port buffers now sit
behind the hold cells of the tree-stage repair, and the routed repair's test
counts only buf and clkbuf cells as port buffers, where signoff also takes a
delay cell (r23's port buffer item passed with a hold cell at scan_in[0]).
The test is stricter than it need be; the 8 buffers are timed by the repair.

The first round's routing released 1,021 nets beside 85 changed cells, found
an access point for every pin, and reached no violation; check_antennas found
5 nets, one round inserted 10 diodes, and none was left. The round took 32
minutes from extraction to the routed database.

The second round extracted the first round's wires:

============ =================== ===================
scene        extracted           repaired (estimate)
============ =================== ===================
func_slow    +0.001 / +0.299     +0.150 / +0.299
func_fast    +5.113 / +0.049     +5.113 / +0.049
shift_slow   +4.224 / +0.299     +4.224 / +0.299
shift_fast   +5.379 / +0.049     +5.379 / +0.049
============ =================== ===================

So after one round, with the project's own extraction (OpenRCX, the kit's
rules), setup and hold are met in both modes at both corners, and the flow's
antenna check finds no net. repair_design still found 56 slew and 16
capacitance misses on the extracted wires and inserted 1 buffer for them, as
in r23. The second round added 2 cells and routed 19 nets again. The second round routed its 19 nets to no violation with no antenna net
left, 21 minutes from extraction to the routed database; the two rounds
took 57 minutes. The final stage took 10 minutes.

Signoff run of the final database
---------------------------------

``signoff run signoff/clarion_corr.toml -j 12 --record`` in the clone at
commit 9361a90, recorded in runs/signoff.csv. It took 78 minutes, DRC the last check::

  FAIL  antenna      1 of 2 items passed, 437 s
          fail pending/*: nothing fails under the pending row clarion_corr:antenna: remove the row
  OPEN  electrical   9 of 19 items passed, 1168 s
          fail slew/func/ss_100C_1v60: 979 pins over; worst scan_out_buffer_5/A 5.564 ns (at most 1.5), scan_out_gate_5/X 5.363 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 12 pins over; worst disc_wb_data[30]$_DFF_P_/Q 220 fF (at most 194.1), host_ch_rdata[12]$_DFFE_PP_/Q 130.5 fF (at most 107.1)
          (the same misses in shift mode, and fewer at tt and ff)
  FAIL  slack        42 of 43 items passed, 1180 s
          fail pending/*: nothing fails under the pending row clarion_corr:slack: remove the row
  PASS  power        6 of 6 items passed, 1205 s
  PASS  clocks       16 of 16 items passed, 1438 s
  PASS  sdc          23 of 23 items passed, 1438 s
  PASS  rtl          7 of 7 items passed, 1815 s
  PASS  ir           2 of 2 items passed, 2129 s
  PASS  routing      6 of 6 items passed, 2447 s
  PASS  lvs          11 of 11 items passed, 2509 s
  PASS  drc          3 of 3 items passed, 4681 s
  SIGNOFF FAIL clarion_corr (not signed off): 25 passed; failed: antenna, slack; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Worst slack per path group in ns, from signoff's reports (func mode; shift
mode has only scan_clk):

=================== ============ ============ ============ ============
group               setup ss     setup ff     hold ss      hold ff
=================== ============ ============ ============ ============
core_clk            +0.159       +5.109       +0.296       +0.049
smp_clk             +12.986      +16.148      +0.560       +0.111
host_clk            +1.758       +6.819       +0.707       +0.170
recovery, removal   +4.886       +9.982       +0.359       +0.106
scan_clk (shift)    +19.154      n/a          +0.296       +0.049
=================== ============ ============ ============ ============

Setup and hold now pass in every mode and corner, so signoff asks for the
slack pending row to go: the first routed run whose timing signoff passes.
It comes from the flow's order of work, not from the routed repair alone:
the tester inputs' hold was repaired after the tree with placement
parasitics, the global routes met setup, and one routed-repair round on
extracted wires closed the rest.

The antenna and slack lines fail only because the clone's signoff/pending
still held their rows, with nothing left to excuse; both rows are gone from
signoff/pending. Workload power is 155.3 mW (67.4 mW in the SRAMs, an
estimate, and 37.7 mW in the clock tree), IR drop 0.56%. What the open line shows:

* electrical: 979 pins over 1.5 ns of slew at ss and 12 to 16 over their
  capacitance. Of the 938 distinct cell pins at ss in func mode, 292 are
  antenna diodes and 8 scan output pins on the scan_out nets: the stitch
  places each test_mode AND gate at its chain's last register and now the
  buffer at the port, and the net between them is kept from every repair
  as the input of an output port buffer, so nothing buffers a wire across
  the die (scan_out_gate_5/X: 684 fF, 5.56 ns). The fix is to place the gate
  beside its port buffer, so that the long wire is the last register's
  output, which the repairs may buffer. 593 are clock gate test enables on
  the scan_en nets (up to 1.92 ns), and about 45 are other nets up to
  1.83 ns, which the routed repair's repair_design leaves (56 found on its
  extracted wires, 1 buffer inserted).

The project's own scripts on 6_final.odb: ``make clock-check`` core_clk
4.452 / 0.706 ns, smp_clk 2.660 / 0.351, host_clk 1.571 / 0.090, scan_clk
3.739 / 1.009 (insertion / skew at ss; core_clk and scan_clk insertion and
scan_clk skew fail, as in r21 and r23); ``make scan-shift`` 8 of 8 chains;
``make reset-sim`` 0 of 12 control outputs unknown; ``make restart-check``
restart by raw edge 6 with no short gated pulse. ``make handoff`` has not run
on this database.
