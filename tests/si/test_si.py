#!/usr/bin/env python3
"""Checks of the crosstalk tools on small nets whose answers are known, and on bad inputs."""

import math
import subprocess
import sys
import tempfile
from pathlib import Path

root = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "flow" / "si"))
import characterize  # noqa: E402
import glitch  # noqa: E402
import spef  # noqa: E402

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DATE "x"
*VENDOR "x"
*PROGRAM "x"
*VERSION "x"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 victim
*2 aggressor
*3 u_buf
*4 u_flop
*5 u_nand
*6 u_load
*7 root
*8 u_mux

*PORTS
clk I
ring_clk I
scan_en I
test_mode I

*D_NET clk 0.001
*CONN
*P clk I
*CAP
1 clk 0.001
*END

*D_NET ring_clk 0.001
*CONN
*P ring_clk I
*CAP
1 ring_clk 0.001
*END

*D_NET scan_en 0.001
*CONN
*P scan_en I
*CAP
1 scan_en 0.001
*END

*D_NET test_mode 0.001
*CONN
*P test_mode I
*CAP
1 test_mode 0.001
*END

*D_NET *7 0.002
*CONN
*I *8:X O *D sky130_fd_sc_hd__mux2_1
*I *3:A I *D sky130_fd_sc_hd__buf_8
*CAP
1 *8:X 0.001
2 *3:A 0.001
*RES
1 *8:X *3:A 1
*END

*D_NET *1 {victim_total}
*CONN
*I *3:X O *D sky130_fd_sc_hd__buf_8
*I *4:RESET_B I *D sky130_fd_sc_hd__sdfrtp_1
*CAP
1 *3:X 0.001
2 *4:RESET_B {ground}
3 *4:RESET_B *2:1 {coupling}
*RES
1 *3:X *4:RESET_B 0.5
*END

*D_NET *2 {aggressor_total}
*CONN
*I *5:Y O *D sky130_fd_sc_hd__nand2_1
*I *6:A I *D sky130_fd_sc_hd__buf_1
*CAP
1 *5:Y 0.002
2 *2:1 0.001
3 *6:A 0.001
4 *2:1 *4:RESET_B {coupling}
*RES
1 *5:Y *2:1 10
2 *2:1 *6:A 10
*END
"""


def write(folder, ground=0.030, coupling=0.020, extra=""):
    text = SPEF.format(ground=ground, coupling=coupling, victim_total=0.001 + ground + coupling,
                       aggressor_total=0.004 + coupling) + extra
    path = Path(folder) / "t.spef"
    path.write_text(text)
    return path


def run_glitch(folder, spef_file, slew="0.1", hold=None, corner="ss", nets=None, limits=None):
    slews = Path(folder) / "slews.tsv"
    slews.write_text(f"aggressor\t{slew}\t{slew}\nvictim\t0.1\t0.1\n")
    sdc = Path(folder) / "t.sdc"
    sdc.write_text("set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]\n")
    report = Path(folder) / "glitch.rpt"
    command = [sys.executable, str(root / "flow/si/glitch.py"), "--spef", f"{corner}={spef_file}", "--slews", f"{corner}={slews}",
               "--hold", str(hold or root / "flow/si/hold.tsv"), "--limits", str(limits or root / "flow/si/limits.tsv"),
               "--transfer", str(root / "flow/si/transfer.tsv"),
               "--sdc", str(sdc), "--report", str(report)] + (["--nets", str(nets)] if nets else [])
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, report


def lumped(ground, coupling, hold, ramp, supply):
    capacitance = ground + coupling
    tau = hold * capacitance
    return supply * coupling / capacitance * tau / ramp * (1.0 - math.exp(-ramp / tau))


failures = []


def expect(name, condition, detail=""):
    print(f"{'pass' if condition else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not condition:
        failures.append(name)


with tempfile.TemporaryDirectory() as folder:
    # a victim of two nodes joined by half an ohm acts as one node of 51 fF, so the bound equals the lumped answer
    spef_file = write(folder)
    status, output, report = run_glitch(folder, spef_file)
    hold = glitch.read_tsv(root / "flow/si/hold.tsv", ("cell", "pin", "corner", "level"))
    r_low = float(hold[("sky130_fd_sc_hd__buf_8", "X", "ss", "low")]["r_hold_ohm"])
    expected = lumped(31e-15, 20e-15, r_low, 0.1e-9 * glitch.RAMP_PER_SLEW, 1.60) / 1.60
    text = report.read_text() if report.exists() else ""
    found = [line for line in text.splitlines() if line.split()[:3] == ["reset", "ss", "low"]]
    value = float(found[0].split()[3]) if found else float("nan")
    expect("lumped victim: bound equals the closed form", abs(value - expected) <= 0.005 * expected + 0.0005,
           f"{value:.4f} against {expected:.4f}")
    expect("lumped victim: pass under the limit", status == 0, output.strip().splitlines()[-1] if output.strip() else "")

    # a step aggressor with most of the capacitance coupled breaks the limit
    spef_file = write(folder, ground=0.005, coupling=0.200)
    status, output, report = run_glitch(folder, spef_file, slew="0.001")
    expect("heavy coupling: the check fails", status == 1, output.strip().splitlines()[-1] if output.strip() else "")

    # coupling at the driver's own pin, far from the receiver behind 2 kohm: the driver's pin leaves the
    # holding range although the receiver stays under its limit
    text = write(folder, ground=0.030, coupling=0.120).read_text()
    text = text.replace("3 *4:RESET_B *2:1", "3 *3:X *2:1").replace("4 *2:1 *4:RESET_B", "4 *2:1 *3:X")
    text = text.replace("1 *3:X *4:RESET_B 0.5", "1 *3:X *4:RESET_B 2000").replace("2 *4:RESET_B 0.03", "2 *4:RESET_B 0.4")
    spef_file = Path(folder) / "t.spef"
    spef_file.write_text(text)
    status, output, report = run_glitch(folder, spef_file, slew="0.001")
    rows = report.read_text().split("worst 25 pins")[-1].splitlines() if report.exists() else []
    failing = [line for line in rows if " bound " in line and float(line.split(" bound ")[1].split()[0]) > 0.30]
    expect("coupling at the driver: fails on the holding range",
           status == 1 and failing and all("(driver, holding range)" in line for line in failing),
           output.strip().splitlines()[-1] if output.strip() else "")

    # a neighbour without a transition that no tie cell holds stops the check
    spef_file = write(folder)
    slews = Path(folder) / "slews.tsv"
    status, output, _ = run_glitch(folder, spef_file, slew="-")
    expect("untimed neighbour without a tie: error", status == 2 and "no tie cell holds it" in output, output.strip()[-120:])

    # a line that the reader does not know stops the check
    spef_file = write(folder, extra="*BOGUS 1\n")
    status, output, _ = run_glitch(folder, spef_file)
    expect("unknown SPEF line: error", status == 2 and "unknown line" in output, output.strip()[-120:])

    # a driver without a holding resistance stops the check
    short = Path(folder) / "hold.tsv"
    short.write_text("".join(line + "\n" for line in (root / "flow/si/hold.tsv").read_text().splitlines()
                             if "__buf_8\t" not in line))
    spef_file = write(folder)
    status, output, _ = run_glitch(folder, spef_file, hold=short)
    expect("driver without a model: error", status == 2 and "no holding resistance" in output, output.strip()[-120:])

    # a receiving pin without a noise limit stops the check
    short = Path(folder) / "limits.tsv"
    short.write_text("".join(line + "\n" for line in (root / "flow/si/limits.tsv").read_text().splitlines()
                             if not line.startswith("sky130_fd_sc_hd__sdfrtp_1\tRESET_B\t")))
    spef_file = write(folder)
    status, output, _ = run_glitch(folder, spef_file, limits=short)
    expect("receiver without a noise limit: error", status == 2 and "no noise limit for sdfrtp_1/RESET_B" in output,
           output.strip()[-120:])

    # a missing SPEF stops the check
    status, output, _ = run_glitch(folder, Path(folder) / "missing.spef")
    expect("missing SPEF: error", status == 2, output.strip()[-120:])

    # coupling grounded at twice its value on the late side and none on the early side
    spef_file = write(folder)
    for side, factor in (("late", 2.0), ("early", 0.0)):
        out = Path(folder) / f"{side}.spef"
        result = subprocess.run([sys.executable, str(root / "flow/si/couple.py"), "--spef", str(spef_file), "--out", str(out),
                                 "--side", side], capture_output=True, text=True)
        nets, _ = spef.read(out)
        victim = nets["victim"]
        expect(f"{side} side: coupling grounded x{factor:g}",
               result.returncode == 0 and not victim.coupling
               and abs(victim.ground["u_flop:RESET_B"] - (0.030 + factor * 0.020) * 1e-12) < 1e-18,
               f"{victim.ground.get('u_flop:RESET_B', 0) * 1e15:.3f} fF")

    # windows that cannot overlap count the coupling once
    windows = Path(folder) / "windows.tsv"
    windows.write_text("victim\t\tclk\t1.0:2.0\naggressor\t\tclk\t5.0:6.0\n")
    out = Path(folder) / "late.spef"
    subprocess.run([sys.executable, str(root / "flow/si/couple.py"), "--spef", str(spef_file), "--out", str(out),
                    "--side", "late", "--windows", str(windows)], capture_output=True, text=True)
    nets, _ = spef.read(out)
    expect("windows apart: coupling once", abs(nets["victim"].ground["u_flop:RESET_B"] - 0.050e-12) < 1e-18)
    windows.write_text("victim\t\tclk\t1.0:2.0\naggressor\t\tclk\t1.5:6.0\n")
    subprocess.run([sys.executable, str(root / "flow/si/couple.py"), "--spef", str(spef_file), "--out", str(out),
                    "--side", "late", "--windows", str(windows)], capture_output=True, text=True)
    nets, _ = spef.read(out)
    expect("windows overlapping: coupling twice", abs(nets["victim"].ground["u_flop:RESET_B"] - 0.070e-12) < 1e-18)

DEF = """VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - victim ( u_buf X ) ( u_flop RESET_B ) + USE SIGNAL
      + ROUTED met1 ( 0 0 ) ( 5000 * ) M1M2_PR
      NEW met2 ( 5000 0 ) ( * 2500 )
      NEW met2 ( 5000 2500 ) RECT ( -70 0 70 300 ) ;
    - root ( u_mux X ) ( u_buf A ) + USE SIGNAL
      + ROUTED met1 ( 0 0 ) ( 1000 * ) ;
END NETS
END DESIGN
"""


def run_worst_nets(folder, def_text, nets):
    def_file = Path(folder) / "t.def"
    def_file.write_text(def_text)
    report = Path(folder) / "worst_nets.rpt"
    result = subprocess.run([sys.executable, str(root / "flow/si/worst_nets.py"), "--def", str(def_file), "--spef",
                             str(Path(folder) / "t.spef"), "--nets", str(nets), "--report", str(report)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, report


with tempfile.TemporaryDirectory() as folder:
    # the glitch check's worst pin of each net, and the worst nets' length, capacitance and coupled share
    spef_file = write(folder)
    nets = Path(folder) / "nets.tsv"
    status, output, report = run_glitch(folder, spef_file, corner="ff", nets=nets)
    rows = glitch.read_tsv(nets, ("net", "corner", "level")) if nets.exists() else {}
    worst = rows.get(("victim", "ff", "high"), {})
    text = report.read_text() if report.exists() else ""
    shown = [line for line in text.splitlines() if line.split()[:3] == ["reset", "ff", "high"]]
    expect("per-net results: the worst pin of each net and level",
           status == 0 and len(rows) == 4 and worst.get("receiver") == "u_flop/RESET_B"
           and bool(shown) and f"{float(worst['bound']):.3f}" == shown[0].split()[3], output.strip()[-120:])
    status, output, report = run_worst_nets(folder, DEF, nets)
    line = [l for l in output.splitlines() if l.startswith("victim ")]
    expect("worst nets: length without patches, total capacitance, coupled share and pins",
           status == 0 and bool(line) and line[0].split()[1:6] == ["buf_8", "7.50", "0.0510", "0.392", "2"],
           line[0] if line else output.strip()[-120:])
    status, output, _ = run_worst_nets(folder, DEF.replace("M1M2_PR", "( 5000 0 0 0 )"), nets)
    expect("worst nets: routing point not understood: error", status == 2 and "t.def:5: net victim: routing point not understood" in output,
           output.strip()[-120:])
    status, output, _ = run_worst_nets(folder, DEF.replace("NETS 2 ;", "NETS 3 ;"), nets)
    expect("worst nets: truncated DEF: error", status == 2 and "NETS declares 3" in output, output.strip()[-120:])
    status, output, _ = run_worst_nets(folder, DEF, Path(folder) / "missing.tsv")
    expect("worst nets: no glitch results: error", status == 2 and "run the glitch check first" in output, output.strip()[-120:])

# the tables hold every size in the library of each characterized kind
gaps = characterize.missing()
for table, keys in gaps.items():
    cells = sorted({glitch.short(key[0]) + "/" + key[1] for key in keys})
    detail = f"{len(keys)} rows missing, {' '.join(cells[:8])}{' ...' if len(cells) > 8 else ''}" if keys else ""
    expect(f"{table} covers every characterized cell", not keys, detail)

# and the coverage check sees a row taken out
with tempfile.TemporaryDirectory() as folder:
    for table in gaps:
        lines = (root / "flow/si" / table).read_text().splitlines()
        if table == "limits.tsv":
            lines = [line for line in lines if not line.startswith("sky130_fd_sc_hd__sdfstp_4\tCLK\tff\tlow\t0.02\t")]
        (Path(folder) / table).write_text("".join(line + "\n" for line in lines))
    found = characterize.missing(Path(folder))["limits.tsv"]
    expect("coverage check: a removed row is found", ("sky130_fd_sc_hd__sdfstp_4", "CLK", "ff", "low", "0.02") in found,
           f"{len(found)} rows missing")

print(f"crosstalk tool tests: {len(failures)} failed")
sys.exit(1 if failures else 0)
