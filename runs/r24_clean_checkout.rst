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
in r23. The second round added 2 cells and routes 19 nets again; it was
running when this record was written. Nothing of this run has yet been
judged by signoff, and the final stage and the hand-off views have not run.
