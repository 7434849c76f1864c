Placement 2: first synthesis of the design
==========================================

The first netlist of the full RTL (19,968 cells, 3,913 registers) was placed
with the functional constraints. Setup met within 4 ps at ss on the placement
estimate, hold met at ff, and the global-route estimate ended without overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at ss
     - -0.004 ns / -0.004 ns
   * - hold WNS at ff
     - +0.170 ns
   * - global-route overflow
     - 0 (2 edges after the first routes)
   * - utilization, cells over the core less macros and halos
     - 25.7 % (aim 45 %)

The worst path runs from out_ready on the east edge to the row counter of the
status unit in the west, across the whole die::

    Startpoint: out_ready (input port clocked by clk)
    Endpoint: u_status.row_count[23]$_DFFE_PP0P_
                                        -0.004   slack (VIOLATED)

The standard-cell area with scan flops is 0.22 mm2, half of the planned
0.45 mm2, so the 45 % outline would leave no west column. The core is held at
the macro columns plus a 120 um west column, and the floorplan check lists the
utilization as a miss until the area or the outline is revised.
