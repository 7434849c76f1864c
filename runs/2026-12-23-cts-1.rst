Clock tree 1: planned trunk, balanced branches and trees below the taps
=======================================================================

The clock stage was built on the committed RTL with LANES = 10 (22,966 cells,
5,057 registers), placed with the 25 um north and south margins. A root buffer
at the clock pin drives a trunk of 1,705 um up the west column and along the
channel's centre line, with one buffer every 850 um. At the channel's centre
five branches of 1,116 um each, in three legs of 372 um, reach the taps of the
west column, the three macro columns and the east end. A leg may turn back at a
buffer, so that the short branches (column 2 lies 240 um from the split) keep
the same length and buffering as the long ones. The tool builds the trees below
the taps with a skew bound of 0.25 ns.

The first build listed the tap nets and the clock gates' nets in one call. The
gated trees were then not balanced against the trees above them, and the skew
over all registers was 2.1 ns at ss. Building the gated nets first and the tap
nets after them lets the tool balance each tap's tree against the gates below
it, which brought the skew to 0.7 to 1.0 ns. What remained was the depth of the
trees below the taps. Column 1 and column 2 carry the large gated groups and
reach their registers about 1.4 ns after the tap, column 3 and the east end
carry few registers and reach them in 0.6 to 0.8 ns::

    cts: column3 registers 0.839 ns early at ss
    cts: east    registers 1.184 ns early at ss

Delay cells are now added right after each early tap, one at a time, each kept
only if the tap's registers do not pass the latest tap by more than 60 ps. The
registers are found by walking each tap's tree through buffers and clock gates.
An earlier version grouped them by location and placed the lane registers,
which sit in column 3 but hang off gates in column 2, under the wrong tap, so
the output registers ended 0.89 ns from the mean.

.. list-table::
   :header-rows: 1

   * - tree
     - netlist
     - insertion at ss
     - skew ss / ff
     - port registers from the mean, ss
   * - the tool's own tree from the clock pin
     - LANES = 8
     - 3.41 ns (macros)
     - about 1.1 ns / not read
     - not read
   * - trunk, taps and gated nets in one build
     - LANES = 8
     - 4.97 ns
     - 2.11 ns / 0.82 ns
     - not read
   * - trunk, gated nets first, delay by location
     - LANES = 10
     - 3.53 ns
     - 0.98 ns / 0.38 ns
     - 0.89 ns
   * - trunk, gated nets first, delay by traced tap
     - LANES = 10
     - 3.47 ns
     - 0.23 ns / 0.10 ns
     - 0.07 ns (0.11 ns in shift)

These figures use wire estimates from the technology LEF's layer values, which the
routing record found to give about half the extracted delay; with estimates
from the extraction rules the same tree puts the taps at 2.6 to 2.9 ns and the
registers at about 4.7 ns. On the LEF values the taps arrive at 1.91 to 2.02 ns at ss (the column 2 tap buffer, with the
largest tree below it, is the latest). After the tree the constraints were read
again with the port budgets taken from the mean arrival, and repair left setup
at +0.712 ns at ss and hold at +0.101 ns at ff on the placement estimate.
ring_clk has its own tree of 60 registers with 4 ps of skew.

The clock report was seen to fail on bad inputs: the tree with delays by
location failed five items (insertion, skew and the port register at three
corners), a copy of the functional constraints with a 0.05 ns clock-path
transition limit failed the slew at every corner, and a missing database exits
with status 2.

Not checked here: the tree's arrivals after routing (see the routing record),
and the macros' clock pins against the 150 ps slew of the sign-off clock check.
The taps of column 3 and the east end, at 1.91 ns, lie within 10 ps of the
lower bound of 2.0 +/- 0.1 ns.
