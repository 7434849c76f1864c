Routing 4: a congestion report for every global route
=====================================================

The route stage checks ``reports/4_groute_congestion.rpt`` after its first global route
and after the incremental route of the repair. The router keeps the report name of the
first route for every later route of the session, and of the later commands only the
routed repair writes it. In the release run (Release 3) the routed repair's routes wrote
the file again after both checks, with 74 gcells over capacity (76 tracks), which is the
file that the release left in the build folder. The antenna repair, which comes after the
second check, also reroutes nets but writes no report. The closure, antenna and ECO stages
read a routed database in a session of their own, so their incremental routes had no
report name and wrote no report at all.

Change
------

Every global route after the route stage's checks now writes a report of its own, which
the stage that runs it checks at once. A stage stops when the report lists any overflow.
A report that was not written counts as clean, because the router writes one only when
its route leaves congestion markers. The routed repair takes no report name, so an empty
incremental route just before it names one. On detailed routes that route writes nothing
and moves nothing.

.. list-table::
   :header-rows: 1

   * - stage
     - global route
     - report
   * - route
     - routed repair
     - ``5_route_repair_congestion.rpt``
   * - closure
     - incremental route of the chain ends
     - ``5_closure_congestion.rpt``
   * - closure
     - routed repair
     - ``5_closure_repair_congestion.rpt``
   * - antenna
     - incremental route of each round
     - ``5_antenna_round<N>_congestion.rpt``
   * - ECO
     - incremental route of the new cells
     - ``5_eco_congestion.rpt``

The check is one procedure, ``stop_on_overflow``, which the four scripts share. The
stages that use it rerun when it changes.

Failing cases
-------------

The procedure was given a copy of the release's ``4_groute_congestion.rpt`` under each of
the five new report names. It failed on each one, with
``global route overflows on 74 gcells``, and it passed on an empty report and on a missing
one.

``make final`` on commit 14155e2 then failed in the route stage on a real report. The routed
repair wrote ``5_route_repair_congestion.rpt`` byte for byte the same as the release's
``4_groute_congestion.rpt``. Its first entry::

    violation type: Horizontal congestion
        comment: capacity:26 usage:28 congestion:2
        bbox = (1476.6000, 517.5000) - (1483.5000, 524.4000) on Layer -

The route stage's own report was not written, so neither global route that it checks left
any overflow. The overflow that the routed repair lists was already in the router's memory
when it began. The antenna repair leaves it there: on the same database, an incremental
route right after the antenna repair found an overflow of 75 tracks. That route rerouted
the nets round it but left one gcell edge at the top edge of dictionary bank 1 with 3
wires on 2 tracks. The other variants tried on the global routes also left one gcell
over capacity, and timing of these variants was read on global-route parasitics only:

.. list-table::
   :header-rows: 1

   * - variant, before detailed routing
     - gcells over capacity
     - setup WNS at ss
   * - antenna repair as now, then an incremental route (twice)
     - 1
     - +0.826 ns
   * - antenna repair before the timing repair
     - 1
     - +1.083 ns
   * - antenna repair as now, then a full global route
     - 1
     - -0.379 ns
   * - antenna repair with diodes alone (1,428 diodes)
     - 0
     - not read

None of these is in the flow. The route stage therefore stops on the released design.
It deletes ``4_groute.odb`` and ``5_route.odb`` as it fails, and the later stages do not
run.

Later stages
------------

The changed closure, antenna and final stages ran on a copy of the release's routed
database. The closure stage wrote both of its reports empty and passed. The antenna stage
found no net in its first round and ran no route. Each figure is the same as in the
release run.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 3
     - this run
   * - route stage, routed and repaired: setup / hold WNS
     - +0.937 / +0.099 ns
     - +0.937 / +0.099 ns (then stopped)
   * - closure stage, repaired: setup / hold WNS, clk insertion
     - +0.937 / +0.099 ns, 3.286 ns
     - +0.937 / +0.099 ns, 3.286 ns
   * - final report: setup WNS at ss / ff
     - +0.925 / +4.193 ns
     - +0.925 / +4.193 ns
   * - final report: hold WNS at ss / ff
     - +0.380 / +0.098 ns
     - +0.380 / +0.098 ns
   * - router rules, antennas (both checks), wiring
     - 0
     - 0

The closure stage's report is identical to the release's.

Not done
--------

The route stage does not pass. The overflow that the antenna repair leaves must be
cleared before the stage can write a routed database again. The ECO stage was not run.
Its script was only checked to consist of complete Tcl commands, and its check was run only
on the copied report.
The antenna stage's rounds with a route, the sign-off command and the hand-off views were
not run.
