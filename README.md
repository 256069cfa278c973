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

The picture is the routed design of run r12 (commit 9466999,
runs/r12_carry_save_cordic.rst), and doc/images/placed.png is its placement.

**The block is not signed off.** The function is complete and passes its
bench, coverage and mutant bars. Run r12, the current RTL, is placed within
about 5% of the period, routed to a GDS with no router violations and judged
by a `signoff run` of every check, made in groups with `--only`. Routed, it
misses setup by 3.5 ns, and electrical limits, clock pin slew, one antenna
net, the rtl check and shift-mode hold by 0.2 ns are open, each with its
cause in signoff/pending. Its LVS passes, and its DRC had not finished; the
GDS of run r09 passed DRC.

## Targets and results

Each figure names its run. Run r12 (commit 9466999) is the run of record, and
bench, coverage and mutant figures are from commit 7bfdd46.

| target | limit | result | source |
|---|---|---|---|
| samples per despread instruction | 4 to 8 | 4 | bench |
| channels per sample lane | at least 2 | 8 / 4 = 2 | bench |
| samples per integration (cycles x P) | at most 32,736 | 8,184 x 4 = 32,736 | bench workload run |
| core cycles per millisecond, 8 channels | at most 75,000 | 71,169 | bench workload run (firmware timing report) |
| discriminator latency | at most 20 cycles | 16 | bench workload run |
| restart of a domain with reset | at most 8 cycles | 6 (RTL bench and the routed netlist of run r12) | bench restart run, `make restart-check` |
| first edge after a stop is a full pulse | every gated clock | none short (routed r12) | `make restart-check` |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | signoff mutants |
| line and branch coverage of the RTL | at least 90% | 97.65% and 94.30% | signoff coverage |
| cells | about 37,000 | 97,961 at P = 4 (run r12) | synthesis, signoff size |
| core_clk setup at ss, placed | about -0.67 ns (5% of the period) | -0.74 ns, TNS -70 ns (the flow's repair reads -0.68 ns), run r12 | placement parasitics, project constraints |
| core_clk setup at ss, after the tree | slack at least 0 | -0.41 ns, TNS -18 ns, run r12 | the tree stage's repair |
| core_clk setup at ss, routed | slack at least 0 | -3.53 ns, TNS -640 ns, run r12 (r09: -5.44 ns) | signoff slack |
| hold, every mode and corner | slack at least 0 | func met at ss, tt and ff; shift -0.15 ns at ss, -0.22 ns at tt, -0.18 ns at ff (r09: -3.50 ns), run r12 | signoff slack |
| insertion delay at ss | core_clk 4.0 ns, others 3.0 ns | core_clk 5.09, smp_clk 2.63, host_clk 1.63, scan_clk (shift) 4.60 ns, routed r12 | `make clock-check` |
| clock skew at ss | core_clk 0.8 ns, others 0.6 ns | 0.85, 0.40, 0.09 and 1.45 ns, routed r12 | `make clock-check` |
| control outputs known after reset | none unknown | 0 of 12 unknown, routed r12 | `make reset-sim` (Icarus) |
| scan shift through every chain | 8 chains | 8 of 8 pass, 14,531 flops, routed r12 | `make scan-shift` |
| utilization at the floorplan | 45% | 45.1% (checked in every CI run) | `make check-floorplan` |
| power on the workload | none set | 145.3 mW, routed r12, of it 68.5 mW in the SRAMs (typical-only views, an estimate) and 24.9 mW in the clock tree | signoff power |
| IR drop | at most 3% per rail | 0.55% on VSS and 0.54% on VDD (10.0 and 9.7 mV at u_dmem), routed r12 after its supply ECO, fed at the 132 met5 pin shapes of each rail, SRAMs at the 5 mW assumed | signoff ir |
| routing, DRC, LVS | clean | routing and LVS pass on r12 (SRAMs as black boxes); DRC passes on r09 once its GDS carried the fill on the kit's fill layers (density not checked by signoff), and r12's DRC had not ended | signoff routing, drc, lvs |

SRAM timing rests on typical-only views with a 10% derate, so every SRAM-related
timing figure is an estimate.

## Closed and open

Closed:

* Specification (doc/plan.rst, doc/interface.rst, doc/units.rst), review table
  (doc/design_review.rst) and integration notes (doc/integration.rst).
* RTL of every unit at full size, one module per file in rtl/.
* Python reference model (model/), firmware (fw/), nine generated bench cases
  (tests/cases/) and the self-checking bench (tb/). `signoff run ... --only
  lock,design,bench,coverage,mutants` passes.
* Constraints for the func and shift modes (constraints/), and the flow from
  synthesis through the project's floorplan, pin, macro, power grid, scan,
  clock trunk, reset tree, shift-mode hold and routing scripts (flow/).
* Placed timing within about 5% of the period (run r12): the CORDIC stages,
  divider steps and multiplier are mapped alone in ABC, setup is repaired
  after placement, and the RTL changes of runs r11 and r12 took the placed
  slack from -9.22 ns (r09, before repair) to -0.74 ns.
* Routed databases, GDS and sign-off runs of every check (runs r09 and r12),
  and the project's own checks on r12's final netlist: scan shift, four-state
  reset and restart pass. Crossings, equivalence, structure, gatesim,
  placement, macros, routing, power, sdc, constrained, exceptions, corners and
  parasitics pass on r12.
* The project's own checks, each shown failing on a damaged input: the
  floorplan and scan check (in CI), the clock check, the scan shift, the
  four-state reset simulation and the restart check.

Open (each is also a row in signoff/pending or a weakness below):

* Routed timing. Run r12 misses setup by 3.53 ns after routing, against
  -0.41 ns after the tree, worst from the core's held-word select into the
  multiplier's operand register. Global routing runs without its incremental
  repair, so the routed wires meet no repair at all.
* Sign-off items of run r12 without a fix yet: slew and capacitance on the
  scan path into the data memory's capture flops and on the SRAM outputs,
  clock pin slew at the leaves (597 ps at tt against 150 ps), one antenna net
  after two repair rounds, shift-mode hold by 0.2 ns on the write pointer's
  synchronizer, and 170 registers that the rtl check reports as differing.
  The grid item of r12 passed after `make eco-supplies`, and the flow now
  releases the tree's cells before its last global_connect.
* The clock trees miss insertion delay on core_clk (5.09 ns routed against
  4.0) and on scan_clk in shift mode (4.60 ns against 3.0), and scan_clk skew.
  Runs r13 to r15 tried bounding the leaf span and kept none of it.
* runs/signoff.csv is not written, since the sign-off runs were made in
  groups. RTL freeze is not declared, because routed timing still needs
  RTL changes.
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
    vectors and the bench.

## Using the repository

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3, the sky130A PDK with its SRAM macros (`$PDK_ROOT`),
and Debian's `binutils-riscv64-linux-gnu`, which `.ci/run` installs.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: firmware and case checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make cts route finish` | clock and reset trees, timing repair, the shift-mode hold stage, routing, fill, 6_final.odb and the GDS into build/flow |
| `make handoff` | the hand-off views beside the GDS: 6_final.v, 6_final.spef, 6_final.sdc, clarion_corr.lef and a Liberty view for each corner |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then `signoff run signoff/clarion_corr.toml`, the floorplan check, the clock check on the routed database and the three gate-level simulations; it fails if any of them fails, and takes about four hours with 8 threads |
| `make clock-check` | insertion delay and skew of every clock at ss in both modes, on 4_cts.odb or the database named by CLOCK_DB; `make clock-check-faults` shows it failing on a damaged tree |
| `make scan-shift`, `make reset-sim`, `make restart-check` | the gate-level simulations, on 6_final.odb once it exists and on 3_place.odb before; each has a `-faults` target that shows it failing on a damaged netlist |
| `make cases` | regenerates tests/cases from the reference model |
| `make fw` | rebuilds the firmware images |

`.ci/run` took 49 minutes on a clean clone of commit 1412c00 with an empty
HOME and 4 threads (NUM_CORES=4), most of it synthesis and placement. build/ is scratch
space and is never committed. The design is flat, so no flat-timing script
across levels is needed. Only SIGNOFF PASS from `signoff` counts as signed
off. The steps of `make handoff` were run on the final database of run r09
and wrote its LEF and a slow and a fast Liberty view.
