Clock tree 8: the gates at their registers, and the first column's strips fed from the trunk
============================================================================================

Starting point: the release layout of commit a2bbcc3 (run record Release 2), with clk insertion
3.652 ns at ss against the specification's 3.5 ns, and the clock stage of exp3 in run record
Clock tree 7 (gates' taps that drive their gates directly, no delay cells in front of the gates'
taps, delay cells in front of shallow gates), which reached 3.583 ns. Every run below starts from
the release placement (2_place.odb) and runs the clock, route and closure stages; figures are from
the project's clock report (midway between early and late arrival, extracted with the maximum RC
rules) and the route and closure stages' own timing lines. The settings of the variants are in
runs/2026-12-24-cts-8.patch, as environment settings against flow/cts.tcl of commit 9e561fe, with
a route stage that goes on past global-route overflow so that a variant with overflow could still
be read; no such variant was kept.

Where the clock went
--------------------

The latest register of the release layout, traced up its clock path (arrival at ss at each
cell's output)::

    clk_trunk_0              clkbuf_16   at    5,   65   0.663
    clk_column2_1            clkbuf_16   at 1130,  623   1.502   branch buffer at the split
    clk_column2_gates_tap    clkbuf_16   at  952,  626   1.909   back west to the column's tap
    clkbuf_leaf_1_...        clkbuf_4    at  958,  631   2.183
    u_accumulator_gate.u_cell_1 (group 7)  at  960,  636   2.530   the gate, in rows at the tap
    clkbuf_0__00442__1       buf_16      at  966,  634   2.800
    clkbuf_1_0__f__00442__1  buf_16      at 1177,  500   3.311   fanout 10, 0.309 pF
    clkbuf_leaf_7__00442__1  buf_8       at 1506,  490   3.652   registers at x 1066 to 1533

The clock ran from the split at x = 1130 back west to the column 2 gates' tap at x = 952, and then
east again through three buffer levels to registers up to 580 um away. Every gate of a tap stood in
rows beside the tap, however far its registers lay. The trunk itself was left as it is: one
clkbuf_16 drives its 1,681 um (0.394 pF, 0.60 ns slew at the split), and the slow corner's
clkbuf_16 table gives about 0.45 ns a stage at the loads that repeaters would leave, so two or
three legs would not arrive earlier.

Variants
--------

.. list-table::
   :header-rows: 1

   * - run
     - change, on top of exp3 of Clock tree 7
     - global route
     - clk at ss: insertion / mean / skew
     - setup / hold after routing
   * - fx1
     - each tap's gates split by their registers' centre into parts of at most 24 gates within
       250 um; each part in rows at its registers' centre, 6 um or more from the channel's edges,
       beside a tap buffer of its own on the tap's branch
     - one track of overflow after repair, beside the south run bank of column 2
       (x 1290, y 469)
     - 3.546 / 3.174 / 0.644 ns
     - +0.828 / +0.099 ns
   * - fx2
     - fx1, with each column's gates' taps on a branch buffer of their own at the split
     - one track of overflow, same place
     - 3.880 / 3.122 / 0.960 ns
     - +1.163 / +0.101 ns
   * - fx3
     - fx1, and a gate copied wherever its registers spread over more than 400 um
     - one track of overflow, same place
     - 4.079 / 3.579 / 0.941 ns
     - +1.196 / +0.099 ns
   * - fx4
     - fx1 with the rows 30 um or more from the channel's edges, and the strips beside the
       first column's run banks fed round the banks' west end from a buffer on the trunk's
       west leg
     - no overflow
     - 3.287 / 3.087 / 0.396 ns
     - +0.937 / +0.099 ns
   * - fx5
     - fx4 with parts within 400 um
     - one track of overflow
     - 3.375 / 3.054 / 0.623 ns
     - +0.431 / +0.105 ns

In fx1 the gated trees of the channel no longer held the latest registers; the north strip did
(3.546 ns). Its tap stood at the strip's east end beside the gap and was fed from the column 2
branch, and its tree ran 700 um back west to the run queue's count registers at x 90 to 450.
fx4 feeds that strip, and the south strip beside it, from a clkbuf_16 on the trunk's west leg
round the run bank's west end; the strips then arrive early, and the tap's delay cells bring them
back to the mean. The overflow of fx1 to fx3 lay beside the south run bank's top edge, where the
gates' rows of group 7 stood 6 um from the channel's edge; with 30 um it went away. In fx2 the
extra branch buffers at the split loaded the trunk, and in fx3 the further copies spread the gates
of each part, which the parts' tap buffers then reached late.

Result
------

fx4 went into flow/cts.tcl without the environment settings (commit 9e561fe) and was run through
every stage by make, from the same placement, with the same result: 25 gates' parts, 111 delay
cells in front of gates, 12 in front of tap buffers, 46 gate copies as before. The final layout::

    clock report of 6_final, mode func, extracted
    clock     corner  sinks     first      last      mean     skew    ports  port_off
    clk       ss       5005     2.891     3.287     3.087    0.396      140     0.187
    clk       ff       5005     1.091     1.328     1.234    0.237      140     0.095
    clk       tt       5005     1.648     1.910     1.783    0.263      140     0.117
    clock-pin slew at tt: 0.111 ns at u_run_queue.row_runs[10]$_DFF_PP0_/CLK, 0 of 5065 pins over 0.150 ns
    clock report: pass

    setup wns ss 0.925 ff 4.193
    hold wns ss 0.380 ff 0.098
    router rule violations 0
    antenna violations 0

Insertion falls from 3.652 ns to 3.287 ns at ss, 213 ps inside the limit, and skew from 0.477 to
0.396 ns; setup slack rises from +0.520 to +0.925 ns. The latest registers are now spread over the
tree: the north strip's count registers (3.285 ns, behind one delay cell), and ungated registers
of column 2 and the east tap behind their taps' delay cells (3.283 and 3.274 ns), so the balance,
not one deep tree, sets the insertion. The clock insertion row leaves signoff/pending; the
sign-off of this layout is in run record Release 3.
