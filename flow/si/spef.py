"""Reader of a detailed standard parasitic exchange file (IEEE 1481) with coupling capacitance kept.

Every net keeps its connections (pin, direction, cell), its ground capacitance per node, its resistors
and its coupling capacitors, each with the node of the net and the net on the other side. A line that
the reader does not know stops it with the line's number: nothing is skipped in silence.
"""

import re


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("name", "total_cap", "conns", "ground", "coupling", "res")

    def __init__(self, name, total_cap):
        self.name = name
        self.total_cap = total_cap
        self.conns = []        # (node, direction, cell or None for a port)
        self.ground = {}       # node -> capacitance, F
        self.coupling = []     # (own node, other node, capacitance, F)
        self.res = []          # (node, node, ohm)

    def driver(self):
        """The node and cell of the net's one driver: an output pin, or an input port (cell None)."""
        found = [c for c in self.conns if (c[2] is not None and c[1] == "O") or (c[2] is None and c[1] == "I")]
        return found

    def loads(self):
        return [c for c in self.conns if (c[2] is not None and c[1] == "I") or (c[2] is None and c[1] == "O")]


UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6, "S": 1.0, "NS": 1e-9, "PS": 1e-12}


def read(path):
    """Nets by name, the node-to-net map and the units, from one SPEF file."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    ports = {}
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            word = line.split()
            head = word[0]
            if head.startswith("*") and not head[1:2].isdigit():
                if head == "*D_NET":
                    name = names.get(word[1], word[1]).replace("\\", "")
                    net = Net(name, float(word[2]) * (cap_unit or 0.0))
                    nets[name] = net
                    section = None
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    net = None
                    section = None
                elif head == "*NAME_MAP":
                    section = "names"
                elif head == "*PORTS":
                    section = "ports"
                elif head == "*C_UNIT":
                    cap_unit = float(word[1]) * UNITS[word[2].upper()]
                elif head == "*R_UNIT":
                    res_unit = float(word[1]) * UNITS[word[2].upper()]
                elif head in ("*P", "*I") and section == "conn":
                    node = word[1]
                    cell = None
                    if head == "*I":
                        if "*D" not in word:
                            raise SpefError(f"{path}:{number}: pin without a cell: {line}")
                        cell = word[word.index("*D") + 1]
                    net.conns.append((node, word[2], cell))
                elif head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                              "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"):
                    pass
                else:
                    raise SpefError(f"{path}:{number}: unknown line: {line}")
                continue
            if section == "names":
                names[word[0]] = word[1]
            elif section == "ports":
                ports[word[0]] = word[1]
            elif section == "cap":
                if len(word) == 3:
                    net.ground[word[1]] = net.ground.get(word[1], 0.0) + float(word[2]) * cap_unit
                elif len(word) == 4:
                    value = float(word[3]) * cap_unit
                    if value > 0.0:
                        net.coupling.append((word[1], word[2], value))
                else:
                    raise SpefError(f"{path}:{number}: capacitor line not understood: {line}")
            elif section == "res":
                if len(word) != 4:
                    raise SpefError(f"{path}:{number}: resistor line not understood: {line}")
                net.res.append((word[1], word[2], float(word[3]) * res_unit))
            elif section == "conn" and head.startswith("*"):
                raise SpefError(f"{path}:{number}: connection line not understood: {line}")
            else:
                raise SpefError(f"{path}:{number}: line outside any section: {line}")
    if cap_unit is None or res_unit is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise SpefError(f"{path}: no *D_NET")
    # node names use the map's names too
    # names as the timer prints them: the map's names, without the escapes of the file
    def expand(node):
        if node.startswith("*"):
            base, _, pin = node.partition(":")
            base = names.get(base, base)
            node = f"{base}:{pin}" if pin else base
        return node.replace("\\", "")
    node_net = {}
    for net in nets.values():
        net.conns = [(expand(n), d, c) for n, d, c in net.conns]
        net.ground = {expand(n): c for n, c in net.ground.items()}
        net.coupling = [(expand(a), expand(b), c) for a, b, c in net.coupling]  # own node first below
        net.res = [(expand(a), expand(b), r) for a, b, r in net.res]
        for node, _, _ in net.conns:
            node_net[node] = net.name
        for node in net.ground:
            node_net[node] = net.name
        for a, b, _ in net.res:
            node_net[a] = net.name
            node_net[b] = net.name
    # each coupling capacitor is listed in the sections of both its nets, in one order: own node first here
    for net in nets.values():
        pairs = []
        for a, b, c in net.coupling:
            if node_net.get(a) == net.name:
                pairs.append((a, b, c))
            elif node_net.get(b) == net.name:
                pairs.append((b, a, c))
            else:
                raise SpefError(f"{path}: coupling capacitor {a} {b} in {net.name} has no node of that net")
            if pairs[-1][1] not in node_net:
                raise SpefError(f"{path}: coupling capacitor {a} {b} in {net.name}: the other node belongs to no net")
        net.coupling = pairs
    return nets, node_net


def internal_node_net(node):
    """The net of an internal node named NET:NUMBER, or None."""
    base, _, tail = node.rpartition(":")
    if base and re.fullmatch(r"\d+", tail):
        return base
    return None
