#!/usr/bin/env python3
"""Run-time copies of the SRAM and cell views that the layout reads.

The LEF copy gains an antenna gate area on every input pin, so that the router
protects the nets into the macro, and the Liberty copy loses the 0.04 ns
max_transition on the address and mask pins, which no cell of the library can
meet and which would stop buffering at the slow corner. The cell LEF copy
loses the gate area that the kit gives the antenna diode's pin, which a diode
does not have.
"""
import argparse
import os
import re
import sys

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
    with open(os.path.join(args.out, "sky130_fd_sc_hd.lef"), "w") as target:
        target.write(cell_lef)

    print(f"make_views: {added} input pins given a gate area, {removed} slew limits removed, "
          f"diode gate area removed from the cell LEF")


if __name__ == "__main__":
    main()
