Placement 7: the highest utilization that routes clean
======================================================

After placement 6, five floorplans of the same netlist (LANES = 10, 258,902 um2
of cells with scan flops) were taken through every stage to the final report
side by side, each with its utilization and the west column's width chosen so
that the core stays about 2:1. Wires were estimated from the extraction rules
at every stage from placement on.

.. list-table::
   :header-rows: 1

   * - utilization
     - west column
     - core (um)
     - result
   * - 30%
     - 120 um
     - 2,289 x 1,159
     - routed, 0 markers; setup +1.409 ns at ss, hold +0.088 ns at ff
   * - 34%
     - 100 um
     - 2,269 x 1,125
     - routed, 0 markers, 25 antenna faults; setup +0.798 ns, hold +0.096 ns
   * - 36%
     - 80 um
     - 2,249 x 1,116
     - routed, 0 markers, 0 antenna faults; setup +0.466 ns, hold +0.111 ns
   * - 38%
     - 80 um
     - 2,249 x 1,099
     - stopped at the clock tree: no set of equal branches fits the channel
   * - 40%
     - 80 um
     - 2,249 x 1,084
     - stopped at global route with overflow

The floorplan is built at 36% with an 80 um west column; the specified 45%
stays open. In every routed case the clock misses its insertion limit (5.97 ns
at ss at 36%, against 3.5 ns), which the clock stage has to answer.

The first whole sign-off ran on the 36% layout and found these classes of
violation, each answered in the flow before the next layout::

    FAIL  crossings    logic between stage 1 (g_cfg_sync[0].u_sync.stage1) and
          g_cfg_sync[0].u_sync.q takes u_out.out_valid, u_out.skid_valid ...
    FAIL  antenna      net6595 on met4 at max_cap6605/A (ratio 3048.15, at most 2952.08)
    FAIL  electrical   capacitance: u_run_queue.u_bank1.u_macro/dout1[12] 62.54 fF
          (at most 27.56); slew: load_slew10137/A 1.606 ns (at most 1.5);
          port_buffers: rst_n
    FAIL  slack        hold/shift/ss_100C_1v60: -0.1123 ns, scan_in[1] to
          u_status.snap_ack$_DFFE_PP0P_/SCD

.. list-table::
   :header-rows: 1

   * - violation
     - cause
     - fix
   * - crossings
     - the configuration synchronizers' enable was the parser's state and every
       unit's idle flag
     - the enable is one flop in the parser
   * - antenna
     - ratios a few percent over after a repair margin of 30%
     - margin of 50%, and a second repair after detailed routing
   * - capacitance
     - the run banks' read pins face the die edge and drive nets round the
       macro
     - run banks 27.6 um inside the core edge, with rows for buffers beside
       their read pins
   * - slew, rst_n
     - repair with no margin; buffer_ports passes the reset pins over
     - 10% margins; a port buffer on each reset pin
   * - hold in shift mode
     - the scan inputs reach their first flop long before its late clock
     - a delay cell at each scan input
