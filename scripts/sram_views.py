#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
GATE_AREA = "0.06"


# The 0.04 ns limit on the address and mask pins is met by no driver at the
# slow corner and stops repair_design, so it goes.
def strip_pin_transition(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    removed = len(lines) - len(kept)
    return "".join(kept), removed


# Signoff holds the SRAM inputs to the SDC's 1.5 ns. The port 0 pins face the
# die edge, and their routed wires go round the macro: on run r24's final
# database the extracted slew at ss reached 2.8 times the placement estimate
# there. The flow's view gives every data and control input a limit of its
# own, INPUT_LIMIT, which the repairs then aim under by their margin.
INPUT_LIMIT = "0.75"


def add_input_transition(text):
    out = []
    group = ""
    count = 0
    for line in text.splitlines(keepends=True):
        header = re.match(r"\s*(?:bus|pin)\s*\(\s*(\w+)", line)
        if header:
            group = header.group(1)
        out.append(line)
        if re.match(r"\s*direction\s*:\s*input\s*;", line) and not group.startswith("clk"):
            out.append(f"        max_transition : {INPUT_LIMIT} ;\n")
            count += 1
    return "".join(out), count


# The shipped LEFs carry no antenna data, so without a gate area the antenna
# repair never protects the nets into the macros.
def add_gate_area(text):
    count = 0

    def mark(match):
        nonlocal count
        count += 1
        return f"{match.group(0)}\n      ANTENNAGATEAREA {GATE_AREA} ;"

    text = re.sub(r"^(\s*)DIRECTION INPUT ;", mark, text, flags=re.M)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.pdk_root) / "sky130A/libs.ref/sky130_sram_macros"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        lib_in = source / "lib" / f"{macro}_TT_1p8V_25C.lib"
        lef_in = source / "lef" / f"{macro}.lef"

        lib_text, removed = strip_pin_transition(lib_in.read_text())
        if removed == 0:
            sys.exit(f"{lib_in.name}: no 0.04 ns pin limit found, the view has changed")
        lib_text, limited = add_input_transition(lib_text)
        if limited == 0:
            sys.exit(f"{lib_in.name}: no data or control input found")
        (out / lib_in.name).write_text(lib_text)

        lef_text, marked = add_gate_area(lef_in.read_text())
        if marked == 0:
            sys.exit(f"{lef_in.name}: no input pin found")
        (out / lef_in.name).write_text(lef_text)

        print(f"{macro}: {removed} pin limits removed, {limited} inputs limited to {INPUT_LIMIT} ns, "
              f"{marked} input pins given a gate area")


if __name__ == "__main__":
    main()
