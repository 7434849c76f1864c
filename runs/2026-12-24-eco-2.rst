ECO 2: the short run pair on the released base layout
=====================================================

The short run pair ECO was run by ``make eco-final`` on the released base layout of run
record Sign-off 4, with the stage of commit 7a0eab9 and the RTL patch in ``eco/``. The
method is that of the draft run ECO 1: the pair joins the parser's kept decode nets, the
run entries are selected in front of the run queue's entry registers, and the shadow of
ring bit 4 and its two synchronizer stages are added as three flops on existing clock
leaves and scan chains.

Hooks held through the base's repairs
-------------------------------------

On the first rebuilt base the clock stage's timing repair had rebuilt the driver of
``u_parser.token_length[5]``, and the stage found no point to join::

    Error: eco.tcl, 103 eco: the base layout has no net u_parser.token_length[5], so the short run pair has no point to join there

From the clock stage on, the base flow now marks the ten kept nets and their drivers so
that no repair rebuilds them, and the ECO stage clears the mark before it splices. Where a
kept net has still been renamed, the stage takes the output of the cell that drives it in
the synthesized netlist.

Copies of a hook's driver
-------------------------

The routed ECO netlist on the released base then took each pair off the parser's buffer
but never wrote its two runs into the run queue, so the gate-level runs ``pairs`` and
``pair_resets`` of sign-off's gatesim failed at the first pair::

    fail final/test=pairs: BENCH FAIL (1665 errors), after: ERROR at 4773.572 ns: pair_tokens:
    row 0 word 0: expected 0000000003e00783 last 0, got 0000000000007c00 last 0

The layout of this base had copied the driver of ``token_runs[0]`` (an inverter of
``buffer[95]``) to split its loads, and sized the copy ``rebuffer878`` as an inv_1 beside
the inv_2 driver. The stage looked for copies of a hook's driver by master, so it missed
this one, and the run valid gates that read the copy together with ``token_runs[1]`` kept
the base value, which is 0 for header 1111. The stage now matches a copy by the Liberty
function of its outputs on the same input nets, so a copy of any drive strength is spliced
like its original. The copy gets one more a21o, and its two run valid readers move to it.
The end-of-row gate that also reads the copy keeps the base value, as the reader rules of
ECO 1 require. The project's proof had reported 141 points that differ on the same
netlist; after the fix it proves the netlist equal.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - cells added (3 flops)
     -
     - 91 (goal at most 150)
   * - placed cells moved
     -
     - 0 (goal at most 300)
   * - decode readers moved to ECO values
     -
     - 16
   * - setup slack at ss / ff, final report
     - +0.523 / +4.021 ns
     - +0.523 / +4.021 ns
   * - hold slack at ss / ff, final report
     - +0.368 / +0.093 ns
     - +0.382 / +0.093 ns
   * - clock insertion at ss, skew
     - 3.652 ns, 0.477 ns
     - 3.654 ns, 0.477 ns
   * - router rules, antennas (both checks), wiring
     - 0
     - 0

The change cost no slack: the worst setup path is the base's own. The shadow joins
``clknet_leaf_1_ring_clk`` beside bit 3's shadow, the first synchronizer stage the leaf of
bit 3's first stage, and the last stage, which drives the new gates as a 4x flop, the
nearest clk leaf; each is linked into its domain's scan chain after the nearest member
(chains 8, 5 and 1). The ECO stage's own report reads hold at ff as -0.144 ns, because it
reads the constraints before the shadow exists; the final stage reads them after, and the
crossing's exception covers that path.

Equivalence and frozen checks
-----------------------------

The project's proof of the routed ECO netlist against the patched RTL, register by
register with copies of a clock gate taken as their original::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; control_rule: off
    (glitches on clocks and resets are not looked for); cloned_gates: allow (copies of a
    clock gate are taken to power up alike)

``make eco-check``: six macros in place and exactly the three new flops. The twelve runs of
the ECO bench pass on the routed ECO netlist in the four-state simulator.

Sign-off
--------

The sign-off command on the ECO level, with ``--record``. Every check passes but the die
area goal, which the ECO keeps from the base outline and which stands in signoff/pending.
Of the frozen table it counts 91 cells added and none moved, removed or resized::

    signoff 1.6d: bmd_eco (block, sky130hd); logs in /var/cache/gizycko-bmd/build/signoff/bmd_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  crossings    8 of 8 items passed, 80 s
    PASS  macros       7 of 7 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  parasitics   3 of 3 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  slack        45 of 45 items passed, 105 s
    PASS  placement    4 of 4 items passed, 115 s
    PASS  corners      12 of 12 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  clocks       16 of 16 items passed, 174 s
    PASS  constrained  19 of 19 items passed, 174 s
    PASS  sdc          23 of 23 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 229 s
    PASS  frozen       4 of 4 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  routing      6 of 6 items passed, 324 s
    PASS  ir           2 of 2 items passed, 333 s
    PASS  lvs          10 of 10 items passed, 588 s
    PASS  drc          3 of 3 items passed, 927 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06) [open: 2,797,331 um2 at 35% utilization against 2,620,000: the ECO keeps the base outline (runs/2026-12-24-place-8.rst)]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_output_gbps=4.8 bench_cycles=10676 bench_pair_output_gbps=4.8 bench_pair_cycles=3413 synth_cells=22692 die_area_um2=2.7973e+06 core_area_um2=2.5383e+06 cell_area_um2=3.2262e+05 wire_length_um=2.6953e+06 power_mw=83.367 period_ns=13.333 setup_slack_ns=0.51986 hold_slack_ns=0.091395 timed_endpoints=23938 exceptions=26 excepted_endpoints=2008 max_delays_ns=13.333
    SIGNOFF OPEN bmd_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The project's own checks on the ECO layout: the clock report fails as the base's does
(insertion 3.654 ns at ss), the four-state reset check fails as the base's does
(scan_out[3] and scan_out[4]), and scan shift (nine chains, the three new flops on chains
8, 5 and 1) and the hand-off view check pass.


The two extractions on the loop path
------------------------------------

On the layouts of run record Release 3 the ECO stage's closing report read the worst setup
path at +0.550 ns at ss, and sign-off read +0.871 ns on the same path, from
``u_parser.buffer[95]`` through ``eco_header_cell``, ``eco_not_pair_cell`` and
``eco_token_length_2_cell`` to ``u_parser.buffer[8]``. The whole gap lies in the wires. The
router's own extraction, read with the kit's rules file for the most RC, gives the ECO layout
632.7 pF of wire capacitance, where the open extractor that sign-off runs gives 599.1 pF on the
same DEF with the same rules (base 629.9 against 596.5 pF). Short signal nets carry about
0.15 fF more for each pin (``_31909_/COUT`` drives 0.63 fF against 0.30 fF), long signal nets
a few percent more, and the wide clock trunks about 8 % less (``clk_west_1`` drives 294 fF
against 319 fF). With sign-off's SPEF read into the router's own session, its constraints and
its three corners, the path reads +0.870 ns, within 2 ps of sign-off.

The path stage by stage, in ns at ss:

.. list-table::
   :header-rows: 1

   * - part of the path
     - router's extraction
     - open extractor
     - sign-off
   * - clock at ``buffer[95]/CLK`` (launch)
     - 3.429
     - 3.535
     - 3.536
   * - 21 data stages
     - 11.913
     - 11.629
     - 11.627
   * - clock at ``buffer[8]/CLK`` (capture)
     - 16.395
     - 16.522
     - 16.522
   * - clock reconvergence pessimism
     - 0.238
     - 0.248
     - 0.248
   * - library setup time
     - 0.341
     - 0.336
     - 0.336
   * - slack
     - +0.550
     - +0.870
     - +0.871

Every data stage is slower on the router's wires, by 4 to 31 ps, and the data path costs
0.287 ns of the 0.322 ns. The clock arrives later on the open extractor's wires at both ends,
because the trunks carry more load there. Launch and capture share the west trunk and the
south column tap, so the clock adds only 0.030 ns to the gap, and the setup time the
remaining 0.005 ns. The base's worst path (from
``u_run_queue.deliver_row[2]`` to the run bank's ``csb1``) is launched through the west trunk
and captured through the north strip, so there the earlier launch on the router's wires
(0.114 ns) offsets its slower data (0.057 ns) and earlier capture (0.065 ns). The two
extractions agreed within 10 ps on that path only by this offset.

Each candidate cause was tested on its own:

- Placement estimates are not left on any net: a session that estimates first and then
  extracts reads +0.550 ns, as one that only extracts does, and after extraction the only
  driver pins without wires are those that reach no load (270, the same with sign-off's SPEF).
- No net is stale: the ECO stage's database and the final database read the same slack, and
  the DEF that sign-off read is byte for byte the final stage's.
- Both extractions use ``rules.openrcx.sky130A.max.calibre`` at ss, which holds one model. The
  router's extraction with the LEF's resistances reads +0.566 ns.
- The constraints, the derates, the shadow register's exceptions, propagated clocks and the
  reconvergence credit are not involved, since the router's timer with sign-off's SPEF agrees
  with sign-off.
- The wiring is the same: the router's extraction of the final DEF, read with the LEFs that
  sign-off reads, gives +0.544 ns.

None of the router's extraction settings came closer than 0.19 ns to sign-off (its older
engine versions read +0.674 ns). The open extractor run on the project's own DEF and LEFs
gives the same wire capacitance as sign-off's SPEF at ss and ff, to the last digit.

Fix
---

The project's figure was the wrong one, so the ECO's closing report is now a step of its own.
The ECO stage writes what it changed, and the report step times the base's final layout and the
ECO's routed layout in the router, each on SPEFs that the open extractor writes from the DEF,
with the most RC at ss and the least at ff as sign-off takes them. It fails if the extraction
fails or if any driver that reaches a load is left without extracted wires. It was run alone
on the ECO database of Release 3, which was not routed again::

    cells added 90, flops added 3, cells moved 0, nets routed again 183
    wires of both layouts from the open extractor, most RC at ss and least at ff
    setup wns at ss 0.935 before, 0.870 after
    hold wns at ff 0.099 before, 0.099 after

.. list-table::
   :header-rows: 1

   * - figure
     - closing report before
     - closing report after
     - sign-off, Release 3
   * - setup slack at ss, base
     - +0.925 ns
     - +0.935 ns
     - +0.935 ns
   * - setup slack at ss, ECO
     - +0.550 ns
     - +0.870 ns
     - +0.871 ns
   * - slack spent by the ECO at ss
     - 0.375 ns
     - 0.065 ns
     - 0.064 ns
   * - hold slack at ff, base and ECO
     - +0.098 ns
     - +0.099 ns
     - +0.099 ns

The checks of the new step were seen to fail: the extraction on the placed DEF stops with
"holds no routed net", and the report stops on a SPEF with every other net left out (15,161
drivers without wires) and when the extractor exits with an error.

Not changed or not checked
--------------------------

- The final stage's report and the clock report still take the router's own extraction. The
  ECO's final report still reads +0.550 ns at ss and the base's +0.925 ns. The clock report of
  the base's final layout, timed once on the open extractor's SPEFs, reads insertion 3.394 ns
  at ss against 3.287 ns, skew 0.434 against 0.396 ns and port registers within 0.206 ns of the
  mean against 0.187 ns. Each stays inside its limit. Only ss was read there.
- The ECO stage was not run again, so its change counts come from its earlier report of the
  same database.
- No field solver was run, so which extraction is closer to the silicon is not known. The
  report follows the open extractor because sign-off judges with it and the kit's rules are
  written for it.
- ``make signoff``, continuous integration and the sign-off command were not run again. The
  rule change in the tool settings file changes synthesis's input stamp, so the next build
  synthesizes again before its stamps find the layout stages unchanged.
- The report step takes about 1 min 40 s, for four extractions, and leaves 244 MB of SPEF in
  ``build/bmd_eco/parasitics``.
