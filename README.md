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

The picture is the final database of run r23 (runs/r22_r23_routed_repair.rst):
the placement, tree and routing of run r21 with the current flow's routed
repair, in two rounds. Its whole signoff run, at commit d5cb770 and recorded
in runs/signoff.csv, gives the routed figures below. Run r24
(runs/r24_clean_checkout.rst) is the current flow from a clean clone: it
placed with +0.022 ns of setup, met setup and hold on the global routes and
routed to no violation; with its routed wires extracted, setup was -0.315 ns
and hold -0.065 ns at ff before its routed repair, and +0.001 ns and
+0.049 ns after the repair's first round, with no antenna net left by the
flow's check. Its second round was running when this was written, and it has
no signoff run yet, so these are the project's own figures.

**The block is not signed off.** Signoff on run r23 ends SIGNOFF OPEN on
three checks: setup misses by 0.86 ns at ss on 6 func-mode paths from the
scan inputs, 753 pins exceed 1.5 ns of slew at ss, and one antenna net is
left. DRC, LVS, routing, IR drop, power, the clock checks, the port budgets
of both modes and every other signoff check pass. The project's clock check
misses insertion delay on core_clk (4.50 ns against 4.0) and on scan_clk
(3.78 ns against 3.0), and scan_clk skew in shift mode (1.14 ns against 0.6).
Each open item stands in signoff/pending with its cause.

RTL freeze is declared at commit 741b1d7. Later RTL changes need a reason from
a report, a review or a failing test, and the outline is locked in
flow/config.mk.

## Targets and results

Each figure names its run. Run r23 is run r21's routed database (commit
f380b76 through detailed routing, frozen RTL) with the routed repair's first
round at commits 51cf9a5 and 4313c71 (run r22) and its second at commit
85c5f89, the supplies joined as commit d5cb770 does; its signoff run is at
commit d5cb770. Run
r24 is commit 8bcdfc0 from a clean clone, resumed at commit 536457a from
global placement. Bench, coverage and mutant figures are from r23's signoff
run.

| target | limit | result | source |
|---|---|---|---|
| samples per despread instruction | 4 to 8 | 4 | bench |
| channels per sample lane | at least 2 | 8 / 4 = 2 | bench |
| samples per integration (cycles x P) | at most 32,736 | 8,184 x 4 = 32,736 | bench workload run |
| core cycles per millisecond, 8 channels | at most 75,000 | 73,317 in the worst period, which holds a gap (71,371 without one) | bench workload run (firmware timing report) |
| discriminator latency | at most 20 cycles | 16 | bench workload run |
| restart of a domain with reset | at most 8 cycles | 6 (RTL bench; routed netlist of run r23) | bench restart run (doc/restart.rst), `make restart-check` |
| first edge after a stop is a full pulse | every gated clock | none short (routed r23) | `make restart-check` |
| mutants caught, all modules | at least 26 of 30 | 28 of 30, the other two argued equivalent at the ports (doc/verification.rst) | signoff mutants |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | signoff mutants |
| line and branch coverage of the RTL | at least 90% | 97.65% and 94.30% | signoff coverage |
| cells | about 37,000 (estimate) | 97,267 synthesized at P = 4, the frozen RTL (run r21); by unit in doc/plan.rst | synthesis, `make unit-size` |
| setup at ss, placed | slack at least 0 | +0.022 ns, no failing endpoint, run r24 (r21: +0.001 ns) | placement parasitics |
| setup at ss after the tree and on global routes | slack at least 0 | run r24: 0.000 ns after the tree with 283 hold buffers for the pin-timed shift ports, +0.081 ns on global routes (from -1.476 ns), hold met in both modes | flow/repair_modes.tcl, both modes |
| setup at ss, routed | slack at least 0 | run r24 with extracted wires: -0.315 ns before its routed repair and +0.001 ns after its first round, hold +0.049 ns at ff (flow/eco_timing.tcl, not yet judged by signoff); run r23: -0.864 ns on 6 endpoints, func-mode paths from the scan inputs through the delay cells of the routed shift hold repair; r21's worst path (use_held_word, -0.673 ns) meets | signoff slack |
| hold, every mode and corner | slack at least 0 | run r23: +0.052 ns at ff in both modes, +0.322 ns at ss | signoff slack |
| recovery and removal on every asynchronous reset pin | slack at least 0 | run r23: recovery +5.33 ns at ss and +10.14 ns at ff (worst u_corr_array.g_band[0].u_reader.rel_ptr[0]), removal +0.36 ns at ss and +0.11 ns at ff (worst u_smp_capture.g_band[0].lost[1]) | signoff slack, path group asynchronous |
| slew and capacitance | the kit's limits, 1.5 ns slew | run r23: 753 pins over 1.5 ns at ss (740 are clock gate test enables on one scan_en net of 199 loads) and 20 over their capacitance; every port meets a buffer | signoff electrical |
| clock pin slew | 150 ps | met with routed wires, runs r21 and r23 | signoff clocks |
| insertion delay at ss | core_clk 4.0 ns, others 3.0 ns | core_clk 4.50, smp_clk 2.69, host_clk 1.55, scan_clk (shift) 3.78 ns, run r23 final database with extracted wires (r24 after the tree: 4.55, 2.94, 1.72, 3.67) | `make clock-check` |
| clock skew at ss | core_clk 0.8 ns, others 0.6 ns | core_clk 0.71, smp_clk 0.52, host_clk 0.07 ns met; scan_clk 1.14 ns in shift mode missed, run r23 final database (0.52 after the tree in r24) | `make clock-check` |
| control outputs known after reset | none unknown | 0 of 12 unknown, routed r23 | `make reset-sim` (Icarus) |
| scan shift through every chain | 8 chains | 8 of 8 pass, 14,531 flops, routed r23 | `make scan-shift` |
| utilization at the floorplan | 45% | 45.0% of the locked core by the frozen netlist (checked in every CI run) | `make check-floorplan` |
| power on the workload | none set | 155.5 mW, run r23 (67.4 mW in the SRAMs on typical-only views, an estimate, and 37.9 mW in the clock tree) | signoff power |
| IR drop | at most 3% per rail | 0.56% on VSS and 0.54% on VDD (10.1 and 9.8 mV), run r23, fed at the 132 met5 pin shapes of each rail, SRAMs at the 5 mW assumed | signoff ir |
| antennas | none | run r23: 1 net, scan_in[2]'s port net on met3 into its first hold cell; no SRAM input net left (r21: 3) | signoff antenna |
| routing, DRC, LVS | clean | run r23: routing (0 opens, shorts or rule violations), DRC (236 KLayout rules) and LVS (629,929 instances, 113,513 nets) pass; SRAMs as black boxes, density not checked by signoff | signoff routing, drc, lvs |

SRAM timing rests on typical-only views with a 10% derate, so every SRAM-related
timing figure is an estimate, and so is the SRAM part of the power figure.

From the whole signoff run's log on run r23 (runs/signoff.csv holds its
figures, written by `signoff run --record`):

```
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
  budgets pass signoff on run r23.
* The project's own checks, each shown failing on a damaged input: the
  floorplan and scan check (in CI), the clock check, the clock stage report,
  the hold-buffer check, the scan shift, the four-state reset simulation, the
  restart check and report, and the pin table. On run r23's final database
  the scan shift, the reset simulation and the restart check pass.

Open (each is also a row in signoff/pending or a weakness below):

* Routed setup, run r23: -0.864 ns at ss on 6 func-mode paths from the scan
  inputs into their first flops. The routed repair's shift hold fix put delay
  cells on them that it saw only as wire-load estimates (EST-0027), and they
  drive long wires. In the current flow that hold is repaired after the tree
  with placement parasitics (run r24: 283 hold buffers, func setup kept at
  0), and run r24's routed wires, extracted by the project, then meet setup
  (+0.001 ns) and hold (+0.049 ns) after one routed-repair round; signoff has
  not yet judged them.
* Slew and capacitance, run r23: 753 pins over 1.5 ns at ss, 740 of them
  clock gate test enables on one scan_en net of 199 loads behind a buffer of
  the routed repair, and 20 pins over their capacitance. The routed repair
  cannot see the wires of the cells that it adds, and its second round fixed
  2 of 70 nets.
* Antennas, run r23: one net, scan_in[2]'s port net into its first hold
  cell.
* The clock trees miss insertion delay on core_clk (4.50 ns against 4.0) and
  on scan_clk in shift mode (3.78 ns against 3.0) after three recorded tree
  designs (runs r18 to r20): the far core sinks sit about 2.4 ns of tree
  below the central branch point, where both budgets allow 1.9 ns. scan_clk
  skew in shift mode is 1.14 ns against 0.6 with routed wires: the core tree
  alone spreads 0.71 ns once routed, and the routed sample tree is about
  0.5 ns faster than the placement estimate that the tree stage balanced the
  scan branches to.
* `make signoff` has not run end to end from a clean checkout. Run r24
  started as one; its first try stopped in global placement on a flow fault,
  since fixed, and it went on from there in the same clone, taking the
  routed repair of commit 9361a90. Its routed repair was running when this
  was written; a whole run takes about six and a half hours with the pinned
  thread counts.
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
