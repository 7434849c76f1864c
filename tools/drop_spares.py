#!/usr/bin/env python3
import argparse
import re
import sys

# The equivalence check compares the functional netlist. Unused spare cells are taken out of a copy of a
# structural netlist: a gate only where no output is connected, and a flop only where its output reaches
# nothing but scan inputs and antenna diodes, whose loads are then joined to the flop's own scan input. A
# spare that an ECO has used stays.
SCAN_OUTPUT_PORT = 'scan_out'
CONTROL_PINS = {'CLK', 'RESET_B', 'SCE', 'SCD'}
INSTANCE = re.compile(r'^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) \((.*?)\);\n', re.M | re.S)
PIN = re.compile(r'\.(\w+)\((\\\S+ |[^()\s]*)\s*\)')
# a scan link may pass hold buffers on its way to the next scan input
BUFFER = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)\w*$')
# an antenna diode on the link is a passive load, which goes with the link to the flop's scan input
DIODE = re.compile(r'sky130_fd_sc_hd__diode_\d+$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--prefix', default='spare_')
    args = parser.parse_args()
    text = sys.stdin.read()

    instances = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances.append((match, master, name.strip(), pins))
    loads = {}
    masters = {name: master for _, master, name, _ in instances}
    for match, master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def tied(net):
        return net.startswith(args.prefix) and re.search(r'_(low|high)$', net) is not None

    removed = set()
    joined = {}
    for match, master, name, pins in instances:
        if not name.startswith(args.prefix):
            continue
        if master.endswith('conb_1'):
            continue
        inputs = {pin: net for pin, net in pins.items() if pin not in CONTROL_PINS and pin not in ('Q', 'Q_N')}
        if not all(tied(net) for pin, net in inputs.items() if pin not in ('X', 'Y')):
            continue
        outputs = [net for pin, net in pins.items() if pin in ('X', 'Y')]
        if outputs:
            continue
        if 'Q' in pins:
            others = [load for load in loads.get(pins['Q'], []) if load[0] != name]
            if any(pin != 'SCD' and not (pin == 'A' and BUFFER.match(masters[inst]))
                   and not (pin == 'DIODE' and DIODE.match(masters[inst])) for inst, pin in others):
                sys.exit('drop_spares: the output of %s reaches %s' % (name, others))
            joined[pins['Q']] = pins['SCD']
        removed.add(name)

    # a tie cell goes with the last spare that reads it; a used spare flop may keep its tied-off reset
    for match, master, name, pins in instances:
        if name.startswith(args.prefix) and master.endswith('conb_1'):
            readers = [load for net in pins.values() for load in loads.get(net, []) if load[0] != name]
            if all(load[0] in removed for load in readers):
                removed.add(name)
    kept_ties = set()
    for match, master, name, pins in instances:
        if name.startswith(args.prefix) and name not in removed and not master.endswith('conb_1'):
            kept_ties.update(net for pin, net in pins.items() if tied(net) and pin not in CONTROL_PINS)
    if kept_ties:
        sys.exit('drop_spares: used spares still read tie nets %s' % sorted(kept_ties))

    out = []
    last = 0
    for match, master, name, pins in instances:
        out.append(text[last:match.start()])
        last = match.end()
        if name in removed:
            continue
        out.append(match.group(0))
    out.append(text[last:])
    text = ''.join(out)
    for old, new in joined.items():
        while new in joined:
            new = joined[new]
        replacement = '(%s )' % new if new.startswith('\\') else '(%s)' % new
        text = re.sub(r'\(\s*%s\s*\)' % re.escape(old), lambda match: replacement, text)
    sys.stdout.write(text)
    print('drop_spares: %d spare cells taken out, %d kept' % (
        len(removed), sum(1 for _, _, name, _ in instances if name.startswith(args.prefix)) - len(removed)),
        file=sys.stderr)


if __name__ == '__main__':
    main()
