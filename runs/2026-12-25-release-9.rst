Release 9: release 1.4, area and power recovered with the crosstalk delay kept closed
=====================================================================================

Release 1.3 closed the crosstalk-delay check with measures applied to the whole block (run record
Release 8). Release 1.4 finds where their area went and aims them at the paths and nets that need
them.

Picture: ``doc/layout.png``, the final base layout of release 1.4.

Where the area went
-------------------

``make area-table`` read the final base layouts of release 1.2 (its flow rebuilt from commit
6221cb6 in a build folder of its own) and of release 1.3 (the clean-checkout build of run record
Release 8). Each cell is counted at the stage whose DEF first holds it. Both totals equal sign-off's
cell area (323,864 and 405,289 um2). The rows that moved:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Kind
     - Stage
     - Release 1.2 cells, um2
     - Release 1.3 cells, um2
     - Change, um2
   * - hold delay cells
     - cts
     - 11, 44
     - 4,250, 33,786
     - +33,742
   * - repair buffers and inverters
     - place
     - 2,546, 13,409
     - 4,585, 28,688
     - +15,278
   * - repair buffers and inverters
     - cts
     - 501, 2,660
     - 4,396, 24,765
     - +22,105
   * - logic rebuilt by the repairs
     - cts
     - 818, 4,885
     - 2,450, 15,918
     - +11,033
   * - logic resized by the repairs
     - cts
     - 186 resized, +459
     - 1,452 resized, +4,751
     - +4,292
   * - synthesis logic at its own size
     - synthesis
     - 18,448, 121,717
     - 17,582, 115,088
     - -6,629
   * - clock tree
     - cts
     - 1,178, 15,864
     - 1,233, 15,992
     - +128
   * - cell area
     -
     - 31,973, 323,864
     - 42,910, 405,289
     - +81,424

The whole table, with release 1.4's final layout of the clean-checkout run beside them, is the
record's companion Cell area by kind and stage, which ``make area-table`` wrote.

The hold margin of 0.25 ns took 34,100 um2, almost all at the clock-tree stage's hold repair, and
the 0.6 ns slew limit took about 47,300 um2 in repair buffers, rebuilt and resized logic at
placement and at the clock-tree stage. The clock tree and the spares did not change.

Of release 1.3's 4,355 hold delay cells, 854 in the functional mode (878 in shift) lie on ends
whose coupling share of hold slack at ff, timed by the crosstalk-delay check's method with
switching windows, is over the ordinary margin of 0.05 ns, so that their crosstalk-delay slack
would be negative with the ordinary margin. With the bound alone, before the windows refine it,
the counts are 1,928 and 1,946. Most of them are scan data paths (752 of the 854), followed by
register paths into u_out.out_data and the input paths into the input buffer. Of the 9,151 repair
buffers and inverters, 335 lie on the check's 200 worst setup paths at ss (1,947 stages of
rebuffer and 305 of load_slew cells), which cross the dictionary's broadcast to the lanes
(76 paths), u_out.word to the run queue's counts and to the parser's buffer (69) and the
dictionary's bank data to the lanes (18). On those paths the coupling took 1.98 ns of setup on
average: 0.39 ns on the launch clock, 1.36 ns on the data and 0.23 ns on the capture clock.

Clock skew and insertion
------------------------

``make clock-sinks`` on both layouts reproduces the clock report (skew 0.354 and 0.518 ns,
insertion 3.198 and 3.373 ns at ss). The earliest sink moved by 10 ps, the latest by 175 ps. The
rise is the column1 tap's ungated tree, whose 797 registers did not move: the tree builder made it
of 64 leaves of about 12.5 sinks instead of 49 of about 16, which took a third level (75 buffers
against 55), and its sinks came 0.24 ns later (u_parser.buffer[95] from 3.152 to 3.373 ns). The tap
balancing then added a clkbuf_2 before the west, east and column2 taps (+0.19 ns each), which
raised the mean from 3.033 to 3.107 ns, while the gated trees stayed where they were, so the skew
grew. The only change before the tree builder runs is the placement repair with the 0.6 ns slew
limit. No hold or repair cell lies on a clock path, and ring_clk did not move.

Plan and review
---------------

The plan went into the specification (section Signal integrity, Design measures) and was reviewed
before it was built. The review worked cases on the final layouts of releases 1.2 and 1.3 with the
check's own timing and gave rows Z1 to Z10 of Gizycko-BMD design review. Four of them changed the
code before the first full build: the critical nets are marked through the database's own names
(Z1), the set takes the three worst paths of each end (Z2), only ends under the target raise
their register (Z3), and output ports are padded through their minimum delay (Z4). The ECO's
registers keep a margin (Z5).

Builds
------

Each build ran the flow to the final layout, sign-off's placement, power, slack, electrical,
parasitics and clocks checks and both crosstalk checks on the base. The builds ran from working
copies of the flow between commits 0c6cd4d and a769ecd, each differing from the one before only
as its row says, and 14h's flow is commit a769ecd; runs/runs.csv lists them. Setup is sign-off's at ss; the
crosstalk-delay figures are the check's worst with switching windows where the bound missed (b
marks a bound that passed). Glitch is the worst of each class at ff, held high.

.. list-table::
   :header-rows: 1
   :widths: 8 36 10 8 8 10 10 10

   * - Build
     - Measures
     - Cell area um2
     - Power mW
     - Setup ns
     - Delay setup ns
     - Delay hold ns
     - Glitch clock, reset, test
   * - 14a
     - critical nets within 3.5 ns at 0.6 ns, hold padded from the coupling table by each
       register's worst end
     - 327,958
     - 79.74
     - +0.443
     - -1.995
     - +0.032
     - 0.301, 0.425, 0.647
   * - 14b
     - 14a with the critical nets marked through the database (Z1) within 4.5 ns, setup margins
       of 2.0, 1.8 and 1.6 ns, only ends under the margin padded (Z3)
     - 337,590
     - 80.29
     - +1.693
     - -1.040
     - +0.039
     - 0.311, 0.408, 0.727
   * - 14c
     - 14b with the critical nets' limit again after the routed repairs (within 2.5 ns)
     - 337,663
     - 80.29
     - +1.955
     - -0.569
     - +0.039
     - 0.311, 0.407, 0.687
   * - 14d
     - 14b with the critical nets at 0.9 ns
     - 333,683
     - 80.15
     - +2.156
     - -0.933
     - +0.034
     - 0.330, 0.420, 0.775
   * - 14e
     - 14d with the limit after the routed repairs and no setup margin at the clock-tree stage
     - 336,603
     - 81.14
     - +2.025
     - -0.840
     - +0.013
     - 0.344, 0.433, 0.719
   * - 14f
     - 14c with the critical set within 3.5 ns and the setup ends under 0.15 ns raised from the
       coupling table
     - 334,304
     - 80.12
     - +2.221
     - +0.199 b
     - -0.001
     - 0.334, 0.402, 0.616
   * - 14g
     - 14f with setup margins of 1.6, 1.4 and 1.2 ns
     - 333,706
     - 80.13
     - +2.037
     - +0.153
     - -0.021
     - 0.311, 0.465, 0.621
   * - 14h
     - 14f with each hold end under 0.10 ns padded by its shortfall, from the repair's own timing
     - 336,974
     - 80.20
     - +1.722
     - +0.178 b
     - +0.066
     - 0.334, 0.402, 0.618
   * - 14i
     - 14h with the critical set within 3.0 ns
     - 334,942
     - 80.26
     - +1.601
     - +0.040 b
     - +0.059
     - 0.324, 0.433, 0.820
   * - 14j
     - 14i with power recovery outside the critical set at the clock-tree stage
     - stopped
     -
     -
     -
     -
     - closure's repair overflowed 1 and then 6 gcells

The first build showed the plan's two gaps. Slew alone did not carry the broadcast and the
dictionary's write address, so setup stayed at +0.44 ns and the check at -2.0 ns, and a
register's worst end set its raise, so 4,724 clock pins were raised on D and SCD ends by the
removal check's share and u_out.out_data lost 0.29 ns of setup to padding. With margins the
broadcast passed, and the one path left was the dictionary's write address into bank 2
(u_dict.u_bank2.u_macro/addr0[5] and [3]), whose chain of load_slew buffers the routed repairs had
left at up to 1.1 ns and whose coupling took 3.05 ns. The routed pass on the critical nets and the
setup raise from the coupling table closed it (14f). Hold then missed by 1 ps on the input buffer
(u_in_buffer.entry1[29]/D) after padding, because the repair's extraction at ff, with the maximum RC
rules, reads these ends up to 0.1 ns slower than sign-off's minimum RC; 14h takes each end's raise
from the repair's own slack and aims at 0.10 ns with the coupling.

The critical nets at 0.9 ns (14d) saved 0.14 mW against 14b but took the test class to 0.775 of
the supply, over release 1.3's 0.771. Without the clock-tree stage's setup margin (14e) the route
stage's repair on global routes buffered more and power rose to 81.14 mW. Lower setup margins
(14g) and a smaller critical set (14i) did not lower power, since the routed repairs then gave the
buffers back, and 14i's test class read 0.820. Power recovery outside the critical set left the closure stage's repair with
overflowing gcells on both tries (14j).

A check of the coupling table on a bad input: the table's timer session on a folder without the
extracted SPEF stops with exit 2 and ``coupling setup: ERROR .../route_ss.spef does not exist``.

Sign-off of release 1.4
-----------------------

``make signoff`` ran in a clean checkout of commit 3491743 with a build folder that began empty.
It built both levels from the RTL to GDS, and every step ran. The base's and the ECO revision's
final DEFs are byte for byte those of build 14h, whose sign-off runs took the record again.

.. code-block:: text

   signoff-bmd-layout: PASS
   signoff-bmd-equiv: PASS (equivalence: PASS, build/bmd/6_final.v)
   signoff-bmd-views: PASS (handoff check: 0 faults in build/bmd/handoff)
   signoff-bmd-final-report: PASS
   signoff-bmd-clock-report: PASS
   signoff-bmd-reset-report: PASS
   signoff-bmd-run: PASS (SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults)
   signoff-bmd-si-glitch: FAIL (glitch check: FAIL, 1862 of 86367 victim pins above their limit, worst 0.618 of supply against 0.30 (test net8318 at ff, high))
   signoff-bmd-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd-floorplan-check: PASS
   signoff-bmd-scan-check: PASS
   signoff-bmd-xcheck: PASS
   signoff-bmd_eco-layout: PASS
   signoff-bmd_eco-equiv: PASS (equivalence: PASS, build/bmd_eco/6_final.v)
   signoff-bmd_eco-views: PASS (handoff check: 0 faults in build/bmd_eco/handoff)
   signoff-bmd_eco-clock-report: PASS
   signoff-bmd_eco-reset-report: PASS
   signoff-bmd_eco-run: PASS (SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults)
   signoff-bmd_eco-si-glitch: FAIL (glitch check: FAIL, 1857 of 86367 victim pins above their limit, worst 0.618 of supply against 0.30 (test net8318 at ff, high))
   signoff-bmd_eco-si-delay: PASS (crosstalk delay: PASS)
   signoff-bmd_eco-frozen-check: PASS
   signoff-bmd_eco-scan-check: PASS
   signoff-bmd_eco-xcheck: PASS
   21 passed, 2 failed

``signoff run --release`` on the same layouts at commit d1d739b, with the two glitch rows and the
power row in ``signoff/pending``:

.. code-block:: text

   SIGNOFF PASS bmd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bmd_eco: 31 passed; not applicable: rebuilt, levels, faults

``.ci/run`` in a fresh clone with an empty home folder: 9 passed, 0 failed at commit 55910e6 and at
the commit that adds this record.

Release 1.4 against releases 1.2 and 1.3
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (base, sign-off unless named)
     - Release 1.2 (Crosstalk 4)
     - Release 1.3 (Release 8)
     - Release 1.4
   * - cell area
     - 323,864 um2
     - 405,289 um2
     - 336,974 um2
   * - placed cells
     - 31,973
     - 42,910
     - 33,768
   * - hold delay cells
     - 75
     - 4,355
     - 711
   * - power at tt on the workload
     - 79.6 mW
     - 81.9 mW
     - 80.2 mW
   * - setup at ss
     - +0.797 ns
     - +1.587 ns
     - +1.722 ns
   * - hold at ff
     - +0.094 ns
     - +0.267 ns
     - +0.098 ns
   * - scan shift setup at ss, hold at ff
     - not recorded
     - +9.295 ns, +0.267 ns
     - +9.403 ns, +0.125 ns
   * - wire length
     - 1.890 m
     - 1.925 m
     - 1.909 m
   * - clock insertion at ss (clock report)
     - 3.198 ns
     - 3.373 ns
     - 3.262 ns
   * - clock skew at ss (clock report)
     - 0.354 ns
     - 0.518 ns
     - 0.386 ns
   * - glitch at ff: clock, reset, test
     - 0.327, 0.411, 0.651
     - 0.407, 0.469, 0.771
     - 0.334, 0.402, 0.618
   * - victim pins over their glitch limits
     - 1,879 of 88,359
     - 2,010 of 91,392
     - 1,862 of 86,367
   * - crosstalk delay, setup at ss
     - -0.990 ns
     - +0.253 ns (windows)
     - +0.178 ns (bound)
   * - crosstalk delay, hold at ff
     - -0.248 ns
     - +0.121 ns (windows)
     - +0.066 ns (windows)
   * - setup at ss with the coupling at three times its value
     - not measured
     - -1.807 ns, 20 of 20 paths negative
     - -2.235 ns, 17 of 20 paths negative

Sign-off's record was taken again on both levels of build 14h (``signoff run --record``, SIGNOFF
PASS with 29 and 30 checks passed). The figures that moved against release 1.3: the cell area fell
by 68,315 um2 (-16.9 %), because the hold cells went from 4,355 to 711 (34,490 to 3,662 um2) and
the repair buffers and rebuilt logic at placement and the clock-tree stage from 11,431 cells to
4,824. Power fell by 1.7 mW with them, but stays 0.6 mW over release 1.2's, 0.42 mW of it in the
setup repairs' buffers on the critical paths (against build 14a). The clock tree also takes more
than release 1.3's, 7.30 against 7.09 mW, since the builder made it with 489 clkbuf_16 where
release 1.3 had 230. Setup at ss rose by 0.135 ns
with the repairs' margins. Hold at ff fell to the ordinary margin (+0.098 ns) since only the
coupled ends are padded, and the crosstalk-delay check's hold with windows fell from +0.121 to
+0.066 ns. Wire length fell by 0.8 % with the cells. The ECO revision's figures moved alike
(cell area 336,974 um2, power 80.27 mW, setup +1.622 ns, hold +0.100 ns).

The clock's skew and insertion came back to release 1.2's: the column1 tap's ungated tree is again
of two levels, its sinks 0.122 ns earlier on average (tree part -0.102 ns), and the latest sink at
3.262 ns sits on the west branch (``make clock-sinks`` on both layouts).

Release 1.3's README gave scan shift setup as +11.265 ns at ss, which is no sign-off figure; the
sign-off figure (setup_slack_shift_ss_100C_1v60_ns) was +9.295 ns on both levels and is +9.403 ns
now, and the README reads it from sign-off.

Power target
------------

Release 1.4's target of 80.0 mW at tt is missed by 0.20 mW. Three attempts were made. The first
aimed the slew limit at the critical nets with a per-end hold repair (builds 14a to 14c): 79.74 mW
without the setup margins, with the crosstalk delay missed by 2.0 ns, and 80.29 mW with them. The
second relaxed the critical nets' limit to 0.9 ns (14d, 14e): 80.15 and 81.14 mW, with the test
class's glitch over release 1.3's on 14d. The third repaired setup per end from the coupling table
with a smaller critical set and lower margins (14f to 14j): 80.12 to 80.26 mW, and power recovery
outside the critical set (14j) stopped on the closure stage's congestion. Build 14h is the best
that keeps every result of release 1.3 and is released; the miss is a row of ``signoff/pending``.
What limits it is the setup repair that the crosstalk delay needs on the broadcast and the
dictionary's address paths, and the clock tree's larger leaf buffers.

Crosstalk on release 1.4
------------------------

.. code-block:: text

   crosstalk delay bmd
   setup func ss: 0.178 ns (bound)
   hold func ff: -0.045 ns (bound), 0.066 ns (windows)
   setup shift ss: 7.680 ns (bound)
   hold shift ff: -0.045 ns (bound), 0.096 ns (windows)
   hold func ss: 0.190 ns (bound)

   glitch, worst by class at ff (bound and limit as a fraction of the supply)
   class  level  bound  limit  over  net / receiver / driver / hold ohm
   clock  high   0.334  0.30     12  ring_clk / clkbuf_0_ring_clk/A (clkbuf_4/A) / buf_2 / 2727
   reset  high   0.402  0.30    116  reset_leaf_18_out / spare_group3_15/RESET_B / buf_8 / 682
   test   high   0.618  0.30    746  net8318 / u_run_decoder.end1_q[5]$_DFFE_PP_/SCE / buf_4 / 1364

The clock class's worst is now ring_clk's port net, which the constraints' buf_2 drives; release
1.3's worst, a macro gap's clock net at 0.407, reads below it. The test class's worst is a scan
enable branch of the run decoder, as on every release. The ECO revision reads the same classes
(1,857 pins over) and passes the crosstalk-delay check with setup +0.179 ns and hold +0.068 ns
with switching windows.

