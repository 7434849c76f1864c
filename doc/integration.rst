=======================
Gizycko-BMD integration
=======================

The data chip places four copies of ``bmd``, one for each beamlet group. Each copy is a
hard block with its own clock trees, scan chains and power grid. The fiber deframer drives
its stream on the west edge, the row drivers take its bitmap words on the east edge, and
the register ring passes through the four copies in a daisy chain. These notes give what
the chip's floorplan, clock tree, power grid and timing need from the block. The function
is specified in Gizycko-BMD specification and the ports in Gizycko-BMD interface.

Views
=====

The hand-off views are written from the final layout into ``build/bmd/handoff/`` by
``make handoff``. The layout itself is also kept as ``build/bmd/6_final.gds`` and the routed
DEF as ``build/bmd/6_final.def``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - View
     - File
   * - layout (GDS), with the cells' and the SRAMs' layouts merged
     - ``bmd.gds``
   * - abstract (LEF)
     - ``bmd.lef``
   * - netlist of the routed block, scan chains included
     - ``bmd.v``
   * - the same netlist with the supply connections
     - ``bmd_power.v``
   * - constraints (SDC) of the func and shift modes
     - ``bmd_func.sdc``, ``bmd_shift.sdc``
   * - timing models (Liberty), one for each corner
     - ``bmd_ss.lib``, ``bmd_tt.lib``, ``bmd_ff.lib``
   * - parasitics (SPEF), one for each corner
     - ``bmd_ss.spef``, ``bmd_tt.spef``, ``bmd_ff.spef``

The abstract closes met1 to met4 over the whole block. Its signal pins stand on their own
layers at the block edge, and its supply pins are the met5 straps (section Supplies).

Each corner is extracted with the PDK's RC rules of its own kind, and its timing model is
written in a session that holds that corner alone.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 32

   * - Corner
     - Cell library
     - RC rules
     - Liberty library name
   * - ss
     - ss_100C_1v60
     - max
     - bmd_ss_100C_1v60
   * - tt
     - tt_025C_1v80
     - nom
     - bmd_tt_025C_1v80
   * - ff
     - ff_n40C_1v95
     - min
     - bmd_ff_n40C_1v95

The timing models are written from the functional constraints without their driving cells,
because the top drives the ports with its own cells and a driving cell in the block's
constraints would be counted into every arc. They hold func, so scan_en and test_mode have
no arcs and neither has scan_in. Path exceptions that name an end point are left out of the
models, so scan_out keeps its clock-to-output arcs although func does not time it. The shift
mode has no model of its own, and the top times its scan links on the netlist with the SPEF.

The SDC files hold the block's own constraints with every port budget referred to one
register clock pin, the one whose arrival lies nearest the mean arrival of its clock on the
extracted layout. They time the block's netlist with its SPEF, and must be written again
with every new layout.

The extraction stops on any open or short, so the timing models and the SPEF can only be
written from a layout that routed clean.

The SRAM macro has a typical view only, and the block times it at every corner with a
wider derate. No port path passes through a macro, so the port timing of the Liberty
models does not rest on that view. The block's internal timing at ss and ff does, and is
an estimate.

Outline and pins
================

The block is a rectangle whose size is derived in Gizycko-BMD specification, section
Floorplan. The core's width is the macro span and the west column, and its height follows
from the synthesized area at the built utilization, which together keep the core close to
2:1. The die adds margins of 5 um on the west and east and 50 um on the north and south,
each rounded up to whole sites or rows, and its height grows by less than one 6.9 um step
when the core is aligned to the routing grid. Because the north and south margins are ten
times the west and east ones, the die is not 2:1 but about 1.8:1. The README's table gives
the die and core of the current build, and the LEF of the delivered build gives the exact
size. Pins stand on the block edge, and no pin is placed on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Edge
     - Ports
     - Layer
   * - west, southern half
     - in_data, in_valid, in_ready
     - met3
   * - east, within the channel between the macro rows
     - out_data, out_valid, out_last, out_ready
     - met3
   * - south, within the west column
     - clk at the southwest corner, then ring_clk, rst_n, ring_rst_n, the ring ports,
       test_mode, scan_en, scan_in and scan_out from west to east
     - met2

The south ports stand close together, on every met2 track if need be, so the top should
fan them out south of the block before it turns them.

Supplies
========

The supply pins are the met5 straps of VPWR and VGND, which run horizontally across the
full width of the block and end at its west and east edges. The top must join every strap
at both ends, because the grid is sized for feeding from both ends and the worst drop then
lies near the middle. The block's IR drop sign-off feeds each net at exactly these points,
so its figure does not hold for a strap that the top leaves unjoined at one end. The SRAMs'
vccd1 and vssd1 are joined to VPWR and VGND inside the block, so the block has one supply
pair.

The static IR drop limit and its shares are given in Gizycko-BMD specification, section
Power grid. That limit is the block's share, counted from the strap ends to the cell rails.
The drop of the chip's grid up to the strap ends is not part of it and must be held within
the top's own share.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Sinks
     - Targets at every corner, from the pin
   * - clk
     - every clk register, the clock gates and the clock pins of the six SRAMs
     - insertion delay at most 3.5 ns, skew at most 0.7 ns, macros included
   * - ring_clk
     - the ring and its synchronizers
     - none of its own, a small tree near the southwest corner

clk and ring_clk are asynchronous to each other, and every crossing between them is
synchronized inside the block. The top needs no relation between them.

The port budgets count from the mean clock arrival at the block's registers, not from the
clock pin. The top must therefore treat the block's clock pin as a sink with the block's
insertion delay behind it, and balance the registers that drive and take the block's ports
to the mean arrival inside the block, using the measured insertion delay of the delivered
build. Each copy's stream and bitmap links are its own, so the four copies' clk pins need
balancing only where the top's own logic serves more than one copy.

The ring passes from ring_dout of one copy to ring_din of the next on ring_clk. ring_dout
comes straight from a flop, so the top must balance ring_clk over the four copies, or add
delay on these links, for them to meet hold.

Port timing
===========

Each budget below is the share of the path that belongs to the top, counted from the mean
clock arrival at the block's registers. The block uses the rest of the period. Minimum
delays are 0, so the top's paths into the block must meet the block's hold at the mean
arrival, and the top's registers that take the block's outputs must meet their own hold
with the block's output delay alone. The budgets are those of Gizycko-BMD interface,
section Ports.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Clock
     - Top's share
     - Electrical
   * - in_data, in_valid (in), in_ready (out)
     - clk
     - 6.0 ns
     - inputs driven by at least a buf_2, outputs load up to 10 fF
   * - out_data, out_valid, out_last (out), out_ready (in)
     - clk
     - 7.0 ns
     - inputs driven by at least a buf_2, outputs load up to 25 fF
   * - ring_din, ring_shift, ring_capture, ring_update (in), ring_dout (out)
     - ring_clk
     - 20 ns
     - inputs driven by at least a buf_2, outputs load up to 10 fF
   * - scan_in (in), scan_out (out), shift mode only
     - clk for bits 7:0, ring_clk for bit 8
     - 20 ns
     - inputs driven by at least a buf_2, outputs load up to 10 fF
   * - rst_n, ring_rst_n
     - asynchronous
     - none
     - the block bounds the path to its reset synchronizers by one clk period
   * - test_mode, scan_en
     - static
     - none
     - held for the whole mode

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Domain
     - Rule
   * - rst_n
     - clk
     - Active low, asserted asynchronously and released through a two-flop synchronizer.
       It must be held low for at least three clk cycles while clk runs.
   * - ring_rst_n
     - ring_clk
     - Active low, asserted asynchronously and released through a two-flop synchronizer.
       It must be held low for at least three ring_clk cycles while ring_clk runs, and clk
       must run at least as fast as ring_clk meanwhile.

Either reset can be driven from the chip's reset tree without a synchronizer of the top's
own. The two need no order. rst_n leaves the tile dictionary undefined, so the stream after
it must load its tiles again, and the configuration survives it. What each reset clears is
given in Gizycko-BMD specification, section Resets.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 14 14 26

   * - Mode
     - clk
     - ring_clk
     - scan_en
     - test_mode
     - Use
   * - func
     - 75 MHz
     - 20 MHz
     - 0
     - 0
     - operation
   * - shift
     - 20 MHz
     - 20 MHz
     - 1
     - 1
     - scan shift

Chains 0 to 7 (scan_in[7:0] to scan_out[7:0]) are on clk and chain 8 is on ring_clk. Every
chain stays within one clock, so the block needs no lockup latch. The top may join the
copies' chains of the same clock in series, but a join between a clk chain and a ring_clk
chain needs a lockup latch of the top's own. With test_mode = 1 the reset pins act on the
registers directly, so the tester must hold both high while it shifts. The scan check of
the layout netlist (``make scan-check``) traces every chain and gives its length.

In func the top must hold scan_en and test_mode at 0. scan_in is then ignored, and
scan_out carries no function.

Keep-outs
=========

* No top-level routing may cross the block on met1 to met4. The block uses these layers
  everywhere, including the margins between its macros and its edges.
* met5 over the block carries only the block's own supply straps. The top's met5 grid
  joins them at the west and east edges and does not cross the block.
* The top's wires reach the pins from outside the block, on the pin's own layer.

ECO provisions
==============

The block is prepared for one ECO that adds the short run pair under the reserved header
1111. The base revision already contains:

* the decode of the reserved code, which gives a format error,
* the ring segment flop of bit 4 (short_run_enable), which reads 0 after a capture,
* the two-entry write path of RUN2, which the short pair reuses.

The ECO is made on the routed block with the clock tree and the macros fixed, so it keeps
the outline, the pins, the supply straps and the ring length of 49 bits a copy. The top
needs the new views but no change to its floorplan, clocks or ring sequence. Ring software
enables the short pair by writing bit 4, and data preparation must not use code 1111 for a
base-revision chip, where it stops the block with a format error.

Status
======

The block is not yet signed off. ``make signoff`` builds every stage from the RTL to the
GDS, writes the hand-off views, and runs the sign-off command and the project's own checks
of the final layout (the final report, the clock report, the floorplan check, the scan shift
and the reset state). It prints one line for each step and a count of those passed and
failed, and fails if any step fails. The README holds the current results against every
target (timing, clock insertion and skew, utilization, IR drop and the sign-off checks) and
the open items, and these notes copy none of its figures because they change with each build.
