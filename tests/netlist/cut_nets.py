#!/usr/bin/env python3
# usage: tests/netlist/cut_nets.py NETLIST --lib LIBERTY ... [--by-bit | --by-slice]

import argparse
import re
import sys
from collections import defaultdict

GROUPS = 8
GROUP_BITS = 4
SLICE_BITS = 32

# group registers and clock gates by hierarchy
HIERARCHY = re.compile(r"^u_row\.g_group\[(\d+)\]\.u_group\.")

# row-wide registers of a netlist without groups, grouped by their bit index
ROW_WIDE = re.compile(
    r"^(u_row\.accumulator|u_row\.g_image\[\d\]\.entry|u_row\.row_data|"
    r"u_run_decoder\.partial|u_run_decoder\.mask)\[(\d+)\]"
)


def read_directions(liberty_files):
    directions = {}
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    bus_pattern = re.compile(r'^\s*bus\s*\(\s*"?([\w$]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in liberty_files:
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = pin_pattern.match(line) or bus_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[(cell, pin)] = match.group(1)
    return directions


def read_netlist(path):
    text = open(path).read()
    instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$", re.M)
    connection_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[\w\[\]']+)\s*\)")
    net_pattern = re.compile(r"\\\S+\s|[\w\[\]']+")
    instances = []
    for match in instance_pattern.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire"):
            continue
        end = text.index(");", match.end())
        pins = {}
        for pin, net in connection_pattern.findall(text[match.end():end]):
            for position, bit in enumerate(net_pattern.findall(net)):
                pins[(pin, position)] = bit.strip().lstrip("\\")
        instances.append((cell, name.lstrip("\\"), pins))
    return instances


def fixed_group(name, by_bit, by_slice):
    match = HIERARCHY.match(name)
    if match:
        return int(match.group(1))
    if by_bit or by_slice:
        match = ROW_WIDE.match(name)
        if match:
            bit = int(match.group(2))
            return bit // SLICE_BITS if by_slice else (bit % SLICE_BITS) // GROUP_BITS
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--by-bit", action="store_true", help="group row-wide registers by bit group")
    mode.add_argument("--by-slice", action="store_true", help="group row-wide registers by slice")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit("cut_nets: FAIL no cells in " + args.netlist)

    drivers = {}
    loads = defaultdict(list)
    clock_nets = set()
    sequential = set()
    for index, (cell, name, pins) in enumerate(instances):
        for (pin, _), net in pins.items():
            direction = directions.get((cell, pin))
            if direction is None:
                sys.exit(f"cut_nets: FAIL no direction for {cell}/{pin}")
            if direction == "output":
                drivers[net] = index
            else:
                loads[net].append(index)
            if pin in ("CLK", "GCLK", "clk0", "clk1"):
                clock_nets.add(net)
                sequential.add(index)

    # registers and gates named by group
    groups = [set() for _ in instances]
    for index, (cell, name, pins) in enumerate(instances):
        group = fixed_group(name, args.by_bit, args.by_slice)
        if group is not None:
            groups[index].add(group)
    named = sum(1 for g in groups if g)
    if named == 0:
        sys.exit("cut_nets: FAIL no register of a bit group in " + args.netlist)

    # combinational cells take the groups of the registers they feed
    def spread(forward):
        found = [set() for _ in instances]
        work = [i for i, g in enumerate(groups) if g]
        for index in work:
            found[index] |= groups[index]
        while work:
            index = work.pop()
            cell, name, pins = instances[index]
            for (pin, _), net in pins.items():
                is_output = directions[(cell, pin)] == "output"
                if forward != is_output or net in clock_nets:
                    continue
                neighbours = loads[net] if forward else [drivers[net]] if net in drivers else []
                for other in neighbours:
                    if other in sequential or groups[other]:
                        continue
                    if not found[index] <= found[other]:
                        found[other] |= found[index]
                        work.append(other)
        return found

    fed = spread(forward=False)
    feeding = spread(forward=True)
    owner = []
    for index in range(len(instances)):
        group_set = groups[index] or fed[index] or feeding[index]
        owner.append(next(iter(group_set)) if len(group_set) == 1 else None)

    # a net crosses boundary q when it reaches a group cell at or below q and one above it
    crossing = [0] * (GROUPS - 1)
    broadcast = 0
    for net in set(drivers) | set(loads):
        if net in clock_nets:
            continue
        cells = loads[net] + ([drivers[net]] if net in drivers else [])
        reached = {owner[i] for i in cells if owner[i] is not None}
        if len(reached) < 2:
            continue
        if net not in drivers or owner[drivers[net]] is None:
            broadcast += 1
        for boundary in range(GROUPS - 1):
            if min(reached) <= boundary < max(reached):
                crossing[boundary] += 1

    shared = sum(1 for i in range(len(instances)) if owner[i] is None and (fed[i] or feeding[i]))
    print(f"cells {len(instances)}, group cells {sum(o is not None for o in owner)}, "
          f"named {named}, shared between groups {shared}")
    print("boundary " + " ".join(f"{q}|{q + 1}" for q in range(GROUPS - 1)))
    print("nets     " + " ".join(f"{n:>3}" for n in crossing))
    print(f"most {max(crossing)}, of which driven from outside the groups {broadcast}")


if __name__ == "__main__":
    main()
