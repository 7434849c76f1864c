Clock tree 7: insertion on extracted arrivals, and the scan chains' ends
=======================================================================

Starting point: the released layout of commit 7a0eab9 (run record Sign-off 4), with clk insertion
3.652 ns at ss against the specification's 3.5 ns, and scan_out[3] and scan_out[4] unknown after
reset in the four-state check. All runs below start from that layout's placement (2_place.odb) or
its routed database (5_route.odb); figures are from the project's clock report (midway between early
and late arrival, extracted with the maximum RC rules) and the final report.

Where the latest registers lie
------------------------------

On the released layout the latest registers all hang below clock gates. The deepest tree is the copy
of group 7's accumulator gate, 3.652 ns: the gates' tap (0.39 ns), a leaf buffer of the gates' tap
tree (clkbuf_4, 0.26 ns), the gate (0.33 ns), then three buffer levels over 14 registers spread over
470 um. About 20 trees of other gates follow between 3.50 and 3.54 ns, most of them behind delay
cells that the clock stage chose on the placement estimate::

    3.652  u_row.g_group[7].u_group.u_accumulator_gate.u_cell_1   buf_8 < buf_16 < buf_16 < sdlclkp_4
    3.542  u_row.g_group[3].u_group.u_accumulator_gate.u_cell     buf_12 < buf_16 < buf_16 < sdlclkp_4
    3.540  u_parser.u_stripe_gate.u_cell    behind clk_south_column_delay0 (clkdlybuf4s25_2, 0.83 ns)
    3.539  u_run_queue.g_table[1].g_row[0].u_count_gate.u_cell   behind two clkbuf_2 of the north strip

Attempt A: delay cells and gate feeds on the routed database
------------------------------------------------------------

A stage after routing traced each register later than 3.46 ns up its clock path. Behind a delay
cell, the tap's slowest delay cell took the next faster master (clkdlybuf4s50_2, s25_2, s18_2, s15_2,
clkbuf_2, clkbuf_4), read again after each step; elsewhere the first clock gate above the register
was fed from the net above its leaf buffer. Two rounds, each routed again and extracted (the script
is runs/2026-12-24-cts-7-closure.patch, against flow/closure.tcl):

.. list-table::
   :header-rows: 1

   * - step
     - clk insertion at ss
     - setup / hold
   * - routed base
     - 3.652 ns
     - +0.523 / +0.093 ns
   * - round 1: 9 delay cells faster, 18 gates fed ahead of their leaf
     - 3.636 ns
     - +0.126 / +0.044 ns
   * - round 2: 14 more gates
     - 3.624 ns
     - +0.184 / +0.055 ns

It gained 28 ps and cost 0.32 ns of setup. A faster delay cell is not always faster in place: a
clkbuf_4 for a clkbuf_2 loads the branch harder, and the north strip's registers came 60 ps later.
A gate fed from the net above its leaf adds its pin and wire to a net that drives other leaves, and
every gate on that net came about 0.12 ns later (group 7's other accumulator gate: clock pin from
2.446 to 2.568 ns). The clock part was left out of the closure stage.

Attempt B: the gates' taps drive their gates directly
-----------------------------------------------------

Every gated tree carries the gates' tap and a leaf buffer of the tree that the tree builder put under
it. In the clock stage (patch: runs/2026-12-24-cts-7.patch, against flow/cts.tcl), each tap's gates
were split over tap buffers of at most 24 gates each, which drive the gates with no tree between;
the steps were added one at a time, each routed through the closure stage:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk insertion at ss
     - skew at ss
     - setup / hold
   * - exp1
     - gates' taps of at most 24 gates, no tree below them
     - 3.589 ns
     - not read
     - +0.673 / +0.088 ns
   * - exp2
     - and no delay cells in front of the gates' taps
     - 3.540 ns
     - 1.285 ns (0.734 at tt), over 0.7
     - +0.566 / +0.094 ns
   * - exp3
     - and a gate more than 0.3 ns before the deepest gated tree (estimated) waits behind delay
       cells in front of its clock pin, never closer than 0.1 ns to that tree
     - 3.583 ns
     - 0.487 ns
     - +1.105 / +0.087 ns
   * - exp4
     - and a gate whose registers spread over more than 600 um (half perimeter) is copied
     - not routed: one track of global-route overflow (vertical, beside group 4's accumulator)
     - not read
     - not read

In exp1 the delay cells in front of the gates' taps, chosen on the placement estimate, made the
scheduler's queue gates the latest (3.592 ns, behind two clkbuf_2 on the column 1 gates' tap). Without
them (exp2) the lane gates' small copies, which drive their registers directly, came at 2.26 ns, and
skew failed. The per-gate delay cells of exp3 (136 of them) brought skew back to 0.487 ns, and one tree
was left over the limit: group 3's accumulator gate, 32 registers over 500 x 223 um, three levels
below its gate (3.583 ns, the next tree 3.511 ns). exp4's copies for such spread gates overflowed in
global routing.

Result
------

Three attempts (Clock tree 6's west column taps and leaf settings, and A and B here) have missed the
3.5 ns insertion. The best routed figure is 3.531 ns (Clock tree 6); exp3 came to 3.583 ns with skew
0.487 ns and 0.58 ns more setup slack, but adds 136 delay cells and was not taken through sign-off, so
the release layout keeps the clock stage of the released layout. What limits insertion is the gated
trees: the trunk and branch reach the gates' taps at about 1.5 ns at ss, and a gate with its tree over
registers spread across the channel takes another 1.5 ns. The miss stays in signoff/pending.

Scan chains' ends
-----------------

The new closure stage (flow/closure.tcl) runs on the routed database. Chains 3, 4 and 5 ended on
registers that reset clears but that load every cycle (u_sched.descriptor_s1[25],
descriptor_s2[24], g_lane[6].u_lane.lane_valid); each now ends on the nearest enabled cleared
register of the same chain, with a new buffer beside it feeding the port's own cells::

    chain 3 ... now ends on u_sched.rd_tile[4]$_DFFE_PP0P_, 61.7 um away
    chain 4 ... now ends on u_parser.payload_row[1]$_DFFE_PP0P_, 65.4 um away
    chain 5 ... now ends on u_row.image_last[0]$_DFFE_PP0P_, 170.1 um away
    chains ended anew 3, cells added 3, cells moved 0

A first version moved the input of a repair inverter that also served lane_valid's functional loads
(the port's path shared it), which the equivalence proof would have failed; setup fell to +0.19 ns on
that version, which was how it showed. The stage now keeps every cell that serves the port alone and
feeds the first of them from the new buffer. On the released placement, the final report reads setup
+0.523 ns and hold +0.093 ns as before; the four-state reset check passes (13 control outputs known
after 3 resets), the scan flush passes on all 9 chains, and the routed netlist is proven equal to the
RTL.
