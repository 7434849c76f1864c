#!/usr/bin/env python3
"""Report of the crosstalk-delay check's worst paths timed again with the late coupling at another factor.

usage: factor.py --reference DIR --measured DIR --factor F --count N --checks LIST --level NAME --report FILE

Both folders are delay-check runs with path lists: the reference at the check's own factor of two, which
chose the paths, and the measured run at F, which timed the same paths again. A missing list or summary
line, a line that is not understood or a list of other paths stops the report with exit status 2.
"""

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"(setup|hold) (func|shift) (ss|tt|ff): (-?[0-9.]+) ns \(bound\)(?:, (-?[0-9.]+) ns \(windows\))?")


class ReportError(Exception):
    pass


def read_summary(folder):
    """Bound and windows figure (None where the bound held) of each check in a run's delay.rpt."""
    path = Path(folder) / "delay.rpt"
    if not path.is_file():
        raise ReportError(f"no summary {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("crosstalk delay "):
        raise ReportError(f"{path}: no title line")
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        match = SUMMARY.fullmatch(line)
        if not match:
            raise ReportError(f"{path}:{number}: line not understood: {line}")
        key = match.group(1, 2, 3)
        if key in figures:
            raise ReportError(f"{path}:{number}: {' '.join(key)} given twice")
        figures[key] = (match.group(4), match.group(5))
    return figures


def read_paths(path):
    """Startpoint, endpoint and slack of each path of a list."""
    if not path.is_file():
        raise ReportError(f"no path list {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(r"-?[0-9]+\.[0-9]{3}", fields[2]):
            raise ReportError(f"{path}:{number}: line not understood: {line}")
        rows.append(tuple(fields))
    if not rows:
        raise ReportError(f"{path}: no paths")
    return rows


def described(figures):
    return f"{figures[0]} ns (bound)" + (f", {figures[1]} ns (windows)" if figures[1] is not None else "")


def column(folder, variant, key, figure, pairs):
    """Slacks of a run's list in the order of the reference's paths, or None where that run has no such list."""
    path = Path(folder) / f"paths_{variant}_{'_'.join(key)}.tsv"
    if figure is None:
        if path.exists():
            raise ReportError(f"{path}: a list where the check ran no {variant} timing")
        return None
    rows = read_paths(path)
    if [row[:2] for row in rows] != pairs:
        raise ReportError(f"{path}: other paths than the reference's list")
    return [row[2] for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--measured", required=True)
    parser.add_argument("--factor", required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    factor = f"x{float(args.factor):g}"
    checks = [tuple(item.split(":")) for item in args.checks.split()]

    sections = []
    summary = []
    try:
        reference = read_summary(args.reference)
        measured = read_summary(args.measured)
        for key in checks:
            name = " ".join(key)
            for run, figures in ((args.reference, reference), (args.measured, measured)):
                if key not in figures:
                    raise ReportError(f"{run}/delay.rpt: no line for {name}")
            chosen = read_paths(Path(args.reference) / f"paths_bound_{'_'.join(key)}.tsv")
            if len(chosen) > args.count:
                raise ReportError(f"{args.reference}: {len(chosen)} paths of {name}, more than {args.count}")
            pairs = [row[:2] for row in chosen]
            worst = min((row[2] for row in chosen), key=float)
            if worst != reference[key][0]:
                raise ReportError(f"{args.reference}: worst listed path of {name} at {worst} ns, the check at {reference[key][0]} ns")
            columns = [
                column(args.reference, "bound", key, reference[key][0], pairs),
                column(args.reference, "windows", key, reference[key][1], pairs),
                column(args.measured, "bound", key, measured[key][0], pairs),
                column(args.measured, "windows", key, measured[key][1], pairs),
            ]

            lines = [name, f"{'x2 bound':>10}{'x2 windows':>12}{factor + ' bound':>10}{factor + ' windows':>12}  startpoint -> endpoint"]
            judged = {"reference": [], "measured": []}
            for index, (start, end) in enumerate(pairs):
                values = [slacks[index] if slacks else "-" for slacks in columns]
                lines.append(f"{values[0]:>10}{values[1]:>12}{values[2]:>10}{values[3]:>12}  {start} -> {end}")
                # each run judges a path by its windows where it refined the bound
                judged["reference"].append(float(values[1] if columns[1] else values[0]))
                judged["measured"].append(float(values[3] if columns[3] else values[2]))
            sections.append("\n".join(lines))

            negative = {run: sum(value < 0 for value in values) for run, values in judged.items()}
            summary.append(f"{name}: {factor} {described(measured[key])}, {negative['measured']} of {len(pairs)} paths "
                           f"negative, worst {min(judged['measured']):.3f} ns; x2 {described(reference[key])}, "
                           f"{negative['reference']} negative")
    except (OSError, ReportError) as error:
        print(f"crosstalk factor: FAIL, {error}")
        return 2

    title = (f"crosstalk delay with the late coupling {factor}, {args.level}: the {args.count} worst paths of each check "
             f"at x2, timed again at {factor}; slack in ns")
    text = "\n\n".join([title] + sections + ["\n".join(summary)]) + "\n"
    Path(args.report).write_text(text)
    print("\n".join(summary))
    print(f"crosstalk factor: measured, report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
