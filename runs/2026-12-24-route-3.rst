Routing 3: antenna faults that only sign-off saw
================================================

Sign-off's antenna check failed five nets of the routed layout on the met4
side-area ratio, 4 to 292% over, while the router's own check and the final
report counted none. Repair margins of 30 and 50% at global route, a second
repair after detailed routing and buffers beside every SRAM data input had not
changed that. The failing nets were a clock leaf net to the clock pin of
dictionary bank 0, two data nets, and the tie nets of the parked port-1 pins of
dictionary banks 2 and 3::

    Net: clknet_leaf_0_clk_column2_tap_out
      Pin:   u_dict.u_bank0.u_macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
        Layer: met4
          Partial area ratio: 3268.40
          Required ratio: 3091.96 (Side area) (VIOLATED)

Cause
-----

Read with the kit's cell LEF, as the flow reads it, OpenROAD's check finds no
violation on the same DEF and gives this pin a ratio of 396.41. Read with the
LEFs that sign-off uses it finds the same five nets as sign-off. The kit's LEF
gives the antenna diode's pin a gate area of 0.4347 um2, the same as its
diffusion, so every diode on a net counted as gate. At an SRAM pin with an
assumed gate area of 0.06 um2 one diode divided the ratio by eight, and the
router's repair took a net with one diode as mended. The layout now reads a
run-time copy of the cell LEF without that gate area, made with the other
run-time views.

Two of the nets could never have been mended by diodes. The dictionary banks of
column 3 lie against the core's east edge and their port-1 pins face the die
edge, where there are no rows. The tie cells stand in the channel, and the tie
net to csb1 of bank 3 ran 407 um on met4 in the 5 um margin east of the macro
(ratio 10,875 against at most 11,600 with any amount of diffusion). Wire below
an SRAM pin's own layer does not count towards that pin, so the same run on met2
is harmless, as the net to csb1 of bank 2 already showed (399 um of met2).

Fix
---

An antenna stage now runs between routing and the final stage. It writes the
routed database as DEF and checks it with OpenROAD's check_antennas in a
session of its own, reading the flow's views. For each listed net it works out
from the technology LEF's PWL how much diffusion brings the required ratio to
the found ratio plus 10%, and adds that many diodes (0.4347 um2 each) beside
the failing pin if six or fewer suffice. The clock net is only ever given
diodes. A tie net that needs more is routed again with met4 kept out of the
rowless margins, and a second time with a tie cell of its own at each failing
pin. Other signal nets get a buffer beside each failing sink. Only the new
cells are legalized, the touched nets' wires are destroyed, and incremental
global and detailed routing follow, for at most three rounds. The stage fails
if the check is still not clean.

The floorplan now places the same met4 routing blockage over those margins, so
that tie nets take met2 there from the start. The final report gives the count
of the open tool's check beside the router's and fails on either.

Results
-------

The stage ran on a copy of the routed layout of the 36% floorplan. One round
added nine diodes and routed nine nets again, and the check was then clean.

.. list-table:: Met4 side-area ratio at the failing pin (found / required)
   :header-rows: 1

   * - net
     - pin
     - before
     - after
     - repair
   * - clknet_leaf_0_clk_column2_tap_out
     - u_dict.u_bank0.u_macro/clk0
     - 3,268 / 3,092
     - 3,268 / 3,614
     - 3 diodes
   * - net7361
     - u_dict.read_s1[0] flop, SCD
     - 3,082 / 2,952
     - 26 / 3,474
     - 3 diodes
   * - net835
     - rebuffer5064/A, sram_pin6722/A
     - 3,433 / 3,308
     - 3,346 / 3,830
     - 3 diodes
   * - tie_dict_bank2_outer_LO
     - addr1[0], addr1[1], clk1 of dictionary bank 2
     - 3,784 / 2,774
     - 34 / 2,774
     - routed again, met4 kept out of the margin
   * - tie_dict_bank3_outer_HI
     - csb1 of dictionary bank 3
     - 10,875 / 2,774
     - no met4
     - routed again, met4 kept out of the margin

The final stage on the repaired layout::

    setup wns ss 0.871 ff 3.763
    hold wns ss 0.423 ff 0.077
    router rule violations 0
    antenna violations 0
    antenna violations, open tool 0
    wiring faults 0

Setup is unchanged and hold at ss lost 1 ps. The clock leaf net's capacitance
rose from 0.03 to 0.04 pF, which took the slew at the bank's clock pin from
0.215 to 0.249 ns. The clock report's two failures (insertion 3.781 ns at ss
and clock-pin slew 0.249 ns at tt on dictionary bank 2) stand as they did
before, and one more pin is over the 0.150 ns slew limit (1,436 of 5,065).

To repeat the check on any routed DEF, run
``make antenna-check ANTENNA_DEF=FILE``. On the layout before the repair it
lists five nets and fails.

A whole run of the flow from the same netlist, with the run-time cell LEF and
the blockage in the floorplan, left the antenna stage nothing to do: its check
found no net in the first round. That run used the clock stage as it now
stands, so its timing is not comparable with the table above::

    setup wns ss 0.351 ff 3.784
    hold wns ss 0.403 ff 0.084
    router rule violations 0
    antenna violations 0
    antenna violations, open tool 0
    wiring faults 0

Not checked
-----------

Sign-off itself was not run on either layout. The tie-cell and buffer branches
of the stage were not needed and have not been run. The met4 blockage stays in
the final DEF as a layer blockage in the die margin.
