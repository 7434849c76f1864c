#!/usr/bin/env python3
"""Summary of the crosstalk attribution sessions of flow/si/attribution.tcl.

usage: attribution.py --dir DIR [--hold-corner ff] [--setup-corner ss] [--margin 0.05] [--report FILE]

Reads hold_cells_{func,shift}_HOLD.tsv, hold_endpoints_{func,shift}_HOLD.tsv and setup_paths_func_SETUP.tsv
from DIR. The coupling penalty of a path is its slack with the plain parasitics less its slack with the bound.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
KINDS = ("input port", "register to register", "scan shift", "output port")
PENALTY_BINS = (None, 0.0, 0.01, 0.02, 0.05, 0.1, 0.2, 0.3, None)
REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|split)\d")
HOLD = re.compile(r"^hold\d")
DELAY_MASTER = re.compile(r"__(dlygate|clkdlybuf)")
PORT_BUFFER = re.compile(r"^(input|output|sram_pin)\d")
REGISTER_MASTER = re.compile(r"__(s?e?df|dl[xr]|sdl)|sram")


class AttributionError(Exception):
    pass


def read_rows(path, header):
    if not path.is_file():
        raise AttributionError(f"no file {path}")
    rows = []
    with open(path) as handle:
        seen_header = False
        for count, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields == header:
                seen_header = True
                continue
            if len(fields) != len(header):
                raise AttributionError(f"{path}:{count}: line not understood: {line[:120]}")
            rows.append(dict(zip(header, fields)))
    if not seen_header:
        raise AttributionError(f"{path}: no header line {' '.join(header)}")
    if not rows:
        raise AttributionError(f"{path}: no rows")
    return rows


def value(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise AttributionError(f"{where}: '{text}' is not a number") from None


def group_name(pin):
    """A register or port name with its indices as wildcards and without its pin."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def kind_of(start, end):
    if end.endswith("/SCD"):
        return "scan shift"
    if "/" not in start:
        return "input port"
    if "/" not in end:
        return "output port"
    return "register to register"


def table(header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    out.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append("")


def bin_label(low, high):
    if low is None:
        return f"<= {high:.2f}"
    if high is None:
        return f"> {low:.2f}"
    return f"{low:.2f} .. {high:.2f}"


def in_bin(penalty, low, high):
    return (low is None or penalty > low) and (high is None or penalty <= high)


def hold_cells(path, mode, margin, limit, out):
    rows = read_rows(path, ["cell", "master", "plain_slack", "plain_startpoint", "plain_endpoint", "bound_slack",
                            "bound_startpoint", "bound_endpoint"])
    timed = []
    untimed = 0
    for row in rows:
        plain = value(row["plain_slack"], path)
        bound = value(row["bound_slack"], path)
        if plain is None or bound is None:
            untimed += 1
            continue
        start, end = row["bound_startpoint"], row["bound_endpoint"]
        timed.append({"cell": row["cell"], "master": row["master"], "plain": plain, "bound": bound,
                      "penalty": plain - bound, "kind": kind_of(start, end), "start": start, "end": end})
    if not timed:
        raise AttributionError(f"{path}: no hold cell with a timed path")
    over = [cell for cell in timed if cell["penalty"] > margin]
    negative = [cell for cell in timed if cell["bound"] < 0]
    out.append(f"== hold cells, {mode} mode ({path.name})")
    out.append(f"{len(rows)} hold cells, {len(timed)} with a hold path through their output, {untimed} without one "
               f"in this mode")
    out.append(f"coupling penalty over {margin:.2f} ns: {len(over)} cells; bound slack negative now: {len(negative)}")
    penalties = [cell["penalty"] for cell in timed]
    out.append(f"penalty median {statistics.median(penalties):.3f} ns, mean {statistics.fmean(penalties):.3f}, "
               f"largest {max(penalties):.3f}; plain slack median {statistics.median(c['plain'] for c in timed):.3f}")
    out.append("")

    kinds = [kind for kind in KINDS if any(cell["kind"] == kind for cell in timed)]
    body = []
    for low, high in zip(PENALTY_BINS[:-1], PENALTY_BINS[1:]):
        counts = [sum(1 for cell in timed if cell["kind"] == kind and in_bin(cell["penalty"], low, high)) for kind in kinds]
        body.append([bin_label(low, high)] + counts + [sum(counts)])
    body.append(["all"] + [sum(1 for cell in timed if cell["kind"] == kind) for kind in kinds] + [len(timed)])
    out.append("Cells by coupling penalty (ns) and endpoint kind of the bound's worst path")
    table(["penalty"] + kinds + ["all"], body, out)

    body = []
    for kind in kinds:
        members = [cell["penalty"] for cell in timed if cell["kind"] == kind]
        body.append([kind, len(members), sum(1 for p in members if p > margin), f"{statistics.median(members):.3f}",
                     f"{max(members):.3f}",
                     f"{statistics.median(c['plain'] for c in timed if c['kind'] == kind):.3f}"])
    table(["kind", "cells", f"over {margin:.2f}", "median penalty", "largest", "median plain slack"], body, out)

    groups = {}
    for cell in over:
        groups.setdefault((cell["kind"], group_name(cell["end"])), []).append(cell)
    body = []
    for (kind, name), members in sorted(groups.items(), key=lambda item: -len(item[1]))[:limit]:
        starts = {}
        for cell in members:
            starts[group_name(cell["start"])] = starts.get(group_name(cell["start"]), 0) + 1
        start = max(starts, key=starts.get)
        body.append([name, kind, len(members), f"{statistics.median(c['penalty'] for c in members):.3f}",
                     f"{max(c['penalty'] for c in members):.3f}", f"{min(c['bound'] for c in members):.3f}",
                     start + (f" and {len(starts) - 1} more" if len(starts) > 1 else "")])
    out.append(f"Largest endpoint groups of the cells over {margin:.2f} ns, first {limit}")
    table(["endpoint group", "kind", "cells", "median penalty", "largest", "worst bound slack", "startpoints"], body, out)
    return {"cells": len(rows), "timed": len(timed), "over": len(over)}


def hold_endpoints(path, mode, margin, out):
    rows = read_rows(path, ["endpoint", "plain", "bound"])
    pairs = [(row["endpoint"], value(row["plain"], path), value(row["bound"], path)) for row in rows]
    if any(plain is None or bound is None for _, plain, bound in pairs):
        raise AttributionError(f"{path}: an endpoint without a slack")
    worst = min(pairs, key=lambda pair: pair[2])
    out.append(f"== hold endpoints, {mode} mode ({path.name})")
    out.append(f"{len(pairs)} endpoints with plain slack under the limit; bound negative at "
               f"{sum(1 for _, _, bound in pairs if bound < 0)}, penalty over {margin:.2f} ns at "
               f"{sum(1 for _, plain, bound in pairs if plain - bound > margin)}; worst bound {worst[2]:.3f} ns at "
               f"{worst[0]} (plain {worst[1]:.3f})")
    out.append("")


def setup_paths(path, margin, limit, out):
    if not path.is_file():
        raise AttributionError(f"no file {path}")
    path_header = ["path", "rank", "startpoint", "endpoint", "bound_slack", "plain_slack", "bound_launch",
                   "plain_launch", "bound_arrival", "plain_arrival", "bound_required", "plain_required", "cells"]
    net_header = ["net", "rank", "net", "driver", "load", "bound_stage", "plain_stage"]
    paths = {}
    nets = []
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{count}"
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields in (path_header, net_header):
                continue
            if fields[0] == "path" and len(fields) == len(path_header):
                row = dict(zip(path_header, fields))
                for key in path_header[4:12]:
                    row[key] = value(row[key], where)
                    if row[key] is None:
                        raise AttributionError(f"{where}: no {key}")
                row["cells"] = [cell.rsplit(":", 1) for cell in row["cells"].split(",")]
                paths[row["rank"]] = row
            elif fields[0] == "net" and len(fields) == len(net_header):
                row = dict(zip(net_header, fields))
                row["bound_stage"] = value(row["bound_stage"], where)
                row["plain_stage"] = value(row["plain_stage"], where)
                if row["rank"] not in paths:
                    raise AttributionError(f"{where}: net row of an unknown path {row['rank']}")
                nets.append(row)
            else:
                raise AttributionError(f"{where}: line not understood: {line[:120]}")
    if not paths:
        raise AttributionError(f"{path}: no paths")

    def cell_kind(name, master):
        if REPAIR.match(name):
            return "repair buffers and inverters"
        if HOLD.match(name) or DELAY_MASTER.search(master):
            return "hold cells"
        if PORT_BUFFER.match(name):
            return "port and macro pin buffers"
        if REGISTER_MASTER.search(master):
            return "registers and macros"
        return "logic"

    rows = list(paths.values())
    out.append(f"== setup paths under the bound ({path.name})")
    out.append(f"{len(rows)} paths, bound slack {min(r['bound_slack'] for r in rows):.3f} to "
               f"{max(r['bound_slack'] for r in rows):.3f} ns, the same paths with the plain parasitics "
               f"{min(r['plain_slack'] for r in rows):.3f} to {max(r['plain_slack'] for r in rows):.3f} ns")
    launch = statistics.fmean(r["bound_launch"] - r["plain_launch"] for r in rows)
    data = statistics.fmean((r["bound_arrival"] - r["bound_launch"]) - (r["plain_arrival"] - r["plain_launch"])
                            for r in rows)
    capture = statistics.fmean(r["plain_required"] - r["bound_required"] for r in rows)
    out.append(f"mean penalty {statistics.fmean(r['plain_slack'] - r['bound_slack'] for r in rows):.3f} ns: "
               f"launch clock and clock-to-output {launch:.3f}, data path {data:.3f}, capture clock {capture:.3f}")
    out.append("")

    kinds = {}
    distinct = {}
    for row in rows:
        for name, master in row["cells"]:
            kind = cell_kind(name, master)
            kinds[kind] = kinds.get(kind, 0) + 1
            distinct.setdefault(kind, set()).add(name)
    stage_kind = {}
    for net in nets:
        driver = net["driver"].rsplit("/", 1)[0]
        master = next((m for n, m in paths[net["rank"]]["cells"] if n == driver), "")
        kind = cell_kind(driver, master) if "/" in net["driver"] else "input ports"
        entry = stage_kind.setdefault(kind, [0.0, 0.0, 0])
        entry[0] += net["bound_stage"]
        # a stage that the plain timing's path does not share counts for no penalty
        if net["plain_stage"] is not None:
            entry[1] += net["bound_stage"] - net["plain_stage"]
        else:
            entry[2] += 1
    body = []
    for kind in sorted(kinds, key=lambda k: -kinds[k]):
        bound_total, penalty_total, unshared = stage_kind.get(kind, [0.0, 0.0, 0])
        body.append([kind, kinds[kind], f"{kinds[kind] / len(rows):.1f}", len(distinct[kind]),
                     f"{bound_total / len(rows):.3f}", f"{penalty_total / len(rows):.3f}", unshared])
    out.append("Cells on the paths by kind (stage delay: the cell and its net to the next pin of the path, "
               "mean per path; the launch register's clock-to-output counts with the launch clock)")
    table(["kind", "on paths", "per path", "distinct", "stage delay", "of it penalty", "stages not shared"], body, out)
    prefixes = {}
    for row in rows:
        for name, _ in row["cells"]:
            match = REPAIR.match(name)
            if match:
                prefixes[match.group(1)] = prefixes.get(match.group(1), 0) + 1
    out.append("repair cells on the paths by name: " + ", ".join(f"{prefix} {count}" for prefix, count in
                                                              sorted(prefixes.items(), key=lambda item: -item[1])))
    out.append("")

    groups = {}
    for row in rows:
        key = f"{group_name(row['startpoint'])} to {group_name(row['endpoint'])}"
        groups.setdefault(key, []).append(row)
    body = []
    for key, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:limit]:
        body.append([key, len(members), f"{min(r['bound_slack'] for r in members):.3f}",
                     f"{statistics.fmean(r['plain_slack'] - r['bound_slack'] for r in members):.3f}"])
    out.append(f"Groups the paths cross, first {limit}")
    table(["startpoints to endpoints", "paths", "worst bound slack", "mean penalty"], body, out)

    by_net = {}
    for net in nets:
        entry = by_net.setdefault(net["net"], {"paths": set(), "penalty": None, "bound": 0.0, "driver": net["driver"],
                                               "loads": set()})
        entry["paths"].add(net["rank"])
        entry["loads"].add(net["load"])
        entry["bound"] = max(entry["bound"], net["bound_stage"])
        if net["plain_stage"] is not None:
            penalty = net["bound_stage"] - net["plain_stage"]
            entry["penalty"] = penalty if entry["penalty"] is None else max(entry["penalty"], penalty)
    body = []
    ranked = sorted(by_net.items(), key=lambda item: -(len(item[1]["paths"]) * (item[1]["penalty"] or 0.0)))
    for name, entry in ranked[:limit]:
        loads = sorted(entry["loads"])
        body.append([name, entry["driver"], loads[0] + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""),
                     len(entry["paths"]), f"{entry['bound']:.3f}",
                     "-" if entry["penalty"] is None else f"{entry['penalty']:.3f}"])
    out.append(f"Nets with the most penalty over the paths (paths times the stage's penalty), first {limit}")
    table(["net", "driver", "loads on the paths", "paths", "stage delay", "penalty"], body, out)
    return {"paths": len(rows)}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="folder of the attribution sessions")
    parser.add_argument("--hold-corner", default="ff")
    parser.add_argument("--setup-corner", default="ss")
    parser.add_argument("--margin", type=float, default=0.05, help="ordinary hold margin, ns")
    parser.add_argument("--limit", type=int, default=12, help="rows of each grouped table")
    parser.add_argument("--report", help="file for the report; the terminal otherwise")
    args = parser.parse_args()
    folder = Path(args.dir)
    out = [f"crosstalk attribution of {folder}", ""]
    try:
        for mode in MODES:
            hold_cells(folder / f"hold_cells_{mode}_{args.hold_corner}.tsv", mode, args.margin, args.limit, out)
            hold_endpoints(folder / f"hold_endpoints_{mode}_{args.hold_corner}.tsv", mode, args.margin, out)
        setup_paths(folder / f"setup_paths_func_{args.setup_corner}.tsv", args.margin, args.limit, out)
    except AttributionError as error:
        print(f"crosstalk attribution: ERROR {error}", file=sys.stderr)
        return 2
    text = "\n".join(out) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
