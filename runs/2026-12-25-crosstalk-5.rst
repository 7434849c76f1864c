Crosstalk 5: attempt 4 at the glitch
====================================

Attempt 4 changed what attempts 2 and 3 had not (run records Crosstalk 2 and Crosstalk 3): the
test trees are built as planned trees after the clock tree's gate copies and held as built, and
the long quiet nets take a wider rule. Its plan was reviewed before the first build (Gizycko-BMD
design review, rows Y1 to Y6), and each build was judged on the routed base alone with both
crosstalk checks and sign-off's slack group. Four builds ran on branch attempt-4, which is kept
in the history; the last brought the glitch to 6 of 101,265 victim pins over the limit, but no
build passed both checks, so attempt 4 missed and the flow stays at release 1.3's.

Picture: ``2026-12-25-crosstalk-5.png``, the final base layout of build 4d.

Measures
--------

- scan_en and test_mode: every buffer and inverter of the repairs removed (313) after the clock
  tree's gate copies and delay cells, and a tree of buf_16 built in their place: leaves of at
  most 12 pins within 60 um, branches of eight, and on every link longer than 25 um repeaters at
  most 100 um apart along a path round the macros' halos. On 5,286 scan enable pins that is 647
  leaves, four branch levels and 699 repeaters, 1,503 buf_16 with test_mode's. Every net of the
  trees and its cells are held as built; the longest spanned 118.5 um after legalisation.
- reset tree: leaves of buf_16 within 150 um, each cluster its own leaf (61 leaves), branches of
  16 (one level), and the long nets at twice the width and four times the spacing.
- clock trunk and branches at three times the spacing (4a, 4b), then at twice the width and
  four times the spacing with the quiet ports' nets (4c, 4d).
- 4d only: a clock repeater halfway up each macro gap, the scan ports' first repeater at the
  core's edge, and the reset ports' buffers up to their synchronizers at buf_16, held.
- The channel's worst cut after the clock tree took 987 tracks (4a to 4c) and 1,011 (4d) of the
  budget of 1,107, 95% of the router's 1,166.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 24 14 14 38

   * - Build
     - Commit and base flow
     - Sign-off setup / hold (ns)
     - Crosstalk delay, worst with windows (ns)
     - Glitch at ff, worst by class (pins over)
   * - 4a
     - 1406426 on 733fc45
     - +1.626 / +0.172
     - not run
     - clock 0.351, reset 0.403, test 0.430 (68 of 100,777)
   * - 4b
     - 22019a6 on 7ce468e
     - +1.139 / +0.174
     - setup -0.245, hold +0.038
     - clock 0.360, reset 0.400, test 0.429 (78 of 100,773)
   * - 4c
     - 14cc1d3 on 722ee8a
     - +1.055 / +0.243
     - setup +0.143, hold +0.097 (pass)
     - clock 0.335, reset 0.442, test 0.367 (20 of 104,355)
   * - 4d
     - 113472b on 722ee8a
     - +0.506 / +0.255
     - setup -2.319, hold +0.117
     - clock 0.300, reset 0.334, test 0.347 (6 of 101,265)

Release 1.3's base (run record Release 8) reads clock 0.407, reset 0.469 and test 0.771 with
2,010 of 91,392 pins over. Build 4a's glitch check first stopped with no noise limit for
sdfstp_2, a size that the repair had placed; the characterization now covers every size of each
kind (commit 6e9a3e5), and the figures above are with those tables.

The ten worst nets of each class at ff before (release 1.3's base) and after (build 4d), from
``make si-nets`` (length in um, coupled share of the total capacitance, bound as a fraction of
the supply):

.. code-block:: text

   release 1.3                                   build 4d
   clock                                         clock
   clk_north_gap_1_out    400  0.677  0.407      clk_east_1_out          1210  0.326  0.300
   clk_south_gap_1_out    404  0.621  0.387      clk_column3_1_out       1259  0.325  0.299
   clk_column1_1_out     1602  0.353  0.384      g_lane[6]...._0001__1    207  0.445  0.278
   clk_column3_1_out     1171  0.368  0.339      clknet_1_4__f_..._out    401  0.580  0.271
   clk_east_1_out        1203  0.366  0.336      ring_clk (port)          336  0.319  0.270
   clk_trunk_0_out       1780  0.314  0.327      clk_trunk_0_out         1844  0.233  0.259
   clk_west_1_out        1497  0.315  0.295      clk_column1_1_out       1599  0.233  0.246
   clk_column2_1_out     1295  0.351  0.287      clk_west_1_out          1558  0.238  0.244
   u_row...._0006_        223  0.378  0.260      g_lane[4]...._0001__3     93  0.537  0.240
   ring_clk (port)        332  0.294  0.251      u_row...._0006_          195  0.393  0.232
   reset                                         reset
   reset_leaf_18_out      866  0.523  0.469      reset_feed_out           491  0.485  0.334
   reset_root_out        1937  0.400  0.461      reset_branch1_3_out     1750  0.284  0.281
   reset_branch1_3_out   1818  0.407  0.456      reset_repeater_1_out     505  0.437  0.280
   reset_leaf_3_out       717  0.472  0.370      reset_root_out          1480  0.278  0.267
   net3927                107  0.558  0.363      ring_rst_n (port)         43  0.621  0.258
   reset_leaf_14_out      584  0.385  0.311      reset_branch1_0_out     1072  0.297  0.222
   reset_leaf_19_out      659  0.350  0.305      reset_repeater_0_out     690  0.299  0.220
   reset_feed_out         398  0.500  0.291      reset_leaf_27_out        427  0.448  0.199
   reset_leaf_5_out       383  0.430  0.280      reset_leaf_35_out        298  0.522  0.199
   reset_leaf_17_out      458  0.382  0.271      reset_branch1_2_out      993  0.234  0.184
   test                                          test
   net20309               550  0.755  0.771      scan_en (port)            52  0.570  0.347
   net20295               581  0.718  0.687      test_mode (port)          46  0.513  0.241
   net9619                733  0.621  0.614      scan_en_..._6_1_out      199  0.642  0.229
   net209                 982  0.561  0.611      scan_en_..._7_0_out      232  0.586  0.215
   _0731_                1101  0.568  0.601      scan_en_..._4_0_out      208  0.656  0.199
   net139                1046  0.506  0.572      scan_en_..._6_2_out      191  0.580  0.199
   net20303               687  0.608  0.523      scan_en_..._7_4_out      220  0.577  0.167
   u_row._031_            541  0.554  0.522      scan_en_..._5_2_out      131  0.623  0.149
   net4618                291  0.620  0.522      scan_en_..._7_2_out      152  0.543  0.145
   net117                 463  0.606  0.506      scan_en_..._2_1_out       97  0.798  0.142

Diagnosis
---------

The planned test trees work: no net of them bounds above 0.23, against up to 0.771 on release
1.3's repaired tree, although their coupled share stays at 0.54 to 0.80, because every net is
short and driven by a buf_16. The wider rule brought the long reset and clock nets' share from
0.31 to 0.41 down to 0.23 to 0.30 and their bounds below 0.30. What is left is the nets that the
chip's driver holds: scan_en's port net (52 um through the die margin, held by the buf_2 that
the constraints give every input, 2,727 ohm at ff) at 0.347, and the reset tree's feed net
(491 um, 0.485 coupled) at 0.334. The die margin of 35 um has no rows, so a port's net cannot
be shorter than the margin, and a stronger driver outside the block is the chip's choice.

The crosstalk delay passed on 4c and failed on 4b and 4d. As on release 1.3's builds, the
misses are the dictionary's broadcast to the lanes: on 4d its worst path arrives 2.3 ns later
than on 4c (17.9 ns against 15.6 ns at ss with the coupling at twice), since the gap repeaters
and the held reset buffers moved the placement around it. Each build's layout of those nets
decides the check, so attempt 4's further measures cannot be judged apart from the setup
closure of the broadcast.

Against release 1.3 the planned test tree and the wider rules added about 45,000 um2 of cells
(4d: 444,145 um2 against 405,289 um2), and the clock insertion at ss stayed within its limit
(3.424 ns on 4d, 3.459 ns on 4c, 3.486 ns on 4b against 3.5 ns).

What was not run
----------------

No build of attempt 4 went through the ECO revision or a whole sign-off: the judgement on the
routed base missed first. The figures above come from sign-off's slack group (``--only slack``)
and the project's crosstalk checks on each base.
