#!/usr/bin/env python3
"""Signal nets that cross each vertical cut of a placed layout, read from its DEF.

Under the macro columns every net that spans a cut needs a horizontal track in the channel there, so
the worst cut is the figure that the channel's track budget is held to. A net spans a cut when its
cells lie on both sides; ports count at their pins, and supply nets are left out.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--from-x', type=float, required=True, help='first cut, um')
    parser.add_argument('--to-x', type=float, required=True, help='last cut, um')
    parser.add_argument('--step', type=float, default=6.9, help='cut spacing, um (a gcell)')
    parser.add_argument('--tracks', action='append', default=[], metavar='RULE=N',
                        help='tracks that a net of this non-default rule takes at a cut')
    parser.add_argument('--limit', type=int, help='fail when the worst cut takes more tracks')
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    nets = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    pins = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if not (units and components and nets and pins):
        sys.exit('cut_count: FAIL %s lacks units, components, pins or nets' % args.def_file)
    scale = float(units.group(1))
    where = {}
    for entry in components.group(1).split(';'):
        match = re.search(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)', entry, re.S)
        if match:
            where[match.group(1)] = int(match.group(2)) / scale
    for entry in pins.group(1).split(';'):
        match = re.search(r'-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)', entry, re.S)
        if match:
            where[('PIN', match.group(1))] = int(match.group(2)) / scale

    tracks = {}
    for item in args.tracks:
        rule, _, count = item.partition('=')
        if not rule or not count.isdigit():
            sys.exit('cut_count: FAIL --tracks %s is not RULE=N' % item)
        tracks[rule] = int(count)
    spans = []
    for entry in nets.group(1).split(';'):
        head = entry.split('+ ROUTED')[0]
        if '+ USE POWER' in entry or '+ USE GROUND' in entry:
            continue
        xs = []
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
            x = where.get(('PIN', pin)) if inst == 'PIN' else where.get(inst)
            if x is not None:
                xs.append(x)
        rule = re.search(r'\+\s*NONDEFAULTRULE\s+(\S+)', entry)
        if tracks and rule and rule.group(1) not in tracks:
            sys.exit('cut_count: FAIL no --tracks for the rule %s' % rule.group(1))
        if len(xs) > 1:
            spans.append((min(xs), max(xs), tracks[rule.group(1)] if tracks and rule else 1))
    if not spans:
        sys.exit('cut_count: FAIL no signal nets in %s' % args.def_file)

    worst = (0, None)
    cut = args.from_x
    while cut <= args.to_x:
        count = sum(weight for low, high, weight in spans if low < cut < high)
        if count > worst[0]:
            worst = (count, cut)
        cut += args.step
    unit = 'tracks' if tracks else 'nets'
    print('cut count: %s, worst cut %d %s at x = %.1f um (cuts from %.1f to %.1f um every %.1f um)' % (
        args.def_file, worst[0], unit, worst[1], args.from_x, args.to_x, args.step))
    if args.limit is not None and worst[0] > args.limit:
        sys.exit('cut_count: FAIL the worst cut takes %d %s, over the budget of %d' % (worst[0], unit, args.limit))


if __name__ == '__main__':
    main()
