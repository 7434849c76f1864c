#!/usr/bin/env python3
"""Writes a SPEF with every coupling capacitor grounded at a factor, for one side of a crosstalk-delay check.

usage: couple.py --spef IN --out OUT --side late|early [--factor F] [--windows TSV] [--report FILE]

Late side: each coupling counts twice (the neighbour switches against the net), or F times. Early
side: it counts not at all (the neighbour switches with it). With --windows, a pair of nets whose
switching windows in that timing cannot overlap count once, as a grounded capacitor, and so do two nets
of one clock tree on the late side, because they switch in the same direction. The rule is the
specification's (section Signal integrity).
"""

import argparse
import sys
from pathlib import Path


def first_pass(path):
    """Net of every pin node and port, by the file's own names."""
    pin_net = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                current = line.split()[1]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and (line.startswith("*I") or line.startswith("*P")):
                pin_net[line.split()[1]] = current
    return pin_net


def net_of(node, pin_net):
    if node in pin_net:
        return pin_net[node]
    base, _, tail = node.rpartition(":")
    if base and tail.isdigit():
        return base
    raise ValueError(f"node {node} belongs to no net")


def read_windows(path):
    """Per net (by display name): clock tree or '', clock, and switching windows as (start, end) in ns, None for always."""
    windows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: line not understood: {line}")
        net, tree, clock, spans = fields
        if spans == "always":
            windows[net] = (tree, clock, None)
        elif spans == "never":
            windows[net] = (tree, clock, [])
        else:
            windows[net] = (tree, clock, [tuple(float(x) for x in span.split(":")) for span in spans.split(",")])
    return windows


def overlap(a, b):
    """Whether two nets can switch at once: always across clocks, never where one of them is constant."""
    if a[2] == [] or b[2] == []:
        return False
    if a[2] is None or b[2] is None or a[1] != b[1]:
        return True
    return any(s1 <= e2 and s2 <= e1 for s1, e1 in a[2] for s2, e2 in b[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--side", choices=("late", "early"), required=True)
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--windows")
    parser.add_argument("--report")
    args = parser.parse_args()
    full = args.factor if args.side == "late" else 0.0
    try:
        pin_net = first_pass(args.spef)
        windows = read_windows(args.windows) if args.windows else None
    except (OSError, ValueError) as error:
        print(f"coupling: ERROR {error}")
        return 2

    names = {}
    counts = {"full": 0, "once, windows apart": 0, "once, one clock tree": 0}
    out = open(args.out, "w")
    section = None
    net_id = None
    lines = []
    total = 0.0

    def display(key):
        return names.get(key, key).replace("\\", "")

    def factor(own_net, other_net):
        if windows is None:
            return full
        own = windows.get(display(own_net))
        other = windows.get(display(other_net))
        if own is None or other is None:
            return full
        if args.side == "late" and own[0] and own[0] == other[0]:
            counts["once, one clock tree"] += 1
            return 1.0
        if not overlap(own, other):
            counts["once, windows apart"] += 1
            return 1.0
        return full

    with open(args.spef) as handle:
        for line in handle:
            if section == "names":
                word = line.split()
                if len(word) == 2 and word[0].startswith("*"):
                    names[word[0]] = word[1]
                elif line.startswith("*"):
                    section = None
            if line.startswith("*NAME_MAP"):
                section = "names"
            if line.startswith("*D_NET"):
                net_id = line.split()[1]
                lines = []
                total = 0.0
                section = "net"
                continue
            if section in ("net", "cap"):
                if line.startswith("*CAP"):
                    section = "cap"
                    lines.append(line)
                    continue
                if section == "cap" and not line.startswith("*"):
                    word = line.split()
                    if len(word) == 3:
                        total += float(word[2])
                        lines.append(line)
                        continue
                    if len(word) != 4:
                        print(f"coupling: ERROR capacitor line not understood: {line.strip()}")
                        return 2
                    a, b, value = word[1], word[2], float(word[3])
                    try:
                        net_a, net_b = net_of(a, pin_net), net_of(b, pin_net)
                    except ValueError as error:
                        print(f"coupling: ERROR {error}")
                        return 2
                    own, other = (a, net_b) if net_a == net_id else (b, net_a)
                    if net_of(own, pin_net) != net_id:
                        print(f"coupling: ERROR capacitor {a} {b} in net {net_id} has no node of it")
                        return 2
                    scale = factor(net_id, other)
                    if scale == full:
                        counts["full"] += 1
                    grounded = value * scale
                    total += grounded
                    lines.append(f"{word[0]} {own} {grounded:.6g}\n")
                    continue
                if line.startswith("*RES") or line.startswith("*END"):
                    section = "net" if line.startswith("*RES") else None
                    lines.append(line)
                    if line.startswith("*END"):
                        out.write(f"*D_NET {net_id} {total:.6g}\n")
                        out.writelines(lines)
                    continue
                lines.append(line)
                continue
            out.write(line)
    out.close()
    text = f"coupling: {args.side} side, coupling x{full:g} where neighbours can switch together; " + ", ".join(f"{k} {v}" for k, v in counts.items())
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
