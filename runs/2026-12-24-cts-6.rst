Clock tree 6: the bit groups on the 35% outline
===============================================

After the 45% attempts of Placement 8, the netlist of the RTL freeze 23a351a
(row builder in bit groups, the parser's decode nets kept) was taken through
every stage on the 35% outline and flow of the last signed-off layout, with no
change to the scripts. It routed clean, with setup +1.052 ns at ss and hold
+0.091 ns at ff, but the clock's insertion came out at 3.641 ns at ss against
the specification's 3.5 ns::

    clock     corner  sinks     first      last      mean     skew
    clk       ss       5005     3.149     3.641     3.380    0.492
    FAIL clk at ss: insertion 3.641 ns, over 3.5 ns

Cause
-----

The latest sinks are again the run queue's count registers up the west column
beside run bank 0 (x = 5 to 45 um, y = 830 to 1,175 um), as in Clock tree 5.
Their clock gates stand in the channel, and a buffer beside each gate drives
the gated net up the column::

    u_run_queue.g_table[0].g_row[28].count[6]$_DFF_P_/CLK   3.641 ns  clknet_leaf_1__00452_
    u_run_queue.g_table[1].g_row[23].count[10]$_DFF_P_/CLK  3.619 ns  clknet_leaf_0__00489_
    u_run_queue.g_table[0].g_row[4].count[2]$_DFF_P_/CLK    3.611 ns  clknet_leaf_1__00476_

The bit groups bring 48 clock gates of their own under columns 2 and 3, and
the lane gates got 21 copies. The clock stage's estimate of the latest
register before its delay cells rose from 3.217 ns (Clock tree 5) to
3.271 ns, and the west column's gated nets kept their length.

Trials
------

A partial placement blockage over the west column beside the run banks, held
during global placement, was to keep the count registers in the channel beside
their gates. Both densities made the tree worse:

.. list-table::
   :header-rows: 1

   * - west column density
     - insertion at ss
     - skew at ss
     - setup at ss
     - other faults
   * - none (kept)
     - 3.641 ns
     - 0.492 ns
     - +1.052 ns
     - none
   * - 15%
     - 4.254 ns
     - 0.924 ns
     - +0.554 ns
     - skew over 0.7 ns
   * - 30%
     - 3.792 ns
     - 0.408 ns
     - +0.834 ns
     - clock-pin slew 0.164 ns at tt on run bank 1's clk0

With less room in the west column, the table's registers and the input buffer
moved into the channel's west end, the west tap's tree grew, and at 15% the
taps' delay cells could no longer balance it.

West column taps
----------------

The cause is the gated nets that climb the west column, so the west column
beside each run bank was given the treatment of the strips beside the run
banks: its registers, and the gates whose registers lie in it, hang from a tap
buffer of their own at the column's mouth on the channel, fed from the west
branch. That brought insertion to 3.531 ns and skew to 0.417 ns, with setup
+0.809 ns and hold +0.104 ns at the final report. The latest sinks are now
spread over several trees within 50 ps of each other::

    u_parser.bands_m1[0]$_DFF_P_/CLK                  3.531 ns  south column tap, parser stripe gate
    u_row.g_group[3].u_group.mask[20]$_DFF_P_/CLK     3.517 ns  copy of the group's mask gate
    u_row.g_group[7].u_group.accumulator[31]$_DFF_P_  3.506 ns  group 7 accumulator gate
    u_run_queue.g_table[0].g_row[17].count[4]         3.490 ns  north column tap

The south column tap waits behind a delay cell of 0.734 ns, chosen on the
placement estimate for its 187 registers of its own; the parser's stripe gate
below it is 0.33 ns later once extracted than estimated. Two changes to the
leaves were tried from the same placement. Leaf clusters of 24 registers within
60 um made the trees deeper (3.671 ns), and a sink slew of 0.15 ns added
buffers that left 12 tracks of overflow after repair.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at ss
     - skew at ss
     - setup / hold
   * - as before (f35)
     - 3.641 ns
     - 0.492 ns
     - +1.043 / +0.091 ns
   * - west column taps (kept)
     - 3.531 ns
     - 0.417 ns
     - +0.809 / +0.104 ns
   * - and leaf clusters of 24 within 60 um
     - 3.671 ns
     - 0.524 ns
     - not read
   * - and sink slew 0.15 ns
     - not routed, 12 tracks of overflow after repair
     - not read
     - not read

Scan chain ends
---------------

On this layout the four-state reset check finds scan_out[3] and scan_out[4]
unknown after the first clock edge that follows both resets. Chains 3 and 4
end on scheduler registers (u_sched.descriptor_s1[25], descriptor_s2[24])
that reset clears but that load every cycle, so they take unknown data from
the scheduler's tables at that edge::

    ERROR scan_out[4] is x at 627.0 ns (both resets, clk edge)
    ERROR scan_out[3] is x at 627.0 ns (both resets, clk edge)

Ending each chain on a reset register that loads only when enabled fixes the
cause, but the chain ends are chosen after global placement, and the new ends
moved the repair, the clock tree and the routes after them:

.. list-table::
   :header-rows: 1

   * - chain ends
     - result
   * - nearest reset register (kept)
     - routed, insertion 3.531 ns, scan_out[3] and scan_out[4] unknown after reset
   * - nearest enabled reset register, counted back along the chain
     - one track of global-route overflow at the south dictionary bank's edge (a repair
       buffer's net through a gcell over the macro), not routed
   * - enabled reset register nearest the scan_out pin
     - routed, insertion 3.679 ns and skew 0.527 ns at ss, setup +0.609 ns

The layout keeps the first rule, with the reset check's miss listed in
signoff/pending beside the insertion. A swap of the chain ends on the routed
database, which leaves the placement alone, is the way to close it.

Result
------

The layout is built with the west column taps. Insertion at ss misses the
limit by 31 ps; skew, port registers and clock-pin slew pass. The miss stands
in signoff/pending as the project's clock report's item. The next step is to
choose the delay cells in front of the taps on extracted arrivals, in a stage
after routing, since the placement estimate reads the gated trees up to
0.33 ns early.
