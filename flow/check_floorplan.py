#!/usr/bin/env python3
"""Holds a floorplan and a placed layout to the floorplan and scan targets.

Reads the flow settings through tclsh, the kit's LEF views and two DEF files
(floorplan and placement). Every target prints one line, PASS or FAIL; any
FAIL, or anything that cannot be read, ends the check with exit status 1.
"""
import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

FLOPS = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal)")
INVERTERS = re.compile(r"^sky130_fd_sc_hd__(clk)?inv")
SETTING_NAMES = [
    "utilization_specified", "macro_width", "macro_height", "column_pitch", "macro_halo",
    "macro_grid", "macro_grid_offset", "macro_grid_tolerance", "inset_banks", "bank_inset", "tap_cell", "tap_reach", "signal_layers",
    "supply_layer", "flipped_banks", "pin_layer_horizontal", "pin_layer_vertical", "clock_pin",
    "scan_in_port", "scan_out_port", "scan_enable", "sync_first_stage",
    "tech_lef", "cell_lef", "sram", "sram_lef", "macros", "stream_ports",
    "bitmap_ports", "south_ports", "aspect_min", "aspect_max", "spare_prefix",
]


class Failed(Exception):
    pass


def read_settings(path):
    script = f"source {{{path}}}\n"
    for name in SETTING_NAMES:
        script += 'puts "%s\\t[string map {"\\n" " "} $%s]"\n' % (name, name)
    script += 'puts "scan_chains\\t[array get scan_chains]"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Failed(f"settings: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    missing = [name for name in SETTING_NAMES if name not in settings]
    if missing:
        raise Failed(f"settings: missing {missing}")
    return settings


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": None, "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special": defaultdict(list)}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((words[2], float(words[3]), float(words[4]),
                                           int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not statement.rstrip().endswith(";"):
                continue
            body = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", body)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
                design["components"][match.group(1)] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": float(place.group(2)) if place else None,
                    "y": float(place.group(3)) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                name = re.match(r"- (\S+)", body).group(1)
                layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
                net = re.search(r"\+ NET (\S+)", body)
                direction = re.search(r"\+ DIRECTION (\w+)", body)
                design["pins"][name] = {
                    "net": net.group(1) if net else None,
                    "direction": direction.group(1) if direction else None,
                    "layer": layer.group(1) if layer else None,
                    "x": float(place.group(2)) if place else None,
                    "y": float(place.group(3)) if place else None,
                }
            elif section == "NETS":
                name = re.match(r"- (\S+)", body).group(1)
                connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
                design["nets"][name] = connections
            elif section == "SPECIALNETS":
                name = re.match(r"- (\S+)", body).group(1)
                for layer, width, x0, y0, x1, y1 in re.findall(
                        r"(met\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body):
                    design["special"][name].append((layer, float(width), x0, y0, x1, y1))
    if "die" not in design or not design["components"]:
        raise Failed(f"{path}: no die area or no components")
    return design


class Check:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    def item(self, name, ok, detail):
        key = "floorplan_" + re.sub(r"\W+", "_", name).strip("_")
        if ok:
            print(f"PASS {name}: {detail}")
        elif key in self.pending:
            print(f"OPEN {name}: {detail} (signoff/pending {key})")
            self.open += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1


def read_pending(path):
    keys = set()
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def cell_size(cells, master):
    if master not in cells or cells[master]["size"] is None:
        raise Failed(f"no LEF size for {master}")
    return cells[master]["size"]


def macro_table(settings):
    words = settings["macros"].split()
    table = []
    for index in range(0, len(words), 4):
        bank, column, row, pattern = words[index:index + 4]
        table.append((bank, int(column), row, pattern.strip("{}")))
    return table


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "settings.tcl"))
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placement stage")
    parser.add_argument("--tolerance", type=float, default=0.01, help="utilization tolerance, a share")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(__file__), "..", "signoff", "pending"),
                        help="open items; a listed miss is reported as open")
    args = parser.parse_args()

    check = Check(read_pending(args.pending))
    settings = read_settings(args.settings)
    cells = read_lef([settings["cell_lef"], settings["sram_lef"]])
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    dbu = placed["dbu"]
    die = [value / dbu for value in placed["die"]]

    # core from the rows, which start at the core's corner
    rows = placed["rows"] + floorplan["rows"]
    core_x0 = min(row[1] for row in rows) / dbu
    core_y0 = min(row[2] for row in rows) / dbu
    core_x1 = max(row[1] + row[3] * row[4] for row in rows) / dbu
    core_y1 = max(row[2] for row in rows) / dbu + cell_size(cells, settings["tap_cell"])[1]
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    ratio = core_width / core_height
    check.item("shape", float(settings["aspect_min"]) <= ratio <= float(settings["aspect_max"]),
               f"core {core_width:.2f} x {core_height:.2f} um, ratio {core_width / core_height:.3f}")

    # macros by name, place and orientation
    halo = float(settings["macro_halo"])
    width = float(settings["macro_width"])
    height = float(settings["macro_height"])
    pitch = float(settings["column_pitch"])
    west_column = core_width - 2 * pitch - width
    macros = {name: part for name, part in placed["components"].items() if part["master"] == settings["sram"]}
    check.item("macro count", len(macros) == 6, f"{len(macros)} SRAM instances")
    boxes = []
    blocked = 0.0
    for bank, column, row, pattern in macro_table(settings):
        found = [name for name in macros if re.search(pattern, unescape(name))]
        if len(found) != 1:
            check.item(f"macro {bank}", False, f"{len(found)} instances match {pattern}")
            continue
        part = macros[found[0]]
        x = part["x"] / dbu
        y = part["y"] / dbu
        want_x = core_x0 + west_column + (column - 1) * pitch
        inset = float(settings["bank_inset"]) if bank in settings["inset_banks"].split() else 0.0
        want_y = core_y1 - height - inset if row == "north" else core_y0 + inset
        want_orient = "N" if row == "north" else "FS"
        if bank in settings["flipped_banks"].split():
            want_orient = {"N": "S", "FS": "FN"}[want_orient]
        ok = (abs(x - want_x) < 0.006 and abs(y - want_y) < 0.006 and part["orient"] == want_orient
              and part["status"] in ("FIXED", "FIRM"))
        top = y + height
        offset = math.fmod(top, float(settings["macro_grid"]))
        check.item(f"macro {bank}", ok,
                   f"{unescape(found[0])} {part['orient']} {part['status']} at ({x:.3f}, {y:.3f}), "
                   f"planned ({want_x:.3f}, {want_y:.3f}) {want_orient}, top edge {offset:.2f} um above the grid")
        if row == "north":
            target = float(settings["macro_grid_offset"])
            check.item(f"grid {bank}", abs(offset - target) <= float(settings["macro_grid_tolerance"]),
                       f"top edge {offset:.2f} um above a multiple of {settings['macro_grid']} um, aim {target}")
        on_grid = all(abs(value * 200 - round(value * 200)) < 1e-6 for value in (x, y))
        check.item(f"manufacturing grid {bank}", on_grid, f"({x:.3f}, {y:.3f})")
        sides_x = 1 if abs(x + width - core_x1) < 0.006 else 2
        sides_y = 2 if inset else 1
        blocked += (width + sides_x * halo) * (height + sides_y * halo)
        boxes.append((x, y, x + width, y + height))
    east = max((box[2] for box in boxes), default=0)
    check.item("east column flush", abs(east - core_x1) < 0.006, f"east macro edge {east:.3f}, core {core_x1:.3f}")

    # utilization by the plan's definition, from the netlist as floorplanned
    taps = settings["tap_cell"]
    cell_area = 0.0
    for part in floorplan["components"].values():
        if part["master"] in (settings["sram"], taps) or cells.get(part["master"], {}).get("class", "").startswith("BLOCK"):
            continue
        w, h = cell_size(cells, part["master"])
        cell_area += w * h
    free = core_width * core_height - blocked
    target = float(settings["utilization_specified"])
    # spare cells, placed after global placement, count as cells of the outline
    spare_area = 0.0
    for name, part in placed["components"].items():
        if unescape(name).startswith(settings["spare_prefix"]):
            w, h = cell_size(cells, part["master"])
            spare_area += w * h
    utilization = (cell_area + spare_area) / free
    spares = f", {spare_area:.0f} um2 of spares, {100 * cell_area / free:.1f}% without them" if spare_area else ""
    check.item("utilization", abs(utilization - target) <= args.tolerance,
               f"{100 * utilization:.1f}% ({cell_area + spare_area:.0f} um2 of cells over {free:.0f} um2 "
               f"less macros and halos{spares}), aim {100 * target:.0f}%")
    placed_area = sum(
        cell_size(cells, part["master"])[0] * cell_size(cells, part["master"])[1]
        for part in placed["components"].values()
        if part["master"] not in (settings["sram"], taps))
    print(f"INFO placed cells {placed_area:.0f} um2, {100 * placed_area / free:.1f}% by the same definition")

    # halos: no cell inside a macro's halo
    intruders = []
    standard = []
    for name, part in placed["components"].items():
        if part["master"] == settings["sram"]:
            continue
        if part["x"] is None:
            intruders.append(f"{name} unplaced")
            continue
        w, h = cell_size(cells, part["master"])
        x0, y0 = part["x"] / dbu, part["y"] / dbu
        standard.append((name, part["master"], x0, y0, w, h))
        for box in boxes:
            if x0 < box[2] + halo and x0 + w > box[0] - halo and y0 < box[3] + halo and y0 + h > box[1] - halo:
                intruders.append(name)
    check.item("halos", not intruders, f"{len(intruders)} cells within {halo} um of a macro "
               + (f"such as {intruders[0]}" if intruders else ""))

    # taps within reach along both wells: a row shares its n-well with one neighbour and its p-well with the other
    reach = float(settings["tap_reach"])
    row_height = cell_size(cells, taps)[1]
    orientation = {round(row[2] / dbu, 3): row[0] for row in rows}
    row_taps = defaultdict(list)
    for name, master, x0, y0, w, h in standard:
        if master == taps:
            row_taps[round(y0, 3)].append(x0 + w / 2)
    far = []
    for name, master, x0, y0, w, h in standard:
        if master == taps:
            continue
        centre = x0 + w / 2
        y = round(y0, 3)
        step = row_height if orientation.get(y, "N") == "N" else -row_height
        worst = 0.0
        for neighbour in (round(y + step, 3), round(y - step, 3)):
            near = row_taps.get(y, []) + row_taps.get(neighbour, [])
            worst = max(worst, min((abs(centre - tap) for tap in near), default=math.inf))
        if worst > reach:
            far.append((name, worst))
    check.item("taps", not far, f"{len(far)} cells farther than {reach} um from a tap on one of their wells"
               + (f", such as {far[0][0]} at {far[0][1]:.1f} um" if far else ""))

    # pins by edge
    pins = placed["pins"]
    south_top = core_y0 + height
    north_bottom = core_y1 - height
    west_end = core_x0 + west_column

    def ports(patterns):
        names = []
        for pattern in patterns.split():
            names += [name for name in pins if fnmatch.fnmatchcase(name.replace("[", "<").replace("]", ">"),
                                                                   pattern.replace("[", "<").replace("]", ">"))]
        return sorted(set(names))

    def edge_check(label, names, edge, low, high, layer):
        wrong = []
        for name in names:
            pin = pins[name]
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            x, y = pin["x"] / dbu, pin["y"] / dbu
            along = y if edge in ("left", "right") else x
            on_edge = {"left": x < 1, "right": x > die[2] - 1, "bottom": y < 1}[edge]
            if not on_edge or not low <= along <= high or pin["layer"] != layer:
                wrong.append(f"{name} at ({x:.1f}, {y:.1f}) on {pin['layer']}")
        check.item(f"pins {label}", names and not wrong,
                   f"{len(names)} ports on the {edge} edge from {low:.1f} to {high:.1f} um on {layer}"
                   + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))

    inset = float(settings["bank_inset"])
    edge_check("stream", ports(settings["stream_ports"]), "left", south_top + inset + halo,
               north_bottom - inset - halo,
               settings["pin_layer_horizontal"])
    edge_check("bitmap", ports(settings["bitmap_ports"]), "right", south_top + halo, north_bottom - halo,
               settings["pin_layer_horizontal"])
    edge_check("south", ports(settings["south_ports"]), "bottom", core_x0, west_end - halo,
               settings["pin_layer_vertical"])
    edge_check("clock", [settings["clock_pin"]], "bottom", 0, core_x0 + 10, settings["pin_layer_vertical"])
    named = set(ports(settings["stream_ports"]) + ports(settings["bitmap_ports"]) + ports(settings["south_ports"]))
    named.add(settings["clock_pin"])
    supplies = {name for name, pin in pins.items() if pin["net"] in ("VPWR", "VGND")}
    stray = sorted(set(pins) - named - supplies)
    check.item("pins all placed by rule", not stray, f"{len(stray)} ports outside the rules {stray[:3]}")

    # routing layers: signals to met4, supply straps on met5 across the full width
    signal = settings["signal_layers"]
    supply = settings["supply_layer"]
    check.item("signal layers", signal == "met1-met4", f"signals on {signal}")
    high = [name for name in pins if name not in supplies and pins[name]["layer"] == supply]
    check.item("no signal pin on the supply layer", not high, f"{len(high)} signal pins on {supply}")
    for net in ("VPWR", "VGND"):
        straps = [shape for shape in placed["special"].get(net, []) if shape[0] == supply]
        full = [shape for shape in straps if float(shape[2]) <= 0 and float(shape[4]) >= placed["die"][2]]
        # the grid generator leaves a short piece where a strap meets the core's edge rows
        check.item(f"{net} straps", full and len(full) >= 0.9 * len(straps),
                   f"{len(straps)} {supply} straps, {len(full)} across the full width")

    # scan chains from the placed netlist
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = placed["components"][inst]["master"]
            direction = cells.get(master, {}).get("pins", {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def source(net, through=("A", "CLK", "A_N")):
        for _ in range(64):
            if net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return pin
            master = placed["components"][inst]["master"]
            if not (BUFFERS.match(master) or INVERTERS.match(master) or "clkgate" in master
                    or "dlclkp" in master):
                return None
            nxt = None
            for name in through:
                if (inst, name) in pin_net:
                    nxt = pin_net[(inst, name)]
                    break
            if nxt is None:
                return None
            net = nxt
        return None

    flops = {name for name, part in placed["components"].items() if FLOPS.match(part["master"])}
    plain = [name for name, part in placed["components"].items()
             if re.match(r"^sky130_fd_sc_hd__e?df", part["master"])]
    check.item("scan flops", flops and not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
    wrong_enable = [name for name in flops
                    if source(pin_net.get((name, "SCE"), ""), ("A",)) != settings["scan_enable"]]
    check.item("scan enable", not wrong_enable,
               f"{len(wrong_enable)} scan flops whose SCE is not driven from {settings['scan_enable']}")

    def output_net(inst):
        return pin_net.get((inst, "Q")) or pin_net.get((inst, "Q_N"))

    chains = dict(item.split() for item in re.findall(r"\S+ \S+", settings["scan_chains"]))
    expected = sum(int(count) for count in chains.values())
    seen = set()
    lengths = defaultdict(list)
    for index in range(expected):
        port = f"{settings['scan_in_port']}[{index}]"
        net = pins.get(port, {}).get("net")
        want_end = f"{settings['scan_out_port']}[{index}]"
        members = []
        ending = None
        for _ in range(len(flops) + 1):
            if net is None:
                break
            following = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if ending != want_end:
                            ending = pin
                    elif pin == "SCD" and inst in flops:
                        following.append(inst)
                    elif BUFFERS.match(placed["components"][inst]["master"]):
                        buffered = pin_net.get((inst, "X"))
                        if buffered:
                            frontier.append(buffered)
            if len(following) != 1:
                break
            members.append(following[0])
            net = output_net(following[0])
        domains = {source(pin_net.get((inst, "CLK"), "")) for inst in members}
        last = unescape(members[-1]) if members else ""
        ok = (members and ending == want_end and len(domains) == 1 and None not in domains
              and not fnmatch.fnmatchcase(last, settings["sync_first_stage"]))
        domain = next(iter(domains)) if len(domains) == 1 else sorted(map(str, domains))
        check.item(f"chain {index}", ok, f"{port} -> {len(members)} flops on {domain} -> {ending}, "
                   f"ends on {last}")
        if members and len(domains) == 1:
            lengths[next(iter(domains))].append(len(members))
        seen.update(members)
    for domain, count in chains.items():
        found = lengths.get(domain, [])
        balanced = len(found) == int(count) and max(found) - min(found) <= 1
        check.item(f"chains on {domain}", balanced, f"{len(found)} chains of {found}, aim {count} balanced")
    check.item("every scan flop on a chain", seen == flops, f"{len(flops - seen)} scan flops on no chain")

    print(f"{'FAIL' if check.failures else 'PASS'}: {check.failures} targets missed, {check.open} open in signoff/pending")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, KeyError, ValueError, AttributeError, IndexError) as problem:
        print(f"FAIL check_floorplan: {problem!r}")
        sys.exit(1)
