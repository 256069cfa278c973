Run r21: timing-driven placement, the new tree and two-mode repair to GDS
=========================================================================

Run r21 is the run of record. It ran the committed flow of commit f380b76
from synthesis to GDS with 6 threads for placement, 8 for the tree and 10
for routing, the routed repair and the final stage, as the Makefile now pins
them. Its changes since run r16:

* Every timing repair after the tree loads the func and shift constraints
  together as two modes at both corners (flow/repair_modes.tcl, with each
  mode's port delays resolved in a session of its own by
  flow/resolve_sdc.tcl). It replaces the shift-mode hold session, which
  repaired apart from func and put the hold buffer on r16's worst path.
* The repair after global routing is back, on global-route parasitics with
  the platform's layer RC, ahead of the antenna repair.
* Placement is timing-driven (run r17), and the core tree is the design of
  run r20.
* shift.sdc treats the stop requests and acknowledges as asynchronous, as
  func.sdc does, and times the tester ports from the mean scan_clk arrival.
* Each SRAM output with loads has a buf_8 in the row facing its pin, and the
  output port buffers and SRAM buffers are kept from every repair.
* The routed repair (make eco) is one two-mode session.

Placement and tree
------------------

Global placement took 1,437 s, repair_design 95 s and detailed placement
with its setup repair 165 s. Setup met at placement (+0.001 ns at ss, no
failing endpoint), and check-floorplan passed.

The tree stage took 802 s. flow/repair_modes.tcl then repaired with
placement parasitics, inserting 36 buffers, resizing 16 cells and adding 157
hold buffers:

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -0.549 / -2.562     +0.023 / +0.293
func_fast    +5.166 / -1.050     +5.172 / +0.051
shift_slow   +4.011 / -0.128     +4.011 / +0.308
shift_fast   +5.237 / -0.178     +5.237 / +0.050
============ =================== ===================

Figures are setup / hold worst slack in ns. The func hold misses before the
repair were the sample inputs, which are timed from the smp_clk pin and
captured 2.9 ns later. ``make clock-check`` on 4_cts.odb::

  FAIL  core_clk insertion delay 4.544 ns (at most 4.0)
  PASS  core_clk skew 0.581 ns (at most 0.8)
  PASS  smp_clk insertion delay 2.933 ns (at most 3.0)
  PASS  smp_clk skew 0.474 ns (at most 0.6)
  PASS  host_clk insertion delay 1.695 ns (at most 3.0)
  PASS  host_clk skew 0.087 ns (at most 0.6)
  FAIL  scan_clk insertion delay 3.666 ns (at most 3.0)
  PASS  scan_clk skew 0.581 ns (at most 0.6)

Global routing
--------------

Global routing took 8 minutes 26 seconds and ended with no overflow (38% of
the derated resources). On its parasitics func setup read -1.298 ns, and the
two-mode repair took it to +0.098 ns with 0.1 ns of margin, inserting 48
buffers, resizing 111 cells and adding 43 hold buffers. Hold stayed met in
both modes (worst +0.050 ns at the fast corner).

============ =================== ===================
scene        before              after
============ =================== ===================
func_slow    -1.298 / +0.208     +0.098 / +0.350
func_fast    +4.761 / -0.012     +4.761 / +0.050
shift_slow   +4.175 / +0.208     +4.175 / +0.350
shift_fast   +5.323 / -0.012     +5.323 / +0.050
============ =================== ===================

The antenna repair that follows found 2,120 violations at its 30% margin and
ended with 22 after five rounds and 345 diodes. check_antennas then reported
3 nets. Which nets made up the first count was not read.

Detailed routing
----------------

Detailed routing took 71 minutes with 10 threads to no violation: 54,534
after the first pass, 24,734 after the second, 21,097 after the third, 19
after the sixth and none after the seventh. The routed wires are 6,325 mm
(met1 2,034, met2 2,273, met3 1,582 and met4 436 mm) with 866,382 vias. The
global router's antenna count on those wires was 129 at its 30% margin. The
flow's first antenna round left 24 nets and the second 10 (drt_antennas.log:
net11084, dmem_addr[4] and eight more repair nets), about 34 minutes for the
two. scan_feed_west, which run r12 left with a violation that repair_antennas
skips, is not among them. 

Routed repair
-------------

The first try of make eco stopped at once: define_scene takes parasitics by
the name that read_spef gave them, not by file (STA-1558). With that fixed,
flow/eco_timing.tcl read the extracted wires of the routed database in both
modes:

============ =================== ===================
scene        extracted           repaired
============ =================== ===================
func_slow    -0.532 / +0.319     +0.102 / +0.319
func_fast    +5.095 / +0.036     +5.095 / +0.051
shift_slow   +4.239 / +0.100     +4.239 / +0.319
shift_fast   +5.382 / -0.060     +5.382 / +0.051
============ =================== ===================

Figures are setup / hold worst slack in ns with the project's constraints,
as the two-mode session reads them. Routed setup was -0.53 ns on 30
endpoints (TNS -2.98 ns), against -3.53 ns in run r12 and -2.26 ns after
r16's repair. The repair inserted 9 buffers, resized 21 cells and added 52
hold buffers: 61 cells added and 178 nets to route again. The routing step
released 18,605 more nets beside the 2,207 cells on those nets, fewer than
the 55,018 of run r16 but still far more than the change, and their new
wires are not timed by the repair.

Routing the repair took 21 minutes to no violation (31,030 after the first
pass), and check_antennas then found 26 nets, more than the 10 before the
repair, since 18,605 nets were routed again. The flow's two antenna rounds
left 3 nets, the first as well as the second. The final stage and the GDS
were done at 16:45. The layout picture in doc/images/routed.png is this
final database. ``make clock-check`` on it, with extracted wires:

=========== ===================== =====================
clock       after the tree        final database
=========== ===================== =====================
core_clk    4.544 / 0.581         4.505 / 0.717
smp_clk     2.933 / 0.474         2.698 / 0.528
host_clk    1.695 / 0.087         1.545 / 0.065
scan_clk    3.666 / 0.581         3.800 / 1.160
=========== ===================== =====================

Figures are insertion / skew in ns at ss. scan_clk's skew in shift mode
misses 0.6 ns with routed wires, which the placement estimate did not show.
signoff's antenna check on the final database found 3 nets, each into an
SRAM input pin (u_csum_l1 din0[7], u_sbuf_l5 addr0[4] and one more). No other
signoff check of r21 had finished when this record was written.

Both modes in every repair
--------------------------

Every hold buffer of this run was inserted by a two-mode session, in which
the resizer accepts a hold fix only where the setup of both modes keeps its
margin. ``make hold-cells`` checks the result in func mode alone, with the
func constraints as signoff reads them. On 4_cts.odb::

  PASS  157 hold buffers, worst setup slack 7.084 ns at hold19165/X (at least 0.000)

With a margin of 10 ns the same check fails, as it must. Shift-mode hold on
core_stop_req into its synchronizer, which missed by 0.25 ns in run r16, is
no longer timed: the request is asynchronous in shift mode as in func mode,
and only its set_max_delay bound remains.

Signoff run of the final database
---------------------------------

A whole ``signoff run signoff/clarion_corr.toml -j 6`` on the final database
(commit 01a760d, not recorded) took 101 minutes, DRC the last check. Its
verdict was SIGNOFF FAIL::

  OPEN  antenna      0 of 1 items passed, 1516 s
  OPEN  electrical   12 of 19 items passed, 2214 s
          fail slew/func/ss_100C_1v60: 757 pins over; worst place16624/A 2.434 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 17 pins over; worst wire19380/X 133.3 fF (at most 81.49)
          fail slew/func/tt_025C_1v80: 8 pins over; worst _142553__clone_943/SCE 1.503 ns (at most 1.5)
          fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[2], scan_out[0], scan_out[6], scan_out[7]
  OPEN  slack        41 of 42 items passed, 2223 s
          fail setup/func/ss_100C_1v60: -0.67291 ns (at least 0), u_rv_core.use_held_word$_DFF_PN0_/Q to u_rv_core.u_mul.two[3]$_DFFE_PP_/D; 10 of 36754 endpoints miss, by 2.12 ns in all
  FAIL  clocks       16 of 17 items passed, 2635 s
          fail pending/*: nothing fails under the pending row clarion_corr:clocks: remove the row
  FAIL  sdc          21 of 23 items passed, 2635 s
          fail input_delay/shift: host_rx_data[0], host_rx_data[10], host_rx_data[11] and 48 more: [3.282, 23.28] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 20)
          fail output_delay/shift: host_rx_ready, host_tx_data[0], host_tx_data[10] and 39 more: [-3.282, 16.72] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 20)
  PASS  ir, lvs, routing, drc, power, gatesim, crossings, equiv and the rest
  FAIL  record       16 of 24 items passed (runs/signoff.csv still holds run r16)

What each line showed, and what was done:

* antenna: the same 3 nets into SRAM input pins that the flow's own check
  left (net10712, net16678, net17243). The routed repair now buffers such
  pins (run r22).
* electrical: 740 of the 757 slew misses are clock gate test enables (SCE)
  on one scan_en net of 199 loads behind a buf_16 that the routed repair had
  inserted, and the worst is a repair buffer (wire19380) on a long wire. The
  repair split these nets while it saw the new wires only as wire-load
  estimates (EST-0027). The four scan ports lost their buffers to the scan
  stitch, which joins them after the floorplan has buffered the ports.
* slack: only func setup at ss misses, on 10 endpoints; the repair's own
  estimate had been +0.10 ns. The worst path goes from use_held_word through
  an o311ai_0 with a 1.33 ns slew into the multiplier's operand register, on
  wires that the repair's routing had laid again and never timed.
* clocks: clock pin slew and the rest pass with routed wires, so the pending
  row went.
* sdc: in shift mode the locked port limits count the budgets from the
  scan_clk pin, and shift.sdc had moved them to the mean scan_clk arrival in
  this run's commit. That was wrong; shift.sdc times them at the pin again.

Not checked
-----------

* ``make handoff`` has not run on this run's final database.
* The gate-level simulations (scan shift, reset, restart) have not run on
  this run's final database.
