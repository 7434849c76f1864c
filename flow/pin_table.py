#!/usr/bin/env python3
"""Pins of a hand-off abstract or a layout: the outline, and each pin's direction, use, layers and shapes.

usage: pin_table.py (--lef FILE | --def FILE) --write TABLE [--source TEXT]
       pin_table.py (--lef FILE | --def FILE) --against TABLE
"""

import argparse
import re
import sys


class LefError(Exception):
    pass


def read_pins(path):
    rows = []
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{number}: a second macro {words[1]}")
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{path}:{number}: unread size: {line.strip()}")
            rows.append(("outline", "size", "-", f"{float(words[1]):.3f} {float(words[3]):.3f}"))
        elif key == "PIN":
            pin = words[1]
            layer = None
            rows.append((pin, "pin", "-", "-"))
        elif pin is None:
            continue
        elif key in ("DIRECTION", "USE"):
            rows.append((pin, key.lower(), "-", words[1]))
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if layer is None or len(words) != 5:
                raise LefError(f"{path}:{number}: unread shape of {pin}: {line.strip()}")
            box = " ".join(f"{float(value):.3f}" for value in words[1:])
            rows.append((pin, "rect", layer, box))
        elif key in ("POLYGON", "VIA"):
            raise LefError(f"{path}:{number}: {key.lower()} shapes of {pin} are not compared")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if macro is None:
        raise LefError(f"{path}: no macro")
    if not any(kind == "pin" for _, kind, _, _ in rows):
        raise LefError(f"{path}: no pins")
    return sorted(rows)


def read_def_pins(path):
    rows = []
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise LefError(f"{path}: no units")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise LefError(f"{path}: no die area")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    rows.append(("outline", "size", "-", f"{(x1 - x0) / units:.3f} {(y1 - y0) / units:.3f}"))
    start = re.search(r"^PINS \d+ ;", text, re.M)
    end = text.find("\nEND PINS", start.end() if start else 0)
    if not start or end < 0:
        raise LefError(f"{path}: no pins section")
    for entry in text[start.end():end].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise LefError(f"{path}: unread pin entry: {' '.join(words[:8])}")
        pin = words[1]
        rows.append((pin, "pin", "-", "-"))
        for key in ("DIRECTION", "USE"):
            if key in words:
                rows.append((pin, key.lower(), "-", words[words.index(key) + 1]))
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes:
            raise LefError(f"{path}: pin {pin} has no shape")
        if len(places) > 1 or (places and places[0][2] != "N"):
            raise LefError(f"{path}: pin {pin} has a placement that is not read: {places}")
        dx, dy = (int(places[0][0]), int(places[0][1])) if places else (0, 0)
        for layer, *box in shapes:
            ax0, ay0, ax1, ay1 = (int(value) for value in box)
            corners = (ax0 + dx, ay0 + dy, ax1 + dx, ay1 + dy)
            rows.append((pin, "rect", layer, " ".join(f"{value / units:.3f}" for value in corners)))
    if not any(kind == "pin" for _, kind, _, _ in rows):
        raise LefError(f"{path}: no pins")
    return sorted(set(rows))


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise LefError(f"{path}:{number}: unread row: {line.rstrip()}")
            rows.append(tuple(fields))
    if not rows:
        raise LefError(f"{path}: no rows")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--write")
    parser.add_argument("--source", default="")
    parser.add_argument("--against")
    args = parser.parse_args()
    if bool(args.write) == bool(args.against):
        parser.error("give exactly one of --write and --against")
    try:
        view = args.lef or args.def_file
        rows = read_pins(args.lef) if args.lef else read_def_pins(args.def_file)
        if args.write:
            with open(args.write, "w") as handle:
                handle.write(f"# generated by flow/pin_table.py from {args.source or view}\n")
                for row in rows:
                    handle.write("\t".join(row) + "\n")
            print(f"pins: {sum(kind == 'pin' for _, kind, _, _ in rows)} pins of {view} written to {args.write}")
            return 0
        reference = read_table(args.against)
    except (OSError, LefError, ValueError) as error:
        print(f"pins: FAIL, {error}")
        return 2
    missing = sorted(set(reference) - set(rows))
    extra = sorted(set(rows) - set(reference))
    for row in missing:
        print("missing\t" + "\t".join(row))
    for row in extra:
        print("changed\t" + "\t".join(row))
    pins = sum(kind == "pin" for _, kind, _, _ in rows)
    if missing or extra:
        print(f"pins: FAIL, {view} differs from {args.against} in {len(missing)} reference and {len(extra)} new rows")
        return 1
    print(f"pins: PASS, {pins} pins of {view} equal to {args.against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
