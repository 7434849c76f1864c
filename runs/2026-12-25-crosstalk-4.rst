Crosstalk 4: release 1.2 built again, with the checks after their review
=======================================================================

After the three attempts of run records Crosstalk 2 and Crosstalk 3, commit 3d75dd5 took the
flow back to release 1.2's. ``make signoff`` then ran in a clean checkout of commit 6221cb6, with
a build folder that began empty, on both levels. It gives release 1.2's layouts with the
crosstalk checks as they stand after their review (Gizycko-BMD design review, rows X1 to X16).

An earlier run of the same flow at commit c35d421 gave the same final DEF of the base, byte for
byte, and the same figures, except that one transistor-level deck of the glitch check
(clk_column1_1_out's neighbourhood at ff, ramps together) stopped at a ramp's end with the
simulator's "timestep too small", which failed the check's comparison with the bound. Commit
6221cb6 puts the decks' ramps on a 0.1 ps grid; the run below is at that commit.

Picture: ``2026-12-25-crosstalk-4.png``, the final base layout of this run.

Steps
-----

.. code-block:: text

   signoff-bmd-layout: PASS
   signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
   signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
   signoff-bmd-final-report: PASS
   signoff-bmd-clock-report: PASS
   signoff-bmd-reset-report: PASS
   signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 1879 of 88359 victim pins above their limit, worst 0.651 of supply against 0.30 (test net6065 at ff, high))
   signoff-bmd-si-delay: FAIL (crosstalk delay: FAIL, negative slack with the coupling bound)
   signoff-bmd-floorplan-check: PASS
   signoff-bmd-scan-check: PASS
   signoff-bmd-xcheck: PASS
   signoff-bmd_eco-layout: PASS
   signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
   signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
   signoff-bmd_eco-clock-report: PASS
   signoff-bmd_eco-reset-report: PASS
   signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd_eco-si-glitch: FAIL (glitch check: FAIL, 1900 of 88353 victim pins above their limit, worst 0.651 of supply against 0.30 (test net6065 at ff, high))
   signoff-bmd_eco-si-delay: FAIL (crosstalk delay: FAIL, negative slack with the coupling bound)
   signoff-bmd_eco-frozen-check: PASS
   signoff-bmd_eco-scan-check: PASS
   signoff-bmd_eco-xcheck: PASS
   19 passed, 4 failed

Release 1.2's sign-off passes on both levels, the record check included, so the layouts are
release 1.2's (setup +0.797 ns at ss, hold +0.094 ns at ff in sign-off; final report +0.764 and
+0.068 ns, clock insertion 3.198 ns and skew 0.354 ns at ss).

Glitch
------

.. code-block:: text

   glitch check bmd, worst by class at ss and ff
   class  corner level  bound  aligned width_ns limit  margin   over  net / receiver / driver / hold ohm
   clock  ff     high   0.327   0.255    0.187  0.30  -0.027     15  clk_column1_1_out / clk_column1_gates1_tap/A (clkbuf_16/A) / clkbuf_16 / 341
   clock  ss     high   0.238   0.183    0.409  0.30  +0.062      0  clk_column1_1_out / clk_column1_gates1_tap/A (clkbuf_16/A) / clkbuf_16 / 518
   reset  ff     high   0.411   0.319    0.163  0.30  -0.111     80  reset_leaf_18_out / spare_lanes2_15/RESET_B (sdfrtp_1/RESET_B) / buf_8 / 682
   reset  ss     high   0.305   0.239    0.388  0.30  -0.005      2  reset_leaf_18_out / spare_lanes1_15/RESET_B (sdfrtp_1/RESET_B) / buf_8 / 1036
   test   ff     high   0.651   0.546    0.314  0.30  -0.351    754  net6065 / u_run_decoder.end1_q[5]$_DFFE_PP_/SCE (sdfxtp_1/SCE) / buf_4 / 1364
   test   ss     high   0.542   0.458    0.679  0.30  -0.242    262  net6065 / u_run_decoder.end1_q[5]$_DFFE_PP_/SCE (sdfxtp_1/SCE) / buf_4 / 2071
   glitch check: FAIL, 1879 of 88359 victim pins above their limit, worst 0.651 of supply against 0.30 (test net6065 at ff, high)
   glitch bound against ngspice: PASS, 0 of 188 receiving pins above the bound in 24 runs

The ECO revision reads the same classes: clock 0.330, reset 0.411 and test 0.651 at ff, held
high, with 1,900 of 88,353 victim pins above their limits; its ngspice comparison passed on 168
pins in 24 runs.

Against run record Crosstalk 1 (the checks before their review) the worst glitch rose from
0.575 to 0.651 and the pins over their limits from 647 to 1,879: the aggressors' slews are now
timed with the coupling at no value, their ramps are steeper, and glitches pass on through the
trees' cells. The ngspice runs with the aggressors' peaks aligned at the worst pin come close to
the bound on the worst victim: 0.632 against 0.649 on net6065 at ff, 0.524 against 0.538 at ss,
the closest of all 188 pins. The miss is therefore the layout's, not the bound's pessimism.
The worst reset net at ff, reset_leaf_18_out held high, read 0.273 in ngspice with its
aggressors switching together and 0.353 with their peaks aligned at spare_lanes2_15/RESET_B,
against a bound of 0.407 and the limit of 0.30 (design review, rows X1 and X4).

Crosstalk delay
---------------

.. code-block:: text

   crosstalk delay bmd
   setup func ss: -0.990 ns (bound), -0.712 ns (windows)
   hold func ff: -0.248 ns (bound), -0.099 ns (windows)
   setup shift ss: 7.317 ns (bound)
   hold shift ff: -0.248 ns (bound), -0.103 ns (windows)
   hold func ss: -0.245 ns (bound), 0.032 ns (windows)
   hold shift ss: -0.245 ns (bound), 0.225 ns (windows)
   setup func ff: 3.946 ns (bound)
   setup shift ff: 11.157 ns (bound)
   crosstalk delay: FAIL, negative slack with the coupling bound

The ECO revision: setup -0.986 ns at ss (-0.721 ns with windows), hold -0.246 ns at ff (-0.101
ns with windows).

The worst setup path runs from u_dict.g_capture[3].held[5] to g_lane[6].u_lane.lane_word[11]
(-0.837 ns in the timer, -0.990 ns with the crosstalk share of the reconvergence credit taken
back; -0.622 ns in the timer with windows). The worst hold paths run from in_data[24] into
u_in_buffer.entry0[24] and entry1[24] (-0.248 ns; -0.099 ns with windows). The windows that
open a slew before the earliest arrival (review row X6), with the other changes after the review,
take the windowed figures below those of run record Crosstalk 1 (-0.603 and -0.058 ns).

What it decides
---------------

Release 1.2 stands with both misses, which the README lists.
