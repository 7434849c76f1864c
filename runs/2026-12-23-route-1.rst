Routing 1: global route without overflow, extracted timing
==========================================================

The routing and final stages were run on the clock stage of the first clock
tree record (LANES = 10, 120 um west column, 25 um north and south margins).

The first global route cut the capacity of met1 to met4 by 0.45, 0.3, 0.15 and
0.15 and ended with 21,312 tracks of overflow, 15,650 of them on met1. The
global router accepted that without an error, so the stage now reads its
congestion report and stops before detailed routing when the report is not
empty. Lighter cuts still overflowed (0.2, 0.2, 0.1 and 0.1: 5,622 tracks;
0.3 and 0.2 on met1 and met2: 6,099). Without cuts the route has no overflow,
although 7.7 % of the die asks for more than detailed routing can fill, most of
it at the mouth of the gap between columns 2 and 3::

    [INFO GRT-9011] Tightest area (1531.8, 703.8) (1559.4, 731.4) um: 146% of what
    detailed routing can fill; 7.7% of the die is above 100%.

Detailed routing on met1 to met4 went from 49,275 markers in the first pass to
none after 16 passes, in about eight minutes on four threads. Antenna repair
after global routing added 26 diodes and 13 repeaters, and the tie nets of the
parked port-1 pins routed through the margins without a marker.

The first final report read timing without wires, since the extraction reached
the timer only with -for_timing, and showed +1.36 ns of setup slack. With the
wires the same layout missed setup by 2.02 ns at ss. The clock stage and the
repairs had estimated wires with the technology LEF's layer values, which give
about half the delay of the extraction rules on the clock and the long data
nets. All estimates now come from the extraction rules, and the repair after
the clock tree inserted about 1,900 buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - estimates from LEF layer values
     - estimates from the extraction rules
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at ss, extracted
     - -2.024 ns
     - +0.316 ns
   * - hold WNS at ff, extracted
     - +0.047 ns
     - +0.090 ns
   * - router rule violations, antennas, wiring faults
     - 0, 0, 0
     - 0, 0, 0
   * - clock insertion at ss
     - 5.17 ns
     - 5.25 ns
   * - clock skew at ss / ff
     - 0.85 ns / 0.38 ns
     - 0.55 ns / 0.27 ns
   * - port registers from the mean at ss
     - 0.18 ns
     - 0.29 ns

The clock misses its insertion target by 1.75 ns at ss. With the extraction
rules a clock stage costs about 0.45 ns at ss, not the 0.3 ns of the plan, so
the taps arrive at 2.6 to 2.9 ns and the trees below them, which pass through
clock gates, add 1.9 to 2.1 ns. The skew, balanced on estimates, grows from
0.2 ns to 0.55 ns once extracted, and the port registers stay within the 0.3 ns
bound by 10 ps only.

Not checked here: the sign-off decks, the shift mode's timing (its clock report
passes but for the insertion) and timing with the least RC at the fast corner,
since the router's extraction takes one set of rules for all corners.
