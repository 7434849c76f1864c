Grade 80, 1: release 1.4.1 timed at 12.5 ns
============================================

Release 1.4.1's routed base (build/bmd of the clean ``make signoff`` of 39e86a9, base DEF
sha256 efa762cc...) was timed again with clk at 12.5 ns on sign-off's parasitics of that
run. Nothing was rebuilt. ``make grade-paths GRADE=80 PATHS_BUILD=build/bmd`` ran at commit
981b073. It runs the crosstalk-delay check with the 80 MHz constraints and one timer session
for each mode and corner, with sign-off's settings (recovery and gating checks on, parasitics
read before and after the constraints). As a check of those settings, the same session at
13.333 ns gave sign-off's 1.4.1 figures within 1 ps (setup 1.8162 against 1.8170 ns, hold
0.1237 against 0.1237 ns).

Result
------

Plain timing passes at 12.5 ns. The crosstalk-delay check fails setup in the functional
mode:

.. code-block:: text

   func   setup at ss       0.983        0  out_ready -> u_out.out_data[58]$_DFFE_PN0P_/D (clk)
   func   hold at ff        0.124        0
   shift  setup at ss       5.002        0  ring_rst_n -> u_ring.segment[15]$_DFFE_PN0P_/RESET_B

   crosstalk delay bmd
   setup func ss: -0.839 ns (bound), -0.666 ns (windows)
   hold func ff: -0.044 ns (bound), 0.094 ns (windows)
   setup shift ss: 2.845 ns (bound)
   hold shift ff: -0.044 ns (bound), 0.094 ns (windows)

Hold does not depend on the period, so its figures are release 1.4.1's. The layout read
-0.006 ns with the bound at 13.333 ns, and the grade takes 0.833 ns from every full-cycle
path.

Path groups
-----------

Every clk end with less than 2.5 ns of plain setup slack at ss (550 ends), by its worst
path's start and end unit. Bound is the slack with the coupling at twice its value on the
late side, share is plain less bound, launch and capture are the plain clock latencies, and
clock is the part of the share that the clock paths take. Slacks are the worst of the group
and the rest are medians, in ns.

.. code-block:: text

   start unit            end unit             ends  plain  bound  <0 share launch capture  skew clock
   u_run_decoder         u_row                  34  2.091 -0.669  28  2.74   3.50    3.09 -0.41  0.68
   u_sched.descriptor_s2 g_lane                157  1.110 -0.622  11  1.57   3.50    3.05 -0.45  0.67
   u_dict.bank_s2        g_lane                  7  2.233 -0.617   4  2.51   3.50    3.10 -0.40  0.72
   u_status              u_dict sram             1  2.234 -0.506   1  2.74   3.57    3.14 -0.43  0.66
   u_dict.g_capture      g_lane                 21  1.942 -0.469  11  2.28   3.49    2.98 -0.50  0.52
   g_lane                u_row                   3  2.028 -0.432   3  2.44   3.34    3.10 -0.24  0.62
   u_out                 u_status                4  1.506 -0.413   2  1.90   3.50    3.24 -0.26  0.68
   u_run_queue           u_parser.buffer        91  1.427 -0.351  12  1.18   3.49    3.15 -0.34  0.07
   port out_ready        u_out                  72  0.983 -0.209  15  1.25   3.41    3.23 -0.18  0.74
   u_row                 u_row                   5  2.276 -0.097   2  2.13   3.51    3.04 -0.47  0.72
   u_run_queue           u_run_queue            37  1.270  0.417   0  1.06   3.49    3.15 -0.34  0.18
   u_run_queue           u_run_decoder          34  1.839  0.453   0  1.38   3.46    3.17 -0.29  0.70
   port in_valid         u_in_buffer            42  2.032  0.687   0  1.29   3.41    3.20 -0.21  0.78

Another 47 ends are negative with the bound from a plain slack above 2.5 ns: 35 from the
run decoder to the row groups (worst -0.639), 11 from the lanes to the row groups and one
from the dictionary's capture registers to a lane. 136 ends fail in all.

The groups that the plan names, each timed alone (plain / bound, ns):

================================  ===============  ===============
Group                             Plain            Bound
================================  ===============  ===============
dictionary SRAM read, half cycle  3.318            1.688
run queue SRAM read, half cycle   3.723            2.610
dictionary bank select to lanes   2.035            -0.617
dictionary bank data to lanes     1.942            -0.469
fetch descriptor to lanes         1.110            -0.641
u_out.word to the run counts      2.944            0.911
u_out.word to the parser buffer   1.770            -0.068
parser one-cycle loop             2.516            1.831
run decoder one-cycle loop        5.345            5.026
in_data                           2.859            1.356
in_valid                          2.032            0.687
in_ready                          4.155            3.269
out_ready                         0.983            -0.209
out_data, out_valid, out_last     1.500            0.524
================================  ===============  ===============

Reading
-------

The misses are the broadcasts, whose coupling share (1.2 to 2.7 ns) exceeds their plain
slack. The run decoder's position reaches the eight row groups through a chain of about ten
slew repair buffers, the scheduler's S2 descriptor and the dictionary's bank select and data
fan out to the sixteen lanes, and the output word counter reaches the parser's buffer.
Neither loop, nor either SRAM read, nor a stream port fails.

About 0.68 ns of each share is the clock's. The launch registers (scheduler, dictionary, run
decoder) are clocked from column 2 at about 3.50 ns, and the lanes and row groups capture
from the east and column 3 gate branches at 3.05 to 3.10 ns, so the plain paths already lose
0.40 to 0.50 ns to skew. With the bound the launch comes about 0.46 ns later (clk_column2_1
alone 0.20 ns) and the capture about 0.39 ns earlier. The check takes back 0.17 ns of the
reconvergence credit, which is why it reads -0.839 ns where the timer's worst end reads
-0.669 ns. The port budgets count from the reference register u_sched.g_table[11].entry[0],
whose latency grows by the same effect (3.41 to 3.81 ns), so 0.74 ns of out_ready's 1.25 ns
share is the clock's as well.

out_ready has no delay cell on its stem in release 1.4.1, whose stem is a buf_12 and
inverters. Its 75 delay cells lie one or two ahead of each of its 72 ends in the output unit
(69 clkbuf_1, 4 clkbuf_2 and two dlygates). With plain parasitics no end needs them (hold at
ff 0.409 to 0.686 ns, at least 0.343 ns without the pads). With the bound, out_valid and
skid_valid need theirs, which already sit on their own branches. The pads on out_data[i]
serve the path skid_data[i] to out_data[i] and belong on that branch before the output
multiplexer, where out_ready's paths do not pass. Each end's pads cost its setup path from
out_ready 0 to 0.563 ns (median 0.190 ns). The 15 out_ready ends that fail with the bound
(worst -0.209 ns) would read +0.198 ns without them.

Build 150a: the flow with the grade's constraints
-------------------------------------------------

Release 1.4.1's repairs aimed their margins at 13.333 ns, so the first build of the grade
ran the 75 MHz grade's flow unchanged with the 80 MHz constraints (``make gds GRADE=80`` at
commit ca841ad), and every repair aimed at 12.5 ns. It was judged at the clock-tree stage
before routing. Synthesis at 12.5 ns gave 26,584 cells against 26,747 at 13.333 ns.

=====================  ============  =============
Stage (setup at ss)    Setup, ns     Hold at ff, ns
=====================  ============  =============
placement (ideal)      -0.597        0.150
clock tree             +1.966        0.101
global route           +0.185        0.053
routed, repaired       +1.894        0.089
closure                +1.696        0.023
final                  +1.853        0.127
=====================  ============  =============

``make grade-paths GRADE=80 PATHS_BUILD=build/bmd80`` on sign-off's parasitics of the build
(the same method as above):

.. code-block:: text

   func   setup at ss       1.785        0  out_ready -> u_out.out_data[60]$_DFFE_PN0P_/D (clk)
   func   hold at ff        0.125        0

   crosstalk delay bmd80
   setup func ss: -0.116 ns (bound), 0.150 ns (windows)
   hold func ff: -0.054 ns (bound), 0.093 ns (windows)
   setup shift ss: 6.392 ns (bound)
   hold shift ff: -0.054 ns (bound), 0.090 ns (windows)

No end is negative with the bound among the 185 ends under 2.5 ns. The broadcasts that
failed in release 1.4.1 read 0.049 to 0.433 ns with the bound (bank data, bank select,
descriptor) and the parser's buffer from the output word counter 0.415 ns. out_ready's 57
delay cells again lie on its branches, none on its stem, and its worst end reads 0.800 ns
with the bound. The clock's share is unchanged at about 0.6 to 0.75 ns. The tree reached
3.235 ns of insertion and 0.390 ns of skew at ss, clock-pin slew 0.107 ns at tt.

Sign-off's run on the build (``signoff run signoff/bmd80.toml``) passed every check but the
record, which held no figures of the new level yet: 29 passed, setup 1.7865 ns, hold
0.1247 ns, cell area 340,140 um2, wire 1.939 m, power 85.44 mW at tt on the workload at
80 MHz. The glitch check reads clock 0.332, reset 0.485 and test 0.595 of the supply at ff,
1,936 of 85,812 victim pins over 0.30. Clock and test are below release 1.4's (0.334, 0.618),
and reset is above it (0.402).

The glitch check's transistor-level runs stopped on one deck (case4_peaks, reset at ss) with
"timestep too small" at a driver's body diode, whatever the tolerances. With the step held
to 0.2 ps it ran, and the check now runs such a deck once more that way (commit 1ebffac).
All 24 runs then lie under the bound.

The ECO stage on the build's base took 77 spares and 2 spare flops (spare_ring_1 and
spare_decode0_24, where release 1.4.1's base gave spare_ring_0 and spare_decode1_24), added
no cell and moved none.

.. image:: 2026-12-26-grade80-1.png
   :width: 600

Pins
----

The sign-off step that compares build 150a's abstract with release 1.4.1's failed on 101 of
its 132 pins. The pin placer places the stream, bitmap and south pins within their regions
by the netlist, and the grade's netlist gave it other places (in_data[0] at y = 532.63 um on
release 1.4.1's west edge moved, and every bitmap pin on the east edge). The floorplan of the
80 MHz grade now makes every pin from a table of release 1.4.1's final DEF
(``flow/bmd_pins.tsv``, written by ``flow/pin_table.py``), shape by shape to the database
unit. Placed by its centre, each of the 28 south pins, 0.485 um long, had moved by 2 nm. The
step now compares the abstract with release 1.4.1's abstract and the final DEF with the table,
and both tables pass on release 1.4.1's base and ECO layouts. Build 150b is build 150a with
these pins.
