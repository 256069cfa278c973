#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gate_netlist import OUTPUT_PINS, Netlist, NetlistError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Exit codes
PASSED = 0
MISSED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, work):
        self.file = open(work / "report.txt", "w")
        self.failed = False

    def line(self, text):
        print(text, flush=True)
        self.file.write(text + "\n")

    def fail(self, text):
        self.failed = True
        self.line(f"FAIL {text}")


# MODELS
def models(work, flops_at_zero=False):
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    cells = pdk / "sky130_fd_sc_hd/verilog"
    files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for path in files:
        if not path.is_file():
            raise CannotRun(f"no cell model {path}")
    folder = work / "models"
    folder.mkdir(parents=True, exist_ok=True)

    # A flop without a reset powers up unknown in four-state simulation, and
    # logic that a synchronous clear resolves in silicon can keep the unknown
    # (x | !x is x). With flops_at_zero, a run-time copy of the primitives
    # starts every flop without a reset at 0, which is one power-up state of
    # the silicon, so such unknowns cannot arise.
    if flops_at_zero:
        text = files[0].read_text()
        flop = re.compile(r"(primitive sky130_fd_sc_hd__udp_dff\$P(?:_pp\$PG\$N)? \(.*?\n\s*reg Q;\n)", re.S)
        text, started = flop.subn(r"\1    initial Q = 1'b0;\n", text)
        if started != 2:
            raise CannotRun(f"{files[0]} has {started} plain flop primitives where 2 are expected")
        files[0] = folder / files[0].name
        files[0].write_text(text)

    # The SRAM models declare their memory after the blocks that use it, which
    # Icarus rejects, and print every access. Run-time copies fix both.
    for macro in MACROS:
        source = pdk / "sky130_sram_macros/verilog" / f"{macro}.v"
        if not source.is_file():
            raise CannotRun(f"no SRAM model {source}")
        text = source.read_text()
        declaration = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];[^\n]*\n", re.M)
        text, moved = declaration.subn("", text)
        text, placed = re.subn(r"(\n\s*parameter T_HOLD[^\n]*\n)", r"\1  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n",
                               text)
        text, quiet = re.subn(r"parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;", text)
        if (moved, placed, quiet) != (1, 1, 1):
            raise CannotRun(f"{source} is not laid out as expected, the run-time copy cannot be made")
        copy = folder / source.name
        copy.write_text(text)
        files.append(copy)
    return files


# SIMULATION
def simulate(args, report, top, bench, plusargs=()):
    work = args.work
    program = work / "sim.vvp"

    # The clock trees have no delay in the functional models. A 1 ns delay in
    # every flop keeps a register from racing a later branch of its own tree.
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work), "-s", top,
               "-o", str(program), str(ROOT / "tb" / bench), str(args.netlist)] + [str(path) for path in models(work, args.flops_at_zero)]
    started = time.time()
    compiled = run(command, work / "compile.log", args.timeout)
    if compiled != 0:
        raise CannotRun(f"iverilog stopped with status {compiled}, see {work / 'compile.log'}")
    compile_time = time.time() - started

    started = time.time()
    status = run(["vvp", "-n", str(program)] + list(plusargs), work / "sim.log", args.timeout)
    run_time = time.time() - started
    report.line(f"iverilog took {compile_time:.0f} s and vvp {run_time:.0f} s on {args.netlist}")

    result = None
    for line in (work / "sim.log").read_text().splitlines():
        if line.startswith(("FIGURE", "FAIL", "ERROR")):
            report.line(line)
        if line.startswith("FAIL"):
            report.failed = True
        if line.startswith("ERROR"):
            raise CannotRun(f"the bench stopped: {line}")
        if line.startswith("RESULT"):
            result = line.split()[1]
    if status != 0 or result not in ("PASS", "FAIL"):
        raise CannotRun(f"vvp ended with status {status} and no result, see {work / 'sim.log'}")
    if result == "FAIL":
        report.failed = True


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} not found")


# SCAN SHIFT
def read_stitch_report(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("chain") and len(fields) == 4:
            current = int(fields[1])
            chains[current] = {"domain": fields[2], "length": int(fields[3]), "members": []}
        elif line.startswith("  ") and current is not None and len(fields) == 1:
            # The database escapes the brackets of a name.
            chains[current]["members"].append(re.sub(r"\\(.)", r"\1", fields[0]))
        elif line.strip():
            raise CannotRun(f"{path}: cannot read '{line}'")
    for index, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            raise CannotRun(f"{path}: chain {index} lists {len(chain['members'])} of {chain['length']} registers")
    return chains


def scan_shift(args, report):
    netlist = Netlist(args.netlist)
    chains = netlist.chains()
    stitched = read_stitch_report(args.stitch_report) if args.stitch_report else None

    for chain in chains:
        if chain.error:
            report.fail(f"chain {chain.index} {chain.error}, after {len(chain.members)} registers")
            continue
        ends = f"{chain.members[0]} to {chain.members[-1]}" if chain.members else "no register"
        report.line(f"chain {chain.index}: {len(chain.members)} registers, {ends}, "
                    f"{'inverted' if chain.inverted else 'not inverted'} at scan_out")
        if stitched is None:
            continue
        if chain.index not in stitched:
            report.fail(f"chain {chain.index} is missing from {args.stitch_report}")
            continue
        expected = stitched[chain.index]["members"]
        if chain.members != expected:
            position = next((place for place, (walked, listed) in enumerate(zip(chain.members, expected))
                             if walked != listed), min(len(chain.members), len(expected)))
            report.fail(f"chain {chain.index} differs from the stitch record from register {position}: "
                        f"{len(chain.members)} registers walked, {len(expected)} stitched")
    if stitched is None:
        report.line("chains not compared with a stitch record (none given)")
    else:
        report.line(f"chains compared with {args.stitch_report}")

    flops = netlist.scan_flops()
    on_chains = {name for chain in chains for name in chain.members}
    missing = [name for name in flops if name not in on_chains]
    report.line(f"FIGURE scan_flops {len(flops)} on_chains {len(on_chains)}")
    if missing:
        report.fail(f"{len(missing)} scan flops are on no chain, first {', '.join(missing[:3])}")

    listing = args.work / "chains.txt"
    with open(listing, "w") as output:
        for chain in chains:
            output.write(f"{chain.index} {-1 if chain.error else len(chain.members)} {int(chain.inverted)}\n")
    simulate(args, report, "scan_shift_tb", "scan_shift_tb.sv", [f"+chains={listing}"])


# FOUR-STATE RESET
def reset(args, report):
    if not args.netlist.is_file():
        raise CannotRun(f"no netlist {args.netlist}")
    simulate(args, report, "four_state_reset_tb", "four_state_reset_tb.sv")


# RESTART
PROBES = [
    ("core_gate_clock", "u_clk_rst.u_core_gate.u_cell", None),
    ("core_mux_clock", "u_clk_rst.u_core_mux_trunk.u_nand_out", "Y"),
    ("core_first_clock", "u_clk_rst.u_core_rst_sync.first", "CLK"),
    ("core_second_clock", "u_clk_rst.u_core_rst_sync.second", "CLK"),
    ("core_released", "u_clk_rst.u_core_rst_sync.second", "Q"),
    ("smp_gate_clock", "u_clk_rst.u_smp_gate.u_cell", None),
    ("smp_mux_clock", "u_clk_rst.u_smp_mux_leaf.u_nand_out", "Y"),
    ("smp_first_clock", "u_clk_rst.u_smp_rst_sync.first", "CLK"),
    ("smp_second_clock", "u_clk_rst.u_smp_rst_sync.second", "CLK"),
    ("smp_released", "u_clk_rst.u_smp_rst_sync.second", "Q"),
]


def find_instance(netlist, name, pin):
    # Synthesis appends the flop type to a register's name, and a tie cell
    # beside it may take that name with a further suffix.
    matches = [instance for key, instance in netlist.instances.items()
               if (key == name or key.startswith(name + "$")) and (pin is None or pin in instance.pins)]
    if len(matches) != 1:
        raise CannotRun(f"{len(matches)} instances named {name} in {netlist.path}")
    return matches[0]


def restart(args, report):
    netlist = Netlist(args.netlist)
    lines = []
    for wire, name, pin in PROBES:
        instance = find_instance(netlist, name, pin)
        if pin is None:
            outputs = [candidate for candidate in instance.pins if candidate in OUTPUT_PINS]
            pin = outputs[0] if len(outputs) == 1 else None
        net = instance.net(pin) if pin else None
        if net is None or net.startswith("1'b"):
            raise CannotRun(f"{instance.name} ({instance.cell}) has no net on its {pin or 'output'} pin")
        lines.append(f"assign {wire} = dut.{net};")
        report.line(f"probe {wire}: {instance.name} {pin}, net {net.strip()}")
    (args.work / "restart_probes.svh").write_text("\n".join(lines) + "\n")
    simulate(args, report, "restart_pulse_tb", "restart_pulse_tb.sv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan-shift", "reset", "restart"])
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--stitch-report", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--flops-at-zero", action="store_true",
                        help="start every flop without a reset at 0 instead of unknown")
    args = parser.parse_args()
    args.netlist = args.netlist.resolve()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    report = Report(args.work)
    if args.flops_at_zero:
        report.line("power-up: every flop without a reset starts at 0 (not a four-state run)")

    checks = {"scan-shift": scan_shift, "reset": reset, "restart": restart}
    try:
        if args.stitch_report and not args.stitch_report.is_file():
            raise CannotRun(f"no stitch record {args.stitch_report}")
        checks[args.check](args, report)
    except (CannotRun, NetlistError, OSError) as error:
        report.line(f"ERROR {error}")
        report.line("RESULT CANNOT RUN")
        sys.exit(CANNOT_RUN)
    report.line(f"RESULT {'FAIL' if report.failed else 'PASS'}")
    sys.exit(MISSED if report.failed else PASSED)


if __name__ == "__main__":
    main()
