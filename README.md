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

The picture is the routed design of run r09 (commit 30cd2ad,
runs/r09_route_and_signoff.rst). The placement of the current RTL, run r12, is
in doc/images/placed.png.

**The block is not signed off.** The function is complete and passes its
bench, coverage and mutant bars. Run r09 was routed to a GDS and judged by a
`signoff run` of every check, made in groups with `--only`. DRC and LVS are
clean. It misses setup by 5.4 ns after routing and has open items in
crossings, grid, antennas, electrical limits and clock slew, each with its
cause in signoff/pending. The current RTL (commit 9466999, run r12) places at -0.74 ns,
within about 5% of the period, and its tree and route were not finished when
these figures were written.

## Targets and results

Each figure names its run. Runs r09 (commit 30cd2ad) and r12 (commit 9466999)
are the runs of record; bench, coverage and mutant figures are from commit
7bfdd46.

| target | limit | result | source |
|---|---|---|---|
| samples per despread instruction | 4 to 8 | 4 | bench |
| channels per sample lane | at least 2 | 8 / 4 = 2 | bench |
| samples per integration (cycles x P) | at most 32,736 | 8,184 x 4 = 32,736 | bench workload run |
| core cycles per millisecond, 8 channels | at most 75,000 | 71,169 | bench workload run (firmware timing report) |
| discriminator latency | at most 20 cycles | 16 | bench workload run |
| restart of a domain with reset | at most 8 cycles | 6 (RTL bench and the routed netlist of run r09) | bench restart run, `make restart-check` |
| first edge after a stop is a full pulse | every gated clock | shortest pulse 50.0% of the period, none short (routed r09) | `make restart-check` |
| mutants caught, all modules | at least 26 of 30 | 28 of 30 | signoff mutants |
| mutants caught, control logic | at least 14 of 20 | 19 of 20 | signoff mutants |
| line and branch coverage of the RTL | at least 90% | 97.65% and 94.30% | signoff coverage |
| cells | about 37,000 | 97,961 at P = 4 (run r12); 82,429 (run r09) | synthesis, signoff size |
| core_clk setup at ss, placed | about -0.67 ns (5% of the period) | -0.74 ns, TNS -70 ns (flow's repair reads -0.68 ns), run r12 | placement parasitics, project constraints |
| core_clk setup at ss, routed | slack at least 0 | -5.44 ns, TNS -2,657 ns, run r09 | signoff slack |
| hold, every mode and corner | slack at least 0 | func met at ss, tt and ff; shift -3.50 ns at ss (run r09, before the shift-mode hold stage) | signoff slack |
| insertion delay at ss | core_clk 4.0 ns, others 3.0 ns | core_clk 5.17, smp_clk 2.62, host_clk 1.68, scan_clk (shift) 4.64 ns, routed r09 | `make clock-check` |
| clock skew at ss | core_clk 0.8 ns, others 0.6 ns | 1.01, 0.48, 0.10 and 1.30 ns, routed r09 | `make clock-check` |
| control outputs known after reset | none unknown | 0 of 12 unknown, routed r09 | `make reset-sim` (Icarus) |
| scan shift through every chain | 8 chains | 8 of 8 pass, 14,273 flops, routed r09 | `make scan-shift` |
| utilization at the floorplan | 45% | 45.1% (checked in every CI run) | `make check-floorplan` |
| power on the workload | none set | 142.7 mW, routed r09 (SRAMs at the 5 mW assumed) | signoff power |
| IR drop | at most 3% | not measured: 4,208 cells of r09 on no supply net | signoff ir |
| routing, DRC, LVS | clean | pass on run r09: router 0 violations, the kit's DRC deck and LVS clean once the GDS carried its fill on the kit's fill layers (density not checked by signoff, SRAMs as black boxes) | signoff routing, drc, lvs |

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
* A routed database, GDS and sign-off run of every check (run r09), and the
  project's own checks on its final netlist: scan shift, four-state reset and
  restart pass.
* The project's own checks, each shown failing on a damaged input: the
  floorplan and scan check (in CI), the clock check, the scan shift, the
  four-state reset simulation and the restart check.

Open (each is also a row in signoff/pending or a weakness below):

* Routed timing. Run r09 misses setup by 5.44 ns after routing. Run r12
  carries the RTL and flow changes since, and its tree and route are the next
  figures.
* Sign-off items of run r09 with fixes in the flow or RTL since, not yet
  judged on a routed run: the gap record's crossing (now loaded under the
  synchronized request), the supply pins of cells added after the floorplan,
  and the slew of the test nets and shift-mode hold (flow/shift_hold.tcl).
* Sign-off items without a fix yet: two antenna nets after two repair rounds,
  clock pin slew at the leaves (418 ps at tt against 150 ps) and 170 registers
  that the rtl check cannot match.
* The clock trees miss insertion delay on core_clk (5.17 ns routed against
  4.0) and on scan_clk in shift mode (4.64 ns against 3.0), and skew on both.
* runs/signoff.csv is not written, since the sign-off run was made in groups.
  RTL freeze is not declared.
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
