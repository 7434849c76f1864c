#!/usr/bin/env python3
"""Compare two clock sink dumps of flow/clock_sinks.tcl: insertion and skew per clock, the sinks that moved
by branch, clock gate and leaf buffer, and what changed on the paths of the sinks that set the skew."""

import argparse
import re
import statistics
import sys

STAGE_FIELDS = ["stage", "clock", "instance", "master", "input", "input_arrival", "output_arrival", "output_slew",
                "net", "wire_length", "wire_cap", "pin_cap", "fanout", "rule", "x", "y", "driver"]
SINK_FIELDS = ["sink", "clock", "pin", "master", "early", "late", "arrival", "slew", "macro", "x", "y", "path"]
SEGMENTS = ["trunk", "branch", "gate", "tree"]
DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf|dlybuf|dlyb)")
REPAIR_NAME = re.compile(r"^(hold|rebuffer|load_slew|max_cap|max_length|split|wire)")


class DumpError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"{where}: '{text}' is not a number")


def plain(name):
    return name.replace("\\", "")


def read_dump(path):
    try:
        handle = open(path)
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    stages = {}
    sinks = {}
    with handle:
        for count, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{count}"
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields in (STAGE_FIELDS, SINK_FIELDS):
                continue
            if fields[0] == "stage" and len(fields) == len(STAGE_FIELDS):
                row = dict(zip(STAGE_FIELDS, fields))
                for key in ("input_arrival", "output_arrival", "wire_length", "wire_cap", "pin_cap", "x", "y"):
                    row[key] = number(row[key], where)
                row["output_slew"] = number(row["output_slew"], where) if row["output_slew"] else None
                row["fanout"] = int(number(row["fanout"], where))
                stages[(row["clock"], row["instance"])] = row
            elif fields[0] == "sink" and len(fields) == len(SINK_FIELDS):
                row = dict(zip(SINK_FIELDS, fields))
                for key in ("early", "late", "arrival", "x", "y"):
                    row[key] = number(row[key], where)
                row["macro"] = row["macro"] == "1"
                row["path"] = row["path"].split(",") if row["path"] else []
                sinks[(row["clock"], row["pin"])] = row
            else:
                raise DumpError(f"{where}: line not understood: {line[:120]}")
    if not sinks:
        raise DumpError(f"{path}: no sinks")
    for (clock, pin), sink in sinks.items():
        for name in sink["path"]:
            if (clock, name) not in stages:
                raise DumpError(f"{path}: sink {pin} passes {name}, which has no stage row")
    return stages, sinks


def segment_of(name, master, before_gate):
    if name.startswith("clk_trunk_"):
        return "trunk"
    if "dlclkp" in master or name.startswith("clk_gate_delay"):
        return "gate"
    if name.startswith("clk_") and before_gate:
        return "branch"
    return "tree"


def describe(stages, sink):
    """Split a sink's arrival into the stages on its path: segments, cell and wire delay, and its groups."""
    clock = sink["clock"]
    path = [stages[(clock, name)] for name in sink["path"]]
    info = {"stages": len(path), "segments": dict.fromkeys(SEGMENTS, 0.0), "cell": 0.0, "wire": 0.0,
            "length": 0.0, "delay_cells": [], "repair_cells": [], "tree_levels": 0, "gate": "-", "tap": "-",
            "branch": clock if clock != "clk" else "-", "leaf": "-", "leaf_master": "-"}
    previous = 0.0
    gate_seen = False
    for stage in path:
        name = plain(stage["instance"])
        master = stage["master"]
        segment = segment_of(name, master, not gate_seen)
        if "dlclkp" in master:
            gate_seen = True
            info["gate"] = name
        wire = stage["input_arrival"] - previous
        cell = stage["output_arrival"] - stage["input_arrival"]
        info["segments"][segment] += wire + cell
        info["wire"] += wire
        info["cell"] += cell
        info["length"] += stage["wire_length"]
        match = re.match(r"^clk_(.+)_tap$", name)
        if match:
            info["tap"] = match.group(1)
            info["branch"] = re.sub(r"_gates\d*$", "", match.group(1))
        if DELAY_CELL.search(master) or re.match(r"^clk_(.+_)?delay\d+$", name):
            info["delay_cells"].append(name)
        if REPAIR_NAME.match(name):
            info["repair_cells"].append(name)
        if name.startswith("clkbuf_"):
            info["tree_levels"] += 1
        previous = stage["output_arrival"]
    last_wire = sink["arrival"] - previous
    info["segments"]["tree"] += last_wire
    info["wire"] += last_wire
    if path:
        info["leaf"] = plain(path[-1]["instance"])
        info["leaf_master"] = path[-1]["master"].replace("sky130_fd_sc_hd__", "")
        info["leaf_slew"] = path[-1]["output_slew"]
        info["leaf_fanout"] = path[-1]["fanout"]
        info["leaf_length"] = path[-1]["wire_length"]
    return info


def summary(sinks, clock):
    times = [s["arrival"] for s in sinks.values() if s["clock"] == clock]
    registers = [s["arrival"] for s in sinks.values() if s["clock"] == clock and not s["macro"]]
    if not times or not registers:
        return None
    return {"sinks": len(times), "first": min(times), "last": max(times), "mean": statistics.fmean(registers),
            "skew": max(times) - min(times)}


def table(header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append("")


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def signed(value):
    return "-" if value is None else f"{value:+.3f}"


def causes(before, after, threshold):
    """The changes on a sink's path that can account for its move."""
    found = []
    if after["stages"] > before["stages"]:
        found.append("more stages")
    elif after["stages"] < before["stages"]:
        found.append("fewer stages")
    added = len(after["delay_cells"]) - len(before["delay_cells"])
    if added > 0:
        found.append("added delay cells")
    elif added < 0:
        found.append("fewer delay cells")
    if len(after["repair_cells"]) > len(before["repair_cells"]):
        found.append("added hold or repair cells")
    if after["leaf_master"] != before["leaf_master"]:
        found.append("other leaf size")
    wire = after["wire"] - before["wire"]
    cell = after["cell"] - before["cell"]
    if wire > threshold / 2 and wire >= cell:
        found.append("longer wire")
    if cell > threshold / 2 and after["stages"] == before["stages"] and cell > wire:
        found.append("slower stages")
    if wire < -threshold / 2 and wire <= cell:
        found.append("shorter wire")
    if cell < -threshold / 2 and after["stages"] == before["stages"] and cell < wire:
        found.append("faster stages")
    return found or ["no single change"]


def path_lines(label, sink, info):
    parts = " ".join(f"{segment} {info['segments'][segment]:.3f}" for segment in SEGMENTS)
    return [f"  {label}: {sink['arrival']:.3f} ns at {sink['pin']}",
            f"    branch {info['branch']}, tap {info['tap']}, gate {info['gate']}, leaf {info['leaf']} "
            f"({info['leaf_master']}, fanout {info.get('leaf_fanout', '-')}, net {info.get('leaf_length', 0):.0f} um)",
            f"    {info['stages']} stages ({info['tree_levels']} tree levels, {len(info['delay_cells'])} delay cells), "
            f"cells {info['cell']:.3f} ns, wires {info['wire']:.3f} ns; {parts}"]


def grouped(matched, key, before_info, after_info, limit, out, title):
    groups = {}
    for index in matched:
        groups.setdefault(after_info[index][key], []).append(index)
    rows = []
    for name, members in groups.items():
        deltas = [after_info[i]["arrival"] - before_info[i]["arrival"] for i in members]
        row = {"name": name, "count": len(members), "mean": statistics.fmean(deltas), "low": min(deltas),
               "high": max(deltas), "last": max(after_info[i]["arrival"] for i in members),
               "before_last": max(before_info[i]["arrival"] for i in members)}
        for segment in SEGMENTS:
            row[segment] = statistics.fmean(after_info[i]["segments"][segment] - before_info[i]["segments"][segment]
                                            for i in members)
        row["others"] = sorted({before_info[i][key] for i in members})
        rows.append(row)
    rows.sort(key=lambda row: -row["last"])
    out.append(title)
    header = ["group", "sinks", "mean move", "least", "most", "latest before", "latest after"] + \
        [f"{segment} move" for segment in SEGMENTS]
    body = []
    for row in rows[:limit]:
        body.append([row["name"], row["count"], signed(row["mean"]), signed(row["low"]), signed(row["high"]),
                     ns(row["before_last"]), ns(row["last"])] + [signed(row[segment]) for segment in SEGMENTS])
    table(header, body, out)
    return rows


def compare(before_path, after_path, names, threshold, limit):
    before_stages, before_sinks = read_dump(before_path)
    after_stages, after_sinks = read_dump(after_path)
    out = [f"clock sinks: {names[0]} ({before_path}) against {names[1]} ({after_path})", ""]

    # insertion and skew
    clocks = sorted({key[0] for key in before_sinks} | {key[0] for key in after_sinks})
    rows = []
    for clock in clocks:
        for name, sinks in zip(names, (before_sinks, after_sinks)):
            figures = summary(sinks, clock)
            if figures is None:
                raise DumpError(f"{name}: no register sink of {clock}")
            rows.append([clock, name, figures["sinks"], ns(figures["first"]), ns(figures["mean"]),
                         ns(figures["last"]), ns(figures["skew"])])
    out.append("Insertion and skew (arrivals midway between early and late, mean over the registers)")
    table(["clock", "release", "sinks", "first", "mean", "last", "skew"], rows, out)

    matched = sorted(set(before_sinks) & set(after_sinks))
    out.append(f"{len(matched)} sinks in both, {len(before_sinks) - len(matched)} only in {names[0]}, "
               f"{len(after_sinks) - len(matched)} only in {names[1]}")
    out.append("")
    before_info = {}
    after_info = {}
    for key in before_sinks:
        before_info[key] = describe(before_stages, before_sinks[key]) | {"arrival": before_sinks[key]["arrival"]}
    for key in after_sinks:
        after_info[key] = describe(after_stages, after_sinks[key]) | {"arrival": after_sinks[key]["arrival"]}

    for clock in clocks:
        keys = [key for key in matched if key[0] == clock]
        if not keys:
            continue
        deltas = [after_sinks[key]["arrival"] - before_sinks[key]["arrival"] for key in keys]
        out.append(f"== {clock}: moves of {len(keys)} sinks, {names[0]} to {names[1]}")
        out.append(f"mean {statistics.fmean(deltas):+.3f} ns, median {statistics.median(deltas):+.3f}, "
                   f"least {min(deltas):+.3f}, most {max(deltas):+.3f}")
        bins = [(-9, -0.1), (-0.1, -threshold), (-threshold, threshold), (threshold, 0.1), (0.1, 0.2), (0.2, 9)]
        rows = []
        for low, high in bins:
            count = sum(1 for delta in deltas if low <= delta < high)
            label = f"{'' if low < -5 else f'{low:+.2f}'} .. {'' if high > 5 else f'{high:+.2f}'}".strip()
            rows.append([label, count])
        table(["move (ns)", "sinks"], rows, out)

        # mean move of each part of the path
        rows = []
        for segment in SEGMENTS:
            rows.append([segment, ns(statistics.fmean(before_info[k]["segments"][segment] for k in keys)),
                         ns(statistics.fmean(after_info[k]["segments"][segment] for k in keys)),
                         signed(statistics.fmean(after_info[k]["segments"][segment] - before_info[k]["segments"][segment]
                                                 for k in keys))])
        for part in ("cell", "wire"):
            rows.append([f"all {part}s", ns(statistics.fmean(before_info[k][part] for k in keys)),
                         ns(statistics.fmean(after_info[k][part] for k in keys)),
                         signed(statistics.fmean(after_info[k][part] - before_info[k][part] for k in keys))])
        out.append("Mean delay of each part of the path")
        table(["part", names[0], names[1], "move"], rows, out)

        grouped(keys, "branch", before_info, after_info, limit, out,
                f"By branch, latest first ({names[1]}'s branch)")
        grouped(keys, "tap", before_info, after_info, limit, out, f"By tap buffer, latest first, first {limit}")
        gated = [key for key in keys if after_info[key]["gate"] != "-"]
        if gated:
            grouped(gated, "gate", before_info, after_info, limit, out, f"By clock gate, latest first, first {limit}")
        rows = grouped(keys, "leaf", before_info, after_info, limit, out,
                       f"By leaf buffer of {names[1]}, latest first, first {limit}")
        out.append(f"Leaf buffers of {names[0]} under those leaves")
        for row in rows[:limit]:
            members = [k for k in keys if after_info[k]["leaf"] == row["name"]]
            masters = sorted({f"{before_info[k]['leaf']} ({before_info[k]['leaf_master']})" for k in members})
            out.append(f"  {row['name']} ({after_info[members[0]]['leaf_master']}): " + ", ".join(masters[:4]) +
                       (f" and {len(masters) - 4} more" if len(masters) > 4 else ""))
        out.append("")

        # the trees below the tap buffers
        out.append("Trees below the tap buffers: leaves, levels below the tap and the registers' box")
        rows = []
        for tap in sorted({after_info[k]["tap"] for k in keys} | {before_info[k]["tap"] for k in keys}):
            for name, sinks, infos in ((names[0], before_sinks, before_info), (names[1], after_sinks, after_info)):
                members = [k for k in keys if infos[k]["tap"] == tap]
                if not members:
                    continue
                leaves = {infos[k]["leaf"] for k in members}
                xs = [sinks[k]["x"] for k in members]
                ys = [sinks[k]["y"] for k in members]
                levels = sorted({infos[k]["tree_levels"] for k in members})
                rows.append([tap, name, len(members), len(leaves), f"{len(members) / len(leaves):.1f}",
                             "-".join(str(level) for level in (levels[0], levels[-1])),
                             f"{statistics.fmean(infos[k].get('leaf_length', 0.0) for k in members):.0f}",
                             f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}",
                             ns(statistics.fmean(infos[k]["segments"]["tree"] for k in members)),
                             ns(max(sinks[k]["arrival"] for k in members))])
        table(["tap", "release", "sinks", "leaves", "sinks per leaf", "levels", "leaf net um", "box um",
               "tree mean", "latest"], rows, out)

        # what changed on the paths of the sinks that moved
        moved = [k for k in keys if abs(after_sinks[k]["arrival"] - before_sinks[k]["arrival"]) > threshold]
        tally = {}
        for key in moved:
            for cause in causes(before_info[key], after_info[key], threshold):
                entry = tally.setdefault(cause, [0, 0.0])
                entry[0] += 1
                entry[1] += after_sinks[key]["arrival"] - before_sinks[key]["arrival"]
        out.append(f"Changes on the paths of the {len(moved)} sinks that moved more than {threshold:.3f} ns "
                   f"(a sink can show several)")
        table(["change", "sinks", "mean move"],
              [[cause, count, signed(total / count)] for cause, (count, total) in
               sorted(tally.items(), key=lambda item: -item[1][0])], out)
        leaf_changes = {}
        for key in keys:
            pair = (before_info[key]["leaf_master"], after_info[key]["leaf_master"])
            leaf_changes[pair] = leaf_changes.get(pair, 0) + 1
        out.append("Leaf sizes of the matched sinks")
        table([names[0], names[1], "sinks"],
              [[a, b, count] for (a, b), count in sorted(leaf_changes.items(), key=lambda item: -item[1])], out)

        # the sinks that set the skew
        out.append("Sinks that set the skew, with the same sink in the other release")
        for name, sinks, infos, other_name, other_sinks, other_infos in (
                (names[0], before_sinks, before_info, names[1], after_sinks, after_info),
                (names[1], after_sinks, after_info, names[0], before_sinks, before_info)):
            own = [k for k in sinks if k[0] == clock]
            for label, key in (("first", min(own, key=lambda k: sinks[k]["arrival"])),
                               ("last", max(own, key=lambda k: sinks[k]["arrival"]))):
                out.extend(path_lines(f"{name} {label}", sinks[key], infos[key]))
                if key in other_sinks:
                    out.extend(path_lines(f"  in {other_name}", other_sinks[key], other_infos[key]))
                    difference = " ".join(f"{segment} {infos[key]['segments'][segment] - other_infos[key]['segments'][segment]:+.3f}"
                                          for segment in SEGMENTS)
                    out.append(f"    {name} less {other_name}: {difference}")
        out.append("")

        # the latest tenth of a nanosecond of each release by branch
        out.append("Sinks within 0.1 ns of the latest, by branch")
        rows = []
        for name, sinks, infos in ((names[0], before_sinks, before_info), (names[1], after_sinks, after_info)):
            own = [k for k in sinks if k[0] == clock]
            last = max(sinks[k]["arrival"] for k in own)
            counts = {}
            for key in own:
                if sinks[key]["arrival"] >= last - 0.1:
                    counts[infos[key]["branch"]] = counts.get(infos[key]["branch"], 0) + 1
            rows.append([name, ", ".join(f"{branch} {count}" for branch, count in
                                         sorted(counts.items(), key=lambda item: -item[1]))])
        table(["release", "branches"], rows, out)

    # the cells that both releases place by hand
    out.append("Trunk, branch, tap and delay cells placed by the clock tree step (clk)")
    rows = []
    names_by_release = [{k[1] for k in before_stages if k[0] == "clk"}, {k[1] for k in after_stages if k[0] == "clk"}]
    for name in sorted(names_by_release[0] | names_by_release[1]):
        if not name.startswith("clk_") or name.startswith("clk_gate_delay"):
            continue
        one = before_stages.get(("clk", name))
        two = after_stages.get(("clk", name))
        cells = []
        for row in (one, two):
            if row is None:
                cells += ["-"] * 4
            else:
                cells += [row["master"].replace("sky130_fd_sc_hd__", ""), ns(row["output_arrival"]),
                          ns(row["output_arrival"] - row["input_arrival"]), f"{row['wire_length']:.0f}"]
        move = signed(two["output_arrival"] - one["output_arrival"]) if one and two else "-"
        rows.append([name] + cells + [move])
    table(["cell", f"{names[0]} master", "out", "delay", "net um", f"{names[1]} master", "out", "delay", "net um",
           "out move"], rows, out)
    gate_delays = [sum(1 for k in stages if k[0] == "clk" and k[1].startswith("clk_gate_delay"))
                   for stages in (before_stages, after_stages)]
    out.append(f"delay cells before clock gates: {gate_delays[0]} in {names[0]}, {gate_delays[1]} in {names[1]}")
    for name, stages in zip(names, (before_stages, after_stages)):
        masters = {}
        for row in stages.values():
            masters[row["master"]] = masters.get(row["master"], 0) + 1
        out.append(f"tree cells of {name}: " + ", ".join(f"{m.replace('sky130_fd_sc_hd__', '')} {c}"
                                                          for m, c in sorted(masters.items(), key=lambda i: -i[1])))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="dump of the earlier layout")
    parser.add_argument("after", help="dump of the later layout")
    parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"))
    parser.add_argument("--threshold", type=float, default=0.02, help="a move in ns that counts")
    parser.add_argument("--limit", type=int, default=15, help="rows of each grouped table")
    parser.add_argument("--report", help="file for the report; the terminal otherwise")
    args = parser.parse_args()
    try:
        text = compare(args.before, args.after, args.names, args.threshold, args.limit)
    except DumpError as error:
        print(f"clock sinks: ERROR {error}", file=sys.stderr)
        return 2
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
