Release 3: make signoff on a clean checkout with the new clock tree
==================================================================

Commit d2e92f7 was cloned into an empty folder beside the specification's locked limits, with
an empty build folder, and ``make signoff`` was run in it. It built the base from the RTL through
synthesis, every layout stage and GDS, then the ECO revision on the base's final database, and ran
each level's equivalence, hand-off views, sign-off command and the project's own checks, the ECO's
frozen check now among them. The base layout is that of run record Clock tree 8: the same
placement as run record Release 2 under the new clock stage. Its final database equals, byte for
byte, the one built in the working tree and in a first clean checkout of commit 76f7b6e.

The whole run::

    signoff-bmd-layout: PASS
    signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
    signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
    signoff-bmd-final-report: PASS
    signoff-bmd-clock-report: PASS
    signoff-bmd-run: PASS (SIGNOFF OPEN bmd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults)
    signoff-bmd-floorplan-check: PASS
    signoff-bmd-scan-check: PASS
    signoff-bmd-xcheck: PASS
    signoff-bmd_eco-layout: PASS
    signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
    signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
    signoff-bmd_eco-clock-report: PASS
    signoff-bmd_eco-run: PASS (SIGNOFF OPEN bmd_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults)
    signoff-bmd_eco-frozen-check: PASS
    signoff-bmd_eco-scan-check: PASS
    signoff-bmd_eco-xcheck: PASS
    17 passed, 0 failed

Base revision
-------------

From the sign-off command's report (SIGNOFF OPEN, 29 passed, the goals open on the die area
alone, the record check within 2% of runs/signoff.csv)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  bench        14 of 14 items passed, 23 s
    PASS  macros       7 of 7 items passed, 52 s
    PASS  crossings    8 of 8 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 73 s
    PASS  electrical   19 of 19 items passed, 74 s
    PASS  slack        45 of 45 items passed, 77 s
    PASS  antenna      1 of 1 items passed, 80 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  clocks       16 of 16 items passed, 126 s
    PASS  constrained  19 of 19 items passed, 128 s
    PASS  sdc          23 of 23 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  gatesim      20 of 20 items passed, 138 s
    PASS  mutants      2 of 2 items passed, 170 s
    PASS  power        4 of 4 items passed, 202 s
    PASS  rtl          6 of 6 items passed, 221 s
    PASS  routing      6 of 6 items passed, 234 s
    PASS  ir           2 of 2 items passed, 248 s
    PASS  lvs          10 of 10 items passed, 436 s
    PASS  drc          3 of 3 items passed, 719 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN bmd (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.935 ns at ss, +3.441 ns at tt, +4.415 ns at ff; hold +0.099 ns at ff; shift mode
setup +3.842 ns at ss; static IR drop 2.85 mV (0.16 %); power 82.2 mW at tt on the workload;
22,721 synthesized cells; die 2,797,331 um2. The project's clock report (func mode, extracted)::

    clk       ss       5005     2.891     3.287     3.087    0.396      140     0.187
    clk       ff       5005     1.091     1.328     1.234    0.237      140     0.095
    clk       tt       5005     1.648     1.910     1.783    0.263      140     0.117
    clock report: pass

The final report reads setup +0.925 ns at ss and hold +0.098 ns at ff, with no routing rule,
antenna or wiring fault; the scan flush passes on all nine chains (5,057 scan flops, the longest
chain 625), and the four-state reset check finds 13 control outputs known after each of 3 resets.
The floorplan check reports utilization 35.2 % against 45 %, open in signoff/pending.

ECO revision
------------

The ECO stage on the base's final database::

    short run pair ECO on build/bmd/6_final.odb (the clean checkout's build folder)
    cells added 90, flops added 3, cells moved 0, nets routed again 183
    setup wns at ss 0.925 before, 0.550 after
    hold wns at ff 0.098 before, 0.098 after

    eco: u_ring.cfg_shadow\[4\]$_DFFE_PP0P_ on leaf clknet_leaf_1_ring_clk of u_ring.cfg_shadow\[3\]$_DFFE_PP0P_
    eco: g_cfg_sync\[4\].u_sync.stage1$_DFF_P_ on leaf clknet_leaf_10_clk_south_strip_tap_out of g_cfg_sync\[3\].u_sync.stage1$_DFF_P_
    eco: g_cfg_sync\[4\].u_sync.q$_DFFE_PP_ on clk leaf clknet_leaf_12_clk_south_column_tap_out, driver 75.4 um away
    eco: u_ring.cfg_shadow\[4\]$_DFFE_PP0P_ on scan chain 8 after u_ring.cfg_shadow\[3\]$_DFFE_PP0P_, 61 flops
    eco: g_cfg_sync\[4\].u_sync.stage1$_DFF_P_ on scan chain 5 after g_cfg_sync\[0\].u_sync.stage1$_DFF_P_, 625 flops
    eco: g_cfg_sync\[4\].u_sync.q$_DFFE_PP_ on scan chain 1 after u_parser.buffer\[77\]$_DFF_PP0_, 626 flops

What the change cost in slack: the short-code decode now sits on the worst setup path of the ECO
revision, the parser's one-cycle loop from u_parser.buffer[95] through eco_header_cell,
eco_not_pair_cell and eco_token_length_2_cell to u_parser.buffer[8]. The project's extraction
reads it at +0.550 ns against the base's +0.925 ns (0.375 ns spent); the sign-off command reads
+0.871 ns against the base's +0.935 ns (0.064 ns). The two disagree by 0.32 ns on this path while
they agree within 10 ps on the base's worst path: the project's extraction gives the path's nets
a few percent more capacitance (0.111 against 0.105 pF at buffer[95]/Q) and the west branch of the
clock less (0.315 against 0.340 pF), so it launches earlier and arrives later. Both are positive,
and the loop keeps at least 0.55 ns at ss. Hold is the base's, +0.098 ns at ff.

The ECO stage's closing report now reads the constraints again after the new registers exist
(commit da96d87). The first clean checkout of this layout, commit 76f7b6e, still had the old
stage, and its report read hold at ff as -0.054 ns after the change, the same-clock reading of
the shadow's crossing that run record ECO 2 describes; the final report and sign-off read
+0.098 ns there too.

From the sign-off command's report on the ECO revision (SIGNOFF OPEN, 30 passed, the goals open on
the die area alone)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  bench        16 of 16 items passed, 31 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  crossings    8 of 8 items passed, 68 s
    PASS  macros       7 of 7 items passed, 72 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 88 s
    PASS  corners      12 of 12 items passed, 88 s
    PASS  slack        45 of 45 items passed, 90 s
    PASS  placement    4 of 4 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  constrained  19 of 19 items passed, 145 s
    PASS  clocks       16 of 16 items passed, 145 s
    PASS  sdc          23 of 23 items passed, 150 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  gatesim      24 of 24 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 204 s
    PASS  frozen       4 of 4 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  power        4 of 4 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 283 s
    PASS  routing      6 of 6 items passed, 297 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  lvs          10 of 10 items passed, 499 s
    PASS  drc          3 of 3 items passed, 785 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN bmd_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Frozen figures: cells_added 90 (at most 150), cells_moved 0 (at most 300), cells removed and
resized 0, clock tree, pins and outline unchanged, the three new flops under except; the project's
frozen check::

    eco frozen check: 6 macros, 3 flops added (g_cfg_sync\[4\].u_sync.q$_DFFE_PP_, g_cfg_sync\[4\].u_sync.stage1$_DFF_P_, u_ring.cfg_shadow\[4\]$_DFFE_PP0P_), PASS

The project's proof of the routed ECO netlist against the patched RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; control_rule: off
    (glitches on clocks and resets are not looked for); cloned_gates: allow (copies of a clock
    gate are taken to power up alike); boxes, compared at their pins alone: 6

The clock report of the ECO revision::

    clk       ss       5007     2.891     3.287     3.088    0.396      140     0.186
    clock report: pass

Release bars
------------

``signoff run --release`` was then run on each level in the same checkout, one after the other.
The release bars let nothing stay open, so both fail on the die area goal alone; every other
check passes, the record check included.

Base revision::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the outline of 45% does not route (runs/2026-12-24-place-8.rst)]
    SIGNOFF FAIL bmd (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

ECO revision::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the ECO keeps the base outline (runs/2026-12-24-place-8.rst)]
    SIGNOFF FAIL bmd_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

Before the clock stage changed, the layouts of commit a2bbcc3 (run record Release 2) were judged
with ``signoff run --release`` as well: SIGNOFF FAIL on the base (29 passed, the goals failed) and on the
ECO revision (30 passed, the goals failed), both on the die area alone.

Sign-off figures
----------------

runs/signoff.csv was removed in commit 76f7b6e so that the next run would write it, but this
version of the sign-off command writes it only with ``--record``: the first clean checkout's sign-off
runs failed their record check for want of rows (14 passed, 2 failed), and ``signoff run
--record`` on that checkout's layouts, which equal these, wrote the file that commit d2e92f7
holds. This run compared against it and passed.

Continuous integration (``.ci/run``) passed with an empty HOME in fresh clones of commit da96d87
and of commit d2e92f7: 8 passed, 0 failed each.
