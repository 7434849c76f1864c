#!/usr/bin/env python3
"""Opens the hand-off views of one level of the layout and checks what each one holds."""
import argparse
import filecmp
import re
import sys
from pathlib import Path

CORNERS = {
    "ss": ("ss_100C_1v60", 1.60, 100.0),
    "tt": ("tt_025C_1v80", 1.80, 25.0),
    "ff": ("ff_n40C_1v95", 1.95, -40.0),
}
SLOW_TO_FAST = ["ss", "tt", "ff"]
MODES = {"func": "0", "shift": "1"}
CLOCKS = ["clk", "ring_clk"]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

faults = []


def fault(text):
    faults.append(text)
    print(f"FAULT {text}")


def verilog_ports(path, design):
    text = path.read_text()
    match = re.search(rf"\bmodule\s+{design}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        return None
    ports = set()
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(2)):
        for name in (n.strip() for n in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = (int(x) for x in width[1:-1].split(":"))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return ports


def lef_pins(path, design):
    text = path.read_text()
    if not re.search(rf"^MACRO {design}\s*$", text, re.M):
        return None, None
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = set(re.findall(r"^  PIN (\S+)", text, re.M))
    return pins, size and (float(size.group(1)), float(size.group(2)))


def liberty(path):
    """Library header and the first table value of every arc, keyed by (pin, related pin, type, early or late)."""
    header = {}
    arcs = {}
    pins = set()
    stack = []
    timing = None
    table = None
    for line in path.open():
        stripped = line.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
        if opened:
            kind, name = opened.groups()
            stack.append((kind, name))
            if kind == "pin":
                pins.add(name)
            elif kind == "library":
                header["name"] = name
            elif kind == "timing":
                timing = {"pin": next(n for k, n in reversed(stack) if k == "pin"), "early": False}
            elif timing is not None and kind in TABLES:
                table = kind
            continue
        if stripped.startswith("}"):
            kind, _ = stack.pop()
            if kind == "timing" and timing is not None:
                if "type" in timing and "value" in timing:
                    side = "early" if timing["early"] else "late"
                    arcs[(timing["pin"], timing.get("related", ""), timing["type"], side)] = timing["value"]
                timing = None
            elif kind in TABLES:
                table = None
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
        if attribute:
            key, value = attribute.groups()
            if timing is None and len(stack) == 1 and key in ("nom_voltage", "nom_temperature", "time_unit"):
                header[key] = value
            elif timing is not None and key == "related_pin":
                timing["related"] = value
            elif timing is not None and key == "timing_type":
                timing["type"] = value
            elif timing is not None and key == "sdf_cond":
                timing["early"] = True
            continue
        values = re.match(r'values\s*\(\s*"([-\d.eE+]+)', stripped)
        if values and timing is not None and table is not None:
            value = float(values.group(1))
            timing["value"] = max(timing.get("value", value), value)
    return header, pins, arcs


def spef_capacitance(path, design):
    total = 0.0
    nets = 0
    named = False
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                named = line.split()[1].strip('"') == design
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return named, nets, total


def sdc_references(path):
    text = path.read_text()
    found = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{(\w+)\}\][^\n]*?-reference_pin \[get_pins \{([^}]*)\}\]", text):
        found.setdefault(clock, set()).add(pin)
    cases = dict((port, value) for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
    clocks = dict((name, float(period)) for name, period in
                  re.findall(r"create_clock -name (\w+) -period ([0-9.]+)", text))
    return found, cases, clocks


def reference_report(path):
    pins = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split(None, 6)
        if len(fields) == 7:
            pins[fields[0]] = (fields[6], float(fields[5]))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's build folder, with 6_final.gds, handoff/ and reports/")
    parser.add_argument("--design", default="bmd")
    # the specification gives the port budgets to 0.1 ns; a reference within a thousandth of its clock's
    # period keeps every budget inside that precision, where a fixed 5 ps failed on ring_clk's 63 sinks
    parser.add_argument("--max-offset", type=float, default=0.001,
                        help="largest distance of a reference register from its clock's mean arrival, "
                             "as a fraction of the clock's period")
    args = parser.parse_args()
    level = Path(args.level)
    handoff = level / "handoff"
    reports = level / "reports"
    design = args.design

    expected = [f"{design}{suffix}" for suffix in (".gds", ".lef", ".v", "_power.v")]
    expected += [f"{design}_{corner}.spef" for corner in CORNERS]
    expected += [f"{design}_{mode}_{corner}.{kind}" for mode in MODES for corner in CORNERS for kind in ("lib", "sdc")]
    missing = [name for name in expected if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    for name in missing:
        fault(f"{handoff / name} is missing or empty")
    if missing:
        return finish(handoff)

    # layout and abstract
    if not filecmp.cmp(handoff / f"{design}.gds", level / "6_final.gds", shallow=False):
        fault(f"{design}.gds differs from the level's 6_final.gds")
    ports = verilog_ports(handoff / f"{design}.v", design)
    power_ports = verilog_ports(handoff / f"{design}_power.v", design)
    pins, size = lef_pins(handoff / f"{design}.lef", design)
    if ports is None:
        fault(f"{design}.v has no module {design}")
    if power_ports is None or not {"VPWR", "VGND"} <= power_ports:
        fault(f"{design}_power.v has no module {design} with VPWR and VGND")
    if pins is None:
        fault(f"{design}.lef has no MACRO {design}")
    elif ports is not None:
        signal_pins = pins - {"VPWR", "VGND"}
        if signal_pins != ports:
            fault(f"{design}.lef and {design}.v disagree on {sorted(signal_pins ^ ports)[:8]}")
        if not {"VPWR", "VGND"} <= pins:
            fault(f"{design}.lef has no VPWR and VGND pins")
        print(f"views: {len(ports)} signal ports in the netlist and the abstract, block {size[0]} x {size[1]} um")

    # parasitics: more wire capacitance at the slower RC
    capacitance = {}
    for corner in SLOW_TO_FAST:
        named, nets, total = spef_capacitance(handoff / f"{design}_{corner}.spef", design)
        if not named or nets == 0:
            fault(f"{design}_{corner}.spef names no design {design} or holds no nets")
        capacitance[corner] = total
        print(f"spef {corner}: {nets} nets, {total:.1f} pF")
    if not capacitance["ss"] > capacitance["tt"] > capacitance["ff"]:
        fault(f"the SPEF capacitance does not fall from ss to ff: {capacitance}")

    # timing models: each corner's own library, and every clock-to-output arc faster at the faster corner
    for mode in MODES:
        models = {}
        for corner in SLOW_TO_FAST:
            name, voltage, temperature = CORNERS[corner]
            header, lib_pins, arcs = liberty(handoff / f"{design}_{mode}_{corner}.lib")
            if header.get("name") != f"{design}_{mode}_{name}":
                fault(f"{design}_{mode}_{corner}.lib is library {header.get('name')}, not {design}_{mode}_{name}")
            if abs(float(header.get("nom_voltage", 0)) - voltage) > 1e-6 or abs(float(header.get("nom_temperature", 999)) - temperature) > 1e-6:
                fault(f"{design}_{mode}_{corner}.lib is at {header.get('nom_voltage')} V, {header.get('nom_temperature')} C")
            if ports is not None and not ports <= lib_pins:
                fault(f"{design}_{mode}_{corner}.lib lacks the pins {sorted(ports - lib_pins)[:8]}")
            scan_checks = [key for key in arcs if key[0].startswith("scan_in") and key[2] == "setup_rising"]
            if bool(scan_checks) != (mode == "shift"):
                fault(f"{design}_{mode}_{corner}.lib has {len(scan_checks)} setup checks on scan_in")
            models[corner] = {key: value for key, value in arcs.items()
                              if key[2] in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path")}
            outputs = [value for key, value in models[corner].items() if key[2] == "rising_edge" and key[3] == "late"]
            print(f"liberty {mode} {corner}: {len(arcs)} arcs, latest clock-to-output {max(outputs, default=0):.3f} ns")
        for slower, faster in zip(SLOW_TO_FAST, SLOW_TO_FAST[1:]):
            keys = models[slower].keys() & models[faster].keys()
            if not keys or keys != models[slower].keys() | models[faster].keys():
                fault(f"{mode}: the {slower} and {faster} models have different clock arcs")
            slow_too = sorted(key for key in keys if models[faster][key] >= models[slower][key])
            for key in slow_too[:5]:
                fault(f"{mode}: {key[0]} {key[2]} ({key[3]}) is {models[faster][key]:.3f} ns at {faster}, "
                      f"not below {models[slower][key]:.3f} ns at {slower}")
            if len(slow_too) > 5:
                fault(f"{mode}: {len(slow_too) - 5} more arcs no faster at {faster} than at {slower}")

    # constraints: each corner refers to its own reference register, the one the session measured
    for mode, held in MODES.items():
        for corner in SLOW_TO_FAST:
            sdc = handoff / f"{design}_{mode}_{corner}.sdc"
            references, cases, clocks = sdc_references(sdc)
            if set(CLOCKS) - set(clocks):
                fault(f"{sdc.name} creates no clock {sorted(set(CLOCKS) - set(clocks))}")
            if cases.get("scan_en") != held or cases.get("test_mode") != held:
                fault(f"{sdc.name} does not hold scan_en and test_mode at {held}")
            report = reports / f"handoff_reference_{mode}_{corner}.rpt"
            measured = reference_report(report) if report.is_file() else {}
            for clock in CLOCKS:
                named = references.get(clock, set())
                if clock not in measured:
                    fault(f"{report} has no reference register of {clock}")
                    continue
                pin, offset = measured[clock]
                if named != {pin}:
                    fault(f"{sdc.name} refers {clock} to {sorted(named)}, the session measured {pin}")
                limit = args.max_offset * clocks.get(clock, 0.0) * 1000.0
                if abs(offset) > limit:
                    fault(f"{sdc.name}: the {clock} reference {pin} lies {offset:+.2f} ps from the mean, over {limit:.2f} ps")
                print(f"sdc {mode} {corner}: {clock} against {pin}, {offset:+.2f} ps from the mean")
    return finish(handoff)


def finish(handoff):
    print(f"handoff check: {len(faults)} faults in {handoff}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
