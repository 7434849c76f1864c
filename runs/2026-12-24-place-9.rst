Placement 9: the specified 45% with the bit groups held in order
================================================================

Run record Placement 8 left two causes for the overflow at 45%: the lane nets that the placer
spread over the whole channel, and the run queue's table, which spilled into the west column.
This round kept each unit's cells together through global placement, in regions along the
channel, and changed what travels from the lanes to the bit groups. Every run starts from the
outline of Placement 8 (45 um gaps, 50 um west column, run banks turned) on the netlist of the
frozen RTL (commit 8055eae), which is unchanged. Only the synthesis settings and the layout
scripts differ.

Track budget
------------

The router's capacity and usage were read per gcell from its grid after a global route of each
placed and clock-tree database, summed over the rows of the channel between the dictionary banks
(less the halos) for each column of gcells under columns 2 and 3. met1 and met3 are the only
horizontal layers.

.. list-table::
   :header-rows: 1

   * - layout
     - channel
     - capacity a cut (met1 + met3)
     - worst usage, placed
     - worst usage, after the tree
   * - v1 of Placement 8
     - 235 um
     - 1,072 (690 + 382)
     - 1,092 at x = 1,642 um
     - 1,117 at x = 1,642 um
   * - attempt 2 (below)
     - 254 um
     - 1,166 (751 + 415)
     - 1,133 at x = 1,787 um
     - not read
   * - attempt 3, run c6 (below)
     - 251 um
     - 1,166 (751 + 415)
     - 1,074 at x = 1,835 um
     - 996 at x = 1,256 um
   * - released 35% layout (Release 3)
     - 270 um
     - 1,228
     - 1,193 at x = 1,449 um
     - 1,196 at x = 1,449 um

Signal nets whose pins span a vertical cut were counted on the placed DEF at 100 um steps, each
traced back through buffers to the unit whose cell drives it. At x = 1,600 um run v1 had 1,052:
196 from lane registers and most of the rest from gates that synthesis had shared between the
groups, with no unit to name. Its clock stage added 3,484 cells and removed 1,953: 384 clock
buffers, 58 clock gate copies, 2,194 buffers, 7 delay cells and about 840 gates rebuilt by the
timing repair, with 150 to 210 new buffers in every 200 um of the channel. A plan that keeps the
lane nets short avoids most of those buffers, and one that keeps the west end's units in the
channel avoids the rest.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells, area with scan flops
     - overflow, placed
     - overflow after the tree
     - clock at the tree stage
   * - v1 (Placement 8)
     - flat synthesis, placed freely
     - 22,694, 258,316 um2
     - 333 tracks
     - 615 tracks
     - not read
   * - 1
     - cells named by unit through synthesis (hierarchy kept across the borders); regions for the
       bit groups in order on either side of the lanes, and for the run queue under column 1
     - 22,764, 258,621 um2
     - 85,382 tracks
     - not run
     - not run
   * - 2
     - 1, with each bit group built in place with its own ports, so that it decodes the raw lane
       fields itself
     - 26,558, 279,713 um2
     - 830 tracks
     - 1 track
     - 3.81 ns
   * - 2b
     - 2, with the dictionary held beside the lanes and 35 um margins
     - same
     - 6,642 tracks
     - not run
     - not run
   * - 3, c4
     - 2 with 35 um margins
     - same
     - 5,337 tracks
     - 0 (routed, 0 violations)
     - 4.28 ns
   * - 3, c5
     - c4, clock gates copied where their registers spread over 150 um
     - same
     - same placement
     - not run
     - 3.67 ns
   * - 3, c6
     - c5, regions for the parser, the run queue and the scheduler from the west end, lanes 40 um
       east of the gap
     - same
     - 0 tracks
     - 0 (routed, 0 violations)
     - 3.25 ns

The overflow of placed designs is the placement stage's estimate, which stops early; the figure
after the tree is the route stage's, with 100 rounds.

Attempt 1 kept every cell named by its unit, which synthesis does with the hierarchy kept and
optimized over the borders (258,621 against 258,316 um2), and held the groups in order. It was
far worse. The decode of the lane fields (873 cells, which synthesis shared between all groups and
assigned to the row builder's own level) stood at the east end of the groups, and its 800 nets to
the groups crossed every cut: 1,931 nets at x = 1,900 um against about 900 elsewhere::

    [INFO GRT-9038] Overflow: 85382 tracks on 42500 gcell edges, 42500 edges short of tracks.
    [INFO GRT-9011] Tightest area (1863.0, 441.6) (1890.6, 469.2) um: 730% of what detailed routing can fill

Attempt 2 builds each bit group in place, with the ports of its RTL, so that the 90 raw lane fields
travel in place of the decoded selects. That costs 21,000 um2 of cells (each group decodes the ten
lanes' slice and split itself), which at 45% needs a core about 21 um taller, and the die then misses its
limit with 45 um margins (2,638,600 um2). Its worst cut fell to about 1,100 nets, and once the
route stage ran its full rounds after the tree one gcell edge was left over, at the mouth of the
gap between columns 1 and 2. The dictionary's read mux stood at the east end, and its nets to the
banks of column 2 crossed the whole row builder (196 at each cut). Holding it beside the lanes
(2b) made that worse, since the banks' read data pins spread over 400 um of each macro's edge.

Attempt 3 took the margins to 35 um, which the write-port nets round the turned run banks need
(at least 42 nets, about 30 um), so that the die is 2,584,760 um2. It routed with no overflow after the tree and no
violations after detailed routing (c4: setup +0.909 ns, hold +0.105 ns), but the clock tree
reached 4.28 ns at the tree stage. The scheduler had spread over the strips beside the run banks
(y from 46 to 1,129 um), so that a clock gate's 14 registers needed 2,116 um of clock wire and four
buffer levels below the gate, and every other branch was delayed to match::

    [INFO CTS-0010]  Clock net "u_sched._0006__2" has 14 sinks.
    [INFO CTS-0901]  Latency 1669.1 - 1688.3 ps, skew 19.2 ps, largest slew at a register 81.6 ps, wire 2116 um

Copies of the spread gates (c5) brought it to 3.67 ns; copies within 70 um made it worse (362
copies, 3.87 ns), because the taps then drove too many gates. Regions for the parser, the run queue
and the scheduler, in that order from the west end at 60%, kept each gate's registers together. The
placed design had no overflow, and the tree stage read 2.83 to 3.25 ns (c6). c6 routed with no
overflow and no violations (setup +0.360 ns, hold +0.096 ns at ss and ff).

The full flow on c6's settings then met two faults that the 35% layout did not have, each mended:

* A scan chain through the row builder had no register that reset clears and that loads on an
  enable, which the closure stage ends each chain on. The scan stitch now ends each chain on such a
  register and gives a column without one the nearest one of another column
  (``chain 5 takes u_run_decoder.x[8]$_DFFE_PN0P_ from chain 4, 494.8 um away``).
* The turned run banks' port-0 clock pins stand on their east edges near the die edge, 400 um up
  the gap from the channel, and the column's tree reached them with 0.199 ns of slew at tt (limit
  0.150). Each now has a tap buffer in the gap, fed from a buffer at the gap's mouth.

The base at 45%
---------------

With those two mended, make built the base from synthesis to the final reports on these
settings (run full6 in the table of runs):

.. list-table::
   :header-rows: 1

   * - figure
     - 45% base (full6)
     - released 35% base (Release 3)
   * - die
     - 2,199.72 x 1,175.04 um, 2,584,760 um2
     - 2,269.64 x 1,232.50 um, 2,797,331 um2
   * - utilization by the specification
     - 45.7%
     - 35.0%
   * - setup WNS at ss / hold WNS at ff (final report)
     - +0.676 / +0.099 ns
     - +0.925 / +0.098 ns
   * - clock insertion / skew at ss (clock report)
     - 3.138 / 0.317 ns
     - 3.287 / 0.396 ns
   * - global route overflow, router violations, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - reset report
     - pass (recovery +8.229 ns at ss, removal +0.798 ns at ff)
     - not run

The routed 45% base is drawn in runs/2026-12-24-place-9.png, written by flow/picture.tcl from
its final DEF.

The functional ECO did not go through on this base. Its stage joins the base at the parser's
kept decode nets and decides which readers take the new values by rules that follow the shape
of the flat netlist (which gates share the decode, which nets are functions of the header
bits alone). With the hierarchy kept through synthesis the parser's decode is built
differently: ``token_row`` and ``token_length[0]``, one function, became one net under the
second name; registers' outputs that leave the parser carry the top level's net names; and
the configuration synchronizers keep a tied clear. The first three were mended in the ECO
stage (the register lookups, and ``token_length[0]`` taken as a root of the row class), but
the revision that it then makes is not equivalent to the patched RTL::

    diagnosis: points that differ, with registers paired by name or behaviour (64): _15808_[0]:data, ...
    u_sched.descriptor_s0[27]$_DFF_PN0_:data [0, 1]
    u_run_queue.write_index[0]$_DFF_PN0_:data [1, 0]
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers

A run with the parser flat and only the bit groups, lanes, run queue and scheduler kept
(x1) overflowed on 1,034 gcells after the tree, because the parser's gates then spread
without a region. The 45% layout therefore waits for an ECO stage that does not depend on
the netlist's shape, for example one that copies the fan-in cones of the changed registers
from the synthesized patched RTL. The released layout stays at 35%.

The settings of the 45% layout are kept as two patches that apply to the commit that adds
them: runs/2026-12-24-place-9.patch (settings, floorplan, placement regions, clock tree and
floorplan check) and, for the synthesis script, tools/place-9-synth.patch. The flow fixes that hold at any outline (chain ends, the
ECO's register lookups, the congestion checks) are in the flow itself.

What limits 45%
---------------

Routing no longer limits it: attempt 3 routes with no overflow and passes the base's checks.
What is open is the functional ECO on the netlist that the kept hierarchy gives. The
specified 45% and the die area therefore stay in signoff/pending with this figure.
