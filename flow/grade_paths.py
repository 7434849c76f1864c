import argparse
import re
import statistics
import sys
from pathlib import Path

SUMMARY = re.compile(r"(setup|hold) (func|shift) (ss|tt|ff): (-?[0-9.]+) ns \(bound\)(?:, (-?[0-9.]+) ns \(windows\))?")


def fail(text):
    print(f"grade paths: ERROR {text}")
    sys.exit(2)


# rows by kind; a kind's first row names its fields
def read_rows(path, kinds):
    if not path.is_file():
        fail(f"{path} does not exist")
    fields, rows = {}, {kind: [] for kind in kinds}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        kind, *values = line.split("\t")
        if kind not in kinds:
            fail(f"{path}:{number}: line not understood: {line}")
        if kind not in fields:
            fields[kind] = values
            continue
        if len(values) != len(fields[kind]):
            fail(f"{path}:{number}: {len(values)} fields where {len(fields[kind])} were written: {line}")
        rows[kind].append(dict(zip(fields[kind], values)))
    return rows


def read_summary(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text().splitlines()
    if not text or not text[0].startswith("crosstalk delay "):
        fail(f"{path}: no title line")
    checks = [line for line in text[1:] if SUMMARY.fullmatch(line)]
    if len(checks) != len(text) - 1 or not checks:
        fail(f"{path}: lines not understood")
    return text


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        fail(f"{path}: {key} of {row} is no number")


# a port, an sram, the lanes, or the leading hierarchy with the named registers apart
def unit(name):
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0]
    macro = re.match(r"(u_\w+)\.u_bank\d+\.u_macro$", instance)
    if macro:
        return f"{macro[1]} sram"
    if instance.startswith("g_lane["):
        return "g_lane"
    families = {r"u_dict\.g_capture": "u_dict.g_capture", r"u_dict\.bank_s2\[": "u_dict.bank_s2",
                r"u_sched\.descriptor_s2\[": "u_sched.descriptor_s2", r"u_out\.word\[": "u_out.word",
                r"u_run_queue\.g_table": "u_run_queue.g_table", r"u_parser\.buffer\[": "u_parser.buffer"}
    for pattern, family in families.items():
        if re.match(pattern, instance):
            return family
    return instance.split(".")[0] if "." in instance else "top"


def edge_kind(row):
    start = row["startpoint"].rsplit("/", 1)[0]
    end = row["endpoint"].rsplit("/", 1)[0]
    if "/" in row["startpoint"] and start == end:
        return "loop"
    kinds = {"^^": "full", "v^": "fall launch", "^v": "fall capture", "vv": "full fall"}
    edges = row["launch_edge"] + row["capture_edge"]
    if edges not in kinds:
        fail(f"edges {edges} not understood on {row['endpoint']}")
    return kinds[edges]


def median(values):
    return statistics.median(values) if values else float("nan")


def plain_section(folder, period, lines):
    sessions = {}
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            path = folder / f"plain_{mode}_{corner}.tsv"
            header = path.read_text().splitlines()[0] if path.is_file() else ""
            found = re.search(r"clk period ([\d.]+) ns", header)
            if mode == "func" and (not found or abs(float(found[1]) - period) > 1e-6):
                fail(f"{path} does not time clk at {period} ns: {header}")
            rows = read_rows(path, ["slack"])["slack"]
            if not rows:
                fail(f"{path} holds no timing")
            sessions[mode, corner] = rows
    lines += ["plain timing, sign-off's settings (recovery and gating checks on), clk at %g ns in func" % period,
              f"{'mode':6} {'check':14} {'worst':>8} {'failing':>8}  worst path"]
    for mode in ("func", "shift"):
        for check, corner in (("setup", "ss"), ("hold", "ff")):
            rows = [row for row in sessions[mode, corner] if row["check"] == check]
            total = [row for row in rows if row["group"] == "all"]
            if len(total) != 1:
                fail(f"no overall {check} row for {mode} at {corner}")
            worst = min((row for row in rows if row["group"] != "all"), key=lambda row: float(row["worst_slack"]))
            lines.append(f"{mode:6} {check + ' at ' + corner:14} {float(total[0]['worst_slack']):8.3f} "
                         f"{int(total[0]['failing_ends']):8d}  {worst['worst_start']} -> {worst['worst_end']} ({worst['group']})")
    lines.append("")


def paths_section(folder, limit, lines):
    path = folder / "paths_func_ss.tsv"
    rows = read_rows(path, ["end", "outside", "group", "worst"])
    if not rows["end"] or not rows["group"] or len(rows["worst"]) != 1:
        fail(f"{path} is incomplete")
    ends = [row for row in rows["end"] if row["capture_clock"] == "clk"]
    if not ends:
        fail(f"{path} has no clk end")
    groups = {}
    for row in ends:
        plain, bound = number(row, "plain_slack", path), number(row, "bound_slack", path)
        launch, capture = number(row, "plain_launch", path), number(row, "plain_capture", path)
        clock = (number(row, "bound_launch", path) - launch) + (capture - number(row, "bound_capture", path)) \
            - (number(row, "bound_crpr", path) - number(row, "plain_crpr", path))
        key = (unit(row["startpoint"]), unit(row["endpoint"]), edge_kind(row))
        groups.setdefault(key, []).append((plain, bound, plain - bound, launch, capture, clock))
    lines += [f"setup at ss, func: {len(ends)} clk ends under {limit:g} ns plain, each end's worst path, grouped by start unit,"
              " end unit and edge kind; bound = coupling x2 late and x0 early on the same start and end; share = plain - bound;",
              "launch and capture = plain clock latencies, skew = capture - launch; clock = the part of the share that the clock",
              "paths take (later launch, earlier capture, less the reconvergence credit); medians except the slacks, ns",
              f"{'start unit':21} {'end unit':20} {'kind':11} {'ends':>4} {'plain':>6} {'bound':>6} {'<0':>3} "
              f"{'share':>5} {'launch':>6} {'capture':>7} {'skew':>5} {'clock':>5}"]
    for key, values in sorted(groups.items(), key=lambda item: min(value[1] for value in item[1])):
        plain, bound, share, launch, capture, clock = zip(*values)
        lines.append(f"{key[0]:21} {key[1]:20} {key[2]:11} {len(values):4d} {min(plain):6.3f} {min(bound):6.3f} "
                     f"{sum(value < 0 for value in bound):3d} {median(share):5.2f} {median(launch):6.2f} {median(capture):7.2f} "
                     f"{median([c - l for l, c in zip(launch, capture)]):5.2f} {median(clock):5.2f}")
    failing = sum(1 for values in groups.values() for value in values if value[1] < 0)
    lines.append(f"{failing} of these ends are negative with the bound; worst bound slack of the session "
                 f"{number(rows['worst'][0], 'slack', path):.3f} ns (full reconvergence credit)")
    outside = rows["outside"]
    if outside:
        by_key = {}
        for row in outside:
            key = (unit(row["startpoint"]), unit(row["endpoint"]), edge_kind(row))
            by_key.setdefault(key, []).append(number(row, "bound_slack", path))
        lines.append(f"{len(outside)} more ends are negative with the bound from a plain slack of {limit:g} ns or more:")
        for key, values in sorted(by_key.items(), key=lambda item: min(item[1])):
            lines.append(f"  {key[0]:21} {key[1]:20} {key[2]:11} {len(values):4d} ends, worst bound {min(values):6.3f}")
    lines.append("")

    names = {"dict_read": "dictionary SRAM read, half cycle", "run_read": "run queue SRAM read, half cycle",
             "dict_select_lanes": "dictionary bank select to lanes", "dict_data_lanes": "dictionary bank data to lanes",
             "descriptor_lanes": "fetch descriptor to lanes", "word_counts": "u_out.word to run counts",
             "word_buffer": "u_out.word to parser buffer", "u_parser_loop": "parser one-cycle loops",
             "u_run_decoder_loop": "run decoder one-cycle loops", "in_data": "port in_data", "in_valid": "port in_valid",
             "in_ready": "port in_ready", "out_ready": "port out_ready", "out_data": "port out_data",
             "out_valid": "port out_valid", "out_last": "port out_last"}
    found = {row["name"]: row for row in rows["group"]}
    missing = set(names) - set(found)
    if missing:
        fail(f"{path} lacks the groups {', '.join(sorted(missing))}")
    table_ends = {(row["startpoint"], row["endpoint"]) for row in ends}
    lines += [f"requested groups at ss, func, each timed alone: ends under {limit:g} ns by the group's own paths (plain/bound),"
              " whether any is an end's worst path in the table above, and the group's worst path, ns",
              f"{'group':32} {'ends':>7} {'table':>5} {'plain':>6} {'bound':>6}  worst plain path"]
    for name, label in names.items():
        row = found[name]
        if row["plain_slack"] == "none":
            lines.append(f"{label:32} {'-':>7} {'-':>5} {'-':>6} {'-':>6}  no timed path")
            continue
        starts = {end["startpoint"] for end in ends if name_matches(name, end)}
        shown = "yes" if starts else "no"
        lines.append(f"{label:32} {row['plain_ends'] + '/' + row['bound_ends']:>7} {shown:>5} {float(row['plain_slack']):6.3f} "
                     f"{float(row['bound_slack']):6.3f}  {row['plain_start']} -> {row['plain_end']} ({row['plain_edges']})")
    lines.append("")
    return found


# the specification's budgets on the final layout: each SRAM read at least 3 ns, each loop 10 % of the period
def budget_section(found, period, lines):
    budgets = [("dict_read", 3.0), ("run_read", 3.0), ("u_parser_loop", 0.1 * period), ("u_run_decoder_loop", 0.1 * period)]
    misses = 0
    lines.append("budgets at ss, func, plain slack against the specification's budget, ns")
    for name, budget in budgets:
        value = found[name]["plain_slack"]
        if value == "none":
            lines.append(f"{name:20} no timed path  FAIL")
            misses += 1
            continue
        ok = float(value) >= budget
        misses += 0 if ok else 1
        lines.append(f"{name:20} {float(value):6.3f} {budget:6.3f}  {'pass' if ok else 'FAIL'}")
    lines.append(f"budgets: {'PASS' if misses == 0 else 'FAIL'}, {misses} of {len(budgets)} below their budget")
    lines.append("")
    return misses


def name_matches(name, row):
    start, end = row["startpoint"], row["endpoint"]
    tests = {
        "dict_read": re.match(r"u_dict\.u_bank\d\.u_macro/", start),
        "run_read": re.match(r"u_run_queue\.u_bank\d\.u_macro/", start),
        "dict_select_lanes": start.startswith("u_dict.bank_s2") and end.startswith("g_lane["),
        "dict_data_lanes": start.startswith("u_dict.g_capture") and end.startswith("g_lane["),
        "descriptor_lanes": start.startswith("u_sched.descriptor_s2") and end.startswith("g_lane["),
        "word_counts": start.startswith("u_out.word[") and end.startswith("u_run_queue.g_table"),
        "word_buffer": start.startswith("u_out.word[") and end.startswith("u_parser.buffer["),
        "u_parser_loop": start.startswith("u_parser.") and start.rsplit("/", 1)[0] == end.rsplit("/", 1)[0],
        "u_run_decoder_loop": start.startswith("u_run_decoder.") and start.rsplit("/", 1)[0] == end.rsplit("/", 1)[0],
        "in_data": start.startswith("in_data["), "in_valid": start == "in_valid", "in_ready": end == "in_ready",
        "out_ready": start == "out_ready", "out_data": end.startswith("out_data["), "out_valid": end == "out_valid",
        "out_last": end == "out_last"}
    return bool(tests[name])


def ready_section(folder, lines):
    kinds = ["cell", "end", "bound"]
    ff = read_rows(folder / "ready_func_ff.tsv", kinds)
    ss = read_rows(folder / "ready_func_ss.tsv", kinds)
    for name, rows in (("ff", ff), ("ss", ss)):
        if not rows["end"] or len(rows["bound"]) != len(rows["end"]):
            fail(f"ready_func_{name}.tsv is incomplete")
    cells_ss = {row["instance"]: row for row in ss["cell"]}
    if set(cells_ss) != {row["instance"] for row in ff["cell"]}:
        fail("the delay cells of out_ready's fan-out differ between ss and ff")
    stem = [row for row in ff["cell"] if row["behind_logic"] == "0"]
    masters = {}
    for row in ff["cell"]:
        masters.setdefault(row["master"].replace("sky130_fd_sc_hd__", ""), []).append(row)
    lines += [f"out_ready: {len(ff['cell'])} delay cells in its fan-out cone, {len(stem)} on the stem before the first logic cell;"
              " delay = late at ss (worst of rise and fall) and early at ff (least of rise and fall), ns",
              f"{'instance':12} {'master':20} {'depth':>5} {'after':14} {'ss':>6} {'ff':>6}"]
    order = sorted(ff["cell"], key=lambda row: (-max(float(cells_ss[row['instance']]['delay_rise']),
                                                    float(cells_ss[row['instance']]['delay_fall'])), row["instance"]))
    for row in order:
        other = cells_ss[row["instance"]]
        lines.append(f"{row['instance']:12} {row['master'].replace('sky130_fd_sc_hd__', ''):20} {row['depth']:>5} "
                     f"{row['parent']:14} {max(float(other['delay_rise']), float(other['delay_fall'])):6.3f} "
                     f"{min(float(row['delay_rise']), float(row['delay_fall'])):6.3f}")
    lines.append("by master: " + ", ".join(f"{len(rows)} {master}" for master, rows in sorted(masters.items())))
    lines.append("")

    setup = {row["endpoint"]: row for row in ss["end"]}
    setup_bound = {row["endpoint"]: row for row in ss["bound"]}
    hold_bound = {row["endpoint"]: row for row in ff["bound"]}
    if set(setup) != {row["endpoint"] for row in ff["end"]}:
        fail("out_ready reaches other ends at ss than at ff")
    lines += [f"out_ready's {len(ff['end'])} ends: hold at ff from out_ready and the delay cells' part of that path (pad), slack less"
              " pad (need < 0 means the end needs it), the same with the coupling bound, the end's own worst hold (any start)",
              "less its pad, and setup at ss from out_ready with its pad, ns",
              f"{'end':36} {'hold':>6} {'pad':>5} {'-pad':>6} {'bound':>6} {'-pad':>6} {'own-pad':>7} "
              f"{'setup':>6} {'pad':>5} {'bound':>6}  own worst hold start"]
    needs = []
    for row in sorted(ff["end"], key=lambda row: float(row["slack"])):
        name = row["endpoint"]
        hold, pad = float(row["slack"]), float(row["padding"])
        bound = hold_bound[name]
        bound_net = float(bound["slack"]) - float(bound["padding"])
        own = min(float(row["own_slack"]) - float(row["own_padding"]), float(bound["own_slack"]) - float(bound["own_padding"]))
        own_plain = float(row["own_slack"]) - float(row["own_padding"])
        if min(hold - pad, bound_net) < 0:
            needs.append((name, "out_ready", "plain" if hold - pad < 0 else "with the bound", min(hold - pad, bound_net), row))
        elif row["own_start"] != "out_ready" and own < 0:
            needs.append((name, row["own_start"], "plain" if own_plain < 0 else "with the bound", own, row))
        lines.append(f"{name.replace('$_', ' ').split(' ')[0] + '/' + name.rsplit('/', 1)[1]:36} {hold:6.3f} {pad:5.3f} "
                     f"{hold - pad:6.3f} {float(bound['slack']):6.3f} {bound_net:6.3f} {own:7.3f} "
                     f"{float(setup[name]['slack']):6.3f} {float(setup[name]['padding']):5.3f} "
                     f"{float(setup_bound[name]['slack']):6.3f}  {row['own_start']}")
    lines.append("")

    # a pad that out_ready's path needs belongs where that path leaves the other ends' paths, and one that
    # another start needs belongs on that start's branch, before it meets out_ready's path
    users = {}
    for row in ff["end"]:
        for cell in row["cells"].split(","):
            users.setdefault(cell, set()).add(row["endpoint"])
    delay_cells = {row["instance"] for row in ff["cell"]}
    plain_needs = sum(need[2] == "plain" for need in needs)
    lines.append(f"ends that need their padding (slack less pad below zero): {plain_needs} plain, "
                 f"{len(needs) - plain_needs} more with the bound")
    for name, start, case, value, row in needs:
        path = row["cells"].split(",")
        if start == "out_ready":
            own = [cell for cell in path if users[cell] == {name}]
            place = f"on out_ready's branch to this end alone, from {own[0]}" if own else "at the end itself"
            if own and all(cell in own for cell in path if cell in delay_cells):
                place += ", where it stands"
        else:
            merge = next((cell for cell in row["own_cells"].split(",")[1:] if cell in path), None)
            place = f"on the branch from {start} before {merge}" if merge else f"on the branch from {start}"
        lines.append(f"  {name}: {value:.3f} {case} for {start}; the pad belongs {place}")
    stem_cost = sum(max(float(cells_ss[row["instance"]]["delay_rise"]), float(cells_ss[row["instance"]]["delay_fall"]))
                    for row in stem)
    pads = [float(row["padding"]) for row in ss["end"]]
    late = [float(row["slack"]) + float(row["padding"]) for row in ss["bound"] if float(row["slack"]) < 0]
    if stem:
        lines.append(f"the stem's delay cells cost every end {stem_cost:.3f} ns of setup at ss")
    else:
        lines.append("no delay cell stands on the stem, so no end pays for another's padding there")
    lines.append(f"the pads behind the logic cost out_ready's setup paths at ss {min(pads):.3f} to {max(pads):.3f} ns"
                 f" (median {median(pads):.3f})")
    if late:
        lines.append(f"{len(late)} of out_ready's ends are negative at ss with the bound; without the pads on their paths"
                     f" the worst of them would read {min(late):.3f} ns")
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="summary of the speed grade's timing sessions")
    parser.add_argument("--timing", required=True, type=Path, help="folder of flow/grade_paths.tcl's sessions")
    parser.add_argument("--si", required=True, type=Path, help="the crosstalk-delay check's delay.rpt")
    parser.add_argument("--period", required=True, type=float, help="clk period of the grade, ns")
    parser.add_argument("--limit", type=float, default=2.5, help="setup slack under which ends are listed, ns")
    parser.add_argument("--report", required=True, type=Path)
    options = parser.parse_args()

    lines = []
    plain_section(options.timing, options.period, lines)
    lines += ["crosstalk-delay check (flow/si/check.sh delay), its delay.rpt:"]
    lines += ["  " + line for line in read_summary(options.si)]
    lines.append("")
    found = paths_section(options.timing, options.limit, lines)
    misses = budget_section(found, options.period, lines)
    ready_section(options.timing, lines)
    options.report.write_text("\n".join(lines))
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
