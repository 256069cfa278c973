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

The picture is the routed design of run r16 (runs/r16_routed_repair.rst), and
doc/images/placed.png is the placement of run r12 that it grew from.

**The block is not signed off.** The function is complete and passes its bench, coverage
and mutant bars, and the RTL is frozen. Run r16 repairs the routed database of
run r12 with extracted wires (`make eco`) and was judged by a whole `signoff
run`: setup misses by 2.26 ns at ss (3.53 ns in r12), shift-mode hold by
0.25 ns on two endpoints, 187 pins exceed 1.5 ns of slew, 60 nets
break an antenna rule because r16 routed its repair without the antenna
rounds, and the clock trees miss insertion delay, skew and leaf slew. Each
miss stands in signoff/pending with its cause. Run r16 passes DRC, LVS, IR drop, routing and the
rtl check, and its whole run ends SIGNOFF OPEN: 24 checks pass, and antenna,
slack, clocks, electrical and the cell-count goal are open.

RTL freeze is declared at commit 741b1d7. Later RTL changes need a reason from
a report, a review or a failing test, and the outline is locked in
flow/config.mk.

## Targets and results

Each figure names its run. Run r16 is the run of record: run r12's routed
database (RTL of commit 9466999, which differs from the frozen RTL only in a
register that synthesis had already tied to a constant, as the rtl check
on run r12 proves) repaired by `make eco` at commit 7bd08f0. Bench, coverage and mutant
figures are from commit 741b1d7.

| target | limit | result | source |
|---|---|---|---|
| samples per despread instruction | 4 to 8 | 4 | bench |
| channels per sample lane | at least 2 | 8 / 4 = 2 | bench |
| samples per integration (cycles x P) | at most 32,736 | 8,184 x 4 = 32,736 | bench workload run |
| core cycles per millisecond, 8 channels | at most 75,000 | 71,169 | bench workload run (firmware timing report) |
| discriminator latency | at most 20 cycles | 16 | bench workload run |
| restart of a domain with reset | at most 8 cycles | 6 (RTL bench and the routed netlist of run r16) | bench restart run, `make restart-check` |
| first edge after a stop is a full pulse | every gated clock | none short (routed r16) | `make restart-check` |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | signoff mutants |
| line and branch coverage of the RTL | at least 90% | 97.65% and 94.30% | signoff coverage |
| cells | about 37,000 | 97,953 synthesized at P = 4 (run r12) | synthesis, signoff size |
| core_clk setup at ss, placed | about -0.67 ns (5% of the period) | -0.74 ns, TNS -70 ns, run r12 | placement parasitics, project constraints |
| core_clk setup at ss, routed | slack at least 0 | -2.26 ns, 546 endpoints, TNS -219 ns, run r16 (r12: -3.53 ns, 1,110 endpoints) | signoff slack |
| hold, every mode and corner | slack at least 0 | func met at ss, tt and ff; shift -0.25 ns at tt and -0.16 ns at ff on 2 endpoints (core_stop_req into its synchronizer), run r16 | signoff slack |
| slew and capacitance | the kit's limits, 1.5 ns slew | 187 pins over 1.5 ns at ss and 48 over their capacitance, run r16 (r12: 2,448 and 374) | signoff electrical |
| clock pin slew | 150 ps | 634 ps at tt on 2,030 of 14,531 clock pins, run r16 | signoff clocks |
| insertion delay at ss | core_clk 4.0 ns, others 3.0 ns | core_clk 5.10, smp_clk 2.61, host_clk 1.63, scan_clk (shift) 4.64 ns, routed r16 | `make clock-check` |
| clock skew at ss | core_clk 0.8 ns, others 0.6 ns | 0.87, 0.40, 0.09 and 1.51 ns, routed r16 | `make clock-check` |
| control outputs known after reset | none unknown | 0 of 12 unknown, routed r16 | `make reset-sim` (Icarus) |
| scan shift through every chain | 8 chains | 8 of 8 pass, 14,531 flops, routed r16 | `make scan-shift` |
| utilization at the floorplan | 45% | 45.1% (checked in every CI run) | `make check-floorplan` |
| power on the workload | none set | 145.3 mW, routed r16 (r12: of 145.3 mW, 68.5 mW in the SRAMs on typical-only views, an estimate, and 24.9 mW in the clock tree) | signoff power |
| IR drop | at most 3% per rail | 0.55% on VSS and 0.54% on VDD (10.0 and 9.7 mV), routed r16 after its supply ECO, fed at the 132 met5 pin shapes of each rail, SRAMs at the 5 mW assumed | signoff ir |
| antennas | none | 60 nets, run r16 without the antenna rounds (r12: 1 net after two rounds) | signoff antenna |
| routing, DRC, LVS | clean | routing, DRC and LVS pass on r16 (SRAMs as black boxes; density not checked by signoff) | signoff routing, drc, lvs |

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
  (doc/design_review.rst) and integration notes (doc/integration.rst).
* RTL of every unit at full size, one module per file in rtl/, frozen at
  commit 741b1d7.
* Python reference model (model/), firmware (fw/), nine generated bench cases
  (tests/cases/) and the self-checking bench (tb/). `signoff run ... --only
  lock,design,bench,coverage,mutants` passes, with 97.65% line and 94.30%
  branch coverage.
* Constraints for the func and shift modes (constraints/), and the flow from
  synthesis through the project's floorplan, pin, macro, power grid, scan,
  clock trunk, reset tree, shift-mode hold, routing and routed-repair scripts
  (flow/).
* Placed timing within about 5% of the period (run r12).
* The routed repair (`make eco`, doc/plan.rst): run r16 took routed setup
  from -3.53 to -2.26 ns, slew misses from 2,448 to 187 pins and shift-mode
  hold misses from 45 endpoints to 2. The rtl check proves the final netlist
  against the RTL since the in-count constant of commit 741b1d7.
* Whole `signoff run --record` runs on the routed databases of runs r12 and
  r16 (r16: SIGNOFF OPEN, DRC, LVS, IR and rtl pass), and the project's own
  checks on their final netlists.
* The project's own checks, each shown failing on a damaged input: the
  floorplan and scan check (in CI), the clock check, the scan shift, the
  four-state reset simulation and the restart check.

Open (each is also a row in signoff/pending or a weakness below):

* Routed timing (run r16). Setup misses by 2.26 ns at ss, worst from the
  core's held-word select into the ALU operand register. The repair reached
  +0.04 ns by its own wires, but a shift-mode hold buffer on a shared net was
  invisible to it, and the routing step then rerouted 55,018 nets around the
  changed cells. runs/r16_routed_repair.rst gives the next round.
* Shift-mode hold by 0.25 ns at tt on core_stop_req into its synchronizer,
  slew on 187 pins and capacitance on 48, the SRAM outputs among them (the
  typical-only views allow 27.6 fF), and four scan_out ports without a buffer
  since the repair.
* 60 antenna nets in run r16, which left the antenna rounds out to fit the
  session, and one net (scan_feed_west) that repair_antennas skips because it
  has diodes.
* The clock trees miss insertion delay on core_clk (5.10 ns against 4.0) and
  on scan_clk in shift mode (4.64 ns against 3.0), skew on both, and leaf
  slew (634 ps at tt against 150 ps). Runs r13 to r15 tried bounding the
  leaf span and kept none of it.
* `make signoff` has not been run end to end from a clean checkout; its
  stages were run one by one for runs r12 and r16.
* The cell count is 2.6 times the requirements' estimate of about 37,000. The
  locked plan of 74,000 cells is twice that estimate, so signoff's size check
  passes, and a goal of 55,500 cells in signoff/clarion_corr.toml holds the
  requirements' figure instead.
* Known weaknesses, found by reasoning or by probes and not yet fixed:
  * the host side sees a core reset through a two-stage synchronizer, so up to
    three words can be accepted and then discarded, as doc/interface.rst states;
  * a long overrun can produce a chain of two or three gap records;
  * the workload firmware disables every channel after a sample-buffer flush;
  * mutants 13 (code window chip 7, out of reach with four samples an
    instruction), 18 (a synchronizer without reset whose only effect is a
    port opening one host edge later while the FIFO is empty) and 105 (a
    stored code chip that the generator's own path also supplies) change
    nothing at the ports that we could find;
  * the carry-save CORDIC stage is proved equal to the previous one for three
    of its eight shift values, and the other five rest on 10 million random
    vectors and the bench;
  * the scan walk's pass through a buffered test_mode input of the scan
    output gates has not been shown failing on a damaged netlist of its own.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
and Debian's `binutils-riscv64-linux-gnu`, which `.ci/run` installs.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: firmware and case checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make cts route eco finish` | clock and reset trees, timing repair, the shift-mode hold stage, routing, the repair of the routed database with extracted wires, fill, 6_final.odb and the GDS into build/flow |
| `make handoff` | the hand-off views beside the GDS: 6_final.v, 6_final.spef, 6_final.sdc, clarion_corr.lef and a Liberty view for each corner |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/clarion_corr.toml`, the floorplan check, the clock check on the routed database and the three gate-level simulations; it fails if any of them fails, and takes about six hours with 8 threads |
| `make clock-check` | insertion delay and skew of every clock at ss in both modes, on 4_cts.odb or the database named by CLOCK_DB; `make clock-check-faults` shows it failing on a damaged tree |
| `make scan-shift`, `make reset-sim`, `make restart-check` | the gate-level simulations, on 6_final.odb once it exists and on 3_place.odb before; each has a `-faults` target that shows it failing on a damaged netlist |
| `make cases` | regenerates tests/cases from the reference model |
| `make fw` | rebuilds the firmware images |

`.ci/run` took 52 minutes on a clean clone of commit 685104f with an empty
HOME and 4 threads (NUM_CORES=4), most of it synthesis and placement. build/
is scratch space and is never committed. The design is flat, so no
flat-timing script across levels is needed. Only SIGNOFF PASS from `signoff`
counts as signed off. The steps of `make handoff` were run on the final
database of run r09 and wrote its LEF and a slow and a fast Liberty view.
