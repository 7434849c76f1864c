Clock tree 3: clock gate copies and a tap buffer for the gates
===============================================================

The clock stage was run on the placement of the floorplan at 35 % with the
90 um west column, and every layout was taken through routing and the final
stage. The tree of the second clock tree record reached its last register at
3.651 ns at ss on the placement estimate and at 4.315 ns once routed and
extracted, against the specification's 3.5 ns.

Cause
-----

The clock gates hung at the leaves of their tap's register tree, three stages
below the tap buffer, and the tree below each gate took three to four more
stages. The gates of the lanes, the row builder, the run decoder and the
output stage drive 40 to 256 registers, and the lane and output gates reach
registers under two to four taps. A further 0.17 ns at the column 1 tap came
from the double width of the trunk and branch wires, whose extracted capacitance
slowed the clkbuf_16 stages that drive them by more than the lower resistance
saved. The placement estimate shows only part of this, and it put the last register
0.4 to 0.7 ns early against the extracted wires.

Fix
---

* Every clock gate of clk is an sdlclkp_4. A gate whose registers lie under
  several taps gets a copy for each further tap, and a group of more than 64
  registers under one tap is halved along its longer side until each part
  holds 64 or fewer. A copy takes the original's enable and test enable nets.
  This gave 62 copies, so 174 gates now drive the clk registers.
* The gates of each tap stand in rows beside a second tap buffer
  (``clk_TAP_gates_tap``) on the same branch. The tree builder buffers that
  net as well and balances it against the gated trees, which it builds first,
  so a gate now lies two buffers below its tap buffer instead of three. Sink
  clusters hold up to 64 pins.
* The delay cells that hold the early taps back stand in front of the tap
  buffer. A clkdlybuf4s50_2 behind the column 3 tap buffer had driven the two
  dictionary macros' clock pins 200 to 250 um away. Once extracted they
  arrived at 4.22 ns, 0.33 ns after the last register, with 0.93 ns of skew.
* The trunk and branches keep double spacing, at normal width.

The stage's own lines, from the final version::

    cts: 62 clock gate copies
    cts: column1 tap at   370.3  597.6 for  825 sinks and 57 clock gates
    cts: registers at 3.107 ns at most before delay cells, at ss
    cts: column3       sky130_fd_sc_hd__clkdlybuf4s50_2 before the tap, registers at 2.583 ns at ss

and the clock report of the final layout::

    clock report of 6_final, mode func, extracted
    clk       ss       5005     2.917     3.487     3.221    0.569      140     0.140
    clk       ff       5005     1.140     1.439     1.296    0.299      140     0.111
    clk       tt       5005     1.660     2.055     1.867    0.395      140     0.132
    clock report: pass

Results
-------

Both trees were built on the same placement, that of the floorplan at 35 %
before the buffers beside the SRAM inputs were added, and both were taken
through routing and the final stage.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree 2
     - this tree
   * - insertion at ss / tt / ff, placement estimate
     - 3.651 / 2.105 / 1.449 ns
     - 3.100 / 1.797 / 1.256 ns
   * - insertion at ss / tt / ff, extracted
     - 4.315 / 2.512 / 1.737 ns
     - 3.487 / 2.055 / 1.439 ns
   * - skew at ss / tt / ff, extracted
     - 0.595 / 0.357 / 0.253 ns
     - 0.569 / 0.395 / 0.299 ns
   * - port registers from the mean at ss / tt / ff, extracted, func
     - 0.195 / 0.110 / 0.083 ns
     - 0.140 / 0.132 / 0.111 ns
   * - the same in shift mode
     - 0.195 / 0.110 / 0.087 ns
     - 0.140 / 0.132 / 0.111 ns
   * - setup WNS at ss / hold WNS at ff, after the clock stage's repair
     - +1.462 / +0.100 ns
     - +1.161 / +0.101 ns
   * - setup WNS at ss / hold WNS at ff, final layout
     - +1.232 / +0.088 ns
     - +0.816 / +0.077 ns
   * - router rules, antennas, wiring faults, final layout
     - 0 / 0 / 0
     - 0 / 0 / 0

The intermediate versions, extracted at ss: the copies and the gates' tap
buffer alone gave 4.216 ns (the two macros behind the delay cell) with
0.929 ns of skew, the delay cells in front of the taps 3.868 ns with 0.661 ns,
and normal width on the trunk 3.487 ns with 0.569 ns. ring_clk arrives at
2.00 ns with 37 ps of skew at ss. Setup is lower than with the second tree,
because the lane gates stand at the column 3 and east taps, far from the
scheduler that drives their enables, and their clock now arrives earlier. The
clock gating check of a lane gate is the worst setup path after the clock
stage, and a path from the scheduler to a lane register at the final layout.

Insertion now passes at every corner and in both modes, with only 13 ps of
margin at ss against the 0.2 ns that was aimed for. The latest registers are
the run queue's count registers of bank 0 in the north margin, 550 um above
the channel, whose gates stand at the column 1 tap. Placing the gates of
registers in the margins among those registers, or beside a third tap buffer
of their own in the margin, each made the estimate about 0.33 ns worse, so
neither was kept.

Differences from the plan
-------------------------

The taps arrive at 1.3 to 1.6 ns rather than 2.0 +/- 0.1 ns, the branches have
equal buffering but not equal length, and the clock gates stand at their taps
in several copies rather than among their logic. Skew at ss is 0.57 ns, within
the 0.7 ns limit but above the tool's 0.25 ns bound, because each tree is
balanced on its own and the delay cells match the taps by the mean of their
registers.

Current placement and equivalence
---------------------------------

The same stage on the placement that now has buffers beside the SRAM inputs
misses the limit at ss once extracted, by 0.19 ns::

    clock report of 6_final, mode func, extracted
    clk       ss       5005     3.075     3.688     3.366    0.612      140     0.138
    clk       ff       5005     1.201     1.506     1.348    0.305      140     0.107
    clk       tt       5005     1.744     2.159     1.945    0.415      140     0.131
    FAIL clk at ss: insertion 3.688 ns, over 3.5 ns

Skew, port registers, setup (+1.071 ns at ss) and hold (+0.081 ns at ff) pass
there, and tt and ff pass every item. The latest registers are again the run
queue's count registers in the north margin and the upper west column, two
buffers below gates that stand at the channel's centre line.

The project's equivalence check of the routed netlist does not pass with the
copies. It ends with no answer (exit 2) and lists the 62 copies as registers
without a partner. The same check passes on the routed netlist of the second
clock tree. Setting the job's clock gates to be read as enables, letting
copies of clock gates pair, and the settled mode each gave the same answer.

Not checked
-----------

The sign-off checks of the final layout, its equivalence check included, were
not run with this record.
