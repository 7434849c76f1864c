#!/usr/bin/env python3
"""Transistor-level runs of the worst victims of the glitch check, against the check's bound.

usage: validate.py --cases JSON --spef CORNER=FILE ... --out DIR --report FILE

Each case is one victim net at one corner and quiet level, as the glitch check found it. The deck holds
the net's extracted resistors and ground capacitors, its coupling capacitors to one ideal ramp source for
each aggressor (all starting together, with the check's ramps), the kit's netlist of the driving cell
holding the quiet level, and each receiving cell's netlist. The bound must lie at or above the simulated
peak at every receiving pin; a run that does not end or gives no waveform fails the check.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spef  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
MODELS = PDK / "libs.tech" / "combined" / "sky130.lib.spice"
CELLS = PDK / "libs.ref" / "sky130_fd_sc_hd" / "spice" / "sky130_fd_sc_hd.spice"
CORNERS = {"ss": ("ss", 100, 1.60), "tt": ("tt", 25, 1.80), "ff": ("ff", -40, 1.95)}
SUPPLY_PINS = {"VGND": "0", "VNB": "0", "VPB": "vpwr", "VPWR": "vpwr"}
TIME_LIMIT_S = 600


class ValidateError(Exception):
    pass


def cell_pins():
    pins = {}
    for line in CELLS.read_text().splitlines():
        if line.lower().startswith(".subckt "):
            word = line.split()
            pins[word[1]] = word[2:]
    return pins


def driver_inputs(cell, pin, level):
    """Input values that hold the driver's output at the level, or None where the cell is not one the deck can hold."""
    high = level == "high"
    short = cell.replace("sky130_fd_sc_hd__", "")
    if re.match(r"(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$", short):
        return {"A": high}
    if re.match(r"(inv|clkinv|clkinvlp)_\d+$", short):
        return {"A": not high}
    if re.match(r"mux2_\d+$", short):
        return {"A0": high, "A1": high, "S": False}
    if short == "conb_1":
        return {}
    return None


GRID_S = 1e-13
RETRY_STEP_S = 2e-13


def deck(case, net, node_net, pins, out, alignment):
    corner, temperature, supply = CORNERS[case["corner"]]
    level = case["level"]
    names = {}

    def node(name):
        if name not in names:
            names[name] = f"n{len(names) + 1}"
        return names[name]

    lines = [f"* crosstalk glitch of {case['net']} at {case['corner']}, quiet level {level}, aggressors {alignment}",
             f".option scale=1e-6 method=gear",
             f".lib {MODELS} {corner}",
             f".include {CELLS}",
             f".temp {temperature}",
             f"vdd vpwr 0 dc {supply}"]
    for index, (a, b, ohm) in enumerate(net.res):
        lines.append(f"r{index} {node(a)} {node(b)} {max(ohm, 1e-3):.6g}")
    for index, (name, value) in enumerate(net.ground.items()):
        if value > 0.0:
            lines.append(f"cg{index} {node(name)} 0 {value:.6g}")
    ramps = {a["net"]: a["ramp_s"] for a in case["aggressors"]}
    # together: every ramp starts at once; peaks: each ramp starts so that its own peak at the worst
    # receiving pin comes at one time
    latest = max(a["peak_s"] for a in case["aggressors"])
    delays = {a["net"]: (latest - a["peak_s"] if alignment == "peaks" else 0.0) for a in case["aggressors"]}
    sources = {}
    start, end = (0.0, supply) if level == "low" else (supply, 0.0)
    t0 = 0.1e-9
    for index, (own, other, value) in enumerate(net.coupling):
        aggressor = node_net[other]
        if aggressor not in ramps:
            continue
        if aggressor not in sources:
            sources[aggressor] = f"a{len(sources) + 1}"
            # The ramps start and end on a grid of 0.1 ps, each at most 0.1 ps shorter than its slew gives, which
            # only steepens it. With a ramp ending at 160.774 ps one deck of release 1.2 stopped at that time
            # with the simulator's "timestep too small"; on the grid it ran.
            begin = round((t0 + delays[aggressor]) / GRID_S) * GRID_S
            ramp = max(int(max(ramps[aggressor], 1e-12) / GRID_S), 1) * GRID_S
            lines.append(f"v{sources[aggressor]} {sources[aggressor]} 0 pwl(0 {start} {begin:.7g} {start} {begin + ramp:.7g} {end})")
        lines.append(f"cc{index} {node(own)} {sources[aggressor]} {value:.6g}")
    if set(sources) != set(ramps):
        raise ValidateError(f"{case['net']}: aggressors {sorted(set(ramps) - set(sources))[:4]} have no coupling in the SPEF")
    cell, pin = case["driver_cell"], case["driver_pin"]
    held = driver_inputs(cell, pin, level)
    if held is None:
        raise ValidateError(f"{case['net']}: the deck cannot hold a {cell} driver")
    terminals = []
    for name in pins[cell]:
        if name in SUPPLY_PINS:
            terminals.append(SUPPLY_PINS[name])
        elif name == pin:
            terminals.append(node(case["driver_node"]))
        elif name in held:
            terminals.append("vpwr" if held[name] else "0")
        else:
            terminals.append(f"open_drv_{name}")
    lines.append(f"xdriver {' '.join(terminals)} {cell}")
    probes = []
    for index, receiver in enumerate(case["receivers"]):
        rcell, rpin = receiver["cell_full"], receiver["pin"]
        probes.append(node(receiver["node"]))
        if rcell not in pins:
            continue
        terminals = []
        for name in pins[rcell]:
            if name in SUPPLY_PINS:
                terminals.append(SUPPLY_PINS[name])
            elif name == rpin:
                terminals.append(node(receiver["node"]))
            elif name in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"):
                terminals.append(f"open_r{index}_{name}")
            else:
                terminals.append("0")
        lines.append(f"xr{index} {' '.join(terminals)} {rcell}")
    span = case["span_s"] + max(delays.values())
    step = max(1e-12, span / 4000)
    lines += [f".tran {step:.3g} {t0 + span:.6g}",
              ".control",
              "set wr_singlescale",
              "option numdgt=7",
              "run",
              f"wrdata {out.name}.dat " + " ".join(f"v({p})" for p in probes),
              ".endc",
              ".end"]
    return "\n".join(lines) + "\n", probes, supply


def simulate(text, out):
    out.with_suffix(".sp").write_text(text)
    try:
        result = subprocess.run(["ngspice", "-b", out.with_suffix(".sp").name], cwd=out.parent, capture_output=True,
                                text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        raise ValidateError(f"{out.name}: ngspice did not end within {TIME_LIMIT_S} s")
    out.with_suffix(".log").write_text(result.stdout + result.stderr)
    # A deck of build 150a stopped with "timestep too small" at a driver's body diode as its ramps ended,
    # whatever the tolerances; with the step held to 0.2 ps it ran. Such a deck runs once more that way,
    # and the first run's log is kept beside it.
    held = re.sub(r"^(\.tran \S+ \S+)$", rf"\1 0 {RETRY_STEP_S:g}", text, count=1, flags=re.M)
    if "Timestep too small" in result.stdout + result.stderr and held != text:
        out.with_suffix(".log").rename(out.with_name(out.name + "_first.log"))
        return simulate(held, out)
    data = out.parent / f"{out.name}.dat"
    if result.returncode != 0 or not data.exists() or re.search(r"^Error", result.stdout + result.stderr, re.M):
        raise ValidateError(f"{out.name}: ngspice failed, see {out.with_suffix('.log')}")
    rows = [list(map(float, line.split())) for line in data.read_text().splitlines() if line.strip()]
    if len(rows) < 10:
        raise ValidateError(f"{out.name}: ngspice wrote {len(rows)} points")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["ngspice runs of the worst victims against the glitch bound (fractions of the corner's supply)",
             "class  corner level aggressors  net -> receiver: ngspice, linear with ramps starting together, bound"]
    failures = 0
    try:
        cases = json.loads(Path(args.cases).read_text())
        spefs = dict(item.split("=", 1) for item in args.spef)
        pins = cell_pins()
        loaded = {}
        if not cases:
            raise ValidateError("no cases to run")
        (out / ".spiceinit").write_text("set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads=1\n")
        decks = []
        for index, case in enumerate(cases):
            if case["corner"] not in loaded:
                loaded[case["corner"]] = spef.read(spefs[case["corner"]])
            nets, node_net = loaded[case["corner"]]
            for alignment in ("together", "peaks"):
                decks.append((case, alignment, f"case{index}_{alignment}",
                              deck(case, nets[case["net"]], node_net, pins, out / f"case{index}_{alignment}", alignment)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda item: simulate(item[3][0], out / item[2]), decks))
        for (case, alignment, name, (text, probes, supply)), rows in zip(decks, results):
            for r, receiver in enumerate(case["receivers"]):
                values = [row[r + 1] for row in rows]
                rest = 0.0 if case["level"] == "low" else supply
                peak = max(abs(v - rest) for v in values) / supply
                ok = receiver["bound"] >= peak
                failures += 0 if ok else 1
                again = "  (run again, step held)" if (out / f"{name}_first.log").exists() else ""
                lines.append(f"{case['kind']:6} {case['corner']:6} {case['level']:5} {alignment:8}  {case['net']} -> {receiver['name']}: "
                             f"{peak:.3f}, {receiver['aligned']:.3f}, {receiver['bound']:.3f}{'' if ok else '  BOUND BELOW NGSPICE'}{again}")
    except (ValidateError, spef.SpefError, OSError, KeyError, ValueError, IndexError) as error:
        lines.append(f"glitch bound against ngspice: FAIL, {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(lines[-1])
        return 2
    verdict = (f"glitch bound against ngspice: {'FAIL' if failures else 'PASS'}, "
               f"{failures} of {2 * sum(len(c['receivers']) for c in cases)} receiving pins above the bound in {len(decks)} runs")
    lines.append(verdict)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
