Routing 2: the narrower west column
===================================

The floorplan then changed twice: first to a 40 um west column at 45 %
utilization with 25 um margins, then to a 60 um west column at 38 % with 50 um
north and south margins. Neither version reached detailed routing.

With the 40 um west column the global route overflowed by 1,374 tracks, worst
at the south-west corner of run bank 0, where the west column's traffic, the
macro's port-0 control pins and the channel meet::

    [INFO GRT-9011] Tightest area (55.2, 717.6) (82.8, 745.2) um: 277% of what
    detailed routing can fill; 13.0% of the die is above 100%.

Soft blockages of 40 um around the mouths of both macro gaps were tried in the
floorplan and made it worse (4,930 tracks, 606 % at the same corner), so they
were not kept.

With the 60 um west column the router stopped on its own with 41 tracks of
overflow beside the north-west corner of run bank 1. Allowed to finish its
rounds, it ended without overflow, so the stage now lets it finish and stops on
its own congestion report instead. The global-route wires then showed a setup
miss of 5.59 ns at ss (total -96.2 ns), against +0.46 ns on the placement
estimate after the clock tree, and hold missed by 33 ps at ff. Repair added
140 buffers for slew and capacitance, 10 for setup and 210 for hold, and the
incremental route that followed left 1,158 tracks of overflow, which stopped
the stage.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow
     - setup WNS at ss
     - hold WNS at ff
   * - 120 um west column, 45 % (routing 1)
     - 0
     - +0.316 ns, extracted
     - +0.090 ns, extracted
   * - 40 um west column, 45 %
     - 1,374
     - +0.080 ns, after the clock tree
     - +0.101 ns, after the clock tree
   * - the same with blockages at the gap mouths
     - 4,930
     - +0.101 ns, after the clock tree
     - +0.101 ns, after the clock tree
   * - 60 um west column, 38 %, 50 um margins
     - 0, then 1,158 after repair
     - -5.590 ns, global route
     - -0.033 ns, global route

The clock stage built its trunk and branches on every one of these floorplans.
With the channel only 230 um tall the branch to column 1 found no two bends of
equal legs in it, so branch buffers may now stand in the macro gaps, and the
west tap sits where the trunk turns into the channel.

Not done: the cause of the 6 ns gap between the placement estimate and the
global-route wires on the last floorplan, and any routing of it. The routed and
checked layout of this pass is the one of routing 1.
