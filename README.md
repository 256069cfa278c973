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

The picture is the final database of run r21 (runs/r21_two_mode_closure.rst),
the run of the current flow, after its routed repair and fill. Its figures are
in the table below as far as they were read. Run r16 is the last run that
reached a whole signoff run.

**The block is not signed off.** The function is complete and passes its
bench, coverage and mutant bars, and the RTL is frozen. The flow now repairs
the func and shift modes together after the tree and again on the global
routes, and run r21 met setup and hold in both modes there: +0.098 ns of setup
at ss on global-route parasitics, hold met at every corner in both modes.
The new core tree misses its insertion limits (core_clk 4.54 ns against 4.0,
scan_clk 3.67 ns against 3.0, placement estimate) and meets skew and clock pin
slew. Run r21 has not yet reached a whole signoff run, so its routed figures
are not signed off. The last whole run (r16, older flow) ended SIGNOFF OPEN
on antenna, slack, clocks and electrical, with DRC, LVS, IR drop and the rtl
check passing. Each open item stands in signoff/pending.

RTL freeze is declared at commit 741b1d7. Later RTL changes need a reason from
a report, a review or a failing test, and the outline is locked in
flow/config.mk.

## Targets and results

Each figure names its run. Run r21 is the run of the current flow (commit
f380b76, frozen RTL), and run r16 the last one with a whole signoff run: run
r12's routed database (RTL of commit 9466999, which differs from the frozen
RTL only in a register that synthesis had already tied to a constant)
repaired by `make eco` at commit 7bd08f0. Bench, coverage and mutant figures
are from commit 54bc413, whose firmware resumes after gaps.

| target | limit | result | source |
|---|---|---|---|
| samples per despread instruction | 4 to 8 | 4 | bench |
| channels per sample lane | at least 2 | 8 / 4 = 2 | bench |
| samples per integration (cycles x P) | at most 32,736 | 8,184 x 4 = 32,736 | bench workload run |
| core cycles per millisecond, 8 channels | at most 75,000 | 73,317 in the worst period, which holds a gap (71,371 without one) | bench workload run (firmware timing report) |
| discriminator latency | at most 20 cycles | 16 | bench workload run |
| restart of a domain with reset | at most 8 cycles | 6 (RTL bench; routed netlist of run r16) | bench restart run (doc/restart.rst), `make restart-check` |
| first edge after a stop is a full pulse | every gated clock | none short (routed r16) | `make restart-check` |
| mutants caught, all modules | at least 26 of 30 | 28 of 30, the other two argued equivalent at the ports (doc/verification.rst) | signoff mutants |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | signoff mutants |
| line and branch coverage of the RTL | at least 90% | 97.65% and 94.30% | signoff coverage |
| cells | about 37,000 (estimate) | 97,267 synthesized at P = 4, the frozen RTL (run r21); by unit in doc/plan.rst | synthesis, `make unit-size` |
| core_clk setup at ss, placed | slack at least 0 | +0.001 ns, no failing endpoint, run r21 | placement parasitics |
| setup at ss after the tree and on global routes | slack at least 0 | +0.023 ns after the tree, +0.098 ns on global routes (from -1.298 ns), run r21 | flow/repair_modes.tcl, both modes |
| core_clk setup at ss, routed | slack at least 0 | run r21 with extracted wires, before its routed repair: -0.53 ns on 30 endpoints (TNS -2.98 ns), +0.10 ns after it on the repair's own estimate; not yet judged by signoff (r16: -2.26 ns, 546 endpoints) | flow/eco_timing.tcl, signoff slack |
| hold, every mode and corner | slack at least 0 | run r21 with extracted wires: func +0.036 ns, shift -0.060 ns at ff before its routed repair, +0.051 ns in both after it on the repair's own estimate; r16 routed: shift -0.25 ns at tt on 2 endpoints | flow/eco_timing.tcl, signoff slack |
| recovery and removal on every asynchronous reset pin | slack at least 0 | run r21 routed, extracted wires, before its routed repair: recovery +5.32 ns at ss and +10.14 ns at ff (worst u_corr_array.g_band[0].u_reader.rel_ptr[0]), removal +0.36 ns at ss and +0.11 ns at ff (worst u_smp_capture.g_band[0].lost[0]) | OpenSTA, func constraints, path group asynchronous |
| slew and capacitance | the kit's limits, 1.5 ns slew | r16: 187 pins over 1.5 ns at ss and 48 over their capacitance (r21 has a buffer at every SRAM output) | signoff electrical |
| clock pin slew | 150 ps | 144 ps at tt, no pin over 150 ps, run r21 after the tree, placement estimate (r16 routed: 634 ps on 2,030 pins) | `make clock-stages`, signoff clocks |
| insertion delay at ss | core_clk 4.0 ns, others 3.0 ns | core_clk 4.51, smp_clk 2.70, host_clk 1.55, scan_clk (shift) 3.80 ns, run r21 final database with extracted wires (after the tree: 4.54, 2.93, 1.70, 3.67) | `make clock-check` |
| clock skew at ss | core_clk 0.8 ns, others 0.6 ns | core_clk 0.72, smp_clk 0.53, host_clk 0.07 ns met; scan_clk 1.16 ns in shift mode missed, run r21 final database with extracted wires (0.58 after the tree) | `make clock-check` |
| control outputs known after reset | none unknown | 0 of 12 unknown, routed r16 | `make reset-sim` (Icarus) |
| scan shift through every chain | 8 chains | 8 of 8 pass, 14,531 flops, routed r16 | `make scan-shift` |
| utilization at the floorplan | 45% | 45.0% of the locked core by the frozen netlist (checked in every CI run) | `make check-floorplan` |
| power on the workload | none set | 145.3 mW, routed r16 (r12: 68.5 mW in the SRAMs on typical-only views, an estimate, and 24.9 mW in the clock tree) | signoff power |
| IR drop | at most 3% per rail | 0.55% on VSS and 0.54% on VDD (10.0 and 9.7 mV), routed r16, fed at the 132 met5 pin shapes of each rail, SRAMs at the 5 mW assumed | signoff ir |
| antennas | none | signoff on run r21's final database: 3 nets, into SRAM input pins (u_csum_l1 din0[7] on met4, u_sbuf_l5 addr0[4] on met3 and one more); run r21: 3 nets after the global-route repair (2,120 before it), 10 after detailed routing and its two antenna rounds, and 3 after the routed repair and its own two rounds; r16 routed: 60 nets without the antenna rounds | check_antennas, signoff antenna |
| routing, DRC, LVS | clean | r21: global routing without overflow, detailed routing to 0 violations; routing, DRC and LVS pass on r16 (SRAMs as black boxes; density not checked by signoff) | signoff routing, drc, lvs |

SRAM timing rests on typical-only views with a 10% derate, so every SRAM-related
timing figure is an estimate, and so is the SRAM part of the power figure.

From the whole run's log on run r16 (runs/signoff.csv holds its figures,
written by `signoff run --record`):

```
PASS  equiv        6 of 6 items passed, 337 s
PASS  placement    4 of 4 items passed, 460 s
OPEN  antenna      0 of 1 items passed, 464 s
PASS  gatesim      18 of 18 items passed, 781 s
PASS  crossings    8 of 8 items passed, 989 s
PASS  grid         7 of 7 items passed, 1161 s
OPEN  electrical   10 of 19 items passed, 1479 s
        fail slew/func/ss_100C_1v60: 187 pins over; worst _100614_/A2 2.461 ns (at most 1.5), _100613_/Y 2.453 ns (at most 1.498)
OPEN  slack        39 of 42 items passed, 1496 s
        fail setup/func/ss_100C_1v60: -2.2579 ns (at least 0), u_rv_core.use_held_word$_DFF_PN0_/Q to u_rv_core.ex_alu_a[5]$_DFFE_PN_/D; 546 of 35646 endpoints miss, by 218.9 ns in all
PASS  corners      12 of 12 items passed, 1506 s
PASS  power        6 of 6 items passed, 1515 s
OPEN  clocks       14 of 16 items passed, 1915 s
PASS  rtl          7 of 7 items passed, 2300 s
PASS  ir           2 of 2 items passed, 2474 s
PASS  routing      6 of 6 items passed, 2710 s
PASS  lvs          11 of 11 items passed, 2861 s
PASS  drc          3 of 3 items passed, 4857 s
SIGNOFF OPEN clarion_corr (not signed off): 24 passed; open: antenna, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record
```

## Closed and open

Closed:

* Specification (doc/plan.rst, doc/interface.rst, doc/units.rst), review table
  (doc/design_review.rst), integration notes (doc/integration.rst) and stop and
  restart results (doc/restart.rst).
* RTL of every unit at full size, one module per file in rtl/, frozen at
  commit 741b1d7. The planned size is the measured 97,267 cells, broken down
  by unit in doc/plan.rst.
* Python reference model (model/), firmware (fw/), nine generated bench cases
  (tests/cases/) and the self-checking bench (tb/). `signoff run ... --only
  lock,design,bench,coverage,mutants` passes, with 97.65% line and 94.30%
  branch coverage. The workload firmware resumes every channel after a
  declared gap, and the bench fails if it does not.
* The carry-save CORDIC stage is proved equal to the stage it replaced for all
  eight shift values (`make cordic-proof`, about 4 minutes).
* Constraints for the func and shift modes (constraints/), and the flow from
  synthesis through the project's floorplan, pin, macro, SRAM output buffer,
  power grid, scan, clock tree, reset tree, two-mode repair, routing and
  routed-repair scripts (flow/).
* Setup and hold met in both modes at placement, after the tree and on the
  global routes (run r21). Every repair after the tree loads both modes.
* The project's own checks, each shown failing on a damaged input: the
  floorplan and scan check (in CI), the clock check, the clock stage report,
  the hold-buffer check, the scan shift, the four-state reset simulation, the
  restart check and report, and the pin table.

Open (each is also a row in signoff/pending or a weakness below):

* Run r21 routed to no DRC violation in 71 minutes. With extracted wires it
  missed setup by 0.53 ns on 30 endpoints, and its routed repair (make eco)
  added 61 cells, routed them to no violation and left 3 antenna nets. Its
  final stage and GDS are done (6_final.odb and 6_final.gds), and no signoff
  run of it has been made, so the signoff figures above are from run r16, which
  predates the two-mode repair and the new tree.
* The routed repair still routes again every net beside the changed cells
  (18,605 nets for 61 new cells in run r21), and their new wires are not
  timed by the repair.
* The clock trees miss insertion delay on core_clk (4.54 ns against 4.0) and
  on scan_clk in shift mode (3.67 ns against 3.0) after three recorded tree
  designs (runs r18 to r20). The far core sinks sit about 2.4 ns of tree
  below the central branch point, where both budgets allow 1.9 ns.
* `make signoff` has not been run end to end from a clean checkout. Its
  stages take about five hours with the pinned thread counts, and runs r12,
  r16 and r21 ran them one by one.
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
| `make place` | synthesis, floorplan and placement into build/flow (about 35 minutes) |
| `make cts` | the clock and reset trees and the two-mode repair (about 25 minutes) |
| `make route` | global routing, the two-mode repair on its routes, the antenna repair and detailed routing with two antenna rounds (about 2 hours) |
| `make eco finish` | the two-mode repair with extracted wires and the routing of what it changed, fill, 6_final.odb and the GDS |
| `make handoff` | the hand-off views from 6_final.odb into build/flow/results/sky130hd/clarion_corr/base/handoff: netlists with and without supplies, LEF abstract, SPEF at three corners, each mode's SDC written out resolved and a Liberty view for each corner and mode |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/clarion_corr.toml`, the floorplan check, the clock check on the routed database and the three gate-level simulations; it fails if any of them fails |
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
signed off. `make handoff` has not yet run on a final database of the
current flow.
