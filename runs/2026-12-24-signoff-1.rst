Sign-off 1: the whole run on the routed layout
==============================================

The layout of commit 2af98c3 was rebuilt from the netlist to GDS in an empty
build folder (``make gds``), and ``signoff run signoff/bmd.toml --record`` was
run on it, in both modes (func, shift) at the slow, typical and fast corners.
Four earlier whole runs, on the layouts of placement 7 and the fixes after
each, had found the classes of violation below; each fix went into the flow
before the next layout.

.. list-table::
   :header-rows: 1

   * - check
     - failed on
     - fix
   * - crossings
     - the configuration synchronizers' enable, combinational over the
       pipeline's idle flags
     - the parser's cfg_load flop
   * - electrical
     - 62 fF on the run banks' dout1 pins (27.6 fF allowed); slews 2 to 7 %
       over; rst_n and scan_in ports without a buffer
     - run banks set 27.6 um into the core with rows beside their read pins;
       10 % repair margins and the routed repair always run; port buffers
   * - antenna
     - two to six nets on met4 side area, 3 to 50 % over, that the router's
       check read far lower
     - a run-time copy of the cell LEF without the diode's gate area, a met4
       blockage in the margins of the parked SRAM pins, buffers beside the
       SRAM inputs, and an antenna stage checked by the open tool
   * - slack
     - hold in shift mode from scan_in, -0.11 to -0.05 ns
     - two held delay cells after each scan input's port buffer
   * - drc
     - npc.2 beside and2_0 cells, within and across rows
     - tie cells padded, and2_0 barred
   * - clocks
     - clock-pin slew at tt of 192 to 249 ps (150 allowed)
     - leaf clusters of at most 32 sinks within 80 um, sink slew limit

The last run passed every check of the command::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    figures: bench_output_gbps=4.8 synth_cells=23001 power_mw=82.699
    setup_slack_ns=0.80574 hold_slack_ns=0.082697
    SIGNOFF PASS bmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report (flow/clock_report.tcl)
     - fails: insertion 3.790 ns at ss against 3.5 ns; skew 0.642 ns, port
       registers 0.121 ns from the mean and clock-pin slew 0.128 ns at tt pass
   * - floorplan check
     - passes, with the utilization open: 35.3 % against 45 %
   * - scan shift (make scan-check)
     - passes: 9 chains, 5,057 scan flops, longest 625
   * - control outputs after reset (make xcheck)
     - passes: 13 control outputs known after 3 resets
   * - hand-off views (make handoff)
     - built: GDS, LEF, Liberty and SPEF at ss, tt and ff, netlists, SDC

The design is therefore not signed off: the clock insertion and the
utilization stay in signoff/pending. Power (82.7 mW, of which 52.7 mW in the
SRAMs) and the static drop (2.9 mV, 0.16 %, fed at both ends of every met5
strap) rest on the SRAM's typical-only model and are estimates; so are the
paths through the SRAMs.
