"""Gate-level change of the short run pair ECO, found on the routed base netlist.

The parser's decode is flat in the netlist, so the points to change are found by their
function: every net is simulated on random register states, and the nets whose values
match a signal of the base RTL (shift amount, consume, format error, second run valid)
are taken. The edits are written as Tcl lists for flow/eco.tcl.
"""
import argparse
import random
import re
import sys

WIDTH = 4096
ALIGN, TILE_PAYLOAD, BAND_ROWS = 5, 2, 3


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


def python_function(function):
    for old, new in (('!', ' ~'), ('&', ' & '), ('|', ' | '), ('^', ' ^ '), ('+', ' | '), ('*', ' & ')):
        function = function.replace(old, new)
    return function


class Netlist:
    def __init__(self, netlist, liberty):
        self.cells = parse_liberty(liberty)
        self.instances = parse_netlist(netlist)
        self.sources = set()
        self.driver = {}
        self.gates = {}
        for master, name, pins in self.instances:
            library = self.cells.get(master)
            if library is None:
                continue
            sequential, library_pins = library
            inputs = {pin: net for pin, net in pins.items()
                      if pin in library_pins and library_pins[pin][0] == 'input'}
            for pin, net in pins.items():
                if net is None or pin not in library_pins or library_pins[pin][0] != 'output':
                    continue
                self.driver[net] = (name, master, pin)
                function = library_pins[pin][1]
                if sequential or not function:
                    self.sources.add(net)
                else:
                    self.gates[net] = (compile(python_function(function), master, 'eval'), inputs)
        self.by_name = {name: (master, pins) for master, name, pins in self.instances}

    def evaluate(self, values):
        mask = (1 << WIDTH) - 1
        done = set(values)

        def value(net):
            if net in values:
                return values[net]
            if net == "1'b1":
                return mask
            if net in ("1'b0", None):
                return 0
            values[net] = random.getrandbits(WIDTH)
            return values[net]

        for root in list(self.gates):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in done:
                    stack.pop()
                    continue
                code, inputs = self.gates[net]
                waiting = [n for n in inputs.values() if n in self.gates and n not in done]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                values[net] = eval(code, {}, {pin: value(n) for pin, n in inputs.items()}) & mask
                done.add(net)
        return values


def packed(bits):
    word = 0
    for index, bit in enumerate(bits):
        word |= (bit & 1) << index
    return word


# base decode: length, bits before the header is known, class
def decode(header):
    top = header >> 1
    if top in (0, 1):
        return 19, 3, 'run'
    if top in (2, 3):
        return 35, 3, 'run2'
    if top == 4:
        return 3, 3, 'eor'
    if top == 5:
        return 39, 3, 'ref'
    return {12: (10, 4, 'tile'), 13: (4, 4, 'band'), 14: (12, 4, 'stripe')}.get(header, (4, 4, None))


def legal(kind, state):
    if kind in ('run', 'run2', 'eor', 'ref'):
        return state == BAND_ROWS
    return {'tile': state == 1, 'band': state in (1, 4), 'stripe': state == 0}.get(kind, False)


def register_net(name):
    return '\\' + name


class Model:
    """Signals of the base parser on the simulated register states."""

    def __init__(self, values):
        self.values = values

    def bit(self, name, index):
        return (self.values[register_net(name)] >> index) & 1

    def word(self, name, bits, index):
        return sum(self.bit('%s[%d]' % (name, bit), index) << bit for bit in range(bits))

    def signals(self, index):
        state = self.word('u_parser.state', 3, index)
        fill = self.word('u_parser.fill', 7, index)
        header = sum(self.bit('u_parser.buffer[%d]' % (92 + bit), index) << bit for bit in range(4))
        lead = (self.word('u_run_queue.write_band', 2, index) - self.word('u_run_queue.deliver_band', 2, index)) & 3
        run_ready = not self.bit('u_run_queue.run_overflow', index) and lead != 2
        error_stop = any(self.bit('u_status.%s_seen' % kind, index) for kind in ('format_error', 'ref_overflow', 'run_overflow'))
        enable = not error_stop and not self.bit('u_parser.format_stop', index) and state not in (TILE_PAYLOAD, ALIGN)
        length, header_bits, kind = decode(header)
        take_run = enable and fill >= length and legal(kind, state) and kind in ('run', 'run2', 'eor') and run_ready
        take_other = enable and fill >= length and legal(kind, state) and kind in ('tile', 'band')
        if state == ALIGN:
            shift = fill & 31
        elif state == TILE_PAYLOAD:
            shift = 32
        else:
            shift = length
        consume = state == ALIGN or (state == TILE_PAYLOAD and not error_stop and fill >= 32) or take_run or take_other
        # a REF in a band and a STRIPE between stripes also wait on the reference queue and the drain
        known = not ((kind == 'ref' and state == BAND_ROWS) or (kind == 'stripe' and state == 0))
        return {
            'decode_enable': (enable, True),
            'run_ready': (run_ready, True),
            'shift_amount[2]': ((shift >> 2) & 1, True),
            'shift_amount[4]': ((shift >> 4) & 1, True),
            'consume': (consume, known),
            'format_error': (enable and fill >= header_bits and not legal(kind, state), True),
            'run_valid[1]': (take_run and kind == 'run2', True),
        }


def find_points(netlist, seed):
    random.seed(seed)
    values = {net: random.getrandbits(WIDTH) for net in sorted(netlist.sources)}
    states = [random.randrange(6) for _ in range(WIDTH)]
    fills = [random.randrange(97) for _ in range(WIDTH)]
    for bit in range(3):
        values[register_net('u_parser.state[%d]' % bit)] = packed([(state >> bit) & 1 for state in states])
    for bit in range(7):
        values[register_net('u_parser.fill[%d]' % bit)] = packed([(fill >> bit) & 1 for fill in fills])
    for port in ('scan_en', 'test_mode'):
        values[port] = 0
    for name in ('u_parser.state[0]', 'u_parser.fill[0]', 'u_parser.buffer[95]', 'u_run_queue.run_overflow',
                 'u_status.format_error_seen', 'u_parser.format_stop'):
        if register_net(name) not in netlist.sources:
            sys.exit('eco_points: register %s not found in the netlist' % name)
    netlist.evaluate(values)
    model = Model(values)
    targets = {}
    for index in range(WIDTH):
        for name, (value, known) in model.signals(index).items():
            word, care = targets.get(name, (0, 0))
            if known:
                care |= 1 << index
                word |= int(bool(value)) << index
            targets[name] = (word, care)
    mask = (1 << WIDTH) - 1
    points = {}
    for name, (word, care) in targets.items():
        if care.bit_count() < WIDTH // 2 or word & care in (0, care):
            sys.exit('eco_points: too few distinct samples of %s' % name)
        same = [net for net, value in values.items() if net in netlist.driver and (value ^ word) & care == 0]
        inverse = [net for net, value in values.items() if net in netlist.driver and ((mask ^ value) ^ word) & care == 0]
        points[name] = (same, inverse)
    return points


def roots(netlist, nets):
    """Members of a class of equal or inverted nets that are not buffered or inverted from another member."""
    members = set(nets)
    found = []
    for net in nets:
        name, master, pin = netlist.driver[net]
        inputs = [n for p, n in netlist.by_name[name][1].items() if p != pin]
        if not any(n in members for n in inputs):
            found.append(net)
    return sorted(found)


BUFFERS = ('sky130_fd_sc_hd__buf_', 'sky130_fd_sc_hd__clkbuf_', 'sky130_fd_sc_hd__dlygate', 'sky130_fd_sc_hd__inv_',
           'sky130_fd_sc_hd__clkinv_')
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
        """Pins behind the net's buffer tree whose logic feeds only the run queue's entry registers, with their polarity."""
        pins = []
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
                if sinks and all(ENTRY_SINKS.match(sink) for sink in sinks):
                    pins.append((load, pin, inverted))
        return pins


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
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.liberty)
    # two independent samples, so that a net that agrees by chance is dropped
    points = find_points(netlist, args.seed)
    for name, (same, inverse) in find_points(netlist, args.seed + 1).items():
        points[name] = ([net for net in points[name][0] if net in same], [net for net in points[name][1] if net in inverse])
    loads = Loads(netlist)
    cell = 'sky130_fd_sc_hd__'
    cells = []
    splices = []
    moves = []
    summary = []

    def q(name):
        return register_net(name)

    # new flops, each a copy of its bit 3 neighbour with the enable logic in front copied too
    flops = (('u_ring.cfg_shadow[4]$_DFFE_PP0P_', 'u_ring.cfg_shadow[3]$_DFFE_PP0P_',
              {'u_ring.segment[3]': 'u_ring.segment[4]'}),
             ('g_cfg_sync[4].u_sync.stage1$_DFF_P_', 'g_cfg_sync[3].u_sync.stage1$_DFF_P_',
              {'u_ring.cfg_shadow[3]': 'u_ring.cfg_shadow[4]'}),
             ('g_cfg_sync[4].u_sync.q$_DFFE_PP_', 'g_cfg_sync[3].u_sync.q$_DFFE_PP_',
              {'g_cfg_sync[3].u_sync.stage1': 'g_cfg_sync[4].u_sync.stage1'}))
    for new, old, data in flops:
        master, pins = netlist.by_name.get('\\' + old, (None, None))
        if master is None:
            sys.exit('eco_points: no register %s' % old)
        old_q = q(old.split('$')[0])
        new_q = q(new.split('$')[0])
        renamed = {q(a): q(b) for a, b in data.items()}
        renamed[old_q] = new_q
        connections = {'Q': new_q}
        for pin in ('RESET_B', 'SET_B'):
            if pin in pins:
                connections[pin] = pins[pin]
        source = pins['D']
        if source in renamed:
            connections['D'] = renamed[source]
        else:
            gate, gate_master, out_pin = netlist.driver[source]
            gate_pins = netlist.by_name[gate][1]
            if not any(n in renamed for n in gate_pins.values()):
                sys.exit('eco_points: the logic in front of %s is not a select of its own bit' % old)
            logic = {pin: renamed.get(n, n) for pin, n in gate_pins.items()}
            logic[out_pin] = 'eco_' + new.split('$')[0].replace('.', '_').replace('[', '_').replace(']', '') + '_d'
            cells.append(('eco_' + gate.strip('\\_') + '_bit4', gate_master, logic))
            connections['D'] = logic[out_pin]
        cells.append((new, master, connections))
        summary.append('flop %s copies %s' % (new, old))

    # capture of segment bit 4 reads the new shadow
    segment = netlist.by_name['\\u_ring.segment[4]$_DFFE_PP0P_'][1]
    cells.append(('eco_capture', cell + 'a21o_1', {'A1': 'ring_capture', 'A2': q('u_ring.cfg_shadow[4]'),
                                                   'B1': segment['D'], 'X': 'eco_capture_d'}))
    moves.append(('\\u_ring.segment[4]$_DFFE_PP0P_', 'D', 'eco_capture_d'))

    # decode of the short pair
    header = [q('u_parser.buffer[%d]' % bit) for bit in (95, 94, 93, 92)]
    found = {}
    for name, (same, inverse) in points.items():
        if not same and not inverse:
            sys.exit('eco_points: no net carries %s' % name)
        found[name] = (roots(netlist, same + inverse), set(same))
        summary.append('%s: %d nets, roots %s' % (name, len(same) + len(inverse), ' '.join(found[name][0])))
    any_net = lambda name: (sorted(points[name][0]) or [None])[0]
    if any_net('decode_enable') is None or any_net('run_ready') is None:
        sys.exit('eco_points: decode enable or run ready only found inverted')
    cells += [
        ('eco_header', cell + 'and4_1', dict(zip('ABCD', header), X='eco_header')),
        ('eco_token', cell + 'and2_4', {'A': 'eco_header', 'B': q('g_cfg_sync[4].u_sync.q'), 'X': 'eco_token'}),
        ('eco_short', cell + 'and2_1', {'A': 'eco_token', 'B': any_net('decode_enable'), 'X': 'eco_short'}),
        ('eco_band', cell + 'and3b_1', {'A_N': q('u_parser.state[2]'), 'B': q('u_parser.state[0]'),
                                        'C': q('u_parser.state[1]'), 'X': 'eco_band'}),
        ('eco_legal', cell + 'and2_1', {'A': 'eco_token', 'B': 'eco_band', 'X': 'eco_legal'}),
        ('eco_fill', cell + 'or3_1', {'A': q('u_parser.fill[4]'), 'B': q('u_parser.fill[5]'),
                                      'C': q('u_parser.fill[6]'), 'X': 'eco_fill'}),
        ('eco_take', cell + 'and4_1', {'A': 'eco_short', 'B': 'eco_band', 'C': 'eco_fill',
                                       'D': any_net('run_ready'), 'X': 'eco_take'}),
    ]

    # each root gets the new term: set where the signal rises for the pair, cleared where it falls
    rules = {'shift_amount[2]': ('eco_short', False), 'shift_amount[4]': ('eco_short', True),
             'consume': ('eco_take', True), 'format_error': ('eco_legal', False),
             'run_valid[1]': ('eco_take', True)}
    for name, (term, rises) in rules.items():
        nets, same = found[name]
        for index, net in enumerate(nets):
            label = 'eco_%s_%d' % (re.sub(r'\W', '', name), index)
            if (net in same) == rises:
                cells.append((label, cell + 'or2_1', {'A': net, 'B': term, 'X': label}))
            else:
                cells.append((label, cell + 'and2b_1', {'A_N': term, 'B': net, 'X': label}))
            splices.append((net, label))

    # run entries of the pair, selected in front of the run queue's entry registers
    for entry, bit, base, source in entries():
        pins = loads.entry_pins(q('u_parser.buffer[%d]' % base))
        if not pins:
            sys.exit('eco_points: no run queue pin found for buffer bit %d' % base)
        for inverted in (False, True):
            group = [(load, pin) for load, pin, flag in pins if flag == inverted]
            if not group:
                continue
            label = 'eco_entry%d_%d%s' % (entry, bit, '_n' if inverted else '')
            old = q('u_parser.buffer[%d]' % base)
            if source is None and not inverted:
                cells.append((label, cell + 'and2b_1', {'A_N': 'eco_token', 'B': old, 'X': label}))
            elif source is None:
                cells.append((label, cell + 'or2b_1', {'A': 'eco_token', 'B_N': old, 'X': label}))
            else:
                new = q('u_parser.buffer[%d]' % source)
                kind, out = ('mux2i_1', 'Y') if inverted else ('mux2_1', 'X')
                cells.append((label, cell + kind, {'A0': old, 'A1': new, 'S': 'eco_token', out: label}))
            for load, pin in group:
                moves.append((load, pin, label))

    with open(args.out, 'w') as out:
        out.write('set eco_cells {\n')
        for name, master, pins in cells:
            out.write('  {%s %s {%s}}\n' % (tcl(name), master, ' '.join('%s %s' % (p, tcl(n)) for p, n in pins.items())))
        out.write('}\nset eco_splices {\n')
        for net, label in splices:
            out.write('  {%s %s}\n' % (tcl(net), label))
        out.write('}\nset eco_moves {\n')
        for load, pin, net in moves:
            out.write('  {%s %s %s}\n' % (tcl(load), pin, tcl(net)))
        out.write('}\n')
    for line in summary:
        print('eco_points:', line)
    print('eco_points: %d cells, %d nets spliced, %d pins moved' % (len(cells), len(splices), len(moves)))


def tcl(name):
    return '{%s}' % name.lstrip('\\') if name.startswith('\\') else name


if __name__ == '__main__':
    main()
