Placement 1: stand-in netlist
=============================

The floorplan and placement stages were first run on a throw-away netlist with
the top level's ports and hierarchy, the six SRAMs under their final instance
names and about 0.5 mm2 of area-mapped logic. The run proved the stages end to
end: macros found by name and placed FIRM, pins by edge, taps, the power grid,
4,975 flops swapped to scan flops and nine chains stitched after the first
global placement.

Two faults were found and mended in the floorplan script. The core's corner
snaps to the site grid (5.06, 5.44 um), so the row count that puts the north
macros' top edge 0.8 um above the 6.9 um grid is now searched from the snapped
corner, over 15 rows either side of the ideal height. A netlist too small for
the macro columns gave a negative west column; the core width now has a floor
of 120 um of west column, and the stage says when it applies.

The slack of the stand-in (-12.8 ns at ss) comes from its multiplier chains,
which were synthesized for area, and means nothing for the design.
