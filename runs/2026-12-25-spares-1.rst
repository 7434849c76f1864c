Spares 1: the spare plan and the base with spares
=================================================

The base now carries spare cells so that the short run pair ECO, and later changes, can be made
in metal alone (Gizycko-BMD specification, section Spare cells). Both builds below start from the
netlist of the frozen RTL (commit 8055eae, 26,558 cells) with ``SPARES=1`` in a build folder of
their own, while ``make`` kept building release 1.1.

Spare need
----------

``make spare-need`` synthesized both revisions with the combinational cells limited to the spare
types and each module built alone. The modules that the patch changes needed 81 cells more than
the base: and2 25, or2 13, a21o 11, mux2 9, a31o 8, inv 7, mux2i 3, nor3 2 and three flops. The
other modules differ only where synthesis built them for other times (the scheduler by about 400
cells both ways), so the count is taken on the changed modules. The ECO stage's own cells were
counted by type on release 1.1's ECO layout: and2b 31, mux2 18, or2 10, mux2i 7, buf 6, a21o 5,
inv 4, nand2 4, and2 3, a31o 2, nor2 2, nor3 1, and4 1 and three flops. On the base with spares
the stage built 98 (mux2 20 and inv 3, since its decode copies follow the base's gates).

Build 1
-------

The first mix held 530 spares with one a31o and two and2 in each decode cluster, below the
synthesized count. The spare area (5,034 um2) took release 1.1's 406 rows to 46.5%, so the row
rule was changed to keep the utilization within one point of 45%: 409 rows and two rows of extra
south margin. The layout routed clean, with setup +1.246 ns at ss and hold +0.101 ns at ff in
the final report, but its clock missed the project's reports:

.. code-block:: text

   clk  ss  5033  2.776  3.340  3.011  0.564  140  0.286
   FAIL clock-pin slew 0.160 ns at tt on u_dict.u_bank2.u_macro/clk0, over 0.150 ns
   FAIL clk at ss: port register u_run_queue.stored[1]$_DFFE_PN0P_ (scan_out[1]) 0.330 ns
        from the mean, over 0.3 ns   (clock tree stage, shift mode)

The taller channel had narrowed the west units' placement regions by about 38 um, and the
scheduler's ungated registers moved west: the column1 tap had 898 ungated sinks where release 1.1
had 748. The tree builder gave it three buffer levels where it had given two, so the registers
arrived at 3.252 ns at ss before the delay cells (2.889 ns in release 1.1) and every other tap
was delayed to match. Column 3 had also gained seven registers beside its two macro pins, and the
builder drove dictionary bank 2's clock pin from a clkbuf_4 (a clkbuf_16 in release 1.1): 0.201 ns
at ss in the estimate, 0.160 ns at tt once routed.

Fixes, each neutral to release 1.1's tree (748 sinks, SRAM clock slews of 0.073 to 0.103 ns):

- a macro column's tap serves at most 800 ungated sinks, the easternmost of the rest going to the
  next tap east;
- an SRAM clock pin's leaf grows until its estimated slew at ss is within 0.12 ns;
- the decode mix takes three a31o and seven and2 (551 spares), so that the west end holds the
  larger of the two counts of every type.

Build 2
-------

.. code-block:: text

   floorplan: 279922 um2 of synthesized cells and 5199 um2 of spares
   floorplan: 410 rows (aim 410), core from 38.08 um, top edge 0.17 um off the grid aim
   spares: 551 cells, 30 of them flops, in 20 cluster kinds
   cts: 21 sinks east of 749.1 um go from the column1 tap to the column2 tap
   cts: u_dict.u_bank1.u_macro/clk0 at 0.120 ns, its leaf clkbuf_leaf_2_clk_column2_tap_out grows to sky130_fd_sc_hd__clkbuf_8
   reset tree: u_core_reset._02_/X to 848 pins (848 set and clear), ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Build 1
     - Build 2
   * - die, um
     - 2,199.72 x 1,175.04
     - 2,199.72 x 1,188.64
     - 2,199.72 x 1,188.64
   * - utilization with spares (without)
     - 45.7%
     - 45.2% (44.4%)
     - 44.8% (44.0%)
   * - worst cut under columns 2 and 3, placed / after the tree
     - 1,014 / 975 nets
     - not read
     - 982 / 948 nets
   * - setup at ss, final report
     - +0.821 ns
     - +1.246 ns
     - +0.764 ns
   * - hold at ff, final report
     - +0.092 ns
     - +0.101 ns
     - +0.068 ns
   * - clock insertion / skew at ss
     - 2.973 / 0.310 ns
     - 3.340 / 0.564 ns
     - 3.198 / 0.354 ns
   * - clock-pin slew at tt
     - 0.102 ns
     - 0.160 ns
     - 0.104 ns
   * - reset tree
     - 826 pins
     - not read
     - 848 pins, recovery +8.528 ns, removal +0.695 ns (ss, ff)

Build 2's insertion is still 0.23 ns above release 1.1's. The deepest gated tree sets it: the
gated parts of column 1 grew from six to ten and their gates' clock pins arrive about 0.13 ns
later, and one dictionary capture register placed in the north strip puts a gate copy behind that
strip's delayed tap (3.152 ns against 2.889 ns before the gate delays). The margin to 3.5 ns is
0.30 ns.

Sign-off of build 2 (``signoff run signoff/bmd.toml -D build=build/bmd_spares``) passed every
check but record, which compared with release 1.1's figures; the recorded run then read SIGNOFF
PASS bmd, 29 passed (setup +0.797 ns, hold +0.094 ns, 79.6 mW). The equivalence proof, the scan
check (9 chains, 5,087 flops) and the four-state reset check passed on its netlists, and the
floorplan check read 44.8% with the spares.

With the scripts of commit f0d8d99, ``make SPARES=0 final`` rebuilt the flow without spares in
``build/bmd_nospares``: its floorplan took 406 rows, neither clock tree rule acted, and its final
DEF equals release 1.1's byte for byte.

Checks written here, each seen to fail on a bad input: ``flow/spare_report.py`` with
``--expect-used 98`` on the base (FAULT 0 spares used, 98 expected); ``tools/drop_spares.py`` on a
netlist in which a spare flop drove a register's D (it stopped and named the load);
``flow/cut_count.py`` on a DEF without nets.
The proof of the placed netlist with spares is run record Spares 2.
