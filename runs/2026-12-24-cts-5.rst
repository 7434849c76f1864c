Clock tree 5: a tap for the strips beside the run banks
=======================================================

The tree of the fourth clock tree record, routed on the current placement,
reached its last register at 3.790 ns at ss against the specification's
3.5 ns. Skew, port registers, clock-pin slew, setup and hold passed. The aim
of this run was 3.4 ns at ss after routing, so that the limit keeps some
margin.

Cause
-----

The latest registers were the run queue's count registers in the strip
between run bank 0 and the north core edge. Their clock gates stood beside the
column 1 gates' tap buffer in the channel, and the net after each gate's first
buffer had to reach the strip. The router took it round the macro, while the
placement estimate takes it straight across. Fourteen gated nets were routed
over 1,480 to 1,830 um against 530 to 820 um of bounding box::

    clknet_0__00440_  buf_16  1 load  routed 1832 um  bounding box 730 um
    clknet_0__00461_  buf_16  1 load  routed 1656 um  bounding box 550 um

    u_run_queue.g_table[1].g_row[31].count[9]$_DFF_P_/CLK   3.790 ns at ss

Fix
---

Each strip between a run bank and the core edge gets a tap buffer of its own,
placed at the strip's end beside the gap between macro columns 1 and 2. The
gates whose registers lie in the strip are placed among those registers, and
the registers and macro clock pins in the strip hang from the same tap (in the
north strip that is the port 1 clock of run bank 0). The tap buffer is fed from the branch of the
nearest tap, which is that of column 2, so the clock climbs the gap and runs
along the strip with no macro in its way. The column 2 branch is the shortest
and its taps wait behind delay cells anyway, so the extra load costs nothing
at the latest register. The tree builder balances the strip trees with the
other gate nets, and the delay cells treat each strip as one more tap::

    cts: north_strip tap at   808.4 1166.7 for 24 clock gates and 1 sinks, on the column2 branch
    cts: south_strip tap at   808.4   70.9 for  1 clock gates and 54 sinks, on the column2 branch
    cts: registers at 3.217 ns at most before delay cells, at ss

None of the fourteen nets' successors runs round a macro once routed. The
longest detour left on a clock net is 426 um against 191 um of bounding box,
on a net of the column 1 tap.

Trials
------

Every trial was built from the same placement and taken through routing and
the final stage. Figures are from the clock report of the final layout, at ss.

.. list-table::
   :header-rows: 1

   * - strip tap
     - insertion
     - mean
     - skew
   * - none (fourth tree)
     - 3.790 ns
     - 3.418 ns
     - 0.642 ns
   * - at the gap, with a branch buffer of its own at the split, gates only
     - 3.830 ns
     - 3.569 ns
     - 0.520 ns
   * - at the north-west corner, on the west branch, gates only
     - 3.957 ns
     - 3.723 ns
     - 0.490 ns
   * - at the gap, on the column 2 branch, gates only
     - 3.525 ns
     - 3.318 ns
     - 0.430 ns
   * - at the gap, on the column 2 branch, gates and strip sinks (kept)
     - 3.469 ns
     - 3.316 ns
     - 0.363 ns
   * - as kept, and the gates of the west column placed among their registers
     - 3.474 ns
     - 3.305 ns
     - 0.370 ns
   * - the same, with those gates at their registers' nearest end
     - 3.583 ns
     - 3.400 ns
     - 0.381 ns

Two more branch buffers at the split lengthened the trunk's route to them from
1,727 um to 2,013 um and made every branch buffer 0.15 to 0.19 ns later, so
the whole tree moved up. A tap at the north-west corner put 550 um more wire
on the west branch, and the west gates' tap became the latest. Placing the west
column's gates among their registers stretched the west gates' tap tree up the
column and made the scheduler's gates there the latest instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure, final layout, extracted
     - fourth tree
     - this tree
   * - insertion at ss / tt / ff
     - 3.790 / 2.231 / 1.559 ns
     - 3.469 / 2.020 / 1.407 ns
   * - skew at ss / tt / ff
     - 0.642 / 0.436 / 0.331 ns
     - 0.363 / 0.248 / 0.202 ns
   * - port registers from the mean at ss, functional / shift
     - 0.114 / 0.121 ns
     - 0.106 / 0.175 ns
   * - worst clock-pin slew at tt
     - 0.128 ns
     - 0.149 ns
   * - setup WNS at ss / hold WNS at ff
     - +0.595 / +0.068 ns
     - +0.877 / +0.103 ns
   * - router rules, antennas, wiring faults
     - 0 / 0 / 0
     - 0 / 0 / 0

The clock report passes in both modes. ring_clk arrives at 2.15 ns at ss with
37 ps of skew.

Open items
----------

Insertion meets the specification's 3.5 ns with 31 ps to spare, but misses
the 3.4 ns aim by 69 ps. The latest registers are now count registers in the
upper west column and at the strip's west end, whose gates stay in the
channel. A buffer beside each gate drives 735 um of wire up the west column::

    u_run_queue.g_table[1].g_row[24].u_count_gate.u_cell/GCLK   2.838 ns at ss
    clkbuf_0__00445_/X        buf_16  735 um    3.141 ns
    clkbuf_leaf_0__00445_/X   buf_12  8 loads   3.469 ns

The mean arrival is 3.32 ns, so an insertion of 3.4 ns would also need the
taps themselves to arrive earlier, not only the west column to be mended.

The worst clock-pin slew at tt, at run bank 1's port 0 clock, is 0.149 ns
against the specification's 0.150 ns. The tree of that pin changed when the
south strip's 54 sinks left the column 1 tap. The strip gates now stand about
560 um north of their former place, across the macro from the channel, and
setup at ss keeps 0.877 ns of slack.

Not checked: the sign-off clocks check on this layout, the equivalence check
of the routed netlist, and the clock report's tt slew with the nominal RC
rules that sign-off uses.
