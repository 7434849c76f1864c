Clock tree 4: slew at the register clock pins
=============================================

The tree of the third clock tree record, routed on the current placement,
gave up to 249 ps of slew at the clock pins at tt (a dictionary macro, 212 ps
at a register), and 1,435 of 5,065 clocked register and macro pins saw more
than the specification's 150 ps. The
sign-off clocks check, which extracts tt with the nominal RC rules and leaves
the macros out, read 192 ps at ``u_run_queue.write_band[0]`` and 967 of 5,057
pins over. The clock report extracts every corner with the slow RC rules, so
its tt figure reads about 10 % higher than that of sign-off.

Cause
-----

A clkbuf_16 edge at tt grows by about 1 ns for every pF it drives (0.12 ns at
0.105 pF, 0.41 ns at 0.40 pF), and buf_16 is no faster. The leaves were
clustered by count alone, up to 64 sinks, so a leaf drove 30 to 50 registers
over 150 to 550 um of wire::

    clknet_leaf_9_clk_west_tap_out  clkbuf_16  30 loads  552 um  0.19 pF  slew 0.212 ns at tt
    clknet_0__00474_                buf_16     26 loads  632 um            slew 0.204 ns at tt

The gated trees had the same shape below their first buffer. Twelve clock gate
copies drove their two to five registers directly over 50 to 210 um, at up to
0.17 ns. The tree builder aimed the leaves at 182 ps at ss by default, but did
not bound the slew at the registers, so it kept the large clusters.

Fix
---

* Sink clusters hold at most 32 sinks within 80 um, so that a leaf drives
  about 0.11 pF.
* The tree builder gets a sink slew limit of 0.20 ns. It times the slow corner,
  where the edges are about 1.5 times slower than at tt, so 0.20 ns at ss stands
  for about 0.13 ns at tt. It aims the leaves at 178 ps at ss. The small gate
  copies still drive their registers directly, now at 0.10 ns at most.
* The clock report gives the worst slew over both edges at every clocked
  register and macro clock pin at tt, and fails above 150 ps. A pin whose slew
  cannot be read fails, and so does a layout with no clocked pin. On the routed
  layout of the third tree it fails as it should::

      clock-pin slew at tt: 0.249 ns at u_dict.u_bank2.u_macro/clk0, 1435 of 5065 pins over 0.150 ns
      FAIL clock-pin slew 0.249 ns at tt on u_dict.u_bank2.u_macro/clk0, over 0.150 ns

Trials on the same placement, with the placement estimate:

.. list-table::
   :header-rows: 1

   * - leaves
     - worst clock-pin slew at tt
     - insertion at ss
   * - up to 64 sinks (third tree)
     - 0.199 ns, 1,609 pins over 150 ps
     - 3.116 ns
   * - 24 sinks in 60 um, slew aim 0.19 ns
     - 0.144 ns (a macro pin)
     - 3.441 ns
   * - 24 sinks in 60 um, sink slew limit 0.20 ns
     - 0.126 ns
     - 3.374 ns
   * - up to 64 sinks, sink slew limit 0.20 ns
     - 0.131 ns
     - 3.428 ns
   * - 32 sinks in 80 um, sink slew limit 0.20 ns (kept)
     - 0.127 ns
     - 3.372 ns

Results
-------

Both layouts were built from the same placement and taken through routing and
the final stage.

.. list-table::
   :header-rows: 1

   * - figure, final layout, extracted
     - third tree
     - this tree
   * - worst clock-pin slew at tt
     - 0.249 ns (0.212 ns at a register)
     - 0.118 ns
   * - clock pins over 150 ps at tt
     - 1,435 of 5,065
     - 0
   * - insertion at ss / tt / ff
     - 3.781 / 2.228 / 1.553 ns
     - 3.841 / 2.260 / 1.577 ns
   * - skew at ss / tt / ff
     - 0.547 / 0.388 / 0.289 ns
     - 0.456 / 0.335 / 0.271 ns
   * - port registers from the mean at ss / tt / ff, func
     - 0.193 / 0.119 / 0.088 ns
     - 0.119 / 0.086 / 0.071 ns
   * - the same in shift mode
     - 0.193 / 0.119 / 0.088 ns
     - 0.180 / 0.120 / 0.095 ns
   * - setup WNS at ss / hold WNS at ff
     - +0.871 / +0.077 ns
     - +0.726 / +0.053 ns
   * - buffers of the trees below the taps
     - 514
     - 1,144
   * - router rules, antennas, wiring faults
     - 0 / 0 / 0
     - 0 / 0 / 0

ring_clk arrives at 2.07 ns at ss with 27 ps of skew, and its pins see at most 55 ps at tt.

Open items
----------

Insertion still misses the 3.5 ns limit at ss, by 0.34 ns, and is 60 ps later
than before. Skew, port registers, setup and hold pass at every corner and in
both modes. The latest registers are still the run queue's count registers of
bank 0 in the north margin::

    u_run_queue.g_table[0].g_row[6].u_count_gate.u_cell/GCLK   2.756 ns at ss
    clkbuf_0__00431_/X         buf_16  0.282 pF  slew 0.418 ns  3.160 ns
    clkbuf_1_0__f__00431_/X    buf_16  0.090 pF                 3.816 ns
    clkbuf_leaf_3__00431_/X    buf_8   3 loads                  4.033 ns (late edge)

The slew limit added the third buffer below the gate, which leaves these
registers about 60 ps later than before. The larger part is the net after the
gate's first buffer, which is routed around the run bank 0
macro over about 1,670 um, where the placement estimate takes the direct way of
about 610 um. This accounts for most of the 0.67 ns by which the third tree's
insertion rose from the estimate to the routed layout. A buffer at the macro's corner, or gates for
the north margin placed where the clock can reach them without the detour,
would address it. Neither was tried here.

Not checked: the sign-off clocks check itself on the new layout, the clock
report's tt slew with the nominal RC rules that sign-off uses, and the
equivalence check of the routed netlist.
