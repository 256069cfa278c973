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
# slow corner and stops repair_design. The SDC sets the limit instead.
def strip_pin_transition(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
    removed = len(lines) - len(kept)
    return "".join(kept), removed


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
        (out / lib_in.name).write_text(lib_text)

        lef_text, marked = add_gate_area(lef_in.read_text())
        if marked == 0:
            sys.exit(f"{lef_in.name}: no input pin found")
        (out / lef_in.name).write_text(lef_text)

        print(f"{macro}: {removed} pin limits removed, {marked} input pins given a gate area")


if __name__ == "__main__":
    main()
