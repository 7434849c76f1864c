Release 7: release 1.2 on a clean checkout
==========================================

``make signoff`` ran in a fresh clone of commit f0d8d99, whose ``build`` was an empty folder, and
built both levels from the RTL to GDS: the base with its 551 spare cells (run record Spares 1)
and the short run pair ECO in metal on its routed database (run record ECO 5). The base's and
the revision's final DEFs came out byte for byte those of the two records' builds.

.. code-block:: text

   signoff-bmd-layout: PASS
   signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
   signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
   signoff-bmd-final-report: PASS
   signoff-bmd-clock-report: PASS
   signoff-bmd-reset-report: PASS
   signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd-floorplan-check: PASS
   signoff-bmd-scan-check: PASS
   signoff-bmd-xcheck: PASS
   signoff-bmd_eco-layout: PASS
   signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
   signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
   signoff-bmd_eco-clock-report: PASS
   signoff-bmd_eco-reset-report: PASS
   signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd_eco-frozen-check: PASS
   signoff-bmd_eco-scan-check: PASS
   signoff-bmd_eco-xcheck: PASS
   19 passed, 0 failed

The project's own checks read:

.. code-block:: text

   PASS utilization: 44.8% (285166 um2 of cells over 636909 um2 less macros and halos, 5199 um2 of spares, 44.0% without them), aim 45%
   scan-check: PASS 9 chains, 5087 scan flops, longest 629 flops, on build/bmd_eco/handoff/bmd.v
   xcheck: PASS 13 control outputs known after 3 resets, on build/bmd_eco/handoff/bmd.v
   eco frozen check: 6 macros, 0 flops added (), PASS
   spare report: 98 used, 453 left, PASS

The sign-off figures were recorded in ``runs/signoff.csv`` from the records' builds before this
run, and its record check compared with them.

``signoff run --release`` then ran on that build, one level at a time:

.. code-block:: text

   SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults

From the revision's release run:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 140 s
           note: clock_tree: frozen.except allows 6 changes
           note: placement: frozen.except allows 3 changes
   PASS  drc          3 of 3 items passed, 531 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

.. list-table:: Sign-off figures, base / ECO revision
   :header-rows: 1

   * - Figure
     - Release 1.1 (Release 6)
     - Release 1.2
   * - setup slack at ss, tt, ff
     - +0.883, +3.801, +4.639 ns / +0.785 ns at ss
     - +0.797, +3.751, +4.616 ns / +0.797 ns at ss
   * - hold slack at ff
     - +0.094 ns
     - +0.094 ns / +0.094 ns
   * - clock latency (mean), skew, clock-pin slew
     - 2.906 ns, 0.331 ns, 102 ps
     - 3.074 ns, 0.350 ns, 95 ps
   * - die
     - 2,584,759 um2
     - 2,614,675 um2
   * - IR drop, power
     - 3.45 mV, 79.4 mW
     - 3.26 mV, 79.6 mW / 79.7 mW
   * - ECO cells added, moved
     - 98, 0
     - 0 placed (3 renamed spare flops counted as added and removed), 0

The placed CI flow (``.ci/run`` with an empty HOME) passed 8 of 8 steps on a clone of the same
commit. Not run here: the project's gate-level runs of the ECO bench, which sign-off's gatesim
covers on the routed ECO netlist, and a crosstalk analysis, which no check of the project or of
sign-off makes.

.. image:: 2026-12-25-release-7.png
   :width: 600
