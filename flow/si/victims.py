"""The victims of the signal-integrity analysis, traced on the nets of a SPEF file.

Classes (the specification, section Signal integrity):
- clock: every net of the clk and ring_clk trees, from the port to each clock pin, through buffers,
  inverters, delay cells and the clock gates' CLK to GCLK;
- reset: every net from a non-buffer driver through buffers to a RESET_B or SET_B pin (the core and ring
  reset trees from their synchronizers, and the tie-offs of the synchronizers' own flops);
- test: every net from the scan_en and test_mode ports through buffers to their pins.
A cell that the trace meets and does not know stops it: each one is named in the error.
"""

import re

CLOCK_PORTS = ("clk", "ring_clk")
TEST_PORTS = ("scan_en", "test_mode")
RESET_PINS = ("RESET_B", "SET_B")

# cells that pass a net on from input A to output X or Y
THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+s)_[0-9]+$")
# clock gates: CLK to GCLK
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_[0-9]+$")
# antenna diodes load a net and receive nothing
DIODE = re.compile(r"sky130_fd_sc_hd__diode_[0-9]+$")
# scan enables of the flops and clock gates, and the selects of the test muxes
TEST_LEAF_PINS = ("SCE", "S")
# leaves of a clock tree: register clock pins and the memories' clock pins
CLOCK_LEAF_PINS = ("CLK", "CLK_N", "GATE_N", "clk0", "clk1")


class TraceError(Exception):
    pass


def split_pin(node):
    inst, _, pin = node.rpartition(":")
    return inst, pin


def index(nets):
    """Maps from an instance's output pin to its net, and from each node to its cell."""
    out_net = {}
    for net in nets.values():
        for node, direction, cell in net.conns:
            if cell is not None and direction == "O":
                out_net[node] = net.name
    return out_net


def through_output(inst, pin, cell, out_net):
    """The net that a cell passes its input on to, or None where the pin is not a passing input."""
    if THROUGH.match(cell) and pin == "A":
        for name in ("X", "Y"):
            if f"{inst}:{name}" in out_net:
                return out_net[f"{inst}:{name}"]
        return None
    if GATE.match(cell) and pin == "CLK":
        return out_net.get(f"{inst}:GCLK")
    return None


def trace_forward(nets, out_net, ports, leaf_ok):
    """Nets reached from the ports through passing cells; leaf_ok(cell, pin) accepts an end pin."""
    found = {}
    queue = [(p, p) for p in ports]
    while queue:
        name, root = queue.pop()
        if name in found:
            continue
        if name not in nets:
            raise TraceError(f"net {name} is not in the SPEF")
        found[name] = root
        for node, direction, cell in nets[name].loads():
            if cell is None:
                raise TraceError(f"net {name} of {root} reaches the output port {node}")
            inst, pin = split_pin(node)
            nxt = through_output(inst, pin, cell, out_net)
            if nxt is not None:
                queue.append((nxt, root))
            elif THROUGH.match(cell) and pin == "A":
                # a cell whose output drives no net (an antenna load) receives nothing that reaches a register
                continue
            elif DIODE.match(cell):
                continue
            elif not leaf_ok(cell, pin):
                raise TraceError(f"net {name} of {root} ends on {node} of {cell}, which the trace does not know")
    return found


def trace_reset(nets, out_net):
    """Nets from each RESET_B and SET_B pin back through buffers to the first driver that is no buffer."""
    drivers = {}
    for net in nets.values():
        for node, direction, cell in net.conns:
            if (cell is not None and direction == "O") or (cell is None and direction == "I"):
                drivers[net.name] = (node, cell)
    pin_net = {node: net.name for net in nets.values() for node, _, _ in net.conns}
    found = {}
    queue = []
    for net in nets.values():
        if any(cell is not None and split_pin(node)[1] in RESET_PINS for node, _, cell in net.loads()):
            queue.append(net.name)
    while queue:
        name = queue.pop()
        if name in found:
            continue
        if name not in drivers:
            raise TraceError(f"reset net {name} has no driver")
        node, cell = drivers[name]
        found[name] = None
        if cell is not None and THROUGH.match(cell):
            inst, _ = split_pin(node)
            if f"{inst}:A" not in pin_net:
                raise TraceError(f"buffer {inst} of reset net {name} has no input net")
            queue.append(pin_net[f"{inst}:A"])
    # the root of each reset net: the driver that is no buffer, found by walking up
    roots = {}
    for name in found:
        up = name
        for _ in range(64):
            node, cell = drivers[up]
            if cell is None or not THROUGH.match(cell):
                break
            inst, _ = split_pin(node)
            up = pin_net[f"{inst}:A"]
        roots[name] = drivers[up][0]
    return roots


def classify(nets):
    """Victim nets with class and root: {net: (class, root)}."""
    out_net = index(nets)
    victims = {}

    def clock_leaf(cell, pin):
        return pin in CLOCK_LEAF_PINS and not GATE.match(cell)

    for name, root in trace_forward(nets, out_net, CLOCK_PORTS, clock_leaf).items():
        victims[name] = ("clock", root)

    def test_leaf(cell, pin):
        return pin in TEST_LEAF_PINS

    for name, root in trace_forward(nets, out_net, TEST_PORTS, test_leaf).items():
        if name in victims:
            raise TraceError(f"net {name} is in the clock and the test trees")
        victims[name] = ("test", root)

    for name, root in trace_reset(nets, out_net).items():
        if name in victims:
            raise TraceError(f"net {name} is in the reset tree and the {victims[name][0]} tree")
        victims[name] = ("reset", root)
    return victims
