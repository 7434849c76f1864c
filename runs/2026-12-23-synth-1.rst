Synthesis 1: choice of LANES
============================

The full RTL was synthesized at the slow corner (ss, 1.60 V, 100 C) with the
functional constraints and the project's synthesis script, once for each lane
count that the specification allows at its ends and middle. The other units do
not depend on LANES, so the count moves only with the lanes and the row
builder's slice OR.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - standard-cell area (um2)
   * - 6
     - 19,746
     - 4,893
     - 203,855
   * - 8
     - 21,414
     - 4,975
     - 216,285
   * - 10
     - 22,966
     - 5,057
     - 227,269

Areas exclude the six SRAMs (1,707,227 um2) and the scan flops, which are
swapped in after the floorplan. Each pair of lanes adds about 800 cells, so no
lane count in the allowed range comes near the planned 36,000 cells: the
planned figure assumed about 12.5 um2 a cell and twice the logic that the units
need. LANES is set to 10, the nearest, and the planned size is corrected to
the measured count. Nothing was added to the design to make up the difference.

At 10 lanes a reference of up to ten copies takes one fetch, so the row-rate
rule of the specification is met by the workload's rows of up to eight copies
with a margin of two copies. The smaller area also means that the plan's 45 %
utilization cannot be reached with its 2:1 outline and two macro rows: the
macro columns alone fix 2,169.3 um of width, and a 2:1 core of that width
leaves about 0.62 mm2 of placeable area, which this netlist fills to about
37 % at best. The utilization stays open in the README and the pending list.
