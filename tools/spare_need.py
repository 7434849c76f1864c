#!/usr/bin/env python3
"""What the ECO revision needs of each spare type: the cell usage of both revisions, synthesized with the
combinational cells limited to the spare mix, compared module by module and weighed by instance count."""
import argparse
import re
import subprocess
import sys
from collections import Counter


def usage(path):
    modules = {}
    module = None
    for line in open(path):
        match = re.match(r'=== (.+) ===', line)
        if match:
            module = match.group(1)
            if module == 'design hierarchy':
                break
            modules[module] = Counter()
            continue
        match = re.match(r'\s+(\d+)\s+([0-9.]+|-)\s+(sky130_fd_sc_hd__\w+|\\?\w+)\s*$', line)
        if match and module:
            modules[module][match.group(3).lstrip('\\')] = int(match.group(1))
    if not modules:
        sys.exit('spare_need: no modules in %s' % path)
    return modules


def instances(modules, top):
    """How many times each module is instantiated under the top."""
    counts = Counter({top: 1})
    order = [top]
    for name in order:
        for child, number in modules.get(name, {}).items():
            if child in modules:
                counts[child] += number * counts[name]
                if child not in order:
                    order.append(child)
    return counts


def barred(liberty, settings):
    """Every combinational cell of the library outside the spare mix, for synthesis to leave alone."""
    script = 'source {%s}\nputs [join [lsort -unique [concat {*}[lmap {mix types} $spare_mixes {dict keys $types}]]]]\n' % settings
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode:
        sys.exit('spare_need: %s' % result.stderr.strip())
    types = set(result.stdout.split()) | {'conb_1'}
    text = open(liberty).read()
    starts = list(re.finditer(r'\n    cell \("([^"]+)"\) \{', text))
    names = []
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        sequential = re.search(r'\n        (ff|latch|statetable|clock_gating_integrated_cell)\b', text[match.end():end])
        if not sequential and match.group(1).replace('sky130_fd_sc_hd__', '') not in types:
            names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base')
    parser.add_argument('--eco')
    parser.add_argument('--top', default='bmd')
    parser.add_argument('--modules', nargs='+', help='the modules whose source the change touches; others differ '
                        'only where synthesis built them for other times')
    parser.add_argument('--barred', nargs=2, metavar=('LIBERTY', 'SETTINGS'),
                        help='print the cells that synthesis may not use, and stop')
    args = parser.parse_args()
    if args.barred:
        print(' '.join(barred(*args.barred)))
        return
    if not args.base or not args.eco:
        sys.exit('spare_need: --base and --eco are needed')
    base = usage(args.base)
    eco = usage(args.eco)
    base_count = instances(base, args.top)
    eco_count = instances(eco, args.top)

    # a module's variants (name__hash by parameters) are summed over their instances
    def cells_by_module(modules, counts):
        total = {}
        for module, cells in modules.items():
            name = re.sub(r'__[0-9a-f]{8}$', '', module)
            for cell, number in cells.items():
                if cell.startswith('sky130_fd_sc_hd__'):
                    total.setdefault(name, Counter())[cell] += number * counts[module]
        return total

    base_cells = cells_by_module(base, base_count)
    eco_cells = cells_by_module(eco, eco_count)
    need = Counter()
    freed = Counter()
    print('%-28s %-24s %6s %6s' % ('module', 'cell', 'base', 'eco'))
    for module in sorted(set(base_cells) | set(eco_cells)):
        if args.modules and module not in args.modules:
            continue
        old = base_cells.get(module, Counter())
        new = eco_cells.get(module, Counter())
        for cell in sorted(set(old) | set(new)):
            before = old[cell]
            after = new[cell]
            if before != after:
                print('%-28s %-24s %6d %6d' % (module, cell[16:], before, after))
            if after > before:
                need[cell[16:]] += after - before
            else:
                freed[cell[16:]] += before - after
    print()
    print('%-12s %6s %6s' % ('type', 'added', 'freed'))
    for cell in sorted(cell for cell in set(need) | set(freed) if need[cell] or freed[cell]):
        print('%-12s %6d %6d' % (cell, need[cell], freed[cell]))
    print('%-12s %6d %6d' % ('total', sum(need.values()), sum(freed.values())))


if __name__ == '__main__':
    main()
