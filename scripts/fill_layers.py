#!/usr/bin/env python3
import argparse
import pathlib
import sys

# GDS layers of the metal fill in sky130 (layer/datatype).
FILL_LAYERS = {
    "met1": "36/28",
    "met2": "41/28",
    "met3": "34/28",
    "met4": "51/28",
    "met5": "59/28",
}


# The platform's layer map has no entry for the fill that the DEF carries,
# so KLayout streamed it to new layers (5/28 to 13/28) that the kit's decks
# do not read. The copy adds one entry for each metal.
def add_fill_layers(text):
    anchor = "'met1.drawing : 68/20';"
    if text.count(anchor) != 1:
        return text, 0
    entries = "".join(f"'{metal}.FILL : {layer}';" for metal, layer in FILL_LAYERS.items())
    return text.replace(anchor, entries + anchor), len(FILL_LAYERS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = pathlib.Path(args.lyt)
    text, added = add_fill_layers(source.read_text())
    if added == 0:
        sys.exit(f"{source.name}: the met1 entry of the layer map was not found, the file has changed")
    if "<special-fills-suffix-string>.FILL</special-fills-suffix-string>" not in text:
        sys.exit(f"{source.name}: fill is no longer named with the suffix .FILL")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
