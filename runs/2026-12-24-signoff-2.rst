Sign-off 2: the clock within its limits
=======================================

Sign-off 1 passed every check of the sign-off command, and of the project's
own checks it missed the clock insertion (3.790 ns at ss against 3.5 ns) and
the utilization. The fifth clock build (clock tree 5) gave the
strips beside the run banks a tap of their own, so that the gated nets of the
run queue's count registers no longer go round run bank 0. The layout of
commit 8ac70f5 was rebuilt from an empty build folder and signed off again
with ``--record``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    figures: bench_output_gbps=4.8 synth_cells=23001 power_mw=82.757
    setup_slack_ns=1.187 hold_slack_ns=0.095007
    SIGNOFF PASS bmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off 1 (2af98c3)
     - sign-off 2 (8ac70f5)
   * - setup slack at ss / hold slack at ff
     - +0.806 / +0.083 ns
     - +1.187 / +0.095 ns
   * - clock insertion at ss, every sink (clock report)
     - 3.790 ns, fails
     - 3.469 ns
   * - clock skew at ss (clock report / sign-off)
     - 0.642 / 0.678 ns
     - 0.363 / 0.394 ns
   * - worst clock-pin slew at tt (clock report / sign-off)
     - 0.128 ns / not read
     - 0.149 / 0.112 ns
   * - port registers from the mean (sign-off)
     - 0.132 ns
     - 0.161 ns
   * - static IR drop
     - 2.9 mV
     - 3.0 mV
   * - power at tt, workload
     - 82.7 mW
     - 82.8 mW

The project's own checks on this layout: the clock report, the scan shift
through all nine chains, the control outputs after reset and the hand-off
views pass; the floorplan check passes with the utilization open (35.3 %
against 45 %), the one item left in signoff/pending. The clock report reads tt
with the max RC rules, so its 0.149 ns slew is stricter than sign-off's
0.112 ns; the insertion has 31 ps of margin. Power, IR drop and SRAM paths
rest on the SRAM's typical-only model.
