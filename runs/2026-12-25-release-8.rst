Release 8: release 1.3, the crosstalk delay closed in the released layout
=========================================================================

Release 1.2 failed the crosstalk-delay check on both levels (run record Crosstalk 4). Release
1.3 adds to release 1.2's flow the smallest set of measures with which the check passes, a cell
LEF copy that lists the contacts under the cells' met1 pins, and two fixes of the ECO stage that
the new base needed. The glitch check still fails on both levels, and release 1.3 stands with
that miss.

Picture: ``doc/layout.png``, the final base layout of release 1.3.

Builds to the measures
----------------------

Each build ran the flow to the final layout, sign-off's slack group and the crosstalk-delay
check on the base (Gizycko-BMD specification, section Signal integrity). The figures are the
check's worst slack with switching windows where the bound alone missed.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 16

   * - Commit
     - Measures over release 1.2's flow
     - Setup func ss
     - Hold func ff
     - Hold shift ff
   * - 733fc45
     - slews held to 0.75 ns, hold margin 0.15 ns (attempt 1's two measures)
     - +0.015 (bound)
     - +0.003
     - -0.001
   * - d91dba2
     - the same, every clock net at twice the spacing
     - +0.047
     - -0.056
     - -0.057
   * - 722ee8a
     - slews 0.75 ns, hold margin 0.25 ns
     - -0.010
     - +0.135
     - +0.133
   * - ef44094
     - 722ee8a with every clock net at twice the spacing
     - -0.282
     - +0.107
     - +0.107
   * - 722ee8a, slews 0.6 ns
     - slews 0.6 ns, hold margin 0.25 ns
     - -0.370
     - +0.165
     - +0.163
   * - 722ee8a, trunk at three times
     - slews 0.75 ns, hold margin 0.25 ns, clock trunk and branches at three times the spacing
     - -0.780
     - +0.126
     - +0.122
   * - 9db17a1
     - slews 0.6 ns, hold margin 0.25 ns, clock trunk and branches at three times the spacing
     - +0.253
     - +0.121
     - +0.133

The hold misses of the first two builds were input paths into the input buffer
(in_data[25] into u_in_buffer.entry0[25] and its neighbours) whose capture leaf arrives late by
the coupling: 0.15 ns of extra hold margin left up to 56 ps missing, and 0.25 ns closed them on
every later build. The setup misses are all the dictionary's broadcast to the lanes
(u_dict.g_capture[2].held[*] to g_lane[*].u_lane.lane_word[*]), long nets that fan out across
the channel, where the launch clock comes late and the capture clock early with their own
coupling, so that the crosstalk share of the reconvergence credit is taken back. The figure
moves by up to a nanosecond between builds that differ in one setting, since each build
places and routes those nets afresh. Only the slew limit of 0.6 ns together with the trunk's
wider spacing passed, and that is the release 1.3 flow. Every clock net at twice the spacing,
attempt 3's further measure, made the check worse on both builds that had it and is not kept.

Release 1.3's first build also had one mcon spacing error (ct.2) at the spare cell that
spare_group2_low ties, as attempt 3's base had (run record Crosstalk 3). Commit 950d22c makes the
cell LEF copy at run time with the li1-to-met1 contacts that 47 cells draw under their met1
pins, read from the kit's GDS, as obstructions: 154 contacts. No later build has the error.
The first build with clock spacing (d91dba2) left one full gcell edge after the routed repair,
so the route stage now takes up the nets across such edges for up to three rounds, as attempt 3
did (commit d91dba2).

The ECO stage met two faults on the new bases. On d91dba2's base a spare's tie net
(spare_run_queue1_low) kept a loop on met2 after the ECO had moved two of its loads, which the
final report counts as a wiring fault; the stage now routes such a net once more (commit
7b00a73). On 9db17a1's base the repair had put an inverting buffer (bufinv_8) on parser buffer
bit 65, and the run entries' search stopped with no run queue pin found; inverting buffers now
pass the choice on like inverters (commit f28a032). On this base the ECO takes spare_ring_1,
spare_sync_0 and spare_decode0_24, and the ECO configuration's frozen table names them.

Sign-off of release 1.3
-----------------------

``make signoff`` ran in a clean checkout of commit f9d1b03 with a build folder that began
empty. Its base equivalence step failed: the proof's copy without unused spares stopped at a
clock delay buffer (clkdlybuf4s25_1) that the hold repair had put on spare_sync_2's scan link.
Commit 30d3340 lets the copy follow such buffers, and ``make signoff`` ran again in the same
checkout at that commit. No layout stage ran again, since their inputs had not changed, and
every step ran. The base's and the ECO revision's final DEFs are byte for byte those of the build of 9db17a1 above, whose sign-off
runs took the record again (``signoff run --record`` on both levels, SIGNOFF PASS with 29 and
30 checks passed).

.. code-block:: text

   signoff-bmd-layout: PASS
   signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
   signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
   signoff-bmd-final-report: PASS
   signoff-bmd-clock-report: PASS
   signoff-bmd-reset-report: PASS
   signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 2010 of 91392 victim pins above their limit, worst 0.771 of supply against 0.30 (test net20309 at ff, high))
   signoff-bmd-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd-floorplan-check: PASS
   signoff-bmd-scan-check: PASS
   signoff-bmd-xcheck: PASS
   signoff-bmd_eco-layout: PASS
   signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
   signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
   signoff-bmd_eco-clock-report: PASS
   signoff-bmd_eco-reset-report: PASS
   signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd_eco-si-glitch: FAIL (glitch check: FAIL, 2040 of 91398 victim pins above their limit, worst 0.771 of supply against 0.30 (test net20309 at ff, high))
   signoff-bmd_eco-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd_eco-frozen-check: PASS
   signoff-bmd_eco-scan-check: PASS
   signoff-bmd_eco-xcheck: PASS
   21 passed, 2 failed

``signoff run --release`` on the same layouts, with the two glitch rows in ``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` in a fresh clone of commit 30d3340 with an empty home folder: 9 passed, 0 failed.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (base, sign-off unless named)
     - Release 1.2 (Crosstalk 4)
     - Release 1.3
     - Change
   * - cell area
     - 323,864 um2
     - 405,289 um2
     - +25 %
   * - placed cells
     - 31,973
     - 42,910
     - +10,937
   * - power at tt on the workload
     - 79.6 mW
     - 81.9 mW
     - +2.3 mW
   * - wire length
     - 1.890 m
     - 1.925 m
     - +1.8 %
   * - setup at ss
     - +0.797 ns
     - +1.587 ns
     - +0.790 ns
   * - hold at ff
     - +0.094 ns
     - +0.267 ns
     - +0.173 ns
   * - clock insertion at ss (clock report)
     - 3.198 ns
     - 3.373 ns
     - +0.175 ns
   * - clock skew at ss (clock report)
     - 0.354 ns
     - 0.518 ns
     - +0.164 ns

The slew limit of 0.6 ns buffers every long net and the hold margin of 0.25 ns adds delay cells,
which together take the cells and the area up by a quarter and the power by 3 %, mostly in the
buffers' internal power (31.5 against 30.0 mW). The same buffering shortens the slow paths, so
setup rises by 0.79 ns, and the margin raises hold by 0.17 ns. The clock insertion and skew
rose by 0.17 ns each, within their limits of 3.5 and 0.7 ns. The trunk's wider spacing and the
added cells around the clock gates are the changes on those paths; the rise was not analysed
further.

Crosstalk on release 1.3
------------------------

.. code-block:: text

   glitch, worst by class at ff, held high (bound and limit as a fraction of the supply)
   class  bound  limit  over  net / receiver / driver / hold ohm
   clock  0.407  0.30     34  clk_north_gap_1_out / clk_north_gap_delay0/A / clkbuf_16 / 341
   reset  0.469  0.30     88  reset_leaf_18_out / spare_group3_15/RESET_B / buf_8 / 682
   test   0.771  0.30    660  net20309 / u_run_decoder.end1_q[5]$_DFFE_PP_/SCE / buf_6 / 909
   base: 2010 of 91392 victim pins above their limit; ECO: 2040 of 91398, the same worst by class
   glitch bound against ngspice: PASS, 0 of 174 receiving pins above the bound in 24 runs (each level)

   crosstalk delay            base                          ECO
   setup func ss    -0.162 (bound), +0.253 (windows)   -0.163 (bound), +0.251 (windows)
   hold func ff     -0.018 (bound), +0.121 (windows)   -0.063 (bound), +0.104 (windows)
   hold shift ff    -0.018 (bound), +0.133 (windows)   -0.063 (bound), +0.109 (windows)
   crosstalk delay: PASS on both levels

The glitch is worse than release 1.2's in every class (clock 0.327, reset 0.411, test 0.651 at
ff). The slew limit that closes the crosstalk delay makes every aggressor's edge faster, and a
faster edge moves a held net further before its driver restores it; the worst test net,
net20309, is a scan enable net of 550 um with 76 % of its capacitance coupled, driven by a
buf_6 that the repair sized. Attempt 4 (run record Crosstalk 5) took these nets on and missed.

The crosstalk delay with the coupling at three times its value (``make si-factor3``) sends all
20 of the worst setup paths at ss negative, the worst at -1.807 ns with switching windows on the
base and -1.814 ns on the ECO revision; hold at ff stays at or above zero (+0.055 ns on the base,
+0.000 ns on the ECO revision, with windows). This is the method's known limit (design review, row X5), listed as a
weakness in Gizycko-BMD integration.
