Clock tree 2: one stage on the trunk and branches, clock gates at their taps
==========================================================================

The clock stage was run on the placement of the floorplan at 30 % utilization
with a 120 um west column, with wire estimates from the extraction rules. The
tree of the first clock tree record put the taps at 2.6 to 2.9 ns and the last
register at 5.40 ns at ss, against the specification's 3.5 ns.

Two causes added up. On the trunk and branches a clkbuf_16 stage costs about
0.3 ns at ss before any wire, while the met3 and met4 wire adds only about
0.13 ns for every 1,000 um, so the nine stages from the root to a tap, one about
every 400 to 850 um, cost far more than the wire they drive. Below the taps, the
clock gates of the lanes, the row builder and the output stage had been placed
near the west end of registers that span 1,000 to 1,400 um of the channel, and
each gate hung from the tap nearest that end. Their trees then took five levels
after the gate.

The trunk is now one stage: the root buffer drives the 1,713 um from the clock
pin to the split, with a slew of 0.45 ns at the split. At the split each tap has
its own clkbuf_16, which drives the branch to the tap buffer, so every tap is
reached through the same three cells. The trunk and branch nets carry a
non-default rule of double width and spacing and route on met3 and met4. The
rule gains about 5 % of their delay on the estimate. Each clock gate now goes
to the tap of its registers' centre and is placed beside that tap buffer, and
a delay cell after a tap is kept only if the tap's last register stays within
the deepest tree.

::

    cts: trunk of 1713 um in 1 legs, split at 1149.8 635.1
    cts: registers at 3.809 ns at most before delay cells, at ss
    clk       ss       5005     3.335     3.806     3.530    0.471      140     0.259
    FAIL clk at ss: insertion 3.806 ns, over 3.5 ns

.. list-table::
   :header-rows: 1

   * - figure, functional mode
     - clock tree 1
     - this tree
   * - insertion at ss / tt / ff
     - 5.398 / 3.098 / 2.133 ns
     - 3.806 / 2.161 / 1.475 ns
   * - skew at ss / tt / ff
     - 0.349 / 0.184 / 0.133 ns
     - 0.471 / 0.250 / 0.167 ns
   * - port registers from the mean at ss / tt / ff
     - 0.060 / 0.042 / 0.036 ns
     - 0.259 / 0.129 / 0.083 ns
   * - tap arrival at ss
     - 2.610 to 2.850 ns
     - 1.347 to 1.644 ns
   * - setup WNS at ss, hold WNS at ff, after repair
     - +1.327 / +0.101 ns
     - +1.106 / +0.100 ns

The shift mode gives the same clk figures, and ring_clk stays at 1.02 ns with
11 ps of skew. The clock still misses the insertion limit at ss by 0.31 ns.
It meets that limit at tt and ff, and skew and port registers meet theirs at
every corner, although the port registers keep only 41 ps of margin at ss.

The tree differs from the plan in three ways. The branches have equal
buffering but not equal length, because a branch is now one net and the router
takes its shortest path (347 um to column 2, 1,156 um to the east end). The
taps arrive at 1.35 to 1.64 ns, not 2.0 +/- 0.1 ns. The clock gates stand at
their taps rather than among their logic.

The remaining time is below the gates. The lane, row builder and output gates
each drive 40 to 256 registers spread over 1,000 to 1,400 um, and the tool's
tree takes four to five levels of about 0.35 ns after each gate. Cloning these
gates per tap would keep each gated tree within one tap's region. The same
script gave 3.57 ns before delay cells in a trial session and 3.81 ns in this
run, so the result also depends on the order in which the tool meets the
sinks.

Not checked here: the route of the trunk and branch nets with their
non-default rule, and every figure on extracted wires.
