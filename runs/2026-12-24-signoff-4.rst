Sign-off 4: the released base layout
====================================

The base layout of release 1.0 is built by ``make final`` from the committed files of
commit 5dea07a (RTL freeze 8055eae, the west column's clock taps, the parser's
kept decode nets held from the clock stage on, and the routed repair's slew margin). It
differs from the layout of Sign-off 3 because the decode nets are held through the
repairs, which the ECO needs: the clock stage's timing repair had rebuilt the driver of
``u_parser.token_length[5]``. The first build of it left the scan enable's slew at two
clock gates 1.518 ns in sign-off's extraction (limit 1.5 ns); the routed repair now keeps
the limits with a 10 % margin, which mended them. The sign-off command, with
``--record``::

    signoff 1.6d: bmd (block, sky130hd); logs in /var/cache/gizycko-bmd/build/signoff/bmd
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  bench        14 of 14 items passed, 35 s
    PASS  macros       7 of 7 items passed, 44 s
    PASS  crossings    8 of 8 items passed, 77 s
    PASS  parasitics   3 of 3 items passed, 100 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  placement    4 of 4 items passed, 104 s
    PASS  slack        45 of 45 items passed, 106 s
    PASS  corners      12 of 12 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  gatesim      20 of 20 items passed, 167 s
    PASS  clocks       16 of 16 items passed, 173 s
    PASS  constrained  19 of 19 items passed, 173 s
    PASS  exceptions   3 of 3 items passed, 173 s
    PASS  sdc          23 of 23 items passed, 174 s
    PASS  mutants      2 of 2 items passed, 205 s
    PASS  power        4 of 4 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 288 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  ir           2 of 2 items passed, 312 s
    PASS  lvs          10 of 10 items passed, 595 s
    PASS  drc          3 of 3 items passed, 909 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the outline of 45% does not route (runs/2026-12-24-place-8.rst)]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_output_gbps=4.8 bench_cycles=10676 synth_cells=22721 die_area_um2=2.7973e+06 core_area_um2=2.5383e+06 cell_area_um2=3.2175e+05 wire_length_um=2.6853e+06 power_mw=83.279 period_ns=13.333 setup_slack_ns=0.52034 hold_slack_ns=0.091395 timed_endpoints=23924 exceptions=26 excepted_endpoints=2002 max_delays_ns=13.333
    SIGNOFF OPEN bmd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, func and shift
     - **fails**: insertion 3.652 ns at ss against 3.5 ns; skew 0.477 ns; port registers
       within 0.124 ns of the mean; clock-pin slew 0.112 ns at tt
   * - floorplan check
     - utilization 35 % against 45 %, listed; every other item passes
   * - final report
     - setup +0.523 ns at ss with the most RC at every corner, hold +0.093 ns at ff; 0
       router, antenna and wiring faults
   * - equivalence of the routed netlist with the RTL
     - passes (exit 0), register by register, with copies of a clock gate taken to power up
       alike
   * - scan shift
     - passes: 9 chains, 5,057 scan flops, longest 625
   * - four-state reset check
     - **fails**: scan_out[3] and scan_out[4] unknown after the first clock edge
   * - hand-off views
     - 0 faults in the view check

Figures: setup +0.520 ns at ss and hold +0.091 ns at ff in sign-off, IR drop 2.9 mV
(0.16 %), power 83.3 mW at tt on the workload (52.7 mW of it in the SRAMs, an estimate).

The equivalence job of the project now pairs registers by name and lets copies of a clock
gate stand for their original, as the clock stage makes them. With that, the routed base
netlist is proven equal to the RTL, which it never was before.
