#!/usr/bin/env python3
"""Compare an ECO layout with its base: every macro in place and exactly the expected new flops."""
import argparse
import re
import sys

FLOP = re.compile(r'^sky130_fd_sc_hd__(s?e?df|sdl|dl)\w*$')


def components(path):
    text = open(path).read()
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not section:
        sys.exit('eco_frozen: no components in %s' % path)
    found = {}
    for entry in section.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', rest)
        found[name] = (master, place.groups()[1:] if place else None)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--flops', type=int, required=True)
    args = parser.parse_args()
    base = components(args.base)
    eco = components(args.eco)
    faults = []

    macros = [name for name, (master, _) in base.items() if master.startswith('sky130_sram_')]
    if not macros:
        faults.append('no macro in the base layout')
    for name in macros:
        if name not in eco:
            faults.append('macro %s removed' % name)
        elif eco[name] != base[name]:
            faults.append('macro %s moved from %s to %s' % (name, base[name][1], eco[name][1]))

    # a spare flop that a metal-only revision renames keeps its master and place, so it is no new flop
    places = {id(base): set(base.values()), id(eco): set(eco.values())}

    def same_cell(name, part, other):
        return name in other or part in places[id(other)]
    added = sorted(name for name, part in eco.items() if FLOP.match(part[0]) and not same_cell(name, part, base))
    removed = sorted(name for name, part in base.items() if FLOP.match(part[0]) and not same_cell(name, part, eco))
    if len(added) != args.flops:
        faults.append('%d flops added, %d expected: %s' % (len(added), args.flops, ', '.join(added)))
    if removed:
        faults.append('%d flops removed, such as %s' % (len(removed), removed[0]))

    for fault in faults:
        print('FAULT', fault)
    print('eco frozen check: %d macros, %d flops added (%s), %s' % (
        len(macros), len(added), ', '.join(added), 'PASS' if not faults else 'FAIL'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
