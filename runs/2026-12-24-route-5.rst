Routing 5: the antenna repairs' reroutes, the routed repair and the ECO's route, each checked
=============================================================================================

Run record Routing 4 gave every later global route a congestion report of its own, and the
route stage then stopped on the routed repair's report. That report held overflow that the
antenna repairs had left in the router's memory: neither antenna repair of the route stage,
before and after detailed routing, was followed by a route that wrote a report.

Changes
-------

* Each antenna repair of the route stage runs inside an incremental session, whose end
  reroutes the nets that it changed and writes a report of its own, checked at once
  (``4_antenna_congestion.rpt`` before detailed routing, ``5_antenna_congestion.rpt`` after).
* After detailed routing the router counts the finished wires against its gcell capacity.
  The routed repair's report (route and closure stages) stops the stage where an edge in it
  holds a net that the repair made or whose cells it changed or resized. Other full edges
  are counted in the log, and the router's rule check after fill judges their wires.
* The router writes the markers of an earlier route into a report when its own route stores
  none, and a database keeps its markers, so every checked route now starts with none left.
  Without this the ECO's last route, which stored no marker, wrote one from an earlier route::

      [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category
      "Global route" are from an earlier global route; ...5_eco_congestion.rpt, this route's
      congestion report, holds those old markers.

* The ECO's route of its touched nets met full gcell edges beside the macros (7 edges, one
  track each, crossed by ``eco_entry0_4``, ``eco_pair_far`` and the header bits). Where it
  does, the finished wires of the other signal nets across those edges are taken up and
  routed with them, for up to three rounds; clock nets are left as they are.

Failing cases
-------------

The routed repair's check was run in ``tclsh`` on a report of three full edges from a 45%
run (run record Placement 9)::

    congestion: 5_route_repair_congestion.rpt lists 3 full gcell edges, none crossed by a net of the repair (1 nets)
    failed as it must: global route overflows on 1 gcells that nets of the repair cross, see .../5_route_repair_congestion.rpt
    plain check fails: global route overflows on 3 gcells, see .../5_route_repair_congestion.rpt

The second line gives the check a changed net, ``u_row.g_group[2].u_group._0135_``, that one
of the edges lists. The ECO stage stopped on its own report before its route took up the
neighbouring nets::

    Error: eco.tcl, 693 global route overflows on 7 gcells, see .../bmd_eco/reports/5_eco_congestion.rpt

Result
------

The figures of the released layout, with every report clean, are those of run record
Release 4.
