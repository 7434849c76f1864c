Release 1: both revisions under the release bars
================================================

The base layout of run record Sign-off 4 and the ECO layout of run record ECO 2 (both
built from commit 7a0eab9) were judged with ``signoff run --release`` after their recorded
runs. The release bars let nothing stay open, so both fail on the die area goal, which
the 35% outline cannot meet; every other check passes, the record check included.

Base revision::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  grid         7 of 7 items passed, 30 s
    PASS  structure    6 of 6 items passed, 35 s
    PASS  bench        14 of 14 items passed, 35 s
    PASS  macros       7 of 7 items passed, 62 s
    PASS  crossings    8 of 8 items passed, 87 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  antenna      1 of 1 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 136 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   19 of 19 items passed, 147 s
    PASS  slack        45 of 45 items passed, 151 s
    PASS  corners      12 of 12 items passed, 176 s
    PASS  gatesim      20 of 20 items passed, 246 s
    PASS  constrained  19 of 19 items passed, 247 s
    PASS  clocks       16 of 16 items passed, 247 s
    PASS  sdc          23 of 23 items passed, 248 s
    PASS  exceptions   3 of 3 items passed, 248 s
    PASS  mutants      2 of 2 items passed, 297 s
    PASS  power        4 of 4 items passed, 298 s
    PASS  rtl          6 of 6 items passed, 332 s
    PASS  routing      6 of 6 items passed, 348 s
    PASS  ir           2 of 2 items passed, 367 s
    PASS  lvs          10 of 10 items passed, 628 s
    PASS  drc          3 of 3 items passed, 950 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the outline of 45% does not route (runs/2026-12-24-place-8.rst)]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL bmd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

ECO revision::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  crossings    8 of 8 items passed, 73 s
    PASS  macros       7 of 7 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  electrical   19 of 19 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 92 s
    PASS  slack        45 of 45 items passed, 94 s
    PASS  corners      12 of 12 items passed, 95 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  clocks       16 of 16 items passed, 147 s
    PASS  constrained  19 of 19 items passed, 147 s
    PASS  sdc          23 of 23 items passed, 148 s
    PASS  exceptions   3 of 3 items passed, 149 s
    PASS  gatesim      24 of 24 items passed, 187 s
    PASS  mutants      2 of 2 items passed, 189 s
    PASS  frozen       4 of 4 items passed, 211 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  power        4 of 4 items passed, 252 s
    PASS  rtl          6 of 6 items passed, 268 s
    PASS  routing      6 of 6 items passed, 283 s
    PASS  ir           2 of 2 items passed, 295 s
    PASS  lvs          10 of 10 items passed, 499 s
    PASS  drc          3 of 3 items passed, 766 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the ECO keeps the base outline (runs/2026-12-24-place-8.rst)]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bmd_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO
   * - clock report, func and shift
     - fails: insertion 3.652 ns at ss
     - fails: insertion 3.654 ns at ss
   * - four-state reset check
     - fails: scan_out[3], scan_out[4]
     - fails: scan_out[3], scan_out[4]
   * - equivalence of the routed netlist, project's proof
     - passes
     - passes, against the patched RTL
   * - scan shift through every chain
     - passes
     - passes
   * - hand-off view check
     - passes, 0 faults
     - passes, 0 faults
   * - floorplan check
     - utilization open (35 % against 45 %), the rest passes
     - the base's floorplan
   * - frozen check of the ECO
     -
     - passes: six macros unmoved, exactly three flops added

``make signoff`` was then run on the built tree of commit 7a0eab9 and later (the Makefile
of the last commit builds the ECO level's layout without its clock report, which is a
step of its own). Its stages were up to date, so it rebuilt nothing, ran both sign-off
runs without ``--release`` and every project check of both levels, and ended with one
count::

    signoff-bmd-layout: PASS
    signoff-bmd-equiv: PASS
    signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
    signoff-bmd-final-report: PASS
    signoff-bmd-clock-report: FAIL, see build/bmd/logs/signoff-bmd-clock-report.log
    signoff-bmd-run: PASS (SIGNOFF OPEN bmd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults)
    signoff-bmd-floorplan-check: PASS
    signoff-bmd-scan-check: PASS
    signoff-bmd-xcheck: FAIL, see build/bmd/logs/signoff-bmd-xcheck.log
    signoff-bmd_eco-layout: PASS
    signoff-bmd_eco-equiv: PASS
    signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
    signoff-bmd_eco-clock-report: FAIL, see build/bmd/logs/signoff-bmd_eco-clock-report.log
    signoff-bmd_eco-run: PASS (SIGNOFF OPEN bmd_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults)
    signoff-bmd_eco-scan-check: PASS
    signoff-bmd_eco-xcheck: FAIL, see build/bmd/logs/signoff-bmd_eco-xcheck.log
    12 passed, 4 failed

The four failures are the clock reports and the four-state reset checks of both levels,
listed in signoff/pending. ``make signoff`` from a clean checkout, which would also
rebuild both layouts, was not run in this round; the continuous-integration run passed in
a fresh clone of commit 410fed2 and again of commit 1caac3b (8 passed, 0 failed).

