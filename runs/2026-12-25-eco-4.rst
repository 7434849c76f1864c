ECO 4: the short run pair as a metal-only revision, attempt 1
=============================================================

The ECO stage now runs on the base with spares (run record Spares 1) and makes the change in
metal: each cell that it builds is taken over by the nearest free spare of its function, and no
instance is added, moved, resized or removed. Everything else of the stage is that of run record
ECO 3: the hook check, the decode copies, the entry selects found by structure, and the
capacitance relief.

Trial on build 1
----------------

On build 1 of Spares 1 the stage mapped all 97 cells and the three flops, with the decode cells
2.8 to 51 um from where the stage had placed them and the entry selects up to 173 um. The first
run stopped at the first rewiring (ODB-0370 on spare_decode2_0): the spares are held with
dont_touch, which the database applies to pin edits as well. The stage now releases the free
spares and their tie nets before it edits them.

Attempt 1 on build 2: a hold miss at a renamed crossing
-------------------------------------------------------

The routed revision met setup (+0.764 ns at ss) but missed hold in the final report:

.. code-block:: text

   hold wns ss -0.580 ff -0.399
   0.574    0.574   clock network delay (propagated)
   0.331    0.906 ^ spare_ring_1/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.005    0.911 ^ spare_sync_1/D (sky130_fd_sc_hd__sdfrtp_1)
           -0.399   slack (VIOLATED)

The path is the new configuration bit's crossing from its shadow on ring_clk to its
synchronizer on clk. The constraints exclude that crossing by the register names
(g_cfg_sync*.u_sync.stage1*), and the spare flops kept their spare names, so it was timed as a
path between the two clocks. Fix: a spare flop that the stage uses takes the register's name,
which the constraints' exceptions and the sign-off configuration's crossing schemes name.

The next attempt is in run record ECO 5.
