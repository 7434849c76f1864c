Sign-off 3: the bit groups on the 35% outline
=============================================

The layout of commit 2b434c8 (RTL freeze 23a351a, the row builder in bit groups, the
west column's clock taps) was rebuilt by ``make final`` from synthesis on, and the sign-off
command was run on it with ``--record``. Every check passed but the die area goal, which
stands in signoff/pending because the outline of the specified 45% does not route
(run record Placement 8)::

    signoff 1.6d: bmd (block, sky130hd); logs in /var/cache/gizycko-bmd/build/signoff/bmd
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  bench        14 of 14 items passed, 35 s
    PASS  macros       7 of 7 items passed, 45 s
    PASS  crossings    8 of 8 items passed, 73 s
    PASS  placement    4 of 4 items passed, 96 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 104 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  slack        45 of 45 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  corners      12 of 12 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  constrained  19 of 19 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 198 s
    PASS  exceptions   3 of 3 items passed, 199 s
    PASS  sdc          23 of 23 items passed, 199 s
    PASS  gatesim      20 of 20 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 234 s
    PASS  rtl          6 of 6 items passed, 270 s
    PASS  power        4 of 4 items passed, 271 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  ir           2 of 2 items passed, 319 s
    PASS  lvs          10 of 10 items passed, 527 s
    PASS  drc          3 of 3 items passed, 835 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the outline of 45% does not route (runs/2026-12-24-place-8.rst)]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_output_gbps=4.8 bench_cycles=10676 synth_cells=22721 die_area_um2=2.7973e+06 core_area_um2=2.5383e+06 cell_area_um2=3.1778e+05 wire_length_um=2.6852e+06 power_mw=82.8 period_ns=13.333 setup_slack_ns=0.88909 hold_slack_ns=0.098494 timed_endpoints=23924 exceptions=26 excepted_endpoints=2002 max_delays_ns=13.333
    SIGNOFF OPEN bmd (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    exit 0

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report, func and shift
     - insertion 3.531 ns at ss against 3.5 ns (open, run record Clock tree 6); skew
       0.417 ns; port registers within 0.104 ns of the mean; clock-pin slew 0.112 ns at tt
   * - floorplan check
     - utilization 35% against 45% (open); every other item passes
   * - final report
     - setup +0.809 ns at ss with the most RC at every corner, hold +0.104 ns at ff;
       0 router, antenna and wiring faults

Setup reads +0.889 ns in sign-off's extraction and +0.809 ns in the flow's final report,
which takes the most RC at every corner. The sign-off figures replace those of the layout
of 8ac70f5 in runs/signoff.csv.
