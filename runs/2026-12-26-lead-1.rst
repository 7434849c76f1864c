Lead 1: release 1.5.1, the stripe start lead of 4 cycles on all four levels
============================================================================

Release 1.5 held a stripe's second row for START_LEAD = 3 cycles, so that one row leaves every
four cycles from that row to out_last. The lead was one cycle short in both grades. It was
mended in the RTL, the reference model and the ECO's patch (commit 2a6805b), tested with an
input that fails on release 1.5 at both clk periods, and laid out once more as a new run of
both grades from the RTL (build 160), each with the short run pair's metal-only ECO on its
new base.

Picture: ``doc/layout.png``, the 75 MHz grade's final base layout of build 160;
``runs/2026-12-26-lead-1.png``, the 80 MHz grade's.

Defect and repair
-----------------

A row within the promise of the specification's section Throughput leaves 8 to 12 cycles
after its ending token is decoded. Its image gives 8 to 11 (L_issue + F - 1 + L_out with F of
1 to 4). Its run mask gives at most 12: a run transfers to the run decoder at most L_run + 2
after its token, one cycle when it is the second run of a token that starts in a bank word's
high half, and one more when the word's high half is written in the cycle in which the run
would otherwise be read, and the row leaves L_mask after its last transfer. Release 1.4.1 took
the lead from a range of 8 to 11 cycles, which the section Latencies already contradicted,
and a row of 12 cycles later in the stripe then left a cycle late. The lead is now the
difference between the slowest and the fastest row, 12 - 8 = 4 cycles.

The short run pair of the ECO revision writes its second run a cycle late when it starts in
a high half, as RUN2 does, but a pair never ends its row, so its runs transfer before the
bound of the row's ending token, and it adds no slower row.

The input of the bench's new case ``rate_run_lead``: STRIPE (bands_m1 = 0), TILE 7, BAND, rows
0 and 1 EOR, row 2 RUN, RUN, RUN and RUN2_E (runs 0 to 4 of the band, each gap 5 and length
5, so RUN2_E starts at run 3 in a high half), row 3 EOR, row 4 RUN_E, rows 5 to 31 EOR, with
in_valid and out_ready held at 1. The review run checks out_valid in every cycle from the
first word of row 1 to out_last. On release 1.5's RTL (commit d6ca429, with the new case and
bench) it fails at both periods::

   13.333 ns: ERROR at 133393.336 ns: rate_run_lead: out_valid 0 in cycle 53, in stripe 0
              between its second row's first word and its out_last word
   12.5 ns:   ERROR at 127025.000 ns: rate_run_lead: out_valid 0 in cycle 53, in stripe 0
              between its second row's first word and its out_last word

With the lead of 4 the whole bench passes at both periods (``tb/run.sh``: 10 passed, 0 failed
at 13.333 ns and at 12.5 ns), and the ECO bench (``make eco-bench`` and ``make eco-bench
GRADE=80``) gives 12 passed, 0 failed in the compiled and in the four-state simulator at each
period; its review run carries the same case on the ECO revision.

With the lead of 3 the reference model places row 1's first word of that stream 4 cycles
after row 0's and row 2's 5 cycles after row 1's; with the lead of 4 rows 1 to 31 leave every
4 cycles.
Two model tests hold this: ``test_start_lead_run_path`` on the stream above, and
``test_lead_covers_promise`` on 1,000 random one-band stripes per revision whose rows 2 to 7
are drawn as tokens within the promise (references of one fetch, RUN, RUN2, the pair in the
ECO revision, and each ending token) after a second row of EOR or REF EOR. With the lead of 3,
32 of the base revision's stripes lose a cycle and the test fails; with 4 none does.

The workload's row phases now give 2,496 rows in 10,003 cycles with each stripe's first row
(4.7909 Gb/s), six cycles more over its six stripes; the rate from each second row stays
4.8000 Gb/s, and the whole case takes 10,694 cycles against 10,688.

Layout
------

Both grades were laid out by the release's flow from the RTL in a fresh clone of commit
4133d1c whose build folder began empty (build 160). The 75 MHz grade's floorplan now also
makes release 1.4.1's pins from the pin table, since the pin placer gives a new netlist other
places; the sign-off step that held the 75 MHz DEFs to release 1.4.1's bytes (run up to
commit d6ca429) was removed, and the pins step compares each level's abstract and final DEF
with release 1.4.1's on both grades.

=====================================  ====================  ====================  ====================  ====================
Figure (sign-off unless named)         75 MHz, release 1.5   75 MHz, build 160     80 MHz, release 1.5   80 MHz, build 160
=====================================  ====================  ====================  ====================  ====================
synthesized cells (flow's synthesis)   26,753                26,685                26,590                26,753
setup after placement (estimate)       -0.024 ns             -0.025 ns             +0.154 ns             -0.403 ns
setup at ss                            +1.817 ns             +1.771 ns             +1.512 ns             +1.645 ns
hold at ff                             +0.124 ns             +0.126 ns             +0.121 ns             +0.116 ns
crosstalk delay setup, bound           -0.006 ns             -0.213 ns             +0.015 ns             -0.008 ns
crosstalk delay setup, windows         +0.193 ns             +0.045 ns             not needed            +0.190 ns
crosstalk delay hold, windows          +0.094 ns             +0.068 ns             +0.096 ns             +0.080 ns
clock insertion / skew (clock report)  3.401 / 0.399 ns      3.285 / 0.369 ns      3.320 / 0.450 ns      3.402 / 0.431 ns
port registers from the mean at ss     0.152 ns              0.173 ns              0.248 ns              0.287 ns
cell area                              341,445 um2           338,027 um2           343,453 um2           346,029 um2
placed cells                           35,000                34,013                34,696                35,330
wire length                            2.086 m               2.019 m               1.946 m               2.061 m
power at tt on the workload            81.2 mW               80.8 mW               86.1 mW               86.6 mW
glitch clock / reset / test at ff      0.346/0.504/0.731     0.328/0.498/0.580     0.340/0.496/0.717     0.342/0.606/0.658
victim pins over 0.30                  2,949 of 91,296       2,242 of 87,006       1,802 of 87,474       2,418 of 87,852
=====================================  ====================  ====================  ====================  ====================

The 80 MHz grade's placement estimate reads -0.403 ns on out_ready's paths to the output
words with ideal clocks; the clock tree stage reads +1.783 ns with propagated clocks, as
release 1.5's did (+1.765 ns).

Fault on the way: the ECO's equivalence
---------------------------------------

The 80 MHz grade's first ECO on build 160 passed its own layout checks, but sign-off's record
run failed it on equivalence (107 of 5,066 registers' next states differ, the input buffer's
count and the parser's buffer) and on gate-level simulation (the pairs and pair_resets runs,
``pair_tokens: row 0 word 0: expected 0000000003e00783, got 000003ff80000783``), and the
project's ``make eco-equiv GRADE=80`` named u_parser._1591_ among the suspects. The ECO stage
had moved two readers of token_length[0], u_parser._1509_/B and u_parser._1591_/A1_N, to the
pair's row value, so length bit 0 took the pair's row class value on the shift path. The stage
keeps a reader of token_row's alias on the base value when every register that it reaches lies
on the length's shift path (the parser's buffer and fill, the input buffer). On this base the
router had put an antenna diode (ANTENNA_91) on a net of that cone, the stage counted the diode
among the cone's sinks, and the diode matched no register of the shift path. Commit 1b94571
leaves antenna cells out of the sinks. The ECO then left both readers on the base value, moved
14 readers instead of 16, used the same 83 spares, and passed ``make eco-equiv GRADE=80``; the
75 MHz grade's ECO DEF was byte for byte the same before and after the change.

ECO revisions of build 160: 87 spares on the 75 MHz base (spare_ring_0 and spare_decode1_24 as
the two flops) and 83 on the 80 MHz base (spare_ring_1 and spare_decode0_24), no cell added or
moved in either, the same flops that the sign-off configurations except.

Sign-off's record
-----------------

The wire length of every level moved by 3 to 6 % against release 1.5's record, beyond its 2 %
band, so ``signoff run --record`` took the record on build 160 and its ECO revisions in a clone
at commit 628fd9f (bmd80_eco again at 1b94571, after the fix above), one level at a time, and
commit 5327687 holds it::

   SIGNOFF PASS bmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bmd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bmd80: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bmd80_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The first record run of bmd80_eco, on the ECO before commit 1b94571, read SIGNOFF FAIL
(failed: gatesim, equiv, rtl), as above.

Release run
-----------

``make signoff`` ran in a clean clone of commit 5327687 whose build folder began empty. It
built all four levels from the RTL, the two grades side by side, in 88 minutes (18:07 to
19:34), and their DEFs equal build 160's byte for byte (base c8f1bf82... and 1ee477fa...,
ECO 5a821b74... and ae48bef0... for 75 and 80 MHz). Every step passed but the four glitch
checks; an excerpt of each grade's log::

   signoff-bmd-pins: PASS (pins: PASS, 132 pins of build/bmd/6_final.def equal to flow/bmd_pins.tsv)
   signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 2242 of 87006 victim pins above their limit, worst 0.580 ...)
   signoff-bmd-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd_eco-si-glitch: FAIL (glitch check: FAIL, 2229 of 87006 victim pins above their limit, worst 0.581 ...)
   signoff-bmd_eco-frozen-check: PASS
   25 passed, 2 failed
   signoff-bmd80-pins: PASS (pins: PASS, 132 pins of build/bmd80/6_final.def equal to flow/bmd_pins.tsv)
   signoff-bmd80-run: PASS (SIGNOFF PASS bmd80: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd80-si-glitch: FAIL (glitch check: FAIL, 2418 of 87852 victim pins above their limit, worst 0.658 ...)
   signoff-bmd80-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd80_eco-run: PASS (SIGNOFF PASS bmd80_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd80_eco-si-glitch: FAIL (glitch check: FAIL, 2442 of 87852 victim pins above their limit, worst 0.658 ...)
   signoff-bmd80_eco-frozen-check: PASS
   25 passed, 2 failed

The run then stopped with make's error and no closing count: the wait on a failed grade ended
the recipe before ``signoff-count``. ``make signoff-count`` on the same logs gives 50 passed,
4 failed, and commit 4de9475 lets the recipe reach the count (checked with a stand-in for the
grade runs, which printed "2 passed, 2 failed" and failed; the recipe before it failed with no
count).

The crosstalk-delay checks with switching windows (setup at ss, hold at ff): bmd +0.045 and
+0.068 ns, bmd_eco +0.016 and +0.097 ns, bmd80 +0.190 and +0.080 ns, bmd80_eco +0.184 and
+0.079 ns. The glitch at ff, clock, reset and test: bmd_eco 0.328, 0.496 and 0.581, bmd80_eco
0.342, 0.605 and 0.658.

The budgets step on sign-off's parasitics:

==========================  ========  ========  ========  =========  ==========
Budget, plain slack at ss   bmd       bmd_eco   bmd80     bmd80_eco  budget
==========================  ========  ========  ========  =========  ==========
dictionary SRAM read        3.881     3.882     3.700     3.700      3.0
run queue SRAM read         4.032     4.041     3.604     3.607      3.0
parser loop                 4.013     3.311     3.791     3.547      10 %
run decoder loop            6.334     6.334     4.960     4.960      10 %
==========================  ========  ========  ========  =========  ==========

Timed with the coupling at three times its value (``make si-factor3`` and ``make
eco-si-factor3`` on build 160 in the first clone), all 20 of the worst setup paths at ss go
negative on every level, the worst with switching windows at -3.046 ns (bmd), -3.144 ns
(bmd_eco), -2.411 ns (bmd80) and -2.422 ns (bmd80_eco); hold at ff reads -0.036, -0.012,
-0.025 and -0.025 ns and hold at ss -0.081, -0.085, -0.079 and -0.082 ns. This is the method's
known limit and not a miss.

``signoff run --release`` then ran on the same layouts in the clone, one level at a time, each
with its own output folder; the first began while the 80 MHz grade's ECO steps of ``make
signoff`` still ran:

.. code-block:: text

   SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bmd80: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd80_eco: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` in a fresh clone of commit c5eccba with an empty home folder gave 13 passed, 0
failed, with both grades' benches, crossing sweeps and early constraints checks among its steps
(an earlier run at commit 628fd9f, before the layouts, gave 13 passed, 0 failed).

Not checked
-----------

- No measure against the glitch was tried in this release; the pending rows give the figures
  of build 160.
- The crosstalk-delay check passes with switching windows alone on three levels: the 75 MHz
  base by 0.045 ns and the 80 MHz base by 0.190 ns, against -0.213 and -0.008 ns with the bound.
- The ECO stage sorts the readers of its hooks by the registers that they reach, so a reader
  that reaches both the row class and the length's shift path is moved; the equivalence check
  of the routed ECO netlist is what catches a wrong sort, as it did here.
