Run r27: the clean ``make signoff`` of commit c537130
=====================================================

Run r27 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a fresh clone
of commit c537130 in a folder under /var/cache, with an empty build folder
and the pinned thread counts (6 for placement, 8 for the tree, 12 for
routing and the routed repair). It ran in one piece, with no step by hand,
from RTL to the signoff run, the project's own checks and the hand-off
views. Its flow holds both fixes that run r25 did not run from the start:
the tie cells left free during the routed repair's legalization (commit
3c5c68f) and the repeater step for long extracted wires (commit c29159e).

``.ci/run`` ran beside it, on another clean clone of the same commit with an
empty HOME, and passed in 22 minutes.

Flow
----

The flow took 1 hour 49 minutes from the clone to 6_final.odb, on a machine
faster than that of run r25 (about four hours of flow):

================================ ============ ==========================
stage                            minutes      run r25
================================ ============ ==========================
synthesis and placement          15           32
tree and two-mode repair         8            16
global route and its repair      9            21
detailed route, antenna rounds   31           69
routed repair, two rounds        39           76 (from its second start)
final stage                      7            10
================================ ============ ==========================

Up to the routed database the run gave the same figures as run r25, step by
step (runs/r25_electrical.rst): setup / hold worst slack after the tree
+0.033 / +0.357 ns (func, ss), 295 hold buffers; on the global routes
-1.228 ns before and +0.069 ns after the repair, no overflow, 5 antenna
nets left after the global-route antenna repair; detailed routing with no
violation and 8 antenna nets after its second round.

Routed repair
-------------

The first round's extraction gave the same figures as run r25's:

============ =================== ===================
scene        extracted           repaired (estimate)
============ =================== ===================
func_slow    -0.237 / +0.246     +0.175 / +0.342
func_fast    +5.110 / +0.016     +5.110 / +0.050
shift_slow   +4.138 / +0.065     +4.138 / +0.288
shift_fast   +5.352 / -0.029     +5.352 / +0.050
============ =================== ===================

Figures are setup / hold worst slack in ns. The round buffered the 4 SRAM
input pins over the antenna limit and the 8 scan inputs, resized 6 cells,
added 45 hold buffers and, new in this run, gave 3 long wires a repeater
(``[INFO FLW-0992] 3 long wires over the slew limit given a repeater.``):
60 cells and 136 nets to route again. The routing step stopped once on the
same pin as in run r25 (DRT-1231 at
u_pkt_engine.cycle_count[23]$_DFF_PN0_/RESET_B), and its second attempt
routed 69 changed cells, the listed cell and 662 nets beside them to no
violation; its antenna rounds took 5 nets to 1.

The second round extracted the first round's wires: setup +0.179 ns and
hold +0.341 ns at ss, hold +0.050 ns at ff (both modes). The repeater step
found no wire over 1.35 ns, and the round added 2 hold buffers and routed
31 nets beside them again; its antenna round left no antenna net.

Signoff run of the final database
---------------------------------

``make signoff`` then ran ``signoff run``, the project's own checks and
``make handoff`` side by side on 6_final.odb. ``signoff run`` took 38
minutes, DRC the last check::

  FAIL  electrical   19 of 20 items passed, 718 s
          fail pending/*: nothing fails under the pending row clarion_corr:electrical: remove the row
  PASS  slack        42 of 42 items passed, 720 s
  PASS  antenna      1 of 1 items passed, 203 s
  PASS  lvs          11 of 11 items passed, 1363 s
  PASS  drc          3 of 3 items passed, 2300 s
  (every other check passes)
  SIGNOFF FAIL clarion_corr (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every electrical item passed: no pin over 1.5 ns of slew, over its
capacitance or over its fanout, at any corner in either mode (run r25: 3
slew pins at ss). The one failing item is the pending row that run r25 left
for electrical, which signoff rejects once nothing fails under it. Commit
1d65adc removes the row and copies this run's runs/signoff.csv (written by
``--record``), and the verdict on the same final database at that commit
follows below.

The worst slew is 0.906 ns at u_code1.u_macro/addr0[3] (ss), the worst
capacitance 6.35 of 10.08 fF at ss. Workload power is 154.9 mW (67.4 mW in
the SRAMs, an estimate, and 37.2 mW in the clock tree), IR drop 0.56% on
VSS and 0.54% on VDD (10.1 and 9.75 mV, at u_dmem.u_macro), 117,668 placed
cells, 1,099,371 um2 of cell area, 6.32 m of wire, clock pin slew at most
141.5 ps at tt.

Worst slack per path group in ns, from signoff's timing reports (func
mode; shift mode has only scan_clk, and the group ``path`` holds the
set_max_delay paths of the stop and reset ports):

=================== ============ ============ ============ ============
group               setup ss     setup ff     hold ss      hold ff
=================== ============ ============ ============ ============
core_clk            +0.177       +5.093       +0.343       +0.051
smp_clk             +12.975      +16.146      +0.540       +0.103
host_clk            +1.826       +6.821       +0.718       +0.176
asynchronous        +6.522       +10.466      +0.729       +0.206
path                +4.068       +5.320
scan_clk (shift)    +21.659      +23.434      +0.343       +0.051
=================== ============ ============ ============ ============

The asynchronous group holds recovery and removal at every internal reset
pin (recovery worst at u_corr_array.g_band[0].u_reader.wr_ptr[1], removal
at u_corr_array.g_channel[2].g_used.u_channel.avail_after). The reset ports'
recovery into their synchronizers is timed by set_max_delay: core_rst_n to
u_clk_rst.u_core_rst_sync.second, +4.894 ns at ss and +5.558 ns at ff.

Worst setup path at ss in func mode (signoff's setup report, shortened)::

  Startpoint: u_corr_array.g_band[0].u_reader.stopped$_DFF_PN0_
  Endpoint: u_rv_core.fetch_pc[8]$_DFF_PN0_
     4.0517 ^ u_corr_array.g_band[0].u_reader.stopped$_DFF_PN0_/CLK (sdfrtp_2)
     5.4635 ^ u_corr_array.g_band[0].u_reader.stopped$_DFF_PN0_/Q
     7.3545 ^ place14390/X (buf_4, fanout 29)
     8.4799 ^ place14389/X (buf_4)
    ... 17 more cells
    15.9216 v u_rv_core.fetch_pc[8]$_DFF_PN0_/D    data arrival time
    16.0989                                        data required time
     0.1773   slack (MET)

Worst hold paths at ff, both modes: u_corr_array.acc_base[82] to the SCD
pin of u_corr_array.ch_acc[2482], +0.051 ns. In shift mode the worst setup
at ss is u_corr_array.ch_acc[2734] to scan_out[5], +21.659 ns.

Clocks, from ``make clock-check`` on 6_final.odb (extracted wires, ss)::

  INFO  core_clk: 13531 sinks, earliest u_corr_array.ch_first[40]$_DFF_P_/CLK at 3.796 ns, latest u_corr_array.ch_acc[3786]$_DFF_P_/CLK at 4.648 ns
  FAIL  core_clk insertion delay 4.648 ns (at most 4.0)
  FAIL  core_clk skew 0.852 ns (at most 0.8)
  PASS  smp_clk insertion delay 2.638 ns (at most 3.0)
  PASS  smp_clk skew 0.484 ns (at most 0.6)
  PASS  host_clk insertion delay 1.534 ns (at most 3.0)
  PASS  host_clk skew 0.055 ns (at most 0.6)
  INFO  scan_clk: 14547 sinks, earliest u_sbuf_l1.u_macro/clk0 at 2.679 ns, latest u_corr_array.ch_acc[3786]$_DFF_P_/CLK at 3.897 ns
  FAIL  scan_clk insertion delay 3.897 ns (at most 3.0)
  FAIL  scan_clk skew 1.218 ns (at most 0.6)

(run r25: core_clk 4.650 / 0.854, scan_clk 3.899 / 1.308). These stay in
signoff/pending after the three tree designs of runs r18 to r20. Signoff's
own clock check passes: clock pin slew 141.5 ps at tt against 150, and
every port register within its port skew limit.

The project's other scripts on 6_final.odb, from the same ``make
signoff``: ``make check-floorplan`` passes every check; ``make
scan-shift`` 8 of 8 chains (14,531 flops) in 2,353 scan_clk cycles;
``make reset-sim`` 0 of 12 control outputs unknown in and after reset;
``make restart-check`` restart with reset by raw edge 6 and without by
edge 4, no short gated pulse. ``make handoff`` wrote every view (GDS,
database, LEF, netlists with and without supplies, SPEF at three corners,
each mode's resolved SDC, and Liberty for each corner and mode).
``make signoff`` itself exits with status 2, since the clock check and the
stale pending row failed.

Signoff at commit 1d65adc
-------------------------

``signoff run signoff/clarion_corr.toml -j 6`` in the same clone at commit
1d65adc (the pending row removed, runs/signoff.csv from this run's
``--record``), on the same final database, took 42 minutes::

  PASS  electrical   19 of 19 items passed, 1033 s
  PASS  slack        42 of 42 items passed, 1034 s
  PASS  drc          3 of 3 items passed, 2523 s
  PASS  record       24 of 24 items passed, 0 s
  (every other check passes)
  SIGNOFF PASS clarion_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

lock is not applicable in the clone, which has no locked copy beside it;
the working checkout's ``signoff run --only lock`` compares it and passes. A
``signoff run --release`` started beside it at 8 threads was stopped by
the kernel's out-of-memory killer after 18 minutes (its python3 held
15 GB; both runs together passed 47 GB), with every check that had ended
passing. It is not a verdict; the release run was started again alone.

Release run
-----------

``signoff run signoff/clarion_corr.toml --release -j 12``, alone, in the
same clone at commit 1d65adc on the same final database, took 39 minutes
(DRC the last check, 2,315 s) and ended::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed, 2315 s
  PASS  record       24 of 24 items passed, 0 s
  (every other check passes)
  SIGNOFF PASS clarion_corr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report.json marks the run as a release with no check left out. This
is the verdict of release 1.0 (tag v1.0). The release bars do not cover
the clock insertion delay and skew limits that the project's clock check
misses; release 1.0 carries them as open items in signoff/pending and the
README.
