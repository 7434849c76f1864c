Placement 3: synthesis of the current RTL, made by the build
============================================================

The build ran synthesis, floorplan and placement on the current RTL
(21,414 cells, 4,975 registers). The chains hold 614 or 615 flops each on clk
and 60 on ring_clk, and the floorplan check passes every target but the
utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 2
     - placement 3
   * - cells after synthesis
     - 19,968
     - 21,414
   * - setup WNS at ss, all paths
     - -0.004 ns
     - -8.753 ns
   * - setup WNS at ss, without scan_in
     - -0.004 ns
     - +0.737 ns
   * - hold WNS at ff
     - +0.170 ns
     - +0.160 ns
   * - global-route overflow
     - 0
     - 0
   * - utilization, plan's definition
     - 25.7 %
     - 28.5 %

All the failing endpoints are the first flops of the eight clk chains. The
functional constraints give scan_in a 20 ns input delay against clk, and the
case analysis on scan_en does not stop the setup check at the SCD pin::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_out.out_data[27]$_DFFE_PP0P_
     20.000   20.000 ^ input external delay
                                       -8.753   slack (VIOLATED)

Once scan_in is taken off the functional mode, the worst path is the run
queue's fetch control, from deliver_row to fetch_band, with 0.737 ns to
spare. The global route ends clean, but 5.7 % of the die is above what
detailed routing can fill, most of it at the mouths of the macro gaps.

Not checked: detailed routing, DRC, the clock tree (all slacks use ideal
clocks) and the shift mode.

The floorplan check was seen to fail on a bad input: a copy of the placed DEF
with dictionary bank 1 turned from FS to N, in_valid moved to y = 1,000 um and
the SCD connection of one chain flop deleted (three sed edits) fails five
targets (macro orientation, stream pins, chain 3, a flop on no chain, and the
utilization that fails on the real DEF too) and exits 1. A missing DEF exits 1
with FAIL as well.
