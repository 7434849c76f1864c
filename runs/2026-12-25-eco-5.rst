ECO 5: the short run pair as a metal-only revision, attempt 2
=============================================================

The second attempt on build 2 of run record Spares 1 is that of run record ECO 4 with the used
spare flops renamed after their registers. It passed.

.. code-block:: text

   metal-only: cells added 0, spare cells used 98, spare flops used 3, cells moved 0, nets routed again 202
   u_ring.cfg_shadow\[4\]$_DFFE_PN0P_ is spare spare_ring_1 (sky130_fd_sc_hd__sdfrtp_1), 21.8 um from its place
   g_cfg_sync\[4\].u_sync.stage1$_DFF_PN0_ is spare spare_sync_1 (sky130_fd_sc_hd__sdfrtp_1), 12.8 um from its place
   g_cfg_sync\[4\].u_sync.q$_DFFE_PN0P_ is spare spare_decode1_24 (sky130_fd_sc_hd__sdfrtp_1), 8.0 um from its place
   eco: placed, setup wns 0.630 at ss, hold wns -0.354 at ff     (placement estimate, before routing)
   antenna: round 0, 0 nets in violation

The 20 decode cells stand at most 39 um from where the stage placed them, the 68 entry cells
17.5 um at the median and 141 um at most, and the ring's two command port buffers 259 to 261 um,
since no spare buffer stands beside the south ports. The closing report on the open extractor:

.. code-block:: text

   setup wns at ss 0.797 before, 0.797 after
   hold wns at ff 0.073 before, 0.073 after
   loop through eco_header (sky130_fd_sc_hd__and4_2): setup slack 1.112
   loop through eco_token_complete (sky130_fd_sc_hd__mux2_2): setup slack 1.287
   loop through eco_token_row_1 (sky130_fd_sc_hd__a31o_2): setup slack 1.112
   loop through eco_token_length_4 (sky130_fd_sc_hd__a21o_2): setup slack 2.501

The worst path through token_complete had 1.699 ns in the base (router's extraction), so the
spares cost the loop about 0.4 to 0.7 ns and leave more than 1.1 ns. The final report reads setup
+0.764 ns at ss and hold +0.067 ns at ff, with no router violation, no antenna violation of either
check and no wiring fault.

Two faults of the new checks were found on the way and fixed at their cause. The proof's copy took
out the tie cell of the decode cluster whose flop the revision uses, and the checker refused the
undriven reset (candidate-undriven-net spare_decode1_high); a tie cell now goes with the last spare
that reads it. The free-spare and tie-net tests took any net whose name ends in _low for a tie net,
and the ECO's own eco_below4_low matched; they now also need the spare prefix.

Sign-off's frozen table compares cells by name, so the three renamed flops read as added and
removed (clock_tree: 6 changes, placement: 3 changes). They are its only exceptions, with their
reason; base_layers, pins, outline and the layers met5 and via4 show no change:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   figures: cells_added=3 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=341

met4 changes. The router takes up the whole route of each net that gains or loses a pin and
routes it again: of the 341 nets whose wires differ from the base, 105 change on met4 or via3
(38 new nets, 23 nets of the base that now reach met4, 44 that ran on it before). 34 of the 113
base nets that gain or lose a pin run on met4 in the base, and 137 nets whose pins did not change
were routed again: the stage takes up the wires across full gcell edges, and the router moves
neighbours to make way.

One try at keeping more of the base's wires opened the router's incremental session before the
stage's edits and destroyed no wire, so that the router would follow the edits itself. The
router removes the wires of every net whose pins change in a session as well (GRT-1278, 26 nets
named in the log), and its incremental route then left one gcell edge over capacity, which
stopped the stage. Keeping met4 would need a route that keeps a touched net's wires, cuts away
only the stubs to the pins that it loses and adds the new branches below met4, with every other
net held as it is. The router has no such mode, and met4 stays among the changed masks.

The project's proof of the routed revision against the patched RTL passed (exit 0, register by
register), and the spare report of its final database reads 98 used and 453 left:

.. code-block:: text

   spares in build/bmd_eco/6_final.def
   type           used   left
   a21o_2            5     25
   a21oi_2           0     25
   a31o_2            2      7
   and2_2            3     40
   and2b_2          31     33
   and4_2            1      2
   buf_4             6     30
   inv_2             3     55
   mux2_2           20     29
   mux2i_2           7      1
   nand2_2           4     54
   nor2_2            2     52
   nor3_2            1      2
   o21ai_2           0     25
   or2_2            10     24
   sdfrtp_1          3     27
   xor2_2            0     22
   total            98    453
   spare report: 98 used, 453 left, PASS

With the and4 spares taken from the free list, the stage stopped as it
should: ``eco: no free spare sky130_fd_sc_hd__and4 for eco_header_cell``.

Sign-off of this revision on build 2 (``signoff run signoff/bmd_eco.toml`` with the build
folders as variables) passed every check once the frozen exceptions were listed; the recorded
run is in run record Release 7.
