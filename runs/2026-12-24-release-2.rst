Release 2: make signoff on a clean checkout
===========================================

Commit a2bbcc3 was cloned into an empty folder, with an empty build folder, and ``make signoff``
was run in it. It built the base from the RTL through synthesis, every layout stage (the closure
stage included) and GDS, then the ECO revision on the base's final database, and ran each level's
equivalence, hand-off views, sign-off command and the project's own checks. The base layout equals
the released one of commit 7a0eab9 up to the routed database; the closure stage then ended chains
3, 4 and 5 on enabled cleared registers (3 cells added, none moved).

The whole run::

    signoff-bmd-layout: PASS
    signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
    signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
    signoff-bmd-final-report: PASS
    signoff-bmd-clock-report: FAIL, see build/bmd/logs/signoff-bmd-clock-report.log
    signoff-bmd-run: PASS (SIGNOFF OPEN bmd (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults)
    signoff-bmd-floorplan-check: PASS
    signoff-bmd-scan-check: PASS
    signoff-bmd-xcheck: PASS
    signoff-bmd_eco-layout: PASS
    signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
    signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
    signoff-bmd_eco-clock-report: FAIL, see build/bmd/logs/signoff-bmd_eco-clock-report.log
    signoff-bmd_eco-run: PASS (SIGNOFF OPEN bmd_eco (not signed off): 29 passed; open: goals; not applicable: lock, rebuilt, levels, faults)
    signoff-bmd_eco-scan-check: PASS
    signoff-bmd_eco-xcheck: PASS
    14 passed, 2 failed

Base revision, from the sign-off command's report: setup slack +0.520 ns, hold slack +0.091 ns,
static IR drop 2.9 mV (0.16 %), power 83.3 mW at tt on the workload, 22,721 synthesized cells,
die 2,797,331 um2, utilisation 80.4 % by sign-off's own measure (35 % by the specification's).
The clock report (func mode, extracted)::

    clk       ss       5005     3.176     3.652     3.378    0.477      140     0.124
    FAIL clk at ss: insertion 3.652 ns, over 3.5 ns

ECO revision: 91 cells added, 3 of them flops, 0 placed cells moved, 185 nets routed again; the
final report reads setup +0.523 ns at ss and hold +0.093 ns at ff, as the base. The ECO stage's own
report reads hold at ff as -0.269 ns, for the reason given in run record ECO 2 (it reads the
constraints before the shadow register exists); the final report and sign-off read them after.
Clock report::

    clk       ss       5007     3.177     3.654     3.379    0.477      140     0.124
    FAIL clk at ss: insertion 3.654 ns, over 3.5 ns

From the sign-off command's report on the ECO revision: setup slack +0.520 ns, hold slack +0.091 ns,
IR drop 2.9 mV, power 83.4 mW, 22,692 synthesized cells from the patched RTL, cells_added 91 and
cells_moved 0 (goals met), frozen 4 of 4 passed (the clock tree's three new sinks under except); the
goals stay OPEN only on the die area.

The two clock reports are the only failures of the project's own checks: the insertion limit stays
open in signoff/pending after three attempts (run record Clock tree 7). The four-state reset check,
which failed on both levels in run record Release 1, passes on both. The sign-off command found no
lock to compare in the clean checkout (``N/A lock``), since the lock is compared only where the
specification's locked limits lie beside the project; the locked files in signoff/ are the same as in
run record Release 1. ``signoff run --release`` was not run on these layouts; its verdicts on the
layouts of commit 7a0eab9 are in run record Release 1.

Continuous integration (``.ci/run``) passed in a fresh clone of commit 31cb27c: 8 passed, 0 failed.
