=======================
Gizycko-BMD integration
=======================

The data chip places four copies of ``bmd``, one for each beamlet group. Each copy is a
hard block with its own clock trees, scan chains and power grid. The fiber deframer drives
its stream on the west edge, the row drivers take its bitmap words on the east edge, and
the register ring passes through the four copies in a daisy chain. These notes give what
the chip's floorplan, clock tree, power grid and timing need from the block. The function
is specified in Gizycko-BMD specification and the ports in Gizycko-BMD interface.

Two revisions of the block are delivered. The base revision parses the stream as
specified, and the ECO revision adds the short run pair, enabled by a ring bit (section
ECO revision). Both have the same outline, pins, supply straps and ring length, so a chip
takes either one without a change to its floorplan. All four copies of a chip are of one
revision.

Each revision comes in two speed grades, with clk at 75 MHz (13.333 ns) or at 80 MHz
(12.5 ns) at ss. The 80 MHz grade is laid out afresh from the same RTL and spares, in the
same outline, with the same pins (names, layers and shapes) and supply straps, so a chip
takes either grade in the same place. Its port budgets, ring and scan shift are those of the
75 MHz grade, and its crossings are bounded by one clk period. The chip's clk must then
meet 12.5 ns at every copy, and the chip's timing reads the grade's own Liberty and SDC.

Views
=====

The hand-off views are written from the final layout by ``make handoff``, for the base
revision into ``build/bmd/handoff/`` and, with ``LEVEL=bmd_eco``, for the ECO revision into
``build/bmd_eco/handoff/``. The 80 MHz grade's are written with ``GRADE=80`` into
``build/bmd80/handoff/`` and ``build/bmd80_eco/handoff/``. The file names are the same in
every folder, and the cell is ``bmd`` in all of them.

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
   * - parasitics (SPEF), one for each corner
     - ``bmd_ss.spef``, ``bmd_tt.spef``, ``bmd_ff.spef``
   * - timing models (Liberty) of func, one for each corner
     - ``bmd_func_ss.lib``, ``bmd_func_tt.lib``, ``bmd_func_ff.lib``
   * - timing models (Liberty) of scan shift, one for each corner
     - ``bmd_shift_ss.lib``, ``bmd_shift_tt.lib``, ``bmd_shift_ff.lib``
   * - constraints (SDC) of func, one for each corner
     - ``bmd_func_ss.sdc``, ``bmd_func_tt.sdc``, ``bmd_func_ff.sdc``
   * - constraints (SDC) of scan shift, one for each corner
     - ``bmd_shift_ss.sdc``, ``bmd_shift_tt.sdc``, ``bmd_shift_ff.sdc``

Each corner is extracted with the PDK's RC rules of its own kind. Its timing models and
constraints are written in sessions that hold that corner alone and read its SPEF, one
session for each mode and view. With several corners in one session the fast model would
take the slow corner's clock-to-output, and the constraints would refer to a register
chosen for all corners at once.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Corner
     - Cell library
     - RC rules
     - Liberty library names
   * - ss
     - ss_100C_1v60
     - max
     - bmd_func_ss_100C_1v60, bmd_shift_ss_100C_1v60
   * - tt
     - tt_025C_1v80
     - nom
     - bmd_func_tt_025C_1v80, bmd_shift_tt_025C_1v80
   * - ff
     - ff_n40C_1v95
     - min
     - bmd_func_ff_n40C_1v95, bmd_shift_ff_n40C_1v95

The timing models are written from the block's constraints without their driving cells,
because the top drives the ports with its own cells and a driving cell in the block's
constraints would be counted into every arc. The func models hold scan_en and test_mode at
0, so scan_in has no arcs there. Path exceptions that name an end point are left out of the
models, so scan_out keeps its clock-to-output arcs in func although func does not time it.
The shift models hold both at 1 and add the setup and hold arcs of scan_in, so the top can
time chains that pass through several copies without the block's netlist.

The SDC files hold the block's own constraints, for timing the block's netlist with its
SPEF. They must be written again with every new layout. The extraction stops on any open or
short, so the models and the SPEF can only be written from a layout that routed clean.

``make handoff-check`` opens every view and fails when the abstract, the netlist and the
models disagree on a port, when a model's library, voltage or temperature is not its
corner's, when a clock-to-output or clock tree arc is not faster at each faster corner, when
the SPEF capacitance does not fall from ss to ff, or when an SDC refers a clock to another
register than the one its corner's session measured.

The SRAM macro has a typical view only, and the block times it at every corner with a
wider derate. No port path passes through a macro, so the port timing of the models does
not rest on that view. The block's internal timing at ss and ff does, and is an estimate.

Placement
=========

The block is a rectangle whose size is derived in Gizycko-BMD specification, section
Floorplan. The LEF of the delivered build gives the exact size, and the figures below are
those of build 160 (run record Lead 1), whose outline is that of run record Spares 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die (LEF SIZE)
     - 2,199.72 x 1,188.64 um
   * - core
     - 2,189.60 x 1,115.20 um
   * - margins from core to die
     - 5 um west and east, 35 um north and south, rounded to whole sites and rows
   * - layers used by the block
     - met1 to met4 everywhere, met5 for the supply straps only

.. list-table:: Pins
   :header-rows: 1
   :widths: 28 52 20

   * - Edge
     - Ports
     - Layer
   * - west, level with the channel between the run banks (y = 640 to 694 um)
     - in_data, in_valid, in_ready
     - met3
   * - east, within the channel between the macro rows
     - out_data, out_valid, out_last, out_ready
     - met3
   * - south, within the west column
     - clk at the southwest corner, then ring_clk, rst_n, ring_rst_n, the ring ports,
       test_mode, scan_en, scan_in and scan_out from west to east
     - met2
   * - north
     - none
     -

The pins suit four copies in one column, each in the same orientation, with the
deframer's links arriving from the west and the row drivers' links leaving to the east.
The north edge of one copy then faces the south edge of the next, and the channel between
them carries that copy's south ports and the ring link to its neighbour. The south ports
stand close together, on every met2 track if need be, so the top must fan them out south of
the block before it turns them. A mirrored copy works as well, but its pins then lie on the
mirrored edges, and its ring and clock links must be balanced like the others'
(section Clocks).

* No top-level routing may cross the block on met1 to met4. The block uses these layers
  everywhere, including the margins between its macros and its edges.
* met5 over the block carries only the block's own supply straps. The top's met5 grid
  joins them at the west and east edges and does not cross the block.
* The top's wires reach the pins from outside the block, on the pin's own layer.

Clocks
======

clk and ring_clk enter at the south edge in the west column, clk at the southwest corner.
Inside the block a clkbuf_16 beside the clk pin drives the trunk, and every register, clock
gate and SRAM clock pin hangs from it (Gizycko-BMD specification, section Clock structure).
The two clocks are asynchronous to each other, and every crossing between them is
synchronized inside the block, so the top needs no relation between them.

The port budgets count from the mean clock arrival at the block's registers, not from the
clock pin. The top must therefore treat each copy's clock pin as a sink with the block's
insertion behind it. Its own registers on a copy's stream and bitmap links are balanced to
the mean arrival inside that copy, which is the clock pin's arrival plus the mean insertion
below. The copies are identical, so the top keeps its four siblings in step by giving their
clk pins one arrival, and their ring_clk pins one arrival. ring_dout comes straight from a
flop and feeds the next copy's ring_din, so a copy whose ring_clk pin arrives later than
that of the copy before it, by more than the link's hold margin in the models, misses hold
on that link. The top balances those pins or adds delay on the links.

.. list-table:: Clock arrival inside each copy of the 75 MHz grade, from its clock pin, build 160 (run record Lead 1)
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Mean at the registers (ns), hand-off sessions
     - Earliest sink (ns), clock report
     - Latest sink (ns), clock report
     - Skew (ns), clock report
   * - clk
     - ss
     - 3.081
     - 2.916
     - 3.285
     - 0.369
   * - clk
     - tt
     - 1.663
     - 1.661
     - 1.897
     - 0.236
   * - clk
     - ff
     - 1.091
     - 1.119
     - 1.321
     - 0.202
   * - ring_clk
     - ss
     - 2.107
     - 2.089
     - 2.128
     - 0.039
   * - ring_clk
     - tt
     - 1.140
     - 1.159
     - 1.200
     - 0.041
   * - ring_clk
     - ff
     - 0.749
     - 0.779
     - 0.819
     - 0.040

The mean arrivals are those of the hand-off sessions, with each corner's own RC rules and a
buf_2 driving the clock pin, and they are the ones that the SDC files refer to. The other
columns are the project's clock report of the same layout, which extracts with the maximum RC
rules at every corner and counts the SRAM clock pins, so its tt and ff figures read later. The
block's clock limits are an insertion of at most 3.5 ns and a skew of at most 0.7 ns at every
corner, macros included; the released layout meets both, with 3.285 ns and 0.369 ns at ss.
The timing models carry the clock tree arcs of both clocks for the top's tree builder.

The 80 MHz grade has a tree of its own. Its clock report (build 160, run record Lead 1)
reads clk from 2.971 to 3.402 ns at ss (skew 0.431 ns), 1.696 to 1.965 ns at tt and 1.163 to
1.363 ns at ff, and ring_clk from 1.555 to 1.607 ns at ss; its hand-off sessions give clk a
mean of 3.124, 1.687 and 1.106 ns and ring_clk 1.590, 0.855 and 0.564 ns at ss, tt and ff.
Its hand-off Liberty and SDC carry its own mean arrivals, so a chip that changes grade reads
the new views and balances its tree again.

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

The block's crosstalk checks (Gizycko-BMD specification, section Signal integrity) take every
input as driven by a buf_2 at its pin. On the quiet inputs (clk, ring_clk, rst_n, ring_rst_n,
scan_en and test_mode) that driver is all that holds the net against its neighbours inside the
block, with a holding resistance of up to 804 ohm low and 2,727 ohm high at ff. The top must
drive each of them with a cell that holds at least as strongly, and check its own wire up to the
pin. A buf_1 at scan_en raised the glitch on its net from 0.292 to 0.366 of the supply at ff on
release 1.2 (design review, row X11).

In the SDC files every input and output delay names a reference pin, the clock pin of the
register whose arrival lies nearest its clock's mean arrival. That register differs from
corner to corner, so each corner has its own SDC. In run record Hand-off 1 the register of
one corner lay 7 to 28 ps from the mean at the other corners, and the single register that the earlier hand-off
chose across all three corners lay 2.2 ps early at ss, 1.4 ps late at tt and 4.9 ps late at
ff. Both modes refer to the same registers.

.. list-table:: Reference registers of the 75 MHz grade, build 160 (run record Lead 1)
   :header-rows: 1
   :widths: 12 10 48 15 15

   * - Clock
     - Corner
     - Register clock pin
     - Mean arrival (ns)
     - Offset (ps)
   * - clk
     - ss
     - ``u_dict.g_capture[2].held[2]$_DFF_P_/CLK``
     - 3.081
     - -0.01
   * - clk
     - tt
     - ``u_run_queue.g_table[0].g_row[14].count[3]$_DFF_P_/CLK``
     - 1.663
     - -0.01
   * - clk
     - ff
     - ``u_sched.g_queue[5].entry[7]$_DFF_P_/CLK``
     - 1.091
     - -0.02
   * - ring_clk
     - ss
     - ``u_ring.segment[31]$_DFFE_PN0P_/CLK``
     - 2.107
     - -1.00
   * - ring_clk
     - tt
     - ``u_ring.segment[20]$_DFFE_PN0P_/CLK``
     - 1.140
     - +1.05
   * - ring_clk
     - ff
     - ``u_ring.segment[10]$_DFFE_PN0P_/CLK``
     - 0.749
     - -0.89

The registers follow the layout, so another build names others. The ECO revision's SDC
files name its own.

Supplies
========

The supply pins are the met5 straps of VPWR and VGND, which run horizontally across the
full width of the block and end at its west and east edges. The top must join every strap
at both ends, because the grid is sized for feeding from both ends and the worst drop then
lies near the middle. The block's IR drop sign-off feeds each net at exactly these points,
1.6 um in from the die edge, so its figure does not hold for a strap that the top leaves
unjoined at one end. The SRAMs' vccd1 and vssd1 are joined to VPWR and VGND inside the
block, so the block has one supply pair.

The chip's static IR drop limit is 3% of the supply on each rail, 54 mV at 1.8 V, from the
chip's supply pins to the cell rails. The block's part runs from its strap ends to its cell
rails.

.. list-table:: Static IR drop of one copy of the 75 MHz grade, build 160 (run record Lead 1)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - limit on each rail
     - 54 mV (3% of 1.8 V)
   * - block, strap ends to cell rails, worse rail
     - 3.36 mV (0.19% of 1.8 V), on VPWR
   * - block's share of the limit
     - 6.2%
   * - left for the chip's grid, supply pins to strap ends
     - 50.6 mV
   * - power of one copy at tt on the workload
     - 80.8 mW, 52.7 mW of it in the SRAMs (estimate)

The four copies each draw their own current from the chip's grid, so the 3.36 mV is not
added up over the copies. The chip's grid must hold its own drop to each copy's strap ends
within the 50.6 mV that remains, with every copy drawing its current at once. The SRAM
power rests on the macro's typical view and is an estimate.

Register ring
=============

The ring passes through the four copies in series. The ring master drives ring_din of the
first copy, each copy's ring_dout drives ring_din of the next, and the last copy's ring_dout
returns to the master. ring_shift, ring_capture and ring_update go to all four copies at
once, so every copy acts on the same ring_clk edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Four copies
   * - segment length
     - 49 bits a copy, 196 bits in the chain
   * - read
     - one capture, six idle ring_clk edges, then 196 shifts
   * - write
     - 196 shifts, then one update
   * - position of copy k's bit b after the last shift
     - the bit shifted in at step 49 x (3 - k) + b + 1, counting from 1, with copy 0 first
       in the chain

The first bit shifted out comes from the last copy in the chain. A read and a write can be
combined by shifting the new values in while the captured ones come out. The wait after a
capture, the snapshot and the command order are given in Gizycko-BMD interface, section
Register ring.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pin
     - Domain
     - Minimum length
   * - rst_n
     - clk
     - 3 clk cycles and 3 ring_clk cycles, with both clocks running
   * - ring_rst_n
     - ring_clk
     - 3 ring_clk cycles with ring_clk running, and clk at least as fast as ring_clk
       meanwhile

Each reset is active low, asserted asynchronously and released through a two-flop
synchronizer inside the block, so either reset can be driven from the chip's reset tree
without a synchronizer of the top's own. The four copies can share one rst_n net and one
ring_rst_n net, and the two resets need no order. rst_n leaves the tile dictionary
undefined, so the stream after it must load its tiles again, and the configuration survives
it. After ring_rst_n the block takes no STRIPE until the ring side has left reset and its
cleared configuration has crossed, about three ring_clk cycles after the pin rises. What each reset clears is given in Gizycko-BMD specification, section Resets.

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
     - 75 MHz, or 80 MHz in the 80 MHz grade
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
copies' chains of the same clock in series, and times those links with the shift models,
but a join between a clk chain and a ring_clk chain needs a lockup latch of the top's own.
With test_mode = 1 the reset pins act on the registers directly, so the tester must hold
both high while it shifts. The scan check of the layout netlist (``make scan-check``) traces
every chain and gives its length.

In func the top must hold scan_en and test_mode at 0. scan_in is then ignored, and
scan_out carries no function.

ECO revision
============

The ECO revision decodes the reserved header 1111 as a short run pair when the ring's
configuration bit 4, short_run_enable, is 1. The bit resets to 0, and with it clear the
header is a format error, as in the base revision. The ECO adds the bit's shadow flop on
ring_clk and its bit of the clk side's configuration register, and keeps the outline, the pins, the supply
straps and the ring length of 49 bits a copy.

Ring software enables the pair in every copy with one write: 196 shifts that bring a 1 into
bit 4 of each copy's segment, with the other configuration bits as wanted, then an update.
Like the other configuration bits, the new value reaches the parser only between stripes,
with the rest of its update, so the first stripe that starts after the update may use the
code. A capture returns the
bit from the shadow in the ECO revision and 0 in the base revision, so software can tell
the revisions apart by writing the bit, capturing and reading it back. Data preparation
must not use code 1111 for a base-revision chip, or while the bit is clear, because the
block then stops with a format error.

The ECO revision is made in metal alone on the base's spare cells: it keeps every cell,
place and fill cell of the base, and changes mcon and met1 to met4 with the vias between
them. met5 and via4 are unchanged, so the block's supply straps and the top's joints to
them are the same in both revisions, and a chip taped out with the base takes the revision
as new metal masks. The abstract (LEF) and the pins are the same. The revision's views are
written from its own final layout, so the top must take its Liberty, SPEF and SDC files and
not the base revision's.

Spare cells
===========

The base carries 551 spare cells in 31 clusters, each with a tie cell that holds the inputs of
its free spares (Gizycko-BMD specification, section Spare cells). The spare flops stand in the
scan chains and on the clock leaves of their clocks, and 22 of them on the core reset tree. On
the 75 MHz grade's base the ECO revision uses 87 spares, two of them flops that take their
registers' names, and leaves 464; on the 80 MHz grade's base it uses 83 and leaves 468.
``make eco-check`` writes the spares used and left by type from the revision's final database
to ``build/bmd_eco/reports/spares.rpt`` (``build/bmd80_eco/`` for the 80 MHz grade). The table
is that report of both grades from run record Lead 1. The ECO stage chooses the spares on each
base afresh, so another base can use others.

.. list-table:: Spare cells of the ECO revision by type, from its final database, run record Lead 1
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Type
     - Used, 75 MHz
     - Left, 75 MHz
     - Used, 80 MHz
     - Left, 80 MHz
   * - a21o_2
     - 5
     - 25
     - 5
     - 25
   * - a21oi_2
     - 0
     - 25
     - 0
     - 25
   * - a31o_2
     - 2
     - 7
     - 2
     - 7
   * - and2_2
     - 3
     - 40
     - 3
     - 40
   * - and2b_2
     - 28
     - 36
     - 29
     - 35
   * - and4_2
     - 1
     - 2
     - 1
     - 2
   * - buf_4
     - 5
     - 31
     - 6
     - 30
   * - inv_2
     - 2
     - 56
     - 1
     - 57
   * - mux2_2
     - 18
     - 31
     - 17
     - 32
   * - mux2i_2
     - 7
     - 1
     - 5
     - 3
   * - nand2_2
     - 2
     - 56
     - 2
     - 56
   * - nor2_2
     - 1
     - 53
     - 1
     - 53
   * - nor3_2
     - 1
     - 2
     - 1
     - 2
   * - o21ai_2
     - 0
     - 25
     - 0
     - 25
   * - or2_2
     - 10
     - 24
     - 8
     - 26
   * - sdfrtp_1
     - 2
     - 28
     - 2
     - 28
   * - xor2_2
     - 0
     - 22
     - 0
     - 22
   * - total
     - 87
     - 464
     - 83
     - 468

Status
======

``make signoff`` builds both revisions to GDS, the base from the RTL and the ECO revision on
the base's final database, and for each runs the equivalence check of the routed netlist,
writes and checks the hand-off views, runs the sign-off command and the project's own checks
of the final layout. It prints one line for each step, ends with one count of passed and
failed steps over both revisions, and fails if any step fails. The README holds the current
results against every target and the open items in short. The sections below give the open
items in full and the known weaknesses of the block and its flow.

Open items
==========

Release 1.5.1 misses the glitch check on all four levels (Gizycko-BMD specification, section
Signal integrity), and the misses stand in ``signoff/pending``. Four attempts at its cause (run
records Crosstalk 2, Crosstalk 3 and Crosstalk 5) did not bring every receiving pin within 0.30
of the supply. The 75 MHz grade's build 160 reads less than release 1.4.1 in every class but
more than release 1.4 for reset, and the 80 MHz grade's reads more than release 1.4 in every
class; the worst net differs from build to build (Gizycko-BMD specification, section 80 MHz
grade). The 75 MHz grade also misses release 1.4's power target of 80.0 mW at tt by 0.8 mW
(80.8 mW on build 160, run record Lead 1; release 1.4 read 80.2 mW), which stands in
``signoff/pending`` as well. The 80 MHz grade has no power target.

.. list-table:: Worst glitch by class at ff, held high, as a fraction of the supply (limit 0.30)
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Class
     - Release 1.5.1, 75 MHz, base / ECO (run record Lead 1)
     - Release 1.5.1, 80 MHz, base / ECO (run record Lead 1)
     - Release 1.5, 80 MHz, base / ECO (run record Grade 80, 2)
     - Release 1.4.1, base / ECO (run record Release 10)
     - Release 1.4, base / ECO (run record Release 9)
     - Release 1.3, base / ECO (run record Release 8)
     - Release 1.2, base (run record Crosstalk 4)
     - Attempt 4, build 4d (run record Crosstalk 5)
   * - clock
     - 0.328 / 0.328, on a clock trunk's net
     - 0.342 / 0.342, on a clock branch
     - 0.340 / 0.341, on a clock trunk's net
     - 0.346 / 0.346, on a clock tap's net
     - 0.334 / 0.334, on ring_clk's port net
     - 0.407 / 0.407, on a macro gap's clock net
     - 0.327, on a clock tap's net
     - 0.300, on a clock branch
   * - reset
     - 0.498 / 0.496, on a reset leaf
     - 0.606 / 0.605, on a reset leaf
     - 0.496 / 0.496, on a reset leaf
     - 0.504 / 0.503, on a reset leaf
     - 0.402 / 0.402, on a reset leaf
     - 0.469 / 0.469, on a reset leaf
     - 0.411, on a reset leaf
     - 0.334, on the reset tree's feed
   * - test
     - 0.580 / 0.581, on a scan enable branch
     - 0.658 / 0.658, on a scan enable branch
     - 0.717 / 0.717, on a scan enable repeater's net
     - 0.731 / 0.731, on the scan enable's tree
     - 0.618 / 0.618, on the scan enable's tree
     - 0.771 / 0.771, on the scan enable's tree
     - 0.651, on the scan enable's tree
     - 0.347, on scan_en's port net
   * - victim pins over their limits
     - 2,242 of 87,006 / 2,229 of 87,006
     - 2,418 of 87,852 / 2,442 of 87,852
     - 1,802 of 87,474 / 1,838 of 87,474
     - 2,949 of 91,296 / 2,972 of 91,308
     - 1,862 of 86,367 / 1,857 of 86,367
     - 2,010 of 91,392 / 2,040 of 91,398
     - 1,879 of 88,359
     - 6 of 101,265

Release 1.3's glitch was worse than release 1.2's in every class. Its slew limit of 0.6 ns on
every net made every aggressor's edge faster, and a faster edge moves a held net further before
its driver restores it. Release 1.4 holds that limit on the critical nets alone and reads less
than release 1.3 in every class. On a net that is long against the aggressors' edges (0.02 to
0.06 ns at ff) the glitch approaches the share of its capacitance on neighbours, 50 to 75 % on
the worst test nets, whatever the driver. On a short net it approaches the holding resistance
times the coupled capacitance over the edge. Holding the critical nets to 0.9 ns in place of
0.6 ns took the worst test net to 0.775 on one build, so the test class depends on the
neighbours' edges as much as on its own drivers.

Attempt 4 built the scan_en and test_mode trees as planned trees of buf_16 after the clock
tree's gate copies, with every net short and held as built, and gave the long reset and clock
nets and the quiet ports' nets twice the width and four times the spacing. No net of its test
trees bounded above 0.23. What is left are the nets that the chip's driver holds, a buf_2 by the
constraints: scan_en's port net crosses the 35 um die margin, which has no rows, and bounds
0.347. None of that attempt's builds passed the crosstalk-delay check together with its glitch
figures, since the dictionary's broadcast to the lanes moved by up to 2.3 ns of setup between
its builds, so releases 1.3 and 1.4 do not take those measures.

A chip that drives scan_en, test_mode, rst_n and ring_rst_n from a stronger cell than buf_2, or
keeps its own nets to those pins short, takes most of the margin that these ports lack. The
constraints keep buf_2, and the glitch check judges the block with it.

Known weaknesses
================

None of these fails a check.

* Both grades pass the crosstalk-delay check's setup with switching windows alone (build 160,
  run record Lead 1): the 75 MHz grade by 0.045 ns on the base and 0.016 ns on the ECO revision
  (-0.213 and -0.249 ns with the bound), the 80 MHz grade by 0.190 and 0.184 ns (-0.008 and
  -0.013 ns with the bound). Earlier builds of the 80 MHz grade read +0.015 ns with the bound
  (150b) and +0.150 ns with windows (150a). The broadcasts from the dictionary and the
  scheduler to the lanes decide it.
* The 80 MHz grade's SRAM reads keep their 3 ns budget by little (the budgets step of
  ``make signoff`` gives the figure); a read data net beyond 2.5 ns of the limit keeps the
  constraints' 1.5 ns slew limit, since the routed slew repair holds only the nets of paths
  within 2.5 ns.
* The 80 MHz grade's port registers lie within 0.287 ns of the mean clock arrival at ss in
  sign-off (build 160; 0.248 ns in build 150b). The limit is 0.3 ns.
* The bench states its rate at 75 MHz whatever its period, so the 80 MHz grade's record shows
  4.8 Gb/s for one row every four cycles, which is 5.12 Gb/s at 80 MHz.
* The antenna stage moves a clock leaf's buffer beside an SRAM clock pin where diodes do not
  ease a side-area ratio. It does so only for a buffer that drives that pin alone; a leaf with
  more sinks still stops the stage.
* The closure stage repairs the ends that the route stage's coupling table finds, so a change
  that the closure stage itself makes near such an end is judged only by the check, and the
  broadcast's figure moved by up to a nanosecond between builds that differed in one setting
  (run record Release 8). Any change that places and routes the base again must run the check
  again.
* The crosstalk-delay check grounds each coupling capacitor at twice and at no value, as
  specified, which is not a bound: a strong aggressor switching against the victim moved it by
  2.5 to 2.9 times the coupling's charge in the review's runs (Gizycko-BMD design review, row
  X5). Timed with the coupling at three times its value (``make si-factor3`` and ``make
  eco-si-factor3``), all 20 of the worst setup paths at ss go negative on every level of build
  160, the worst with switching windows at -3.046 ns (75 MHz base), -3.144 ns (75 MHz ECO),
  -2.411 ns (80 MHz base) and -2.422 ns (80 MHz ECO), against -2.657 ns on release 1.4.1's base
  and -2.235 ns on release 1.4's; hold at ff reads -0.036, -0.012, -0.025 and -0.025 ns with
  windows, and hold at ss -0.081, -0.085, -0.079 and -0.082 ns (run record Lead 1). The flow
  pads hold to 0.10 ns with the coupling at twice its value, so the third share of coupling
  meets no margin.
* The timer reads a SPEF that ends exactly after a net's last line with a warning only, so the
  crosstalk checks would run on parasitics that lack the nets after that point. Sign-off's own
  parasitics check reads the same files complete.
* The characterization covers every size of each kind that a victim net holds today. A clock
  gate without scan (dlclkp), or a flop other than sdfrtp driving a reset net, has no row and
  stops the glitch check with a clear message.
* The crosstalk measures still cost cells and power against release 1.2: 338,027 um2 against
  323,864 um2 and 80.8 against 79.6 mW at tt on the 75 MHz grade's build 160 (run record Lead
  1), mostly in the setup repairs' buffers on the critical paths (run record Release 9).
* The layout moves by far more than its netlist: release 1.4.1's netlist differs from release
  1.4's by 189 cells, and its run failed in turn the crosstalk-delay check, the ECO's electrical
  check and, with the ring held beside its ports, the crosstalk-delay check on another path
  (run record Release 10); build 160 changed one constant of the RTL, and the 80 MHz grade's
  ECO then failed equivalence on a diode that the router put on a new net (run record Lead 1).
  Each was mended at its cause. Any change that places and routes the base again must expect
  the same.
* The closure stage's hold repair takes each padded end's raise from the router's own timing at
  ff, which extracts with the maximum RC rules, against the table's minimum RC. An end whose
  own path changes in the closure stage after the table was made is not padded again.
* The ECO revision does not keep met4. The router routes every net that gains or loses a pin
  again from scratch (run record ECO 5). Keeping it would need a route that adds only the new
  branches beside a touched net's wires.
* After the pending ECO the west end holds room for at most one more change of its profile
  (one mux2i left), and the decode and config clusters' flops have their reset tied off.
* Sign-off counts the two spare flops that take their registers' names as added and removed
  cells. They keep their masters, places, clock leaves, resets and scan links. Which two the
  ECO stage takes depends on the base (releases 1.2, 1.3 and 1.4 differ), so the ECO
  configuration's frozen table follows each new base.
* The clock report and the final report extract with the router's own extraction, which gives
  about 5.6 % more wire capacitance than the open extractor that sign-off runs and about 8 %
  less on the clock trunks (run record ECO 2).
* The ECO stage finds the readers of the parser's decode by rules on the base netlist's
  structure. Its result is judged by the equivalence proof and the ECO testbench, not by the
  rules themselves, and another synthesis or repair of the base can need new rules, as release
  1.3's inverting buffer on parser buffer bit 65 did (run record Release 8) and an antenna diode
  in the length's shift cone on the 80 MHz grade's build 160 did (run record Lead 1). A reader
  that reaches both the row class and the length's shift path is moved to the pair's value.
* Figures that touch the SRAMs (their paths, power and drop) rest on the macro's typical-only
  Liberty view and are estimates (section Views).
* The glitch bound is shown above ngspice only on the worst victim of each class, corner and
  level whose driver a deck can hold by its inputs alone (12 victims, 24 runs on a level).
* The crosstalk checks run in ``make signoff`` only. Continuous integration runs their tools'
  tests.
