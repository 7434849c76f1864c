Placement 4: congestion of the lane crossbar in the 230 um channel
===================================================================

With the core height sized from the 45% utilization, the channel between the
macro rows is 230 um tall (210 um of rows inside the halos). Placement meets
setup at ss, but the global route overflows around the west end of the third
macro column::

    Total  795581  327735  41.19%  4 / 2 / 2544
    13% of the die asks for more than detailed routing can fill, up to 177% near (1600.8, 414.0) um

Cause
-----

The lanes broadcast ten rotated 32-bit words, split into an upper and a lower
part, to every 32-pixel slice of the row builder. The placer grouped the
accumulator by bit within the slice (the eight bits 32s + b lie within
40 um), which is the right order, but it put all ten lanes at the east end
(x 1,860 to 2,200 um) and the bit groups west of them, so every lane net runs
one way. Counting the nets whose pins lie on both sides of a vertical cut:

=========  =====  ==========================================
cut x, um  nets   largest share
=========  =====  ==========================================
1,300        834  row builder logic 770
1,600      1,021  row builder logic 525, lane registers 192
1,900        694  lane words 309
=========  =====  ==========================================

The channel offers about 700 horizontal tracks a cut (22 to 26 a 6.9 um
gcell on met1 and met3). Of the 2,544 overflowing tracks, 1,326 lie over the
macros: detours of channel nets, and the run banks' port 1 read data, whose
pins face the die edge, crossing the run-bank macros (capacity 0 there).

Fix
---

A partial placement blockage of 40% over the row builder and lanes (x 1,150
um to the east core edge, the channel's height) spreads the crossbar while
global placement runs, and is removed before legalization. The placer's
swelling of crowded cells is capped at 0.85, since at its default (0.99) it
packed the rest of the channel to 0.82 and beyond.

=====================================  ============  ============
figure                                 placement 4   placement 5
=====================================  ============  ============
overflow, tracks                       2,544         1,503
overflow in the channel / over macros  1,218 / 1,326 879 / 624
hottest gcell                          177%          159%
setup WNS at ss                        +0.844 ns     +1.011 ns
hold WNS at ff                         +0.144 ns     +0.122 ns
=====================================  ============  ============

The same settings from a copy of the scripts gave 621 tracks (204 in the
channel, 417 over the macros, +1.089 ns), so the result moves by a factor of
two with small changes of the netlist or the order of the cells. Denser
blockages over a wider span (45% from x 788 um, 40% from x 950 um) gave 1,737
and 2,646.

Tried and dropped
-----------------

Regions for the lanes' fan-in cones (4,100 cells) at the gap between columns 2
and 3 made the lane region itself the hot spot (4,991), because the placer
then put every row-builder bit group east of it. Adding regions for the two
halves of the bits on either side took the area that the other units need,
and overflowed by 50,000 and more.

Limit
-----

Even with the lanes centred and the bit groups split evenly on both sides,
the cut beside the lanes carries about 320 lane nets, 160 slice selects and
100 nets of other units, against about 700 tracks, so no placement at this
channel height leaves much margin. Two changes would: build the rotation at
each bit of the slice (a 32-to-1 choice of the tile word, so that only the
tile word and the lanes' positions, about 100 nets, cross the row builder),
or give the channel more height through a lower utilization.

Not checked: detailed routing and the clock tree. The run banks' port 1 read
data crossing the macros needs a floorplan change (their loads in the
margins or the pins routed round the west column), not placement.
