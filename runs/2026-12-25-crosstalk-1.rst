Crosstalk 1: the checks on release 1.2
======================================

The glitch and crosstalk-delay checks of commit 27f74ba (Gizycko-BMD specification, section
Signal integrity) were run on both levels of release 1.2, the layouts that ``make signoff``
built in a clean checkout of f0d8d99 (run record Release 7), with the SPEF files of that
sign-off run. Both checks fail on both levels, so release 1.2 stands with these misses listed.

Glitch
------

.. code-block:: text

   glitch check bmd
   victim pins: 78078 (net, corner, level, receiver); passive loads left out: 24 diodes and unloaded cells
   neighbours with no transition in any mode's timing, left out as aggressors: 40 (_0893_, spare_decode0_high, ...)
   class  corner level  bound  aligned width_ns limit  margin  net / receiver / driver / hold ohm
   clock  ff     high   0.286   0.220    0.226  0.30  +0.014  clk_column1_1_out / clk_column1_gates1_tap/A (clkbuf_16/A) / clkbuf_16 / 341
   reset  ff     high   0.324   0.234    0.238  0.30  -0.024  reset_leaf_18_out / spare_lanes2_15/RESET_B (sdfrtp_1/RESET_B) / buf_8 / 682
   test   ff     high   0.575   0.473    0.385  0.30  -0.275  net6065 / u_run_decoder.end1_q[5]$_DFFE_PP_/SCE (sdfxtp_1/SCE) / buf_4 / 1364
   glitch check: FAIL, 647 of 78078 victim pins above their limit, worst 0.575 of supply against 0.30 (test net6065 at ff, high)
   glitch bound against ngspice: PASS, 0 of 100 receiving pins above the bound in 12 runs

The ECO revision reads the same worst figures (653 pins above their limits). Every class is
worst at ff with the victim held high, where the holding transistor is the p-channel one and
the aggressors' edges are fastest. The scan enable's tree is the cause of most misses. Its nets
are long (up to 128 extracted nodes), 35 to 42 % of their capacitance couples to data nets with
edges of 0.1 ns at ff, and repair drove them from buf_4, buf_6 and clkinv_4 cells, which hold
at 900 to 2,100 ohm. On net6065 no single neighbour contributes more than 0.043 of the supply,
and more than a hundred together give 0.575. The reset tree misses only on the leaves of
reset_leaf_18 and its neighbours, driven by buf_8 (682 ohm at ff) over 56 sinks and a 300 um
span. The clock nets stay within their limits (0.288 at worst).

The ngspice runs of the worst victim of each class, corner and level put the bound at or above
the transistor-level peak on all 100 receiving pins. The closest pin read 0.376 against a
bound of 0.464 (net6065 at ss, high). The aligned linear response lies between the two.

Crosstalk delay
---------------

.. code-block:: text

   crosstalk delay bmd
   setup func ss: -0.990 ns (bound), -0.603 ns (windows)
   hold func ff: -0.248 ns (bound), -0.058 ns (windows)
   setup shift ss: 7.317 ns (bound)
   hold shift ff: -0.248 ns (bound), -0.061 ns (windows)

The ECO revision reads -0.986 / -0.614 ns for setup and -0.246 / -0.060 ns for hold. The setup
misses are the dictionary-to-lane crossbar paths of func mode. Their long nets are driven by
small cells with slow edges (1.07 to 1.58 ns at ss), and about half of each net's
capacitance couples to neighbours. Into the worst endpoint (g_lane[6].u_lane.lane_word[11]) the data path takes about 2.7 ns
longer with the bound than with the coupling counted once, and the clock tree adds another
0.3 ns of launch-to-capture spread.
The crosstalk share of the reconvergence credit (at most 0.862 ns at any clock pin) is taken
back from 1,535 paths. The hold misses are all inputs from in_data into the input buffer.
Their slack falls from +0.094 to -0.248 ns, mostly because the capture clock's leaf comes
later with its coupling at twice its value.

What was not checked
--------------------

The checks ran on the release's final layouts only. Setup at tt and ff and hold at ss and tt
were not timed with the bound, as the specification asks only for setup at ss and hold at ff.
