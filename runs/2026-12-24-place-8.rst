Placement 8: the specified 45% with the row builder in bit groups
=================================================================

The row builder, run mask and output word selection were rebuilt in eight bit
groups (commits b884621 to dccafa9), so that the 256-bit buses stay inside a
group and only lane words, lane fields, run bounds and controls run along the
channel. The outline of the specified 45% was then redesigned for that
structure and taken to global routing after the clock tree, the figure that
decides. Every run used the netlist of the bit groups (22,694 to 22,934 cells,
258,316 to 261,850 um2 with scan flops). None routed, and the layout stays at
35% with the open items listed in signoff/pending.

Floorplan common to the attempts
--------------------------------

The width of the 45% outline is set by the macros, so the gaps between macro
columns went from 60 to 45 um, the west column from 90 to 50 um and the north
and south margins from 50 to 45 um. The core is 2,189.6 x 1,088.0 um (2.01:1)
and the die 2,199.7 x 1,185.6 um, 2,608,000 um2 against the limit of
2,620,000. The run banks were turned (R180 north, MY south) so that the port-1
edge, with the read data that has only the half cycle after the falling edge,
faces the channel, and the write port goes round the macro through the gap to
column 2. The stream ports moved into the channel's band on the west edge.
The row count was chosen so that the north macros' top edges stand 1.18 um
above the 6.9 um grid. The change to the flow is kept beside this record as
runs/2026-12-24-place-8.patch, which applies to commit 23a351a.

The old netlist on this floorplan overflowed by 747 tracks after placement,
against 2,800 with the stream ports in the west edge's southern half and the
run banks turned without the east-west mirror, which sent their write data up
the west column.

Attempts
--------

Cuts are the signal nets whose pins span a vertical line, counted on the
placed design at 50 um steps; the figure is the largest over the channel.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - largest cut
     - overflow after placement
     - after the clock tree
   * - old netlist
     - the floorplan above, netlist before the bit groups
     - 1,090
     - 747 tracks
     - not run
   * - p45a
     - bit groups held in boxes along the channel in output-word order
     - 1,123
     - 47,182 tracks
     - not run
   * - v1
     - bit groups, placed freely
     - 1,052
     - 333 tracks
     - 615 tracks
   * - keep
     - lanes held round the gap between the dictionary's columns, west column at 15% density
     - 1,224
     - 11,557 tracks
     - not run
   * - a3
     - v1 with the west column at 15% density
     - not counted
     - 2,405 tracks
     - not run
   * - u42
     - a3 at 42% utilization
     - not counted
     - 1,633 tracks
     - not run
   * - oh
     - v1 with each lane's slice held one-hot, so that no decode is shared across groups
     - not counted
     - 327 tracks
     - 998 tracks
   * - a6
     - oh with a 90 um west column (core 2,229.6 x 1,071.7 um, 2.08:1, die 2,619,600 um2) and the west column's clock taps
     - not counted
     - 1,524 tracks
     - 833 tracks

Holding registers in boxes failed both times. With the groups held, the other
half of the logic was pressed into the west column and the strips beside the
run banks, and the placer could not gather a group's logic round registers on
a fixed grid. With the lanes held, the groups moved east to the output port and
the lane words crossed the same distance as before.

Placed freely (v1), the groups were not ordered at all: each group's registers
spread from x = 730 to 1,900 um, and the lanes stood at the east end. At the
cut through x = 1,600 um, 661 of 1,052 nets came from lane registers, against
410 that the lanes own (ten words of 32 bits and nine field bits each). The rest
are slice and split decodes that synthesis built once and sent to every group.
The one-hot slice of run oh removed the shared slice decode and brought the
horizontal overflow over the lanes from about 450 to 320 tracks after the
clock tree, but the run queue's count table spread up the 50 um west column
and its vertical overflow rose to 555 tracks::

    [INFO GRT-9038] Overflow: 998 tracks on 881 gcell edges, 881 edges short of tracks.
    [INFO GRT-9011] Tightest area (55.2, 703.8) (82.8, 731.4) um: 339% of what detailed routing can fill

With the wider west column (a6) the lane crossbar no longer overflowed, and all
of the overflow after placement lay in the west column and the channel's west
end, where the run queue, the parser and the input buffer stood at 57% density
in a column of about 150 vertical tracks.

What limits 45%
---------------

Two things are left after the bit groups. About 450 lane nets must run from
the lanes to bit groups that the placer spreads over the whole channel, and at
45% the channel under columns 2 and 3 (235 um) has about 1,000 horizontal
tracks, which the repair after the clock tree fills. The run queue's count
table (1,216 registers) does not fit in the channel's west end at that
density and spreads into the 50 um west column, whose vertical tracks it
then overfills. A further attempt would need the groups and the lanes placed
by a method that keeps a group's logic together without fixing its registers
(for example a hierarchy kept through synthesis, which the flow does not yet
handle), and the count table moved out of the west column. Neither was
possible in this run of work, so the specified 45% and the die area stay
pending with the best figure, 615 tracks of overflow after the clock tree
(run v1).

The released layout stays at 35% with the old outline (runs/2026-12-24-signoff-3.rst).
