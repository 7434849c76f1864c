#!/usr/bin/env python3
"""Run-time copies of the SRAM and cell views that the layout reads.

The LEF copy gains an antenna gate area on every input pin, so that the router
protects the nets into the macro, and the Liberty copy loses the 0.04 ns
max_transition on the address and mask pins, which no cell of the library can
meet and which would stop buffering at the slow corner. The cell LEF copy
loses the gate area that the kit gives the antenna diode's pin, which a diode
does not have, and gains as obstructions the li1-to-met1 contacts that the
cells draw under their met1 signal pins, read from the kit's GDS, which the
kit's LEF leaves out.
"""
import argparse
import os
import re
import sys

import klayout.db as db

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def add_gate_area(text):
    lines = text.splitlines(keepends=True)
    result = []
    added = 0
    for line in lines:
        result.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            result.append(f"{indent}{GATE_AREA}\n")
            added += 1
    return "".join(result), added


def drop_diode_gate_area(text):
    # each diode on a net counted as 0.43 um2 of gate and hid ratios eight times over at a 0.06 um2 macro pin
    macro = re.search(r"^MACRO sky130_fd_sc_hd__diode_2\n.*?^END sky130_fd_sc_hd__diode_2\n", text, re.M | re.S)
    if not macro:
        return text, 0
    body, removed = re.subn(r"^\s*ANTENNAGATEAREA\s+[0-9.]+\s*;\s*\n", "", macro.group(0), flags=re.M)
    return text[: macro.start()] + body + text[macro.end() :], removed


def met1_pins(text):
    pins = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S):
        cell, body = macro.groups()
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.M | re.S):
            name, pin_text = pin.groups()
            if re.search(r"USE\s+(POWER|GROUND)", pin_text):
                continue
            layer = None
            for line in pin_text.splitlines():
                match = re.match(r"\s*LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                    continue
                match = re.match(r"\s*RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
                if match and layer == "met1":
                    pins.setdefault(cell, []).append(tuple(float(v) for v in match.groups()))
    return pins


def add_pin_contacts(text, gds):
    # Where one net reaches two pins of a cell, as a spare cell's tied inputs do, the router put its own
    # contact within 0.17 um of one it could not see under the other pin's met1 (ct.2 asks 0.19 um)
    layout = db.Layout()
    layout.read(gds)
    mcon = layout.find_layer(67, 44)
    if mcon is None:
        sys.exit(f"make_views: no mcon layer (67/44) in {gds}")
    added = 0
    cells = 0
    for cell, rects in met1_pins(text).items():
        index = layout.cell_by_name(cell)
        if index is None:
            sys.exit(f"make_views: {cell} of the cell LEF is not in {gds}")
        contacts = set()
        for shape in layout.cell(index).each_shape(mcon):
            box = shape.bbox()
            x0, y0, x1, y1 = (v * layout.dbu for v in (box.left, box.bottom, box.right, box.top))
            if any(x0 < rx1 and x1 > rx0 and y0 < ry1 and y1 > ry0 for rx0, ry0, rx1, ry1 in rects):
                contacts.add((x0, y0, x1, y1))
        if not contacts:
            continue
        macro = re.search(rf"^MACRO {cell}\n.*?^END {cell}\n", text, re.M | re.S)
        body = macro.group(0)
        shapes = "      LAYER mcon ;\n" + "".join(
            f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in sorted(contacts))
        if re.search(r"^  OBS\n", body, re.M):
            body = re.sub(r"^(  OBS\n.*?)^(  END\n)", lambda m: m.group(1) + shapes + m.group(2), body,
                          count=1, flags=re.M | re.S)
        else:
            body = body.replace(f"END {cell}\n", f"  OBS\n{shapes}  END\nEND {cell}\n")
        text = text[: macro.start()] + body + text[macro.end() :]
        added += len(contacts)
        cells += 1
    return text, added, cells


def drop_pin_slew_limit(text):
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_sram_macros")
    lef_in = os.path.join(kit, "lef", f"{MACRO}.lef")
    lib_in = os.path.join(kit, "lib", f"{MACRO}_TT_1p8V_25C.lib")
    os.makedirs(args.out, exist_ok=True)

    with open(lef_in) as source:
        lef, added = add_gate_area(source.read())
    # din0, addr0, addr1, wmask0 and five control pins
    if added != 59 or "ANTENNAGATEAREA" in open(lef_in).read():
        sys.exit(f"make_views: unexpected LEF {lef_in} ({added} input pins)")
    with open(os.path.join(args.out, f"{MACRO}.lef"), "w") as target:
        target.write(lef)

    with open(lib_in) as source:
        lib, removed = drop_pin_slew_limit(source.read())
    # addr0, wmask0 and addr1 carry the limit in the kit's view
    if removed != 3:
        sys.exit(f"make_views: expected 3 pin slew limits in {lib_in}, found {removed}")
    with open(os.path.join(args.out, f"{MACRO}_TT_1p8V_25C.lib"), "w") as target:
        target.write(lib)

    cell_lef_in = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")
    with open(cell_lef_in) as source:
        cell_lef, diode_pins = drop_diode_gate_area(source.read())
    if diode_pins != 1:
        sys.exit(f"make_views: expected one gate area on the diode in {cell_lef_in}, found {diode_pins}")
    cell_gds = os.path.join(args.pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds")
    cell_lef, contacts, contact_cells = add_pin_contacts(cell_lef, cell_gds)
    if contacts == 0:
        sys.exit(f"make_views: no contact under a met1 pin found in {cell_gds}")
    with open(os.path.join(args.out, "sky130_fd_sc_hd.lef"), "w") as target:
        target.write(cell_lef)

    print(f"make_views: {added} input pins given a gate area, {removed} slew limits removed, "
          f"diode gate area removed from the cell LEF, {contacts} contacts under met1 pins of {contact_cells} cells "
          f"added as obstructions")


if __name__ == "__main__":
    main()
