Release 6: make signoff with the reset report of both levels
============================================================

Run record Release 5 left the reset report out of ``make signoff``, which ran it only through
``make final``. It is now a step of each level, and ``make signoff`` was run again on a clean
checkout of commit de8b5b6, in an empty build folder beside the specification's locked limits.
The flow, the layouts and the sign-off configurations are those of Release 5.

First attempt
-------------

The ECO level's step first called the report's rule with the build folder set to the ECO's.
In a clean build that folder's files were newer than the base's, so the base's layout rules
rebuilt the ECO folder from the patched RTL, and the ECO level's sign-off then failed::

    signoff-bmd_eco-run: FAIL (SIGNOFF FAIL bmd_eco (not signed off): 25 passed; failed: gatesim, equiv, rtl, frozen, goals, record; ...)
    signoff-bmd_eco-frozen-check: FAIL

The ECO folder's report now has a rule of its own beside the ECO's clock report, which reads
the database that the ECO's stages make. On the checkout of Release 5 the step then ran only
synthesis, whose netlist was unchanged, and the report.

The whole run
-------------

::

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

The final databases of both levels equal, byte for byte, those of Release 5, so its figures
stand for this run. The reset report of the base::

    corner ss: delay from the source 2.243 to 3.684 ns (latest at g_lane[7].u_lane.lane_valid$_DFF_PN0_/RESET_B), recovery slack 8.044 ns, removal slack 2.040 ns
    corner ff: delay from the source 0.881 to 1.622 ns (latest at g_lane[7].u_lane.lane_valid$_DFF_PN0_/RESET_B), recovery slack 10.885 ns, removal slack 0.762 ns
    reset report: pass

and of the ECO revision, whose routes near the tree moved a little::

    corner ss: delay from the source 2.245 to 3.686 ns (latest at g_lane[7].u_lane.lane_valid$_DFF_PN0_/RESET_B), recovery slack 8.043 ns, removal slack 2.035 ns
    corner ff: delay from the source 0.881 to 1.622 ns (latest at g_lane[7].u_lane.lane_valid$_DFF_PN0_/RESET_B), recovery slack 10.885 ns, removal slack 0.761 ns
    reset report: pass

Release runs
------------

``signoff run --release`` on each level in the same checkout, one after the other::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 193 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults

Each report.json reads verdict PASS with release true.

Continuous integration
----------------------

``.ci/run`` with an empty home folder, on another clone of commit de8b5b6, ended with
``8 passed, 0 failed``.
