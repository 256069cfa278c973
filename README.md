# Clarion-CORR

Clarion-CORR is the baseband engine of a dual-band (L1/E1 and L5) GNSS
receiver. A five-stage RV32IM core issues despread instructions to a correlator
array that wipes carrier and code from four samples of one channel per
instruction and accumulates five complex taps per channel. Eight channels
(four per band) are built, the tracking loops run in the core's firmware, samples
arrive on the ADC clock at the west edge, and configuration and reports travel
as packets on a 32-bit host stream at the south edge. The block is implemented
flat in sky130hd at 75 MHz with eight OpenRAM SRAM macros.

![routed layout](doc/images/routed.png)

The picture is the final database of run r24 (runs/r24_clean_checkout.rst),
the run of record: the current flow from a clean clone, at commit 8bcdfc0
resumed at 536457a after a flow fault in global placement, with the routed
repair of commit 9361a90. Its whole signoff run in that clone, recorded in
runs/signoff.csv, gives the routed figures below. Run r23
(runs/r22_r23_routed_repair.rst), run r21's routes with two routed-repair
rounds, is the run before it.

**The block is not signed off.** Signoff on run r24 ended SIGNOFF FAIL, and the two failing lines were only the pending rows of slack and antenna, which its checkout still held and which signoff asked to remove: setup, hold and antennas pass, and those rows are gone. One check is open, electrical, with 979 pins over 1.5 ns of slew at ss (593 clock gate test enables on the scan_en nets and 300 pins on the scan_out nets, whose AND gate drives a kept net across the die) and 12 to 16 over their capacitance. DRC, LVS, routing, IR drop, power, the clock checks, the port budgets of both modes and every other check pass. The project's clock check misses insertion delay on core_clk (4.45 ns against 4.0) and on scan_clk (3.74 ns against 3.0), and scan_clk skew in shift mode (1.01 ns against 0.6). Each open item stands in signoff/pending with its cause.

RTL freeze is declared at commit 741b1d7. Later RTL changes need a reason from
a report, a review or a failing test, and the outline is locked in
flow/config.mk.

## Targets and results

Each figure names its run. Run r24 is the run of record (commit 8bcdfc0
from a clean clone, resumed at commit 536457a from global placement, routed
repair of commit 9361a90, signoff in that clone); run r23 is run r21's routed
database with two routed-repair rounds (signoff at commit d5cb770). Bench,
coverage and mutant figures are from r24's signoff run.

| target | limit | result | source |
|---|---|---|---|
| samples per despread instruction | 4 to 8 | 4 | bench |
| channels per sample lane | at least 2 | 8 / 4 = 2 | bench |
| samples per integration (cycles x P) | at most 32,736 | 8,184 x 4 = 32,736 | bench workload run |
| core cycles per millisecond, 8 channels | at most 75,000 | 73,317 in the worst period, which holds a gap (71,371 without one) | bench workload run (firmware timing report) |
| discriminator latency | at most 20 cycles | 16 | bench workload run |
| restart of a domain with reset | at most 8 cycles | 6 (RTL bench; routed netlists of runs r23 and r24) | bench restart run (doc/restart.rst), `make restart-check` |
| first edge after a stop is a full pulse | every gated clock | none short (routed r23 and r24) | `make restart-check` |
| mutants caught, all modules | at least 26 of 30 | 28 of 30, the other two argued equivalent at the ports (doc/verification.rst) | signoff mutants |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | signoff mutants |
| line and branch coverage of the RTL | at least 90% | 97.65% and 94.30% | signoff coverage |
| cells | about 37,000 (estimate) | 97,267 synthesized at P = 4, the frozen RTL (run r21); by unit in doc/plan.rst | synthesis, `make unit-size` |
| setup at ss, placed | slack at least 0 | +0.022 ns, no failing endpoint, run r24 (r21: +0.001 ns) | placement parasitics |
| setup at ss after the tree and on global routes | slack at least 0 | run r24: 0.000 ns after the tree with 283 hold buffers for the pin-timed shift ports, +0.081 ns on global routes (from -1.476 ns), hold met in both modes | flow/repair_modes.tcl, both modes |
| setup at ss, routed | slack at least 0 | run r24: +0.159 ns (worst u_rv_core.u_mul.one[9]); -0.315 ns before its routed repair, with the project's extraction; run r23: -0.864 ns on 6 scan-input paths | signoff slack |
| hold, every mode and corner | slack at least 0 | run r24: +0.049 ns at ff in both modes, +0.296 ns at ss | signoff slack |
| recovery and removal on every asynchronous reset pin | slack at least 0 | run r24: recovery +4.89 ns at ss and +9.98 ns at ff (worst u_corr_array.g_band[0].u_reader.rel_ptr[0]), removal +0.36 ns at ss and +0.11 ns at ff (worst u_smp_capture.g_band[0].lost[3]) | signoff slack, path group asynchronous |
| slew and capacitance | the kit's limits, 1.5 ns slew | run r24: 979 pins over 1.5 ns at ss (593 clock gate test enables on the scan_en nets, 300 on the scan_out nets, whose AND gate drives a kept net across the die: 684 fF, 5.56 ns), 12 to 16 over their capacitance; every port meets a buffer (r23: 753 pins) | signoff electrical |
| clock pin slew | 150 ps | met with routed wires, runs r21, r23 and r24 | signoff clocks |
| insertion delay at ss | core_clk 4.0 ns, others 3.0 ns | core_clk 4.45, smp_clk 2.66, host_clk 1.57, scan_clk (shift) 3.74 ns, run r24 final database with extracted wires (r23: 4.50, 2.69, 1.55, 3.78) | `make clock-check` |
| clock skew at ss | core_clk 0.8 ns, others 0.6 ns | core_clk 0.71, smp_clk 0.35, host_clk 0.09 ns met; scan_clk 1.01 ns in shift mode missed, run r24 final database (r23: 1.14) | `make clock-check` |
| control outputs known after reset | none unknown | 0 of 12 unknown, routed r23 and r24 | `make reset-sim` (Icarus) |
| scan shift through every chain | 8 chains | 8 of 8 pass, 14,531 flops, routed r23 and r24 | `make scan-shift` |
| utilization at the floorplan | 45% | 45.0% of the locked core by the frozen netlist (checked in every CI run) | `make check-floorplan` |
| power on the workload | none set | 155.3 mW, run r24 (67.4 mW in the SRAMs on typical-only views, an estimate, and 37.7 mW in the clock tree; r23: 155.5 mW) | signoff power |
| IR drop | at most 3% per rail | 0.56% on VSS and 0.54% on VDD (10.1 and 9.8 mV), run r24 (the same in r23), fed at the 132 met5 pin shapes of each rail, SRAMs at the 5 mW assumed | signoff ir |
| antennas | none | run r24: none (signoff antenna, 0 nets); r23: 1 net; r21: 3 nets into SRAM input pins | signoff antenna |
| routing, DRC, LVS | clean | run r24: routing (0 opens, shorts or rule violations), DRC (236 KLayout rules) and LVS pass, as in r23; SRAMs as black boxes, density not checked by signoff | signoff routing, drc, lvs |

SRAM timing rests on typical-only views with a 10% derate, so every SRAM-related
timing figure is an estimate, and so is the SRAM part of the power figure.

From the whole signoff run's log on run r24 (runs/signoff.csv holds its
figures, written by `signoff run --record`):

```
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
```

## Closed and open

Closed:

* Specification (doc/plan.rst, doc/interface.rst, doc/units.rst), review table
  (doc/design_review.rst), integration notes (doc/integration.rst) and stop and
  restart results (doc/restart.rst), with the routed figures of runs r21 and
  r23.
* RTL of every unit at full size, one module per file in rtl/, frozen at
  commit 741b1d7. The planned size is the measured 97,267 cells, broken down
  by unit in doc/plan.rst.
* Python reference model (model/), firmware (fw/), nine generated bench cases
  (tests/cases/) and the self-checking bench (tb/). signoff's bench, coverage,
  mutants, equivalence and gate-level simulation checks pass. The workload
  firmware resumes every channel after a declared gap, and the bench fails if
  it does not.
* The carry-save CORDIC stage is proved equal to the stage it replaced for all
  eight shift values (`make cordic-proof`, about 4 minutes).
* Constraints for the func and shift modes (constraints/), which pass
  signoff's sdc check: shift-mode ports are timed at the scan_clk pin, as the
  port limits set them.
* The flow from synthesis through the project's floorplan, pin, macro, SRAM
  output buffer, power grid, scan (with a buffer at every scan port), clock
  tree, reset tree, two-mode repair, routing and two-round routed repair
  scripts (flow/), to GDS and the hand-off views (`make handoff` ran on run
  r23's final database).
* DRC, LVS, routing, IR drop, power, clock pin slew, crossings and the port
  budgets pass signoff on runs r23 and r24, and on run r24 setup, hold and
  antennas too.
* The project's own checks, each shown failing on a damaged input: the
  floorplan and scan check (in CI), the clock check, the clock stage report,
  the hold-buffer check, the scan shift, the four-state reset simulation, the
  restart check and report, and the pin table. On the final databases of
  runs r23 and r24 the scan shift, the reset simulation and the restart
  check pass.

Open (each is also a row in signoff/pending or a weakness below):

* Slew and capacitance, run r24: 979 pins over 1.5 ns at ss. 593 are clock
  gate test enables on the scan_en nets; 300 sit on the scan_out nets, where
  the stitch puts each test_mode AND gate at its chain's last register and
  the port buffer at the port, and the net between them is kept from every
  repair (next: place the gate beside its port buffer); about 45 others are
  nets that the routed repair cannot see well, since it takes the wires of
  the cells that it adds as wire-load estimates (EST-0027).
* Routed setup and hold pass signoff in run r24 (+0.159 ns and +0.049 ns),
  and no antenna net is left; in run r23, the repaired r21 routes, they
  still missed (-0.864 ns on 6 scan-input paths, one antenna net).
* The clock trees miss insertion delay on core_clk (4.50 ns against 4.0) and
  on scan_clk in shift mode (3.78 ns against 3.0) after three recorded tree
  designs (runs r18 to r20): the far core sinks sit about 2.4 ns of tree
  below the central branch point, where both budgets allow 1.9 ns. scan_clk
  skew in shift mode is 1.14 ns against 0.6 with routed wires: the core tree
  alone spreads 0.71 ns once routed, and the routed sample tree is about
  0.5 ns faster than the placement estimate that the tree stage balanced the
  scan branches to.
* `make signoff` has not run end to end from a clean checkout in one piece.
  Run r24 started as one; its first try stopped in global placement on a
  flow fault, since fixed, and it went on from there in the same clone,
  taking the routed repair of commit 9361a90, to GDS and a whole signoff
  run. A whole run takes about six and a half hours with the pinned thread
  counts.
* Runs r22 and r23 start from run r21's routed database, whose repair after
  the tree used the shift constraints of that commit (ports at the mean
  scan_clk arrival); their figures are those of a repaired r21, not of a
  clean run of the current flow.
* The cell count is 2.6 times the requirements' estimate of about 37,000
  instances. The locked plan of 74,000 cells is twice that estimate, so
  signoff's size check passes.
* Known weaknesses, found by reasoning or by probes and not yet fixed:
  * the host side sees a core reset through a two-stage synchronizer, so up to
    three words can be accepted and then discarded, as doc/interface.rst states;
  * a long overrun can produce a chain of two or three gap records;
  * one gap a millisecond fits the core's cycle budget, and two in one period
    measured 74,550 cycles in a trial, so the margin is thin
    (doc/firmware.rst);
  * mutants 13, 18 and 105 change nothing at the ports by written argument,
    not by proof (doc/verification.rst);
  * the scan walk's pass through a buffered test_mode input of the scan
    output gates has not been shown failing on a damaged netlist of its own;
  * constraints/func.sdc and shift.sdc source the sign-off tool's sdc.tcl, so
    the hand-off SDC is the resolved copy that `make handoff` writes.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
and Debian's `binutils-riscv64-linux-gnu`, which `.ci/run` installs.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: firmware and case checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check; 57 minutes on a clean clone of commit f380b76 with an empty HOME and 4 threads, before placement was pinned at 6 |
| `make place` | synthesis, floorplan and placement into build/flow (about 45 minutes in run r24) |
| `make cts` | the clock and reset trees and the two-mode repair (about 21 minutes in r24) |
| `make route` | global routing, the two-mode repair on its routes, the antenna repair and detailed routing with two antenna rounds (about 2 hours) |
| `make eco` | the routed repair in two rounds, each extracting the wires, repairing both modes and routing what changed (about 1 hour a round in runs r22 and r23); `make eco-route` is its routing step, which starts again on a pin without an access point |
| `make finish` | fill, 6_final.odb and the GDS (about 10 minutes) |
| `make handoff` | the hand-off views from 6_final.odb into build/flow/results/sky130hd/clarion_corr/base/handoff: netlists with and without supplies, LEF abstract, SPEF at three corners, each mode's SDC written out resolved and a Liberty view for each corner and mode, each in a session of its own (about 15 minutes on run r23) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/clarion_corr.toml` (with SIGNOFF_ARGS, such as `--record`), the floorplan check, the clock check on the routed database and the three gate-level simulations; it fails if any of them fails |
| `make clock-check`, `make clock-stages` | insertion delay and skew of every clock at ss in both modes, and the delay of every tree stage with leaf spans and clock pin slew, on 4_cts.odb or the database named by CLOCK_DB or STAGE_DB; `make clock-check-faults` shows the check failing on a damaged tree |
| `make hold-cells` | func setup slack through every hold buffer against the repairs' margin |
| `make scan-shift`, `make reset-sim`, `make restart-check` | the gate-level simulations, on 6_final.odb once it exists and on 3_place.odb before; each has a `-faults` target that shows it failing on a damaged netlist |
| `make unit-size`, `make cordic-proof`, `make pin-table` | cells and area by unit, the CORDIC stage proof, and the pin table of doc/integration.rst |
| `make cases` | regenerates tests/cases from the reference model |
| `make fw` | rebuilds the firmware images |

Placement, the tree and routing run at 6, 8 and 10 threads whatever
NUM_CORES says, because their results depend on the thread count. build/ is
scratch space and is never committed. The design is flat, so no flat-timing
script across levels is needed. Only SIGNOFF PASS from `signoff` counts as
signed off.

Hand-off views of run r23 (`make handoff` on its final database, none
committed): clarion_corr.v and clarion_corr_power.v (netlists without and
with supplies), clarion_corr.lef, clarion_corr_slow, _typical and _fast.spef,
clarion_corr_func.sdc and clarion_corr_shift.sdc (resolved, standing alone),
and clarion_corr_MODE_CORNER.lib for func and shift at ss, tt and ff, whose
SRAM arcs are marked as estimates, with 6_final.gds and 6_final.odb.
