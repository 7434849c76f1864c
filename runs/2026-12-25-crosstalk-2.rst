Crosstalk 2: the first two attempts at the fixes
================================================

The fixes of the misses of run record Crosstalk 1 were tried on builds of the base in folders of
their own, each through the whole flow, the sign-off command's slack group
(``--only slack``) on its final layout and both crosstalk checks (Gizycko-BMD specification,
section Signal integrity). The ECO revision was made on the builds that reached a final layout.
The build folders were lost with the machine that ran them, so only the figures below, read from
their reports at the time, remain; none of these settings is the project's until the commit
that the attempt names. The builds ran while the checks were being changed after their review,
so their glitch figures are not comparable one to one with those of run records Crosstalk 3
and Crosstalk 4, which use the checks as they stand.

Attempt 1: slews and hold margin (build si1)
--------------------------------------------

Cause read from Crosstalk 1: the setup misses are long crossbar nets driven with slews of 1.07 to
1.58 ns at ss, about half of whose capacitance couples; the hold misses are input paths whose
capture leaf is late with its coupling at twice its value.

Changes: every repair holds signal slews to 0.75 ns (half the constraints' limit), and the hold
repairs keep 0.15 ns more slack (0.20 ns before routing, 0.15 ns in the routed repairs).

.. code-block:: text

   sign-off slack: setup +1.432 ns, hold +0.178 ns
   crosstalk delay: PASS
   glitch check: FAIL, worst 0.633 (test), 0.384 (reset), 0.300 (ring_clk's port net)

The crosstalk delay closed. The glitches did not move, since neither the holding drivers nor the
victims' wires changed.

Attempt 2: holding drivers (builds si2 to si5)
----------------------------------------------

Cause: the scan enable's nets were driven by buf_4, buf_6 and clkinv_4 (900 to 2,100 ohm holding
resistance at ff), the reset leaves by buf_8 (682 ohm), and the ring_clk port's net, held only by
the chip's driver, ran to sinks across the ring.

Changes: the test and reset trees' buffers and inverters at their strongest size after the
repairs at clock-tree and route time, reset leaves of buf_16, the clock ports' nets at twice
the spacing. Builds si2 to si4 also put the test and reset nets at twice the spacing; the antenna
stage then could not connect diodes to the held reset nets, and once that was fixed the routed
repair left one full gcell edge in the row builder's channel, so that spacing was dropped.

.. code-block:: text

   si5 sign-off slack: setup +1.173 ns
   crosstalk delay: PASS with switching windows (+0.076 ns base, +0.012 ns ECO)
   glitch check: FAIL, test 0.603 (net139, inv_16, 341 ohm, 580 ohm of wire to its last pin,
                 60 % of its capacitance coupled), reset branch 0.387, ring_clk port net 0.306
   clock: insertion 3.382 ns, skew 0.532 ns at ss

With the drivers at 341 ohm the worst test net's own wire, not its driver, sets the glitch. The
reset branches of 800 um between repeaters and the port net kept theirs.

Trials between attempts 2 and 3 (builds si6 to si9)
---------------------------------------------------

These builds each tried a part of attempt 3 and none ran all checks on both levels:

- si6, drivers sized also after placement: clock insertion 3.184 ns, skew 0.339 ns, but the
  crosstalk delay failed at -0.661 ns. The launch clock came late and the capture clock's gate
  early, a spread that the clock's own coupling makes. Its ECO stopped on overflow after three
  reroute rounds (six since).
- si7, a root buffer at ring_clk's pin and the test and reset nets on met3 and met4: sign-off
  setup fell to +0.375 ns, and the crosstalk delay failed at -0.533 ns with launch at 3.732 ns
  and capture at 2.822 ns, again the clock's coupling.
- si8, si7 with every clock net at twice the spacing: clock insertion 3.341 ns, skew 0.440 ns,
  closure setup +0.343 ns.
- si9, no layer range, repeaters every 200 um on the test trees, every clock net at twice the
  spacing and reset repeaters every 400 um: setup +1.485 ns, insertion 3.292 ns, skew 0.537 ns,
  but the reset report failed with seven buffer levels against six.

From them: the clock nets' spacing removes the spread that failed the delay check; the test
trees' glitch needs shorter nets rather than stronger drivers alone; the layer range on the
test trees costs about 0.8 ns of setup; and the reset branches must be shortened in resistance
rather than in length, since more repeaters break the level limit. Attempt 3 (run record
Crosstalk 3) takes these.
