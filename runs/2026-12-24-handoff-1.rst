Hand-off 1: constraints and models of each corner
=================================================

The hand-off constraints were written in one session that held all three corners, with the
layout extracted at the maximum RC rules for each. The port budgets then referred to one
register per clock, picked as the nearest to the mean arrival over all corners at once.
Measured in a session of each corner with its own RC rules, that register of clk
(``u_sched.g_table[2].entry[23]$_DFF_P_/CLK``) lay off the corner's mean by up to 4.9 ps.
The scan shift mode had no timing model, so the top could time chains through several
copies only on the netlist.

The views are now written in sessions that hold one corner and read that corner's SPEF: a
Liberty model and an SDC for each of func and shift, at ss, tt and ff, from the layout of
commit 8ac70f5 rebuilt unchanged (the same DEF and netlist, byte for byte).
``make handoff-check`` opens every view::

    views: 130 signal ports in the netlist and the abstract, block 2269.64 x 1232.5 um
    spef ss: 30826 nets, 617.7 pF
    spef tt: 30826 nets, 553.1 pF
    spef ff: 30826 nets, 481.4 pF
    liberty func ss: 240 arcs, latest clock-to-output 8.448 ns
    liberty func tt: 240 arcs, latest clock-to-output 4.486 ns
    liberty func ff: 240 arcs, latest clock-to-output 2.798 ns
    liberty shift ss: 258 arcs, latest clock-to-output 8.448 ns
    handoff check: 0 faults in build/bmd/handoff

The shift models have 18 more arcs than func, the setup and hold checks of the nine scan
inputs.

.. list-table:: Reference register of clk against the corner's mean arrival
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - One register for all corners (ps)
     - Register of the corner (ps)
     - Register of the corner
   * - ss
     - 3.316
     - -2.16
     - +0.03
     - ``u_sched.descriptor_s2[19]$_DFF_PP0_/CLK``
   * - tt
     - 1.802
     - +1.44
     - +0.01
     - ``u_run_queue.read_valid$_DFF_PP0_/CLK``
   * - ff
     - 1.177
     - +4.93
     - 0.00
     - ``u_row.accumulator[110]$_DFF_P_/CLK``

Each corner's register lies 7 to 28 ps from the mean at the other two, so one file for all
corners cannot refer each to its nearest register. ring_clk has 60 registers, and its
registers lie +2.19, -0.81 and +0.31 ps from the mean at ss, tt and ff (the earlier pick,
``u_ring.segment[25]``, +2.42, +1.96 and +0.31 ps). func and shift name the same registers.

The check was seen to fail on two bad inputs in a copy of the hand-off folder: an ss model
relabelled as ff, the symptom of a model written with several corners loaded (158 arcs no
faster at ff than at tt), and the ss SDC in place of the ff one (both clocks referred to the
wrong register). A model written with all three corners loaded in the router did not show
the slow clock-to-output at ff (2.33 ns on out_valid against 7.01 ns at ss), so the trap
could not be reproduced with this router.

``make signoff`` on this layout counts 7 steps passed and 9 failed. The routed
equivalence ends with no answer (exit 2), as before, and now fails its step. A trial job
that also names both resets, held three cycles, ended the same way after 655 s. The
sign-off command passes every check but lock, because the committed limits file differs
from the locked one. The seven steps of the ECO revision fail or are not run, since there
is no eco-final target yet.

With the base's final database copied into the ECO level's folder as a stand-in, the ECO
level's views, their check, its clock report and both gate-level checks passed, and its SDC
files equalled the base's.

Not checked: the ECO revision's own views, whose database does not exist yet. Its hand-off stops
with the missing database's name, and ``make signoff`` counts its steps as failed.
