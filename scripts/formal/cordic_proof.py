#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# The ripple-carry stage is taken from the parent of c2bd6b0, the commit that
# brought in the carry-save stage.
OLD_COMMIT = "8e09b7062e07afce1863cde0a539b33a90cf75d9"
SHIFTS = [0, 2, 4, 6, 8, 10, 12, 14]

# The damaged copy drops the carry out of the shifted-off bits in one of the
# four second-iteration candidates, so it is wrong by one LSB on some inputs.
DAMAGED_SHIFT = 6
DAMAGE_FROM = "y_carry, x_drop, 1'b0);"
DAMAGE_TO = "y_carry, 1'b0, 1'b0);"

# The miter has the 70 data input bits and the clock, and one output.
MITER_SHAPE = re.compile(r"i/o\s*=\s*71/\s*1\b")

PAIR = """\
module stage_new (input logic clk, input logic [26:0] x_in, y_in, input logic [15:0] z_in,
                  output logic [26:0] x_out, y_out, output logic [15:0] z_out);
  cordic_stage #(.FIRST({shift})) u_stage (.*);
endmodule

module stage_old (input logic clk, input logic [26:0] x_in, y_in, input logic [15:0] z_in,
                  output logic [26:0] x_out, y_out, output logic [15:0] z_out);
  cordic_stage_old #(.FIRST({shift})) u_stage (.*);
endmodule
"""


class CannotRun(Exception):
    pass


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise CannotRun(f"{what}: expected one '{old}', found {text.count(old)}")
    return text.replace(old, new)


def write_stages(work):
    current = (ROOT / "rtl" / "cordic_stage.sv").read_text()

    shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{OLD_COMMIT}:rtl/cordic_stage.sv"],
                           capture_output=True, text=True)
    if shown.returncode != 0:
        raise CannotRun(f"git show {OLD_COMMIT[:7]}:rtl/cordic_stage.sv: {shown.stderr.strip()}")
    old = replace_once(shown.stdout, "module cordic_stage #(", "module cordic_stage_old #(",
                       "old stage")
    (work / "cordic_stage_old.sv").write_text(old)

    damaged = replace_once(current, DAMAGE_FROM, DAMAGE_TO, "damaged stage")
    (work / "cordic_stage_damaged.sv").write_text(damaged)


def prove(work, name, stage, shift, timeout):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pair.sv").write_text(PAIR.format(shift=shift))
    start = time.monotonic()

    # MITER
    env = dict(os.environ, TMPDIR="/tmp", NEW_STAGE=str(stage),
               OLD_STAGE=str(work / "cordic_stage_old.sv"), PAIR=str(folder / "pair.sv"),
               MITER=str(folder / "miter.blif"))
    with open(folder / "yosys.log", "w") as log:
        built = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys_full.log"),
                                "-c", str(HERE / "cordic_miter.tcl")],
                               env=env, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return "undecided", f"yosys exit {built.returncode}, see {folder / 'yosys.log'}", 0.0

    # PROOF
    command = f"read_blif {folder / 'miter.blif'}; strash; print_stats; iprove"
    try:
        solved = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True,
                                timeout=timeout)
        output = solved.stdout + solved.stderr
    except subprocess.TimeoutExpired:
        (folder / "abc.log").write_text(f"stopped after {timeout} s\n")
        return "undecided", f"no answer in {timeout} s", time.monotonic() - start
    (folder / "abc.log").write_text(output)
    seconds = time.monotonic() - start

    if not MITER_SHAPE.search(output):
        return "undecided", "miter does not have 71 inputs and 1 output", seconds
    if "non-driven" in output:
        return "undecided", "abc found undriven nets in the miter", seconds
    lines = output.splitlines()
    if any(line.startswith("UNSATISFIABLE") for line in lines):
        return "proved", "abc iprove", seconds
    if any(line.startswith("SATISFIABLE") for line in lines):
        return "failed", "abc iprove found differing outputs", seconds
    return "undecided", f"abc exit {solved.returncode} with no verdict", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "formal" / "cordic")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        write_stages(work)
    except CannotRun as error:
        print(f"cordic-proof: cannot run: {error}")
        return 2

    # Eight shift values against the old stage, and the damaged copy once
    cases = [(f"first_{shift}", ROOT / "rtl" / "cordic_stage.sv", shift) for shift in SHIFTS]
    cases.append((f"damaged_{DAMAGED_SHIFT}", work / "cordic_stage_damaged.sv", DAMAGED_SHIFT))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(prove, work, name, stage, shift, args.timeout)
                   for name, stage, shift in cases}
        results = {name: future.result() for name, future in futures.items()}

    # REPORT
    report = ["FIRST  result     seconds  note"]
    for shift in SHIFTS:
        verdict, note, seconds = results[f"first_{shift}"]
        report.append(f"{shift:<6} {verdict:<10} {seconds:7.0f}  {note}")
    proved = sum(results[f"first_{shift}"][0] == "proved" for shift in SHIFTS)
    damaged, note, seconds = results[f"damaged_{DAMAGED_SHIFT}"]
    report.append(f"damaged stage at FIRST {DAMAGED_SHIFT}: {damaged} in {seconds:.0f} s ({note})")
    passed = proved == len(SHIFTS) and damaged == "failed"
    if damaged != "failed":
        report.append("FAIL  the damaged stage was not shown to differ")
    report.append(f"{'PASS' if passed else 'FAIL'}  {proved} of {len(SHIFTS)} shift values proved")
    print("\n".join(report))
    (work / "report.txt").write_text("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
