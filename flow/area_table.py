#!/usr/bin/env python3
import argparse
import os
import re
import sys

STAGES = ['synthesis', 'floorplan', 'place', 'cts', 'route', 'closure', 'antenna', 'final']
STAGE_DEFS = ['1_floorplan', '2_place', '3_cts', '5_route', '5_closure', '5_antenna', '6_final']

KINDS = [
    'registers',
    'registers, scan swap and resizing',
    'clock gates',
    'clock gates, resized',
    'synthesis logic',
    'logic resized by the repairs',
    'logic rebuilt by the repairs',
    'synthesis buffers and inverters',
    'synthesis buffers and inverters, resized',
    'hold delay cells',
    'repair buffers and inverters',
    'port buffers',
    'SRAM pin buffers',
    'clock tree',
    'clock tree, resized',
    'reset tree',
    'test trees',
    'spares',
    'tie cells',
    'tie cells, resized',
    'antenna diodes and buffers',
]
RESIZED = {
    'registers': 'registers, scan swap and resizing',
    'clock gates': 'clock gates, resized',
    'synthesis logic': 'logic resized by the repairs',
    'synthesis buffers and inverters': 'synthesis buffers and inverters, resized',
    'clock tree': 'clock tree, resized',
    'tie cells': 'tie cells, resized',
}

# physical cells and macros, outside the cell area
PHYSICAL = [('taps', r'__tapvpwrvgnd_'), ('decaps', r'__decap_'), ('fillers', r'__fill_')]
MACROS = 'SRAM macros'

FLOP = re.compile(r'__(s?e?df|dl[xr])')
CLOCK_GATE = re.compile(r'__s?dlclkp_')
BUFFER = re.compile(r'__(clk)?(buf|inv)(buf|inv|lp)?_\d+$')
DELAY = re.compile(r'__(dlygate|dlymetal|clkdlybuf)')
TIE = re.compile(r'__conb_')

# instances added by the flow, by name; the first match wins
NAMED = [
    ('spares', r'spare_'),
    ('antenna diodes and buffers', r'(ANTENNA|antenna_|antbuf|antload)'),
    ('hold delay cells', r'(hold|scan_hold)\d'),
    ('clock tree', r'(clk_|clkbuf_|clkload)'),
    ('reset tree', r'reset_'),
    ('test trees', r'(scan_en|test_mode|closure_scan_out_)'),
    ('SRAM pin buffers', r'sram_pin'),
    ('port buffers', r'(input\d|output\d|\w+_port\d*$)'),
    ('tie cells', r'tie_'),
    ('logic rebuilt by the repairs', r'remap\d'),
    ('repair buffers and inverters', r'(rebuffer|load_slew|max_cap|split|wire|max_length|fanout|gain)\d'),
]


def fail(message):
    print('area_table: ' + message, file=sys.stderr)
    sys.exit(2)


def read_text(path):
    if not os.path.isfile(path):
        fail('no file %s' % path)
    with open(path) as stream:
        return stream.read()


def read_lefs(paths):
    areas, outputs, blocks = {}, {}, set()
    for path in paths:
        macro = pin = None
        found = 0
        for line in read_text(path).splitlines():
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro, pin = words[1], None
                outputs[macro] = set()
                found += 1
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None and words[1] == 'BLOCK':
                blocks.add(macro)
            elif words[0] == 'SIZE':
                # integer square nanometres, so that the sums are exact
                areas[macro] = round(float(words[1]) * 1000) * round(float(words[3]) * 1000)
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin and words[1] == 'OUTPUT':
                outputs[macro].add(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = pin = None
        if not found:
            fail('no MACRO in %s' % path)
    return areas, outputs, blocks


def def_name(name):
    return name.replace('\\', '')


def read_components(path, areas):
    text = read_text(path)
    section = re.search(r'^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        fail('no COMPONENTS section in %s' % path)
    masters = {}
    for name, master in re.findall(r'^\s*-\s+(\S+)\s+(\S+)', section.group(2), re.M):
        if master not in areas:
            fail('master %s of %s in %s is in no LEF given' % (master, def_name(name), path))
        masters[def_name(name)] = master
    if len(masters) != int(section.group(1)):
        fail('%s declares %s components, %d read' % (path, section.group(1), len(masters)))
    return masters, text


def read_netlist(path, areas):
    text = read_text(path)
    if len(re.findall(r'^\s*module\s', text, re.M)) != 1:
        fail('%s is not a flat netlist of one module' % path)
    masters = {}
    for master, name in re.findall(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', text, re.M):
        if master == 'module':
            continue
        if master not in areas:
            fail('master %s of %s in %s is in no LEF given' % (master, name.lstrip('\\'), path))
        masters[name.lstrip('\\')] = master
    if not masters:
        fail('no cell instances in %s' % path)
    return masters


def clock_drivers(text, masters, outputs, path):
    section = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.M | re.S)
    if not section:
        fail('no NETS section in %s' % path)
    drivers = set()
    for entry in section.group(1).split(';'):
        if not re.search(r'\+\s*USE\s+CLOCK\b', entry):
            continue
        pins = entry.split('+', 1)[0]
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', pins):
            inst = def_name(inst)
            if inst == 'PIN':
                continue
            if inst not in masters:
                fail('net of %s in %s names no component' % (inst, path))
            if pin in outputs[masters[inst]]:
                drivers.add(inst)
    return drivers


def classify(name, master, synthesized, clock):
    if CLOCK_GATE.search(master):
        return 'clock gates'
    if synthesized:
        if FLOP.search(master):
            return 'registers'
        if TIE.search(master):
            return 'tie cells'
        if clock:
            return 'clock tree'
        if BUFFER.search(master):
            return 'synthesis buffers and inverters'
        return 'synthesis logic'
    kind = next((kind for kind, pattern in NAMED if re.match(pattern, name)), None)
    if kind in ('spares', 'antenna diodes and buffers'):
        return kind
    if clock:
        return 'clock tree'
    # a port or repair buffer that hold repair later swapped for a delay cell is counted as hold
    if DELAY.search(master) and kind not in ('clock tree', 'SRAM pin buffers'):
        return 'hold delay cells'
    if kind is None:
        fail('no rule classifies %s (%s)' % (name, master))
    return kind


def tally(folder, areas, outputs, blocks):
    synthesized = read_netlist(os.path.join(folder, 'synth', 'bmd.v'), areas)
    stages = []
    for stage in STAGE_DEFS:
        masters, text = read_components(os.path.join(folder, stage + '.def'), areas)
        stages.append(masters)
    final = stages[-1]
    clock = clock_drivers(text, final, outputs, os.path.join(folder, '6_final.def'))

    rows, physical = {}, {}
    cells = area = 0
    for name, master in final.items():
        label = MACROS if master in blocks else next((label for label, pattern in PHYSICAL if re.search(pattern, master)), None)
        if label:
            count, total = physical.get(label, (0, 0))
            physical[label] = (count + 1, total + areas[master])
            continue
        cells += 1
        area += areas[master]

        if name in synthesized:
            stage = 'synthesis'
        else:
            stage = next(STAGES[index + 1] for index, masters in enumerate(stages) if name in masters)
        kind = classify(name, master, name in synthesized, name in clock)
        own = areas[synthesized.get(name, master)]
        row = rows.setdefault((kind, stage), [0, 0, 0])
        row[0] += 1
        row[1] += own

        # resized after synthesis: the area over the synthesized size goes to the stage that first changed it
        if own != areas[master]:
            changed = next(STAGES[index + 1] for index, masters in enumerate(stages)
                           if name in masters and areas[masters[name]] != own)
            row = rows.setdefault((RESIZED[kind], changed), [0, 0, 0])
            row[1] += areas[master] - own
            row[2] += 1

    if sum(row[0] for row in rows.values()) != cells or sum(row[1] for row in rows.values()) != area:
        fail('%s: the rows do not add up to the cell area' % folder)
    return rows, physical


def um2(value):
    return value / 1e6


def table(header, body, footer, labels=2):
    widths = [max(len(str(line[column])) for line in [header] + body + footer) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)

    def format_line(line):
        cells = [str(value).ljust(width) if column < labels else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(line, widths))]
        return '  '.join(cells).rstrip()

    lines = [rule, format_line(header), rule] + [format_line(line) for line in body]
    if footer:
        lines += [rule.replace('=', '-')] + [format_line(line) for line in footer]
    return '\n'.join(lines + [rule])


def signed(value):
    return format(value, '+,') if value else '0'


def figures(values, resized=False):
    counts = [count for count, _, _ in values]
    extra = [count for _, _, count in values]
    areas = [area for _, area, _ in values]
    line = []
    for count, more, area in zip(counts, extra, areas):
        line += ['[%s]' % format(more, ',') if resized else format(count, ','), format(round(um2(area)), ',')]
    if len(values) > 1:
        change = extra[-1] - extra[0] if resized else counts[-1] - counts[0]
        line += ['[%s]' % signed(change) if resized else signed(change), signed(round(um2(areas[-1] - areas[0])))]
    return line


def main():
    parser = argparse.ArgumentParser(description='placed cells and cell area by kind and by stage of insertion')
    parser.add_argument('--lef', action='append', required=True, help='cell or macro LEF, repeated for each')
    parser.add_argument('--release', action='append', required=True, metavar='NAME=DIR@COMMIT',
                        help='build folder of a release and the commit that it was built from')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    areas, outputs, blocks = read_lefs(args.lef)
    releases = []
    for release in args.release:
        name, _, place = release.partition('=')
        folder, _, commit = place.rpartition('@')
        if not name or not folder or not commit:
            fail('--release %s is not NAME=DIR@COMMIT' % release)
        if not os.path.isdir(folder):
            fail('no folder %s' % folder)
        # the build folder as the checkout names it, whatever machine path it had
        level = os.path.basename(os.path.normpath(folder))
        source = 'build/%s/6_final.def of commit %s' % (level, commit)
        releases.append((name, source) + tally(folder, areas, outputs, blocks))

    header = ['Kind', 'Stage']
    for name, *_ in releases:
        header += [name + ' cells', name + ' um2']
    if len(releases) > 1:
        header += ['change cells', 'change um2']

    # by kind and stage
    body = []
    for kind in KINDS:
        for stage in STAGES:
            values = [rows.get((kind, stage), [0, 0, 0]) for _, _, rows, _ in releases]
            if any(any(value) for value in values):
                body.append([kind, stage] + figures(values, kind in RESIZED.values()))
    totals = [[sum(row[0] for row in rows.values()), sum(row[1] for row in rows.values()), 0] for _, _, rows, _ in releases]
    footer = [['cell area', ''] + figures(totals)]
    for label in [label for label, _ in PHYSICAL] + [MACROS]:
        values = [list(physical.get(label, (0, 0))) + [0] for _, _, _, physical in releases]
        footer.append([label, ''] + figures(values))

    # by stage alone
    stage_body = []
    for stage in STAGES:
        values = []
        for _, _, rows, _ in releases:
            values.append([sum(row[0] for (kind, at), row in rows.items() if at == stage),
                           sum(row[1] for (kind, at), row in rows.items() if at == stage), 0])
        if any(any(value) for value in values):
            stage_body.append([stage] + figures(values))
    stage_table = table(['Stage'] + header[2:], stage_body, [['cell area'] + figures(totals)], labels=1)

    text = [
        'Cell area by kind and stage',
        '===========================',
        '',
        'Written by flow/area_table.py (make area-table) from the placed cells and their area in um2 on the',
        'final base layout of each release:',
        '',
    ]
    text += ['- release %s, %s' % (name, source) for name, source, _, _ in releases]
    text += [
        '',
        'A cell is counted in the stage whose netlist or DEF first holds its name. A synthesized cell is counted',
        'at its synthesized size, and the area that a later master added over that size is given in its own row',
        'at the stage that first changed the size, with the number of such cells in brackets. The cell area',
        'excludes the taps, decaps, fillers and SRAM macros, which are listed below it.',
        '',
        table(header, body, footer),
        '',
        'By stage',
        '--------',
        '',
        'The cells that each stage inserted, and their area with the area that the stage added by resizing.',
        '',
        stage_table,
        '',
    ]
    with open(args.out, 'w') as stream:
        stream.write('\n'.join(text))
    for (name, *_), (count, area, _) in zip(releases, totals):
        print('release %s: %d cells, %.0f um2 of cells' % (name, count, um2(area)))
    print('area table: %s' % args.out)
    return 0


if __name__ == '__main__':
    sys.exit(main())
