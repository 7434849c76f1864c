Release 5: make signoff on a clean checkout at the specified 45%
================================================================

Commit 9545fa0 was cloned into an empty folder beside the specification's locked limits,
with an empty build folder, and ``make signoff`` was run in it. The layout is the 45% outline
of run record Placement 9, with the base's kept decode nets held from placement and the ECO
stage of run record ECO 3. The final databases of both levels equal, byte for byte, those
built in the working tree from the same files, from which ``make doc-pictures`` drew the
picture below.

.. image:: 2026-12-25-release-5.png
   :width: 600

The whole run::

    signoff-bmd-layout: PASS
    signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
    signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
    signoff-bmd-final-report: PASS
    signoff-bmd-clock-report: PASS
    signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
    signoff-bmd-floorplan-check: PASS
    signoff-bmd-scan-check: PASS
    signoff-bmd-xcheck: PASS
    signoff-bmd_eco-layout: PASS
    signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
    signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
    signoff-bmd_eco-clock-report: PASS
    signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
    signoff-bmd_eco-frozen-check: PASS
    signoff-bmd_eco-scan-check: PASS
    signoff-bmd_eco-xcheck: PASS
    17 passed, 0 failed

The record check of each level compared the figures with runs/signoff.csv, which the working
tree's ``signoff run --record`` had written on the same layouts, and passed.

Base revision
-------------

Sign-off: setup slack +0.883 ns at ss, +3.801 ns at tt, +4.639 ns at ff; hold +0.094 ns at ff;
shift mode setup +8.979 ns at ss; static IR drop 3.45 mV (0.19 %) on VPWR; power 79.45 mW at tt
on the workload (52.7 mW in the SRAMs); 26,558 synthesized cells; die 2,199.72 x 1,175.04 um
(2,584,759 um2, goal at most 2,620,000); utilisation_pct 84.3. The worst paths::

    setup/func/ss_100C_1v60: 0.88326 ns, u_sched.descriptor_s2[7]$_DFF_PN0_/Q to g_lane[9].u_lane.u_gate.u_cell/GATE
    hold/func/ff_n40C_1v95: 0.093918 ns, u_row.g_group[2].u_group.g_image[1].entry[20]$_DFF_P_/Q to u_row.g_group[2].u_group.accumulator[19]$_DFF_P_/SCD

The project's final report reads setup +0.821 ns at ss and hold +0.092 ns at ff, with no
routing rule, antenna or wiring fault, and every global route's congestion report was clean.
The clock report (func mode, the router's own extraction)::

    clk       ss       5005     2.663     2.973     2.821    0.310      140     0.088
    clk       ff       5005     1.045     1.198     1.129    0.153      140     0.040
    clk       tt       5005     1.517     1.712     1.629    0.195      140     0.054
    ring_clk  ss         60     1.543     1.576     1.551    0.033       56     0.026
    clock-pin slew at tt: 0.102 ns at u_parser.payload_tile[0]$_DFF_P_/CLK, 0 of 5065 pins over 0.150 ns
    clock report: pass

The reset report, which ``make final`` runs and ``make signoff`` does not, was run in the same
checkout afterwards::

    buffer levels 5 to 5 (5: 826)
    corner ss: delay from the source 2.243 to 3.684 ns (latest at g_lane[7].u_lane.lane_valid$_DFF_PN0_/RESET_B), recovery slack 8.044 ns, removal slack 2.040 ns
    corner ff: delay from the source 0.881 to 1.622 ns (latest at g_lane[7].u_lane.lane_valid$_DFF_PN0_/RESET_B), recovery slack 10.885 ns, removal slack 0.762 ns
    reset report: pass

ECO revision
------------

The ECO stage on the base's final database::

    eco: 11 hooks join the same pins as in the synthesized netlist
    eco: rebuffer393 at 123.7 of 115.4 fF, its 3 new loads behind eco_relief7244
    cells added 98, flops added 3, cells moved 0, nets routed again 199
    setup wns at ss 0.883 before, 0.783 after
    hold wns at ff 0.094 before, 0.094 after

Sign-off: setup +0.785 ns at ss on the parser's loop (u_parser.fill[4] to u_parser.buffer[79]),
hold +0.094 ns at ff, power 79.53 mW, 26,569 cells synthesized from the patched RTL; frozen 4
of 4; the routed ECO netlist proven equal to the patched RTL (exit 0); the project's frozen
check::

    eco frozen check: 6 macros, 3 flops added (g_cfg_sync\[4\].u_sync.q$_DFFE_PN0P_, g_cfg_sync\[4\].u_sync.stage1$_DFF_PN0_, u_ring.cfg_shadow\[4\]$_DFFE_PN0P_), PASS

Release runs
------------

``signoff run --release`` was then run on each level in the same checkout, one after
the other::

    signoff 1.6d: bmd (block, sky130hd)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: bmd_eco (block, sky130hd)
    PASS  frozen       4 of 4 items passed, 180 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults

Each report.json reads verdict PASS with release true. The release runs compare the figures
with runs/signoff.csv and write nothing, since sign-off refuses --record beside --release.

Continuous integration
----------------------

``.ci/run`` with an empty home folder, on another clone of commit 9545fa0, ended with
``8 passed, 0 failed``.

Not checked
-----------

- The closure stage's routed repair estimates that switching neighbours could move two of the
  reset tree's nets by up to 0.71 of the supply (reset_branch1_3_out the worst). The coupling
  capacitance of the sign-off SPEF at ss was read once, by a script outside the flow: the
  reset nets couple 0.40 to 0.47 of their capacitance to neighbours (reset_leaf_16_out the
  most, 56.5 of 121.1 fF). That ratio bounds a glitch only if every neighbour switches the
  same way at once and the driver does not hold the net. No crosstalk analysis was run. A
  trial tree with repeaters every 400 um and branches within 600 um still had two such nets,
  at up to 0.63 of the supply in the closure stage (0.69 in the route stage, against 0.74
  here), so shorter nets alone do not clear the estimate, and the trial was not taken.
- The reset report is not a step of ``make signoff`` here. It is one from run record Release 6
  on.
