Grade 80, 2: release 1.5
========================

Build 150b (run record Grade 80, 1) is the 80 MHz grade's layout, with release 1.4.1's pins.
Four faults showed on it before sign-off passed, each mended at its cause in the flow, and the
review of the grade's plan added six rows (G1 to G6 of Gizycko-BMD design review).

Faults on the way
-----------------

- **Antenna on a clock leaf.** The antenna stage stopped on clknet_leaf_2_clk_column2_tap_out,
  the leaf that drives u_dict.u_bank1's clock pin alone. Its met3 side-area ratio read 489.9
  and then 453.1 against 400 after a diode, since the check does not ease a side-area ratio
  for diodes. The stage now moves the buffer of such a net beside the failing pin (commit
  faa7525), and the clock report of the final layout judges the move. The next round read no
  violation.
- **ECO electrical.** Sign-off's electrical check of bmd80_eco failed on four parser buffer
  registers (u_parser.buffer[84] Q at 122.5 fF against 115.4, slew 1.585 ns against 1.5).
  Their ECO loads lie about 400 um east of them, and the relief buffer that the ECO stage
  puts between a loaded driver and its new loads stood among the loads, so the driver still
  carried the long wire (27 fF on the base, 122 fF after the ECO). The relief buffer now stands
  beside its driver (commit 39220e2). On release 1.4.1's base the ECO needs no relief, and
  its ECO DEF was byte for byte the same after the change.
- **ECO frozen layers.** With the relief moved, the router's antenna cure after the ECO's route
  put a diode in place of a filler (ANTENNA_39), which sign-off's frozen check of the base
  layers failed. A metal-only revision's routes now cure antennas with metal bridges alone
  (commit 5965fe5). The route then put 12 bridges and no diode, and the 75 MHz grade's ECO,
  which had needed bridges alone, was again byte for byte release 1.4.1's.
- **Sign-off record.** The record held no figures of the new levels, so it was taken on build
  150b and its ECO (commits 3314dce and e647ccc): SIGNOFF PASS, 29 checks on bmd80 and 30 on
  bmd80_eco.

The review's fixes: the clock report reads the grade's shift constraints, the ECO check fails
unless the frozen exceptions name the spares that the ECO renamed (seen to fail on release
1.4.1's ECO against bmd80_eco's list), the ECO bench runs at the grade's period, and a sign-off
step on every level checks the SRAM reads' 3 ns and the loops' 10 % budgets.

Figures
-------

=====================================  ====================  ====================  ====================
Figure (sign-off unless named)         Release 1.4.1         Build 150a            Build 150b
=====================================  ====================  ====================  ====================
clk period                             13.333 ns             12.5 ns               12.5 ns
setup at ss                            +1.817 ns             +1.787 ns             +1.512 ns
hold at ff                             +0.124 ns             +0.125 ns             +0.121 ns
crosstalk delay setup, bound           -0.006 ns             -0.116 ns             +0.015 ns
crosstalk delay setup, windows         +0.193 ns             +0.150 ns             not needed
crosstalk delay hold, windows          +0.094 ns             +0.093 ns             +0.096 ns
clock insertion / skew (clock report)  3.401 / 0.399 ns      3.235 / 0.390 ns      3.320 / 0.450 ns
cell area                              341,445 um2           340,140 um2           343,453 um2
wire length                            2.086 m               1.939 m               1.946 m
power at tt on the workload            81.2 mW               85.4 mW               86.1 mW
glitch clock / reset / test at ff      0.346/0.504/0.731     0.332/0.485/0.595     0.340/0.496/0.717
pins equal to release 1.4.1's          yes                   no (101 moved)        yes
=====================================  ====================  ====================  ====================

The ECO on build 150b took 72 spares, 2 of them flops (spare_ring_1 and spare_decode0_24), added
no cell and moved none; setup +1.510 ns and hold +0.121 ns in sign-off, power 86.2 mW.

The crosstalk-delay check's 20 worst paths of each check timed again with the late coupling at
three times its value (``make si-factor3 GRADE=80``) read setup -2.122 ns at ss with windows
(20 of 20 negative, on the dictionary's and the scheduler's broadcasts to the lanes), hold
-0.041 ns at ff (20 of 20, the stream inputs into the input buffer) and hold -0.214 ns at ss
(20 of 20). Release 1.4.1 read -2.657, -0.030 and -0.062 ns. This is the method's known limit
and not a miss.

Release run
-----------

``make signoff`` ran in a clean clone of commit e647ccc whose build folder began empty. It built
all four levels from the RTL, the two grades side by side, in 74 minutes (13:46 to 15:00).
Every step passed but the four glitch checks:

.. code-block:: text

   signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 2949 of 91296 victim pins above their limit, worst 0.731 ...)
   signoff-bmd-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd-budgets: PASS (budgets: PASS, 0 of 4 below their budget)
   signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd-released: PASS
   26 passed, 2 failed
   signoff-bmd80-pins: PASS (pins: PASS, 132 pins of build/bmd80/6_final.def equal to flow/bmd_pins.tsv)
   signoff-bmd80-run: PASS (SIGNOFF PASS bmd80: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd80-si-glitch: FAIL (glitch check: FAIL, 1802 of 87474 victim pins above their limit, worst 0.717 ...)
   signoff-bmd80-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd80_eco-run: PASS (SIGNOFF PASS bmd80_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd80_eco-si-glitch: FAIL (glitch check: FAIL, 1838 of 87474 victim pins above their limit, worst 0.717 ...)
   signoff-bmd80_eco-frozen-check: PASS
   25 passed, 2 failed

Its closing line read "0 passed, 2 failed", because the count took each grade's last log line,
which was make's error message after the failed glitch steps. Commit 3e00cd3 reads each grade's
count line instead; ``make signoff-count`` at that commit on the same logs gives 51 passed,
4 failed, and it fails on a log without a count.

The base DEFs of both grades equal those of builds 150b and of release 1.4.1 byte for byte:
build/bmd/6_final.def efa762cc..., build/bmd_eco/6_final.def e344a786... (the released step),
build/bmd80/6_final.def 616ed3c8... and build/bmd80_eco/6_final.def 57da6490..., the same as
build 150b's and its third ECO's. The 75 MHz grade's figures are
therefore release 1.4.1's, and its record in ``runs/signoff.csv`` passed unchanged.

The budgets step on sign-off's parasitics:

==========================  ========  ========  =========  ==========
Budget, plain slack at ss   bmd       bmd80     bmd80_eco  budget
==========================  ========  ========  =========  ==========
dictionary SRAM read        3.735     3.123     3.123      3.0
run queue SRAM read         4.139     3.493     3.490      3.0
parser loop                 3.349     3.482     3.280      10 %
run decoder loop            6.178     5.053     5.053      10 %
==========================  ========  ========  =========  ==========

The ECO of the 80 MHz grade reads with the coupling bound setup +0.014 ns at ss and hold
+0.096 ns at ff with switching windows, and its glitch clock 0.341, reset 0.496 and test 0.717
(1,838 of 87,474 pins over).

``signoff run --release`` then ran on the same layouts in the clone, one level at a time, each
with its own output folder:

.. code-block:: text

   SIGNOFF PASS bmd80: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd80_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults

``make eco-bench GRADE=80`` in the clone ran the ECO bench's twelve runs at 12.5 ns in the
compiled simulator and in the four-state simulator: 12 passed, 0 failed in each.

``.ci/run`` in a fresh clone of commit b1ebf71 with an empty home folder gave 13 passed, 0
failed in about five minutes, with the 80 MHz grade's bench, crossing sweep and early
constraints check among its steps (an earlier run at e647ccc gave the same).

Not checked
-----------

- No measure against the glitch was tried for the grade. Its worst test net (net286, a scan
  enable repeater's net to the configuration register) is alone above 0.618; the next reads
  0.556.
- The crosstalk-delay check passes the 80 MHz grade by 0.015 ns, and the directions that would
  widen that margin (specification, section 80 MHz grade) were weighed and not built.
- The hand-off views of the 80 MHz grade were checked by the project's hand-off check and the
  pin comparison; no chip-level timing run read them.
