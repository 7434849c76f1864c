import argparse
import sys

import klayout.db as db

# the router streams the top's pins on the pin purpose only, and wires from a parent can stop
# short of them there, so each pin shape is copied onto the drawing purpose as well
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    parser = argparse.ArgumentParser(description="Copy the top cell's pin shapes from datatype 16 to 20.")
    parser.add_argument("layout", help="GDS file, rewritten in place unless --out is given")
    parser.add_argument("--out", help="file for the result")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.layout)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"gds_pins: no top cell {args.top or ''} in {args.layout}")

    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pins)
        copied += shapes.size()
        top.shapes(drawing).insert(shapes)
        print(f"gds_pins: {name} {shapes.size()} pin shapes")

    if copied == 0:
        sys.exit(f"gds_pins: {args.layout} has no pin shapes on datatype {PIN_DATATYPE}")
    layout.write(args.out or args.layout)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
