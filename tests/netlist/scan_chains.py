#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFERS = ("buf", "clkbuf", "bufbuf", "dlygate", "dlymetal", "clkdlybuf", "dlybuf", "probe")
INVERTERS = ("inv", "clkinv", "bufinv", "clkinvlp")


def setting(settings, name):
    match = re.search(r"^set %s \{?([^}\n]*)\}?$" % re.escape(name), settings, re.M)
    if not match:
        sys.exit("scan chains: %s is not set in the flow settings" % name)
    return match.group(1).strip()


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[(){},;.\[\]:#=]|\S", text)


def instances(text):
    """Cell instances as (cell, name, {pin: [nets]})."""
    words = tokens(text)
    position = 0
    found = []
    skip = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    while position < len(words):
        word = words[position]
        if word in skip:
            while words[position] != ";" and word != "endmodule":
                position += 1
            position += 1
            continue
        cell, name = word, words[position + 1]
        if words[position + 2] != "(":
            sys.exit("scan chains: cannot read the instance near %s %s" % (cell, name))
        position += 3
        pins = {}
        depth = 1
        pin = None
        while depth:
            word = words[position]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == "." and depth == 1:
                pin = words[position + 1]
                pins[pin] = []
                position += 1
            elif depth == 2 and word not in "{},":
                pins[pin].append(word.lstrip("\\"))
            position += 1
        if words[position] != ";":
            sys.exit("scan chains: no ';' after instance %s" % name)
        found.append((cell, name.lstrip("\\"), pins))
        position += 1
    return found


def kind(cell):
    base = re.sub(r"_\d+$", "", cell.replace("sky130_fd_sc_hd__", ""))
    # delay cells carry their stage count in the name, such as dlygate4sd3
    if base in BUFFERS or re.match(r"(dlygate|dlymetal|clkdlybuf)\d", base):
        return "buffer"
    if base in INVERTERS:
        return "inverter"
    return base


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lengths", help="hex file for the testbench: bit 31 inversion, bits 30:0 length")
    parser.add_argument("--order", help="text file of every chain's flops from scan_in on")
    args = parser.parse_args()

    settings = open(args.settings).read()
    chains = {domain: int(setting(settings, "scan_chains(%s)" % domain)) for domain in ("clk", "ring_clk")}
    scan_in = setting(settings, "scan_in_port")
    scan_out = setting(settings, "scan_out_port")
    first_stage = setting(settings, "sync_first_stage")

    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+bmd\b.*?\bendmodule\b", text, re.S)
    if not module:
        sys.exit("scan chains: no module bmd in %s" % args.netlist)
    cells = instances(module.group(0))

    # loads of every net
    loads = {}
    for cell, name, pins in cells:
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    by_name = {name: (cell, pins) for cell, name, pins in cells}
    flops = {name for cell, name, pins in cells if "SCD" in pins and "SCE" in pins}

    # the scan flop behind a net, through buffers and inverters, with the inversion met on the way
    def next_flops(net, inverted, seen):
        reached = []
        for name, pin in loads.get(net, []):
            cell, pins = by_name[name]
            if pin == "SCD" and name in flops:
                reached.append((name, inverted))
            elif pin == "A" and kind(cell) in ("buffer", "inverter") and name not in seen:
                seen.add(name)
                output = pins.get("X") or pins.get("Y")
                # antenna repair leaves gates with no output as loads on long nets
                if output:
                    reached += next_flops(output[0], inverted ^ (kind(cell) == "inverter"), seen)
        return reached

    def reaches_port(net, port, inverted, seen):
        if net == port:
            return inverted
        for name, pin in loads.get(net, []):
            cell, pins = by_name[name]
            if pin == "A" and kind(cell) in ("buffer", "inverter") and name not in seen:
                seen.add(name)
                output = pins.get("X") or pins.get("Y")
                if not output:
                    continue
                result = reaches_port(output[0], port, inverted ^ (kind(cell) == "inverter"), seen)
                if result is not None:
                    return result
        return None

    faults = []
    chained = {}
    lengths = []
    order = []
    total = chains["clk"] + chains["ring_clk"]
    for chain in range(total):
        net = "%s[%d]" % (scan_in, chain)
        inverted = False
        members = []
        while True:
            reached = next_flops(net, inverted, set())
            if len(reached) > 1:
                faults.append("chain %d forks after %s into %s" % (chain, members[-1] if members else net,
                                                                    ", ".join(name for name, _ in reached)))
                break
            if not reached:
                break
            name, inverted = reached[0]
            if name in chained:
                faults.append("chain %d reaches %s, which is already on chain %d" % (chain, name, chained[name]))
                break
            chained[name] = chain
            members.append(name)
            cell, pins = by_name[name]
            if pins.get("Q"):
                net = pins["Q"][0]
            elif pins.get("Q_N"):
                net = pins["Q_N"][0]
                inverted = not inverted
            else:
                faults.append("chain %d: %s has no output" % (chain, name))
                break
        order += ["%d %s" % (chain, name) for name in members]
        port = "%s[%d]" % (scan_out, chain)
        if not members:
            faults.append("chain %d: %s reaches no scan flop" % (chain, "%s[%d]" % (scan_in, chain)))
            lengths.append((0, False))
            continue
        end = reaches_port(net, port, inverted, set())
        if end is None:
            faults.append("chain %d ends on %s, which does not drive %s" % (chain, members[-1], port))
            end = inverted
        if fnmatch.fnmatchcase(members[-1], first_stage):
            faults.append("chain %d ends on the synchronizer first stage %s" % (chain, members[-1]))
        lengths.append((len(members), end))
        print("chain %d: %d flops, %s to %s%s" % (chain, len(members), members[0], members[-1],
                                                 ", inverted" if end else ""))

    missing = sorted(flops - set(chained))
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    print("scan flops: %d, on chains: %d" % (len(flops), len(chained)))

    if args.lengths:
        with open(args.lengths, "w") as handle:
            for length, inverted in lengths:
                handle.write("%08x\n" % (length | (inverted << 31)))
    if args.order:
        with open(args.order, "w") as handle:
            handle.write("\n".join(order) + "\n")
    for fault in faults:
        print("FAULT " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
