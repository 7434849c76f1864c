Release 4: make signoff on a clean checkout with the reset tree and the congestion checks
========================================================================================

Commit a1d1eaa was cloned into an empty folder beside the specification's locked limits, with an
empty build folder, and ``make signoff`` was run in it. Its files are those of commit 59deddc,
to which the history was later rewritten so that the make include stands in a commit of its own.
The layout keeps the 35% outline, the RTL and the clock stage of run record Release 3, and adds
the planned reset tree (run record Reset 1), the congestion checks of every global route (run
records Routing 4 and 5), the ECO's closing report on the open extractor (run record ECO 2) and
the chain ends on enabled cleared registers. Its final database equals, byte for byte, the one
built in the working tree from the same files.

The whole run::

    signoff-bmd-layout: PASS
    signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
    signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
    signoff-bmd-final-report: PASS
    signoff-bmd-clock-report: PASS
    signoff-bmd-run: FAIL (SIGNOFF FAIL bmd (not signed off): 28 passed; failed: record; open: goals; ...)
    signoff-bmd-floorplan-check: PASS
    signoff-bmd-scan-check: PASS
    signoff-bmd-xcheck: PASS
    signoff-bmd_eco-layout: PASS
    signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
    signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
    signoff-bmd_eco-clock-report: PASS
    signoff-bmd_eco-run: FAIL (SIGNOFF FAIL bmd_eco (not signed off): 29 passed; failed: record; open: goals; ...)
    signoff-bmd_eco-frozen-check: PASS
    signoff-bmd_eco-scan-check: PASS
    signoff-bmd_eco-xcheck: PASS
    15 passed, 2 failed

Both failures are the record check, which holds each figure to runs/signoff.csv, and only the
setup slack was out of its band::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.39028, recorded as 0.93531 (within 0.267)
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: 0.39005, recorded as 0.87103 (within 0.267)

Every other check of the sign-off command passed on both levels, with the goals open on the die
area alone. ``signoff run --record`` was then run on each level in the same checkout, one after
the other, after a checkout of the later documents (commit f13991d, same flow files), and wrote
the figures into runs/signoff.csv (below).

Base revision
-------------

Sign-off: setup slack +0.390 ns at ss, +3.275 ns at tt, +4.314 ns at ff; hold +0.092 ns at ff;
shift mode setup +9.027 ns at ss; recovery +8.046 ns at ss; static IR drop 2.86 mV (0.16 %);
power 82.15 mW at tt on the workload (52.7 mW in the SRAMs); 22,721 synthesized cells; die
2,797,331 um2. The worst setup path::

    setup/func/ss_100C_1v60: 0.39028 ns, u_sched.descriptor_s2[10]$_DFF_PP0_/Q to g_lane[4].u_lane.u_gate.u_cell/GATE

Its launch register hangs from column 2's tap, which the clock stage holds 0.88 ns behind two
delay cells (clk_column2_delay0, clk_column2_delay1) to match the gated trees, while the lane's
clock gate captures on an earlier branch. In release 1.0 the worst path was the parser's loop at
+0.935 ns. The project's final report reads setup +0.290 ns at ss and hold +0.097 ns at ff, with no
routing rule, antenna or wiring fault. The project's clock report (func mode, extracted with the
router's own extraction)::

    clk       ss       5005     2.837     3.385     3.111    0.548      140     0.157
    clk       ff       5005     1.112     1.328     1.235    0.215      140     0.088
    clk       tt       5005     1.619     1.927     1.790    0.308      140     0.111
    clock-pin slew at tt: 0.112 ns at u_run_queue.stored[0]$_DFFE_PP0P_/CLK, 0 of 5065 pins over 0.150 ns
    clock report: pass

The same report read on the open extractor's wires (the SPEF files of the ECO's closing report,
the layout being byte for byte the same) gives 3.451 ns of insertion and 0.550 ns of skew at ss,
against the limits of 3.5 and 0.7 ns. That reading was made once by a copy of the report script
that reads those files, which is not in the flow.

The reset report, run in the same checkout after make signoff (make signoff does not run it)::

    corner ss: delay from the source 2.415 to 3.772 ns (latest at u_dict.bank_s1[1]$_DFF_PP0_/RESET_B), recovery slack 8.029 ns, removal slack 2.287 ns
    corner ff: delay from the source 1.035 to 1.592 ns (latest at u_dict.bank_s1[1]$_DFF_PP0_/RESET_B), recovery slack 10.995 ns, removal slack 0.831 ns
    reset report: pass

The route stage's congestion reports were all clean but for the routed repair's, which listed two
full gcell edges that no net of the repair crossed::

    congestion: 5_route_repair_congestion.rpt lists 2 full gcell edges, none crossed by a net of the repair (9 nets)

ECO revision
------------

The ECO stage on the base's final database::

    cells added 90, flops added 3, cells moved 0, nets routed again 182
    wires of both layouts from the open extractor, most RC at ss and least at ff
    setup wns at ss 0.388 before, 0.388 after
    hold wns at ff 0.092 before, 0.092 after
    eco: route round 1 left full gcell edges, 16 nets across them taken up
    eco: route round 2 left full gcell edges, 7 nets across them taken up

The ECO's loop path is no longer the worst of the revision: both layouts share the scheduler's
path above. Sign-off: setup +0.390 ns at ss, hold +0.092 ns at ff, power 82.23 mW, IR drop
2.86 mV; frozen 4 of 4 (cells_added 90, cells_moved 0, the clock tree changed only by the three
new flops that the except list names); the routed ECO netlist proven equal to the patched RTL
(exit 0); the project's frozen check::

    eco frozen check: 6 macros, 3 flops added (g_cfg_sync\[4\].u_sync.q$_DFFE_PP_, g_cfg_sync\[4\].u_sync.stage1$_DFF_P_, u_ring.cfg_shadow\[4\]$_DFFE_PP0P_), PASS

Recorded figures
----------------

``signoff run --record`` on each level, in the same checkout and build folder::

    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the 45% outline (2,584,760 um2) routes but the functional ECO does not yet apply to its netlist (runs/2026-12-24-place-9.rst)]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bmd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

    OPEN  goals        3 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bmd_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The written runs/signoff.csv is committed with this record. ``make signoff`` was not run again
after it, so no run has yet compared these layouts against the new figures, and
``signoff run --release`` was not run on them.
