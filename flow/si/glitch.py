#!/usr/bin/env python3
"""Crosstalk glitch check of the clock, reset and test nets of a final layout.

usage: glitch.py --spef CORNER=FILE ... --slews CORNER=FILE ... --hold TSV --limits TSV --sdc FILE
                 --report FILE [--cases FILE] [--nets FILE]

Each victim is a linear RC network from the SPEF: ground capacitance on every node, coupling capacitance
to ideal ramp sources (the aggressors, at their fastest slew of that corner), and its driver replaced by
the holding resistance of flow/si/hold.tsv. The peak at each receiving pin is the sum, over aggressors, of
each aggressor's own peak response, which bounds the glitch whatever the aggressors' alignment. The exit
status is 1 on any pin above its limit and 2 when the check cannot run.
"""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spef  # noqa: E402
import victims  # noqa: E402

SUPPLY = {"ss": 1.60, "tt": 1.80, "ff": 1.95}
LEVELS = ("low", "high")
# The library reads slews from 20% to 80%. Real edges were at most 0.824 of the supply per slew at their
# steepest (design review, X10), so the ramp rises 0.85 of the supply per slew and lasts 1/0.85 slews.
RAMP_PER_SLEW = 1.0 / 0.85
# nodes without capacitance get this much, so that the network's matrices stay regular
NODE_FLOOR_F = 1e-19
WIDTHS = (0.02, 0.05, 0.1, 0.2, 0.5, 1.0, 2.0, 5.0)
# the holding resistance is the cell's only up to this excursion at its output, so a bound above it at the
# driver's own pin leaves the model's range and fails
HOLDING_RANGE = 0.30
# drivers that a transistor-level deck holds at a level by their inputs alone
HOLDABLE = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|inv|clkinv|mux2|conb)_\d+$")


class CheckError(Exception):
    pass


def read_tsv(path, keys):
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        rows[tuple(row[k] for k in keys)] = row
    if header is None:
        raise CheckError(f"{path}: no header")
    return rows


def read_slews(path):
    slews = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        net, rise, fall = fields
        slews[net] = (None if rise == "-" else float(rise) * 1e-9, None if fall == "-" else float(fall) * 1e-9)
    if not slews:
        raise CheckError(f"{path}: no slews")
    return slews


def merge_slews(sets):
    """The fastest slew of each net over the modes' timing, each transition on its own."""
    merged = {}
    for slews in sets:
        for net, pair in slews.items():
            old = merged.get(net, (None, None))
            merged[net] = tuple(b if a is None else a if b is None else min(a, b) for a, b in zip(old, pair))
    return merged


def port_driver(sdc):
    found = re.findall(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]", Path(sdc).read_text(), re.M)
    if len(found) != 1:
        raise CheckError(f"{sdc}: expected one set_driving_cell for all inputs, found {len(found)}")
    return found[0]


def read_transfer(path):
    """Output excursion against input height for each cell, pin, corner and level, heights rising."""
    table = {}
    for key, row in read_tsv(path, ("cell", "pin", "corner", "level", "height")).items():
        table.setdefault(key[:4], []).append((float(row["height"]), float(row["output"])))
    for points in table.values():
        points.sort()
    return table


def passed_on(transfer, limits, cell, pin, corner, level, height):
    """The excursion that a glitch of the given height at a cell's input leaves at its output."""
    points = transfer.get((cell, pin, corner, level))
    if points:
        for top, output in points:
            if top >= height - 1e-9:
                return output
        return points[-1][1]
    # cells without a transfer row (flops) pass on at most what their criterion allowed at the limit
    found = [float(row["worst_response"]) for key, row in limits.items() if key[:4] == (cell, pin, corner, level)]
    if not found:
        raise CheckError(f"no transfer or limit row for {short(cell)}/{pin} at {corner}, level {level}")
    return max(found)


INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")


def propagate(rows, nets, classes, transfer, limits, corner):
    """Adds to every row of a victim net the excursion that its driver passes on from glitches at its inputs,
    net by net from the roots of the trees down."""
    by_pin = {}
    by_net = {}
    for row in rows:
        if row["corner"] != corner:
            continue
        by_net.setdefault(row["net"], []).append(row)
        by_pin[(row["net"], row["receiver"], row["level"])] = row
    pin_net = {}
    for name in classes:
        for node, _, cell in nets[name].loads():
            pin_net[node] = name
    upstream = {}
    for name in classes:
        drivers = nets[name].driver()
        if len(drivers) != 1 or drivers[0][2] is None:
            continue
        node, _, cell = drivers[0]
        upstream[name] = (cell, victims.split_pin(node)[0])
    inputs = {}
    for load, net in pin_net.items():
        inputs.setdefault(victims.split_pin(load)[0], []).append((victims.split_pin(load)[1], net, load))
    done = {}

    def total(name, depth=0):
        if name in done:
            return done[name]
        if depth > 200:
            raise CheckError(f"the victim trees loop through {name}")
        extra = {level: 0.0 for level in LEVELS}
        if name in upstream:
            cell, inst = upstream[name]
            for pin, source, load in inputs.get(inst, []):
                total(source, depth + 1)
                for level in LEVELS:
                    levels_in = LEVELS if pin == "S" else ((("high" if level == "low" else "low"),) if INVERTING.match(cell) else (level,))
                    for level_in in levels_in:
                        row = by_pin.get((source, load.replace(":", "/"), level_in))
                        if row is None:
                            continue
                        extra[level] = max(extra[level], passed_on(transfer, limits, cell, pin, corner, level_in, row["bound"]))
        for row in by_net.get(name, []):
            row["passed"] = extra[row["level"]]
            row["bound"] += extra[row["level"]]
        done[name] = extra
        return extra

    for name in classes:
        total(name)


def constant_by_structure(nets, name, inputs, seen=None):
    """Whether a net is driven by a tie cell, or by a cell whose every input is such a net."""
    seen = set() if seen is None else seen
    if name in seen:
        return True
    seen.add(name)
    drivers = nets[name].driver()
    if len(drivers) != 1 or drivers[0][2] is None:
        return False
    node, _, cell = drivers[0]
    if re.match(r"sky130_fd_sc_hd__conb_\d+$", cell):
        return True
    feeding = inputs.get(victims.split_pin(node)[0], [])
    return bool(feeding) and all(constant_by_structure(nets, net, inputs, seen) for net in feeding)


def short(cell):
    return cell.replace("sky130_fd_sc_hd__", "") if cell else cell


class Victim:
    """The matrices of one victim net, ready for any holding resistance."""

    def __init__(self, net, node_net):
        self.net = net
        nodes = {}
        for node in list(net.ground) + [a for a, _, _ in net.coupling] + [c[0] for c in net.conns]:
            nodes.setdefault(node, len(nodes))
        for a, b, _ in net.res:
            nodes.setdefault(a, len(nodes))
            nodes.setdefault(b, len(nodes))
        self.nodes = nodes
        size = len(nodes)
        self.cap = numpy.full(size, 0.0)
        for node, value in net.ground.items():
            self.cap[nodes[node]] += value
        self.conductance = numpy.zeros((size, size))
        for a, b, ohm in net.res:
            i, j = nodes[a], nodes[b]
            if i == j:
                continue
            g = 1.0 / max(ohm, 1e-3)
            self.conductance[i, i] += g
            self.conductance[j, j] += g
            self.conductance[i, j] -= g
            self.conductance[j, i] -= g
        self.aggressors = {}
        for own, other, value in net.coupling:
            name = node_net[other]
            vector = self.aggressors.setdefault(name, numpy.zeros(size))
            vector[nodes[own]] += value
            self.cap[nodes[own]] += value
        self.cap = numpy.maximum(self.cap, NODE_FLOOR_F)
        drivers = net.driver()
        if len(drivers) != 1:
            raise CheckError(f"net {net.name} has {len(drivers)} drivers")
        self.driver = drivers[0]
        self.loads = net.loads()
        self.connected()

    def connected(self):
        seen = {self.nodes[self.driver[0]]}
        edges = {}
        for a, b, _ in self.net.res:
            edges.setdefault(self.nodes[a], []).append(self.nodes[b])
            edges.setdefault(self.nodes[b], []).append(self.nodes[a])
        stack = list(seen)
        while stack:
            for other in edges.get(stack.pop(), []):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        if len(seen) != len(self.nodes):
            raise CheckError(f"net {self.net.name}: {len(self.nodes) - len(seen)} of {len(self.nodes)} nodes have no resistive path to the driver")

    def modes(self, hold_ohm):
        g = self.conductance.copy()
        d = self.nodes[self.driver[0]]
        g[d, d] += 1.0 / hold_ohm
        scale = 1.0 / numpy.sqrt(self.cap)
        values, vectors = numpy.linalg.eigh(g * scale[:, None] * scale[None, :])
        if values.min() <= 0.0:
            raise CheckError(f"net {self.net.name}: the network has a mode that does not decay")
        return values, vectors * scale[:, None], scale


def coefficients(values, shape, charges, ramps):
    """Modal weights of each aggressor's response after its ramp ends: (modes, aggressors)."""
    # shape = D^-1/2 Q, so the modal charge Q^T D^-1/2 q is shape^T q
    modal = shape.T @ charges
    lam = values[:, None]
    ramp = numpy.asarray(ramps)[None, :]
    with numpy.errstate(divide="ignore", invalid="ignore"):
        factor = numpy.where(ramp > 0.0, -numpy.expm1(-lam * ramp) / (lam * ramp), 1.0)
    return modal, modal * factor


def peaks(values, shape, weights, rows, slowest):
    """Each aggressor's own peak at the given nodes: (rows, aggressors).

    During its ramp an aggressor's response rises at every node (the network's matrix is an M-matrix), so the
    peak lies after the ramp ends, where the response is a sum of decaying exponentials in the time u since then.
    It is sampled on a geometric grid and refined around the largest sample."""
    coarse = numpy.concatenate(([0.0], numpy.geomspace(1e-15, 12.0 * slowest, 96)))
    decay = numpy.exp(-numpy.outer(values, coarse))
    out = numpy.empty((len(rows), weights.shape[1]))
    when = numpy.empty((len(rows), weights.shape[1]))
    for index, row in enumerate(rows):
        part = shape[row][:, None] * weights
        wave = part.T @ decay
        best = wave.argmax(axis=1)
        low = coarse[numpy.maximum(best - 1, 0)]
        high = coarse[numpy.minimum(best + 1, len(coarse) - 1)]
        fine = low[:, None] + (high - low)[:, None] * numpy.linspace(0.0, 1.0, 33)[None, :]
        refined = numpy.einsum("mk,mkg->kg", part, numpy.exp(-values[:, None, None] * fine[None, :, :]))
        out[index] = numpy.maximum(wave.max(axis=1), refined.max(axis=1))
        when[index] = numpy.where(refined.max(axis=1) >= wave.max(axis=1),
                                  fine[numpy.arange(len(best)), refined.argmax(axis=1)], coarse[best])
    return out, when


def aligned(values, shape, modal, ramps, rows):
    """The response at the given nodes when every aggressor starts its ramp at time zero, on its own time grid."""
    slowest = 1.0 / values.min()
    span = max(ramps) + 12.0 * slowest
    times = numpy.unique(numpy.concatenate(([0.0], numpy.geomspace(1e-14, span, 400), ramps)))
    lam = values[:, None]
    t = times[None, :]
    total = numpy.zeros((len(values), len(times)))
    for k, ramp in enumerate(ramps):
        if ramp > 0.0:
            during = -numpy.expm1(-lam * numpy.minimum(t, ramp)) / (lam * ramp)
            after = numpy.exp(-lam * numpy.maximum(t - ramp, 0.0))
            total += modal[:, k:k + 1] * during * after
        else:
            total += modal[:, k:k + 1] * numpy.exp(-lam * t)
    return shape[rows] @ total, times


def half_width(wave, times):
    peak = wave.max()
    if peak <= 0.0:
        return 0.0
    above = numpy.nonzero(wave >= 0.5 * peak)[0]
    return float(times[above[-1]] - times[above[0]])


def limit_for(limits, cell, pin, corner, level, width_ns):
    """The smallest limit of the pin over every characterized width at or above the glitch's, and dc."""
    found = []
    for width in list(WIDTHS) + ["dc"]:
        if width != "dc" and width < width_ns:
            continue
        key = (cell, pin, corner, level, "dc" if width == "dc" else f"{width:g}")
        if key not in limits:
            raise CheckError(f"no noise limit for {short(cell)}/{pin} at {corner}, level {level}, width {key[4]}")
        found.append(float(limits[key]["limit_frac"]))
    return min(found)


def check(args):
    hold = read_tsv(args.hold, ("cell", "pin", "corner", "level"))
    limits = read_tsv(args.limits, ("cell", "pin", "corner", "level", "width_ns"))
    transfer = read_transfer(args.transfer)
    port_cell, port_pin = port_driver(args.sdc)
    port_cell = port_cell if port_cell.startswith("sky130_") else f"sky130_fd_sc_hd__{port_cell}"
    spefs = dict(item.split("=", 1) for item in args.spef)
    slew_files = {}
    for item in args.slews:
        corner, path = item.split("=", 1)
        slew_files.setdefault(corner, []).append(path)
    if set(spefs) != set(slew_files):
        raise CheckError(f"corners of the SPEF files {sorted(spefs)} and of the slews {sorted(slew_files)} differ")
    rows = []
    passive = 0
    stepped = set()
    quiet = set()
    cases = {}
    for corner in sorted(spefs):
        if corner not in SUPPLY:
            raise CheckError(f"unknown corner {corner}")
        supply = SUPPLY[corner]
        nets, node_net = spef.read(spefs[corner])
        slews = merge_slews([read_slews(path) for path in slew_files[corner]])
        classes = victims.classify(nets)
        out_net = victims.index(nets)
        inputs = {}
        for net in nets.values():
            for load_node, _, load_cell in net.loads():
                if load_cell is not None:
                    inputs.setdefault(victims.split_pin(load_node)[0], []).append(net.name)
        for name, (kind, root) in sorted(classes.items()):
            victim = Victim(nets[name], node_net)
            node, _, cell = victim.driver
            if cell is None:
                cell, pin = port_cell, port_pin
            else:
                pin = victims.split_pin(node)[1]
            receivers = []
            for load_node, _, load_cell in victim.loads:
                load_pin = victims.split_pin(load_node)[1]
                if victims.DIODE.match(load_cell):
                    passive += 1
                    continue
                if victims.THROUGH.match(load_cell) and victims.through_output(*victims.split_pin(load_node), load_cell, out_net) is None:
                    passive += 1
                    continue
                receivers.append((load_node, load_cell, load_pin))
            if not receivers:
                continue
            # a net to which the timing without case analysis brings no transition (a tie, a spare cell's
            # output) never switches, so it is no aggressor
            names = []
            for n in sorted(victim.aggressors):
                if slews.get(n, (None, None)) == (None, None):
                    if not constant_by_structure(nets, n, inputs):
                        raise CheckError(f"neighbour {n} of {name} has no transition in the timing, but no tie cell holds it")
                    quiet.add(n)
                else:
                    names.append(n)
            charges = numpy.stack([victim.aggressors[n] for n in names], axis=1) * supply if names else None
            # a tie cell holds its one level
            levels = ("high",) if pin == "HI" else ("low",) if pin == "LO" else LEVELS
            for level in levels:
                key = (cell, pin, corner, level)
                if key not in hold:
                    raise CheckError(f"no holding resistance for {short(cell)}/{pin} at {corner}, level {level} (net {name})")
                hold_ohm = float(hold[key]["r_hold_ohm"])
                if not names:
                    for load_node, load_cell, load_pin in receivers:
                        rows.append(dict(net=name, kind=kind, corner=corner, level=level, driver=short(cell), hold=hold_ohm,
                                         receiver=f"{load_node.replace(':', '/')}", cell=short(load_cell), pin=load_pin,
                                         bound=0.0, aligned=0.0, width=0.0, limit=limit_for(limits, load_cell, load_pin, corner, level, 0.0),
                                         aggressors=[]))
                    continue
                values, shape, _ = victim.modes(hold_ohm)
                ramps = []
                for n in names:
                    slew = slews.get(n, (None, None))[0 if level == "low" else 1]
                    if slew is None:
                        stepped.add(n)
                        ramps.append(0.0)
                    else:
                        ramps.append(slew * RAMP_PER_SLEW)
                rows_index = [victim.nodes[r[0]] for r in receivers] + [victim.nodes[node]]
                modal, weights = coefficients(values, shape, charges, ramps)
                # every exponential is at most 1 after the ramp, so the sum of the weights' sizes bounds each peak;
                # a net far below every limit by that keeps it, and only the others are sampled
                rough = numpy.abs(shape[rows_index][:, :, None] * weights[None, :, :]).sum(axis=1)
                floor = min([limit_for(limits, c, p, corner, level, 0.0) for _, c, p in receivers] + [HOLDING_RANGE]) * supply
                if rough.sum(axis=1).max() <= 0.5 * floor:
                    own = rough
                    when = numpy.zeros_like(rough)
                    waves, times = None, None
                else:
                    own, when = peaks(values, shape, weights, rows_index, 1.0 / values.min())
                    waves, times = aligned(values, shape, modal, ramps, rows_index)
                bounds = own.sum(axis=1)
                cases[(name, corner, level)] = dict(
                    net=name, kind=kind, corner=corner, level=level, driver_node=node, driver_cell=cell, driver_pin=pin,
                    hold=hold_ohm, span_s=float(times[-1]) if times is not None else 5e-9,
                    aggressors=[dict(net=n, ramp_s=float(ramp)) for n, ramp in zip(names, ramps)],
                    receivers=[dict(node=rn, name=rn.replace(":", "/"), cell_full=rc, pin=rp, bound=float(bounds[r]) / supply,
                                    aligned=(float(waves[r].max()) if waves is not None else float(bounds[r])) / supply)
                               for r, (rn, rc, rp) in enumerate(receivers)])
                # each aggressor's own peak time at the worst receiving pin, from the start of its ramp
                worst = int(numpy.argmax(bounds[:len(receivers)]))
                for k, item in enumerate(cases[(name, corner, level)]["aggressors"]):
                    item["peak_s"] = float(ramps[k] + when[worst][k])
                cases[(name, corner, level)]["worst_receiver"] = worst
                for r, (load_node, load_cell, load_pin) in enumerate(receivers):
                    if waves is None:
                        width, top = 0.0, bounds[r]
                    else:
                        width, top = half_width(waves[r], times) * 1e9, waves[r].max()
                    order = numpy.argsort(-own[r])[:4]
                    rows.append(dict(net=name, kind=kind, corner=corner, level=level, driver=short(cell), hold=hold_ohm,
                                     receiver=load_node.replace(":", "/"), cell=short(load_cell), pin=load_pin,
                                     bound=bounds[r] / supply, aligned=top / supply, width=width,
                                     limit=limit_for(limits, load_cell, load_pin, corner, level, width),
                                     aggressors=[(names[k], own[r][k] / supply, ramps[k] / RAMP_PER_SLEW * 1e9) for k in order]))
                d = len(receivers)
                rows.append(dict(net=name, kind=kind, corner=corner, level=level, driver=short(cell), hold=hold_ohm,
                                 receiver=f"{node.replace(':', '/')} (driver, holding range)", cell=short(cell), pin=pin, at_driver=True,
                                 bound=bounds[d] / supply, aligned=(waves[d].max() if waves is not None else bounds[d]) / supply,
                                 width=0.0, limit=HOLDING_RANGE,
                                 aggressors=[(names[k], own[d][k] / supply, ramps[k] / RAMP_PER_SLEW * 1e9) for k in numpy.argsort(-own[d])[:4]]))
        propagate(rows, nets, classes, transfer, limits, corner)
    return rows, passive, stepped, quiet, cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--slews", action="append", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--transfer", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--level-name", default="")
    parser.add_argument("--cases", help="writes the worst victim of each class, corner and level whose driver a deck can hold")
    parser.add_argument("--nets", help="writes the worst receiving pin of every victim net at each corner and level")
    args = parser.parse_args()
    try:
        rows, passive, stepped, quiet, cases = check(args)
    except (CheckError, spef.SpefError, victims.TraceError, OSError, ValueError) as error:
        print(f"glitch check: ERROR {error}")
        return 2
    failing = [r for r in rows if r["bound"] > r["limit"]]
    lines = [f"glitch check {args.level_name}".rstrip(),
             f"victim pins: {len(rows)} (net, corner, level, and each receiving pin or the driver's own pin); passive loads left out: {passive} diodes and unloaded cells",
             f"neighbours with no transition in any mode's timing, left out as aggressors: {len(quiet)}" + (f" ({', '.join(sorted(quiet)[:8])}{' ...' if len(quiet) > 8 else ''})" if quiet else ""),
             f"aggressors with one transition missing from the timing, taken as steps: {len(stepped)}" + (f" ({', '.join(sorted(stepped)[:8])}{' ...' if len(stepped) > 8 else ''})" if stepped else ""),
             ""]
    lines.append("worst by class and corner (bound and limit as a fraction of the corner's supply)")
    lines.append("class  corner level  bound  aligned width_ns limit  margin   over  net / receiver / driver / hold ohm")
    for kind in ("clock", "reset", "test"):
        for corner in sorted({r["corner"] for r in rows}):
            for level in LEVELS:
                some = [r for r in rows if r["kind"] == kind and r["corner"] == corner and r["level"] == level]
                if not some:
                    continue
                worst = max(some, key=lambda r: r["bound"] - r["limit"])
                over = sum(1 for r in some if r["bound"] > r["limit"])
                lines.append(f"{kind:6} {corner:6} {level:5} {worst['bound']:6.3f} {worst['aligned']:7.3f} {worst['width']:8.3f} {worst['limit']:5.2f} {worst['limit'] - worst['bound']:+7.3f} {over:6d}  "
                             f"{worst['net']} / {worst['receiver']} ({worst['cell']}/{worst['pin']}) / {worst['driver']} / {worst['hold']:.0f}")
    lines.append("")
    lines.append("worst 25 pins: aggressors with their own peak (fraction) and slew (ns)")
    for r in sorted(rows, key=lambda r: r["bound"] - r["limit"], reverse=True)[:25]:
        lines.append(f"{r['kind']} {r['corner']} {r['level']} {r['net']} -> {r['receiver']} ({r['cell']}/{r['pin']}): bound {r['bound']:.3f} aligned {r['aligned']:.3f} "
                     f"width {r['width']:.3f} ns limit {r['limit']:.2f}, driver {r['driver']} {r['hold']:.0f} ohm, passed on from its inputs {r.get('passed', 0.0):.3f}")
        for name, peak, slew in r["aggressors"]:
            lines.append(f"    {name} {peak:.3f} slew {slew:.3f}")
    verdict = f"glitch check: {'FAIL' if failing else 'PASS'}, {len(failing)} of {len(rows)} victim pins above their limit"
    if rows:
        worst = max(rows, key=lambda r: r["bound"] - r["limit"])
        verdict += f", worst {worst['bound']:.3f} of supply against {worst['limit']:.2f} ({worst['kind']} {worst['net']} at {worst['corner']}, {worst['level']})"
    if args.cases:
        chosen = []
        for kind in ("clock", "reset", "test"):
            for corner in ("ss", "ff"):
                for level in LEVELS:
                    some = [c for c in cases.values() if c["kind"] == kind and c["corner"] == corner and c["level"] == level
                            and HOLDABLE.match(c["driver_cell"])]
                    if some:
                        chosen.append(max(some, key=lambda c: max(x["bound"] for x in c["receivers"])))
        Path(args.cases).write_text(json.dumps(chosen, indent=1))
        lines.append(f"worst victims for the transistor-level runs: {len(chosen)}, in {args.cases}")
    if args.nets:
        worst = {}
        for r in rows:
            key = (r["net"], r["corner"], r["level"])
            if not r.get("at_driver") and (key not in worst or r["bound"] - r["limit"] > worst[key]["bound"] - worst[key]["limit"]):
                worst[key] = r
        table = ["# worst receiving pin of each victim net, corner and level; bound and limit as a fraction of the supply",
                 "net\tclass\tcorner\tlevel\treceiver\tcell\tpin\tbound\tlimit"]
        for (name, corner, level), r in sorted(worst.items()):
            table.append(f"{name}\t{r['kind']}\t{corner}\t{level}\t{r['receiver']}\t{r['cell']}\t{r['pin']}\t{r['bound']:.6f}\t{r['limit']:.6f}")
        Path(args.nets).write_text("\n".join(table) + "\n")
    lines.append("")
    lines.append(verdict)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4] + [l for l in lines[4:] if l and not l.startswith("    ")][:30]))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
