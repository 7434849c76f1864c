#!/usr/bin/env python3
"""Spare cells of a layout by type, used and left, read from its DEF.

A spare is left while every input but its clock, reset and scan pins is on its cluster's tie nets
and no gate output drives a net; anything else uses it. With the base's DEF, the spares are those of
the base, found in the revision by name or, where the revision renamed a spare flop after its
register, by master and place.
"""
import argparse
import re
import sys
import tomllib
from collections import Counter

KEPT_PINS = {'CLK', 'RESET_B', 'SCE', 'SCD', 'Q', 'VPWR', 'VGND', 'VPB', 'VNB'}


def read_def(path):
    text = open(path).read()
    places = {}
    for match in re.finditer(r'\n\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', text):
        places[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5))
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    nets = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if not components or not nets:
        sys.exit('spare_report: no components or nets in %s' % path)
    masters = {}
    for entry in components.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)', entry)
        if match:
            masters[match.group(1)] = match.group(2)
    pins = {}
    for entry in nets.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*?)(\+|$)', entry, re.S)
        if not match:
            continue
        net = match.group(1)
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2)):
            pins.setdefault(inst, {})[pin] = net
    return masters, pins, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--base', help="the base's DEF, whose spares are looked for")
    parser.add_argument('--prefix', default='spare_')
    parser.add_argument('--tie', default='sky130_fd_sc_hd__conb_1')
    parser.add_argument('--expect-used', type=int, help='fail unless exactly this many spares are used')
    parser.add_argument('--frozen', help="the ECO level's sign-off configuration, whose frozen exceptions must "
                        "name exactly the spares that took a register's name")
    args = parser.parse_args()

    masters, pins, places = read_def(args.def_file)
    spares = {name: name for name, master in masters.items() if name.startswith(args.prefix) and master != args.tie}
    if args.base:
        base_masters, _, base_places = read_def(args.base)
        by_place = {place: name for name, place in places.items()}
        spares = {}
        for name, master in base_masters.items():
            if not name.startswith(args.prefix) or master == args.tie:
                continue
            found = name if name in masters else by_place.get(base_places.get(name))
            if found is None:
                print('FAULT spare %s of the base is not in %s' % (name, args.def_file))
                return 1
            spares[name] = found
    used = Counter()
    left = Counter()
    used_names = []
    for spare, name in sorted(spares.items()):
        master = masters[name]
        kind = master.replace('sky130_fd_sc_hd__', '')
        connections = pins.get(name, {})
        in_use = any(pin not in KEPT_PINS and not (net.startswith(args.prefix) and re.search(r'_(low|high)$', net))
                     for pin, net in connections.items())
        if in_use:
            used[kind] += 1
            used_names.append(spare if spare == name else '%s (%s)' % (spare, name))
        else:
            left[kind] += 1

    total_used = sum(used.values())
    total_left = sum(left.values())
    if total_used + total_left == 0:
        print('FAULT no spare cells named %s* in %s' % (args.prefix, args.def_file))
        return 1
    print('spares in %s' % args.def_file)
    print('%-12s %6s %6s' % ('type', 'used', 'left'))
    for kind in sorted(set(used) | set(left)):
        print('%-12s %6d %6d' % (kind, used[kind], left[kind]))
    print('%-12s %6d %6d' % ('total', total_used, total_left))
    fault = args.expect_used is not None and total_used != args.expect_used
    if fault:
        print('FAULT %d spares used, %d expected' % (total_used, args.expect_used))
    if args.frozen:
        renamed = sorted(spare for spare, name in spares.items() if spare != name)
        with open(args.frozen, 'rb') as handle:
            excepted = tomllib.load(handle).get('frozen', {}).get('except', [])
        listed = sorted(name for name in excepted if name.startswith(args.prefix))
        print('spares renamed %s, excepted in %s %s' % (' '.join(renamed) or 'none', args.frozen, ' '.join(listed) or 'none'))
        if renamed != listed:
            print('FAULT the frozen exceptions of %s do not name the spares that the ECO renamed' % args.frozen)
            fault = True
    print('spare report: %d used, %d left, %s' % (total_used, total_left, 'FAIL' if fault else 'PASS'))
    return 1 if fault else 0


if __name__ == '__main__':
    sys.exit(main())
