#!/usr/bin/env python3
"""Run entry selects of the short run pair, found on the routed base netlist by structure.

Each bit of the parser buffer that the base sends to the run queue as a run entry gets a
select in front of the run queue's entry registers, on the loads whose logic feeds only
those registers. The cells and pin moves are written as Tcl lists for flow/eco.tcl.
"""
import argparse
import re
import sys


def parse_liberty(path):
    text = open(path).read()
    cells = {}
    starts = [m for m in re.finditer(r'\n    cell \("([^"]+)"\) \{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        sequential = bool(re.search(r'\n        (ff|latch|statetable|clock_gating_integrated_cell)\b', body))
        pins = {}
        for pin in re.finditer(r'\n        pin \("([^"]+)"\) \{(.*?)\n        \}', body, re.S):
            direction = re.search(r'direction : "?(\w+)', pin.group(2))
            function = re.search(r'\n            function : "([^"]+)"', pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        cells[match.group(1)] = (sequential, pins)
    return cells


def parse_netlist(path):
    text = open(path).read()
    text = text[text.find('module '):]
    instances = []
    for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)', body):
            pins[pin.group(1)] = pin.group(2).strip() if pin.group(2) else None
        instances.append((master, name.strip(), pins))
    return instances


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells = parse_liberty(liberty)
        self.instances = parse_netlist(netlist)
        self.by_name = {name: (master, pins) for master, name, pins in self.instances}


BUFFERS = ('sky130_fd_sc_hd__buf_', 'sky130_fd_sc_hd__clkbuf_', 'sky130_fd_sc_hd__dlygate', 'sky130_fd_sc_hd__inv_',
           'sky130_fd_sc_hd__clkinv_', 'sky130_fd_sc_hd__bufinv_')
ENTRY_SINKS = re.compile(r'^\\u_run_queue\.(port0_data|pending_entry)\[')


class Loads:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        for master, name, pins in netlist.instances:
            library = netlist.cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if library is None or (pin in library[1] and library[1][pin][0] == 'input'):
                    self.loads.setdefault(net, []).append((name, master, pin))

    def outputs(self, name):
        master, pins = self.netlist.by_name[name]
        library = self.netlist.cells[master][1]
        return [net for pin, net in pins.items() if pin in library and library[pin][0] == 'output' and net]

    def sinks(self, name):
        found = set()
        stack = self.outputs(name)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, master, pin in self.loads.get(net, []):
                library = self.netlist.cells.get(master)
                if library is None or library[0]:
                    found.add(load)
                else:
                    stack.extend(self.outputs(load))
        return found

    def entry_pins(self, net):
        """Pins behind the net's buffer tree whose logic feeds only the run queue's entry registers, with their
        polarity, and the pins whose logic feeds those registers and others too."""
        pins = []
        shared = []
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            for load, master, pin in self.loads.get(current, []):
                library = self.netlist.cells.get(master)
                if library is None or library[0]:
                    continue
                if master.startswith(BUFFERS):
                    stack.extend((net, inverted ^ ('inv' in master)) for net in self.outputs(load))
                    continue
                sinks = self.sinks(load)
                entry_sinks = [sink for sink in sinks if ENTRY_SINKS.match(sink)]
                if entry_sinks and len(entry_sinks) == len(sinks):
                    pins.append((load, pin, inverted, current))
                elif entry_sinks:
                    shared.append((load, pin))
        return pins, shared


def buffer_net(netlist, loads, bit):
    """The net of a parser buffer bit: the net of that name, or the output of the register of that name
    where the net leaves the parser under another name."""
    name = '\\u_parser.buffer[%d]' % bit
    if name in loads.loads:
        return name
    for master, instance, pins in netlist.instances:
        if instance.startswith(name + '$') and pins.get('Q'):
            return pins['Q']
    return None


def entries():
    """Run entries of the ECO revision: bit of entry 0 and 1, base source, short-pair source or None for 0."""
    mapping = []
    for entry, base, pair in ((0, 77, (91, 88)), (1, 61, (85, 82))):
        gap, length = pair
        for bit in range(16):
            if 8 <= bit <= 10:
                source = gap - (10 - bit)
            elif bit <= 2:
                source = length - (2 - bit)
            else:
                source = None
            mapping.append((entry, bit, base + bit, source))
    return mapping


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    loads = Loads(netlist)
    cell = 'sky130_fd_sc_hd__'
    cells = []
    moves = []
    mixed = []

    # the run queue's branches of each buffer bit, by polarity, so that the selects read those
    # rather than the flop's own net, which carries the parser's loop
    found = {}
    for entry, bit, base, source in entries():
        old = buffer_net(netlist, loads, base)
        if old is None:
            sys.exit('eco_entries: no net of u_parser.buffer[%d] in the netlist' % base)
        pins, shared = loads.entry_pins(old)
        mixed += ['%s/%s (buffer bit %d)' % (load.lstrip('\\'), pin, base) for load, pin in shared]
        if not pins:
            sys.exit('eco_entries: no run queue pin found for buffer bit %d' % base)
        found[base] = pins

    def branch(bit, inverted):
        nets = sorted(set(net for _, _, flag, net in found.get(bit, []) if flag == inverted))
        return nets[0] if nets else None

    for entry, bit, base, source in entries():
        old = buffer_net(netlist, loads, base)
        select = 'eco_pair_entry%d_%d' % (entry, bit // 8)
        groups = {}
        for load, pin, inverted, net in found[base]:
            groups.setdefault((inverted, net), []).append((load, pin))
        for index, ((inverted, net), group) in enumerate(sorted(groups.items())):
            label = 'eco_entry%d_%d%s%s' % (entry, bit, '_n' if inverted else '', '_%d' % index if index else '')
            # the selects take over the far end of the buffer bit's tree
            strength = 2 if len(group) <= 4 else 4
            pair_source = branch(source, inverted) if source is not None else None
            if source is None and not inverted:
                cells.append((label, cell + 'and2b_%d' % strength, {'A_N': select, 'B': net, 'X': label}))
            elif source is None:
                cells.append((label, cell + 'or2_%d' % strength, {'A': select, 'B': net, 'X': label}))
            elif pair_source is not None:
                cells.append((label, cell + 'mux2_%d' % strength, {'A0': net, 'A1': pair_source, 'S': select, 'X': label}))
            elif inverted and branch(base, False) and branch(source, False):
                cells.append((label, cell + 'mux2i_%d' % strength, {'A0': branch(base, False), 'A1': branch(source, False),
                                                                    'S': select, 'Y': label}))
            else:
                new = buffer_net(netlist, loads, source)
                kind, out = ('mux2i', 'Y') if inverted else ('mux2', 'X')
                cells.append((label, cell + '%s_%d' % (kind, strength), {'A0': old, 'A1': new, 'S': select, out: label}))
            moves += [(load, pin, label) for load, pin in group]

    # decode and enable logic also reaches the entry registers; these loads keep the base value, and
    # the equivalence proof shows that none of them carries an entry's data
    if mixed:
        print('eco_entries: %d loads reach the entry registers and others, left as they are, such as %s' % (len(mixed), mixed[0]))

    with open(args.out, 'w') as out:
        out.write('set eco_entry_cells {\n')
        for name, master, pins in cells:
            out.write('  {%s %s {%s}}\n' % (tcl(name), master, ' '.join('%s %s' % (p, tcl(n)) for p, n in pins.items())))
        out.write('}\nset eco_entry_moves {\n')
        for load, pin, net in moves:
            out.write('  {%s %s %s}\n' % (tcl(load), pin, tcl(net)))
        out.write('}\n')
    print('eco_entries: %d cells, %d pins moved' % (len(cells), len(moves)))


def tcl(name):
    return '{%s}' % name.lstrip('\\') if name.startswith('\\') else name


if __name__ == '__main__':
    main()
