#!/usr/bin/env python3
"""The worst victim nets of each class at ff, with their routing and parasitics.

usage: worst_nets.py --def FILE --spef FILE --nets TSV --report FILE [--count N]

The glitch bound of each net is the glitch check's own (its --nets output): the worst receiving pin over
both quiet levels, ranked by the bound less the pin's limit. Length is the routed centre line of the
net's wires in the DEF; capacitance and the coupled share come from the ff SPEF.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import glitch  # noqa: E402
import spef  # noqa: E402
import victims  # noqa: E402

CORNER = "ff"
CLASSES = ("clock", "reset", "test")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class NetsError(Exception):
    pass


def read_results(path):
    """The worst pin of each victim net at ff over both levels."""
    if not Path(path).is_file():
        raise NetsError(f"no per-net glitch results {path} (run the glitch check first)")
    rows = glitch.read_tsv(path, ("net", "corner", "level"))
    worst = {}
    for (name, corner, level), row in rows.items():
        if row["class"] not in CLASSES or level not in glitch.LEVELS or corner not in glitch.SUPPLY:
            raise NetsError(f"{path}: row of {name} not understood: {row['class']} {corner} {level}")
        try:
            row["bound"] = float(row["bound"])
            row["limit"] = float(row["limit"])
        except ValueError:
            raise NetsError(f"{path}: bound or limit of {name} at {corner}, {level} is no number") from None
        if corner != CORNER:
            continue
        if name not in worst or row["bound"] - row["limit"] > worst[name]["bound"] - worst[name]["limit"]:
            worst[name] = row
    if not worst:
        raise NetsError(f"{path}: no victim net at {CORNER}")
    return worst


def statements(path):
    """Distance unit and the statements of the NETS section, each as (line number, tokens)."""
    unit = None
    declared = None
    found = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            word = line.split()
            if declared is None:
                if word[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(word[3])
                elif word[:1] == ["NETS"]:
                    declared = int(word[1])
                continue
            if word[:2] == ["END", "NETS"]:
                break
            if not word:
                continue
            if current is None:
                if word[0] != "-":
                    raise NetsError(f"{path}:{number}: net statement not understood: {line.strip()}")
                current = (number, [])
                found.append(current)
            current[1].extend(word)
            if word[-1] == ";":
                current = None
        else:
            raise NetsError(f"{path}: no NETS section ended by END NETS")
    if unit is None:
        raise NetsError(f"{path}: no UNITS DISTANCE MICRONS")
    if current is not None or len(found) != declared:
        raise NetsError(f"{path}: {len(found)} complete net statements, NETS declares {declared}")
    return unit, found


def point(tokens, i, previous, where):
    """A routing point ( x y [ext] ), with * for the previous point's coordinate; returns it and the next index."""
    end = tokens.index(")", i)
    values = tokens[i + 1:end]
    if len(values) not in (2, 3):
        raise NetsError(f"{where}: routing point not understood: {' '.join(tokens[i:end + 1])}")
    xy = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise NetsError(f"{where}: * without a previous point")
            xy.append(previous[axis])
        else:
            xy.append(int(value))
    return tuple(xy), end + 1


def routed_length(tokens, where):
    """Pins and routed length, in the DEF's units, of one net statement."""
    pins = 0
    length = 0
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        pins += 1
        i = tokens.index(")", i) + 1
    while i < len(tokens) and tokens[i] != ";":
        if tokens[i] != "+":
            raise NetsError(f"{where}: {tokens[i]} not understood")
        key = tokens[i + 1]
        if key in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
            i += 3
            continue
        if key not in ROUTING:
            raise NetsError(f"{where}: + {key} not understood")
        i += 2
        fresh = True
        previous = None
        while tokens[i] not in ("+", ";"):
            word = tokens[i]
            if fresh:
                # a path's layer, with its optional rule and style
                i += 1
                while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
                    i += 1 if tokens[i] == "TAPER" else 2
                fresh = False
                previous = None
            elif word == "NEW":
                fresh = True
                i += 1
            elif word == "(":
                here, i = point(tokens, i, previous, where)
                if previous is not None:
                    dx, dy = abs(here[0] - previous[0]), abs(here[1] - previous[1])
                    if dx and dy:
                        raise NetsError(f"{where}: wire from {previous} to {here} is not orthogonal")
                    length += dx + dy
                previous = here
            elif word == "VIRTUAL":
                previous, i = point(tokens, i + 1, previous, where)
            elif word == "RECT":
                if tokens[i + 1] != "(" or tokens[i + 6] != ")" or not all(v.lstrip("-").isdigit() for v in tokens[i + 2:i + 6]):
                    raise NetsError(f"{where}: patch not understood: {' '.join(tokens[i:i + 7])}")
                i += 7
            elif word == "MASK":
                i += 2
            elif previous is not None and word.replace("_", "").isalnum():
                # a via at the last point
                i += 2 if tokens[i + 1] in ORIENTS else 1
            else:
                raise NetsError(f"{where}: {word} not understood")
    return pins, length


def wire_lengths(path, wanted):
    """Pins and routed length in um of each wanted net; every net is read, so that a bad line anywhere stops it."""
    unit, found = statements(path)
    result = {}
    for number, tokens in found:
        name = tokens[1].replace("\\", "")
        try:
            pins, length = routed_length(tokens, f"{path}:{number}: net {name}")
        except (IndexError, ValueError):
            raise NetsError(f"{path}:{number}: statement of net {name} not understood") from None
        if name in wanted:
            result[name] = (pins, length / unit)
    missing = sorted(set(wanted) - set(result))
    if missing:
        raise NetsError(f"{path}: {len(missing)} victim nets not in the DEF ({', '.join(missing[:4])})")
    return result


def table(rows):
    head = ("net", "driver", "length_um", "cap_pF", "coupled", "pins", "bound", "level", "limit", "margin", "receiver")
    body = [head] + rows
    widths = [max(len(row[k]) for row in body) for k in range(len(head) - 1)]
    return [" ".join(cell.ljust(width) if k < 2 else cell.rjust(width) for k, (cell, width) in enumerate(zip(row, widths)))
            + " " + row[-1] for row in body]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        worst = read_results(args.nets)
        for path in (args.def_file, args.spef):
            if not Path(path).is_file():
                raise NetsError(f"no input {path}")
        nets, _ = spef.read(args.spef)
        classes = victims.classify(nets)
        for name, row in worst.items():
            if classes.get(name, (None,))[0] != row["class"]:
                raise NetsError(f"{args.nets}: {row['class']} net {name} is no such victim in {args.spef}")
        routing = wire_lengths(args.def_file, worst)
        lines = [f"worst victim nets at {CORNER} by glitch margin",
                 f"glitch results {args.nets}, parasitics {args.spef}, routing {args.def_file}",
                 "bound and limit as a fraction of the supply at the worst receiving pin over both levels; "
                 "coupled is the coupling capacitors' share of the total; pins count the driver and every load"]
        for kind in CLASSES:
            rows = []
            ranked = sorted((r for r in worst.values() if r["class"] == kind), key=lambda r: (r["limit"] - r["bound"], r["net"]))
            for r in ranked[:args.count]:
                net = nets[r["net"]]
                drivers = net.driver()
                if len(drivers) != 1:
                    raise NetsError(f"{args.spef}: net {r['net']} has {len(drivers)} drivers")
                driver = glitch.short(drivers[0][2]) if drivers[0][2] else f"port {drivers[0][0]}"
                coupled = sum(value for _, _, value in net.coupling)
                if net.total_cap <= 0.0:
                    raise NetsError(f"{args.spef}: net {r['net']} has no capacitance")
                pins, length = routing[r["net"]]
                if pins != len(net.conns):
                    raise NetsError(f"net {r['net']}: {pins} pins in the DEF, {len(net.conns)} in the SPEF")
                rows.append((r["net"], driver, f"{length:.2f}", f"{net.total_cap * 1e12:.4f}", f"{coupled / net.total_cap:.3f}",
                             f"{pins}", f"{r['bound']:.3f}", r["level"], f"{r['limit']:.3f}", f"{r['limit'] - r['bound']:+.3f}",
                             f"{r['receiver']} ({r['cell']}/{r['pin']})"))
            lines.append("")
            if rows:
                lines += [f"{kind}: {len(rows)} of {len(ranked)} nets"] + table(rows)
            else:
                lines.append(f"{kind}: no victim net with a receiving pin")
        Path(args.report).write_text("\n".join(lines) + "\n")
    except (NetsError, glitch.CheckError, spef.SpefError, victims.TraceError, OSError, ValueError) as error:
        print(f"worst nets: ERROR {error}")
        return 2
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
