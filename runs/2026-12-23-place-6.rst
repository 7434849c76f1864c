Placement 6: the specified 45% utilization does not route
=========================================================

At 45% by the plan's definition, the 2:1 core of the measured netlist (LANES =
10, 258,902 um2 of cells with scan flops) is 2,209 x 1,071 um and leaves a
channel of about 238 um between the macro rows. The lanes broadcast ten 32-bit
rotated words, each with its slice and split fields, to all eight slices of
the 256-bit row, and every vertical cut through the row builder carries about
400 of those nets beside the row's own buses. Three separate attempts were
made at that utilization, each judged at global route:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - global-route overflow
   * - placement 4
     - 45% core, 25 um margins
     - 2,544 tracks, peak 177% at the lanes
   * - placement 5
     - a 40% partial blockage over the crossbar, placer swelling capped
     - 1,503 tracks, peak 159%
   * - margins of 50 um
     - the run banks' port-1 nets in the north and south margins
     - 123 tracks after placement; 2,261 after the clock tree and its
       repair, peak 414% in the 40 um west column
   * - LANES = 8
     - 20% fewer crossbar nets, with the 50 um margins
     - 757 tracks after placement

The post-tree figure is the one that decides, since the repair after the tree
adds about 1,900 buffers on the long crossbar nets. The same netlist with a
120 um west column at 28% had routed with no overflow and no router marker
(routing 1). The floorplan is now built at 38% with a 60 um west column, a
2,230 x 1,110 um core (2.01:1) and a 276 um channel::

    floorplan: 258902 um2 of cells at 38% give a core of 2229.3 x 1109.0 um, 2.01:1
    [INFO GRT-9038] Overflow: 0 tracks on 0 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (1117.8, 538.2) (1145.4, 565.8) um: 147% of what
    detailed routing can fill; 13.3% of the die is above 100%.

The specified 45% stays open in signoff/pending, and the floorplan check reports
it as open. Reaching it needs fewer long wires across the row builder, for
example the rotation repeated at each slice pair so that only the tile word and
the lanes' positions cross the row, which costs area and changes the outline
with it.
