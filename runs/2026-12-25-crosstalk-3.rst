Crosstalk 3: the third attempt at the fixes
===========================================

``make signoff`` ran in a clean checkout of commit a060210 (attempt 3) with a build folder that
began empty, and in a second clean checkout of commit e80810d, which differs from it only in
that the test trees' nets too route on met3 and met4 (attempt 3b). The glitch check fails on
both, on all three classes of victim, so the attempt missed. The crosstalk delay passes on both.
Release 1.2 stands (Gizycko-BMD specification, section Signal integrity). The flow of this
attempt is kept only in commit a060210; commit 3d75dd5 takes the flow back to release 1.2's.

Picture: ``2026-12-25-crosstalk-3.png``, the final base layout of attempt 3.

What the attempt changed
------------------------

From the diagnosis of run record Crosstalk 2:

- every repair holds signal slews to 0.75 ns and keeps 0.15 ns of extra hold slack;
- every clock net at twice the spacing from the global route on;
- the test and reset trees' buffers and inverters at their strongest size after the repairs of
  placement, clock tree and global route, and the reset leaves buf_16;
- repeaters every 200 um on the test trees' nets after placement (394 repeaters);
- the reset trees' 42 nets on met3 and met4 (with the test trees' nets too in attempt 3b);
- a clkbuf_16 at ring_clk's pin, and the clock ports' nets at twice the spacing;
- up to three reroute rounds where the routed repair leaves overflow, and six in the ECO.

Results of the base
-------------------

.. code-block:: text

   attempt 3, commit a060210
   signoff-bmd-layout: PASS
   signoff-bmd-equiv: FAIL      (the proof's copy stopped on an antenna diode on a spare
                                 flop's scan link; fixed in 1faee1f, then PASS)
   signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
   signoff-bmd-final-report: PASS
   signoff-bmd-clock-report: PASS
   signoff-bmd-reset-report: PASS
   signoff-bmd-run: FAIL (SIGNOFF FAIL bmd (not signed off): 27 passed; failed: routing, drc, record)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 818 of 87777 victim pins above their limit,
                                worst 0.657 of supply against 0.30 (test _0731_ at ff, high))
   signoff-bmd-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd-floorplan-check: PASS
   signoff-bmd-scan-check: PASS
   signoff-bmd-xcheck: PASS

Final report: setup +1.678 ns at ss, hold +0.153 ns at ff. Clock at ss: insertion 2.839 to
3.321 ns, skew 0.481 ns. Reset tree: five buffer levels, recovery +8.821 ns at ss.

Sign-off's three failures besides the crosstalk:

- routing and drc: three mcon spacing errors (ct.2, 0.19 um), each at a spare xor2_2 whose two
  inputs are tied to one net. The cell draws two contacts under the met1 of pin B, which the
  kit's LEF does not list; with A and B on one net the router may reach A's li1 with its own
  contact 0.17 um from a hidden one. Release 1.2's routes did not, by chance. The fix, adding
  those contacts to the cell LEF copy as obstructions, was written but not run, since the
  attempt had missed; it is listed in the README as a weakness of the flow.
- record: the figures moved beyond 2 % of release 1.2's: cell area 373,800 against 323,864 um2
  (strongest drivers, repeaters and slew repair), power 81.25 against 79.60 mW, wire length
  1.944 against 1.890 m, setup +1.678 against +0.797 ns.

Attempt 3b (e80810d) read the same except: setup +1.495 ns in the final report, one mcon error,
and an electrical miss: 125 pins over the 1.5 ns slew limit at ss, all on net7176, a test tree
net of 125 pins behind the repeater max_length7175, kept to met3 and met4 (1.598 ns at
rebuffer152/A).

Glitch
------

.. code-block:: text

   attempt 3, worst by class at ff (bound and limit as a fraction of the supply)
   class  corner level  bound  aligned width_ns limit  margin   over  net / receiver / driver / hold ohm
   clock  ff     high   0.369   0.338    0.051  0.30  -0.069     30  clk_south_gap_1_out / clk_south_gap_delay0/A (clkdlybuf4s25_2/A) / clkbuf_16 / 341
   reset  ff     high   0.380   0.310    0.139  0.30  -0.080     98  reset_root_out / reset_branch1_3/A (buf_16/A) / buf_16 / 341
   test   ff     high   0.657   0.528    0.169  0.30  -0.357    281  _0731_ / load_slew15711/A (buf_16/A) / inv_16 / 341
   glitch bound against ngspice: PASS, 0 of 152 receiving pins above the bound in 24 runs

   attempt 3b
   clock  ff     high   0.374   0.345    0.050  0.30  -0.074     30  clk_south_gap_1_out / clk_south_gap_delay0/A (clkdlybuf4s25_2/A) / clkbuf_16 / 341
   reset  ff     high   0.399   0.342    0.101  0.30  -0.099     82  reset_leaf_18_out / spare_lanes2_15/RESET_B (sdfrtp_1/RESET_B) / buf_16 / 341
   test   ff     high   0.651   0.522    0.206  0.30  -0.351    453  _0731_ / u_dict.g_capture[2].u_gate.u_cell/SCE (sdlclkp_4/SCE) / inv_16 / 341
   glitch check: FAIL, 1161 of 87645 victim pins above their limit, worst 0.651

The worst nets in the ff SPEF of attempt 3:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 8 34

   * - Net
     - Total pF
     - Coupled
     - Wire ohm (sum)
     - Pins
     - Cause
   * - _0731_ (test)
     - 0.330
     - 54 %
     - 1,325
     - 8
     - 119 um at placement, 2,043 um after the clock-tree stage copied the capture gates near
       their registers and joined the copies' SCE to it; the repeaters ran before that
   * - net11677 (test)
     - 0.130
     - 62 %
     - 567
     - 2
     - a buffer of the clock-tree stage's setup repair (rebuffer7457), after the repeaters
   * - net114 (test)
     - 0.171
     - 59 %
     - 1,442
     - 43
     - a scan enable net of 43 pins in the row groups, cut by repeaters (max_length6957 and
       others) and still of 1,442 ohm of wire
   * - reset_root_out
     - 0.302
     - 39 %
     - 704
     - 5
     - the root's star to the three branches across the die, on met3 and met4 at twice the
       spacing
   * - clk_south_gap_1_out
     - 0.073
     - 68 %
     - 112
     - 3
     - a short clock net at twice the spacing, two thirds of whose capacitance still couples

Diagnosis
---------

On a net that is long against the aggressors' edges (0.02 to 0.06 ns at ff) the glitch
approaches the share of its capacitance on neighbours, whatever the driver: _0731_ (54 %) and
reset_root_out (39 %). On a short net it approaches the holding resistance times the coupled
capacitance over the edge, so clk_south_gap_1_out (341 ohm, 49 fF) still reaches 0.369. Stronger
drivers and met3 and met4 did not change either share enough, and the repeaters of the test trees
ran before later stages lengthened their nets again. A further attempt would need every quiet
net cut into runs of about 100 um after the clock tree's gate copies and after every repair,
and shielding or wider spacing to bring the coupled share below 0.3 at ff. The reset tree's
level limit of six would need its repeaters counted apart.

Crosstalk delay
---------------

.. code-block:: text

   attempt 3                                      attempt 3b
   setup func ss: +0.093 ns (bound)               -0.116 ns (bound), +0.229 ns (windows)
   hold func ff: -0.108 ns (bound), +0.080 ns     -0.148 ns (bound), +0.030 ns (windows)
   hold shift ff: -0.108 ns (bound), +0.074 ns    -0.148 ns (bound), +0.019 ns (windows)
   hold func ss: -0.102 ns (bound), +0.261 ns     -0.122 ns (bound), +0.188 ns (windows)
   crosstalk delay: PASS                          crosstalk delay: PASS

Against release 1.2 (run record Crosstalk 4) the slew limit, the hold margin and the clock
nets' spacing close the crosstalk delay.

ECO revision
------------

The ECO revision of attempt 3 was made on its base by the same ``make signoff``, once the
proof's copy took the diode (commit 1faee1f, pulled into the checkout; the layouts were not
made again). The whole run ended with 19 passed, 4 failed:

.. code-block:: text

   signoff-bmd-run: FAIL (SIGNOFF FAIL bmd (not signed off): 27 passed; failed: routing, drc, record)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 818 of 87777 victim pins above their limit,
                                worst 0.657 of supply against 0.30 (test _0731_ at ff, high))
   signoff-bmd_eco-run: FAIL (SIGNOFF FAIL bmd_eco (not signed off): 27 passed; failed: frozen,
                              routing, drc, record)
   signoff-bmd_eco-si-glitch: FAIL (glitch check: FAIL, 815 of 87777 victim pins above their
                                    limit, worst 0.658 of supply against 0.30 (test _0731_ at ff, high))
   every other step of both levels: PASS, the crosstalk delay of the ECO revision included
   (setup +0.092 ns at ss, hold +0.079 ns at ff with windows)

The ECO stage took 98 spares, 3 of them flops, with no cell added or moved. On this base its
flops were spare_ring_0, spare_sync_0 and spare_decode0_24, not the three that the ECO
configuration's frozen table excepts (spare_ring_1, spare_sync_1, spare_decode1_24), so
sign-off's frozen check failed as well; the table names release 1.2's flops and was left as it
is. The ngspice comparison held on both levels: 0 of 152 receiving pins above the bound in 24
runs.

What was not run
----------------

Attempt 3b's run was stopped after the base's checks, once its glitch check had failed, and its
ECO level was not made. The stop also ended attempt 3's first run at its ECO's equivalence step;
that checkout then ran ``make signoff`` again at commit 1faee1f, which remade no layout stage,
since their inputs had not changed, and gave the results above.
