Reset 1: a planned tree for the core reset
==========================================

The core reset synchronizer's output, the test-mode multiplexer behind its second stage
(``_21026_/X``), drives 826 asynchronous pins: 823 RESET_B and 3 SET_B. On the released base
layout of commit 00a8204 (run record Release 3) these were reached through 77 buffers in 3 to 28
levels, the deepest at the output registers at the east edge. Every run below starts from the same
floorplan and runs the placement, clock, route, closure, antenna and final stages through make.
The figures come from the reset report (``flow/reset_report.tcl``, run by the router with
``BMD_RESET_DB`` naming the layout), which extracts the routed layout with the maximum RC rules,
propagates the clocks under the functional constraints and gives the late rising arrival at each
pin after the synchronizer's output, the release of reset. It fails on more than six buffer levels,
on levels that differ by more than two between pins, on a negative recovery or removal slack at ss
or ff, and on a slew or load limit missed at a pin of the tree. On the released layout it reads::

    buffer levels 3 to 28 (3: 18, 4: 49, 5: 37, 6: 9, 7: 7, 9: 2, 10: 20, 11: 53, 12: 103, 13: 196, 14: 199, 15: 30, 16: 21, 20: 19, 21: 18, 22: 8, 27: 13, 28: 24)
    FAIL reset tree: 28 buffer levels, over 6
    FAIL reset tree: levels spread over 25, over 2
    corner ss: delay from the source 1.247 to 8.985 ns (latest at u_out.out_data[0]$_DFFE_PP0P_/RESET_B), recovery slack 3.120 ns, removal slack 0.830 ns
    corner ff: delay from the source 0.502 to 3.402 ns (latest at u_out.out_data[0]$_DFFE_PP0P_/RESET_B), recovery slack 9.344 ns, removal slack 0.179 ns

The README's figures for the chain (9.1 ns and +3.36 ns at ss) were read another way, so the
table below gives the report's figures for both layouts.

Cause
-----

Synthesis leaves all 826 pins on one net. Timing-driven global placement buffered it (55 buffers),
the placement stage's repair rebuilt that into 68 and the clock stage's repair into 77. The repair
takes long signal wires as met1 and met2 in its estimate and buffered the net for slew and load
along the channel, one buffer after another, towards the 37 output registers about 1,900 um east of
the synchronizer.

Fix
---

``flow/reset_tree.tcl`` is sourced in the placement stage after global placement, scan stitching,
the port buffers and the SRAM input buffers, just before the stage's ``repair_design``. It finds the
synchronizer's output by query, takes the buffers off the net and clusters its pins: halves along
the longer side, at the median while a cluster holds more than 56 pins and at the widest gap while
it spans more than 300 um (half perimeter), with clusters of fewer than 8 pins joined to the nearest
one. A buf_8 stands at each cluster's centre, and buf_16 branch buffers at the centre of groups of
at most eight leaves. The root stands at its branches' centre, fed by a buf_16 beside the
synchronizer. A buffer more than 800 um from the buffer that drives it is reached through a buf_16
repeater halfway. Points inside a macro's halo move to its nearest edge, and the stage's detailed
placement legalizes the tree with the rest.

The tree's nets and buffers are marked dont_touch, so the repair of the placement, clock, route
and closure stages leaves them as built. Their connections, masters and marks were compared at
2_place, 3_cts, 5_route, 5_closure and 6_final of run e and are the same at every stage (33
buffers: 23 leaves of 14 to 52 pins, 4 branch buffers, 4 repeaters, the root and its feed). The
feed, root, branch and repeater nets take double spacing. The scan chains are stitched before the
tree is built and end on the same registers as in the released layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - global route
     - clk at ss: insertion / skew / port offset
     - setup at ss / hold at ff (final report)
   * - r1
     - clusters of at most 32 pins within 300 um, root beside the synchronizer
     - no overflow
     - 3.474 / 0.695 / 0.318 ns, clock report fails on the port offset
     - +0.416 / +0.106 ns
   * - a
     - r1 with clusters within 200 um and double spacing
     - overflow, stage stopped
     - not run
     - not run
   * - b
     - clusters of at most 56 pins within 300 um, root beside the synchronizer, double spacing
     - no overflow
     - 3.282 / 0.429 / 0.165 ns
     - +0.010 / +0.101 ns
   * - b2
     - b without double spacing
     - overflow after the repair, stage stopped
     - not read
     - not run
   * - e
     - b with the root at its branches' centre, a feed beside the synchronizer and repeaters
       beyond 800 um
     - no overflow
     - 3.440 / 0.603 / 0.246 ns
     - +0.509 / +0.105 ns
   * - f
     - e without double spacing
     - overflow, stage stopped
     - not run
     - not run

Every change of the tree moves the placement that the clock stage starts from, and the clock
figures moved with it by up to 0.19 ns. A run with at most six buffers a branch built the same
tree as b and was stopped. Sign-off's slack and electrical checks failed b on slew:
``reset_branch1_3/A 1.761 ns (at most 1.5)``. The root beside the synchronizer drove four branches
over about 1,500 um of wire, which no repair could mend under dont_touch. The report's slew check
was added then and reads the same fault on b (1.63 ns by the project's extraction). Run e moves
the root to its branches' centre and adds the repeaters, and it went into the flow.

Results
-------

Run e's reset report::

    buffer levels 4 to 6 (4: 699, 5: 70, 6: 57)
    corner ss: delay from the source 2.440 to 3.737 ns (latest at u_dict.bank_s1[1]$_DFF_PP0_/RESET_B), recovery slack 8.080 ns, removal slack 2.187 ns
    corner ff: delay from the source 1.033 to 1.586 ns (latest at u_dict.bank_s1[0]$_DFF_PP0_/RESET_B), recovery slack 11.010 ns, removal slack 0.825 ns
    slew and load limits: 0 tree pins over
    reset report: pass

Its worst recovery path at ss, from the synchronizer's output::

    Endpoint: u_sched.descriptor_s2[13]$_DFF_PP0_
     1    0.015    0.158    0.428    4.632 ^ _21026_/X (sky130_fd_sc_hd__mux2_2)
     1    0.280    0.387    0.377    5.009 ^ reset_feed/X (sky130_fd_sc_hd__buf_16)
     4    0.316    0.489    0.967    5.976 ^ reset_root/X (sky130_fd_sc_hd__buf_16)
     1    0.152    0.253    0.505    6.481 ^ reset_repeater_3/X (sky130_fd_sc_hd__buf_16)
     6    0.446    0.681    0.779    7.260 ^ reset_branch1_3/X (sky130_fd_sc_hd__buf_16)
    33    0.253    0.624    0.895    8.155 ^ reset_leaf_18/X (sky130_fd_sc_hd__buf_8)
                   0.625    0.018    8.174 ^ u_sched.descriptor_s2[13]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                                     8.080   slack (MET)

The final and clock reports::

    setup wns ss 0.509 ff 4.105
    hold wns ss 0.386 ff 0.105
    router rule violations 0
    antenna violations 0
    clk       ss       5005     2.836     3.440     3.143    0.603      140     0.246
    clk       ff       5005     1.112     1.367     1.248    0.255      140     0.119
    clock report: pass

.. list-table::
   :header-rows: 1

   * - figure
     - released layout
     - run e
   * - buffers on the core reset, levels
     - 77, 3 to 28
     - 33, 4 to 6
   * - delay after the synchronizer's output at ss
     - 1.247 to 8.985 ns
     - 2.440 to 3.737 ns
   * - delay after the synchronizer's output at ff
     - 0.502 to 3.402 ns
     - 1.033 to 1.586 ns
   * - recovery slack at ss / ff
     - +3.120 / +9.344 ns
     - +8.080 / +11.010 ns
   * - removal slack at ss / ff
     - +0.830 / +0.179 ns
     - +2.187 / +0.825 ns
   * - setup wns at ss (final report / sign-off)
     - +0.925 / +0.935 ns
     - +0.509 / +0.529 ns
   * - hold wns at ff (final report / sign-off)
     - +0.098 / +0.099 ns
     - +0.105 / +0.100 ns
   * - clk insertion / skew at ss
     - 3.287 / 0.396 ns
     - 3.440 / 0.603 ns
   * - global route overflow, router rules, antennas
     - 0, 0, 0
     - 0, 0, 0

The sign-off figures of run e come from ``signoff run signoff/bmd.toml --only slack,electrical``
(45 of 45 slack items and 19 of 19 electrical items passed). The routed netlist of run e was proven
equal to the RTL by ``make equiv``, and ``make scan-check`` (9 chains, 5,057 scan flops) and
``make xcheck`` (13 control outputs known after 3 resets) pass on it.

ring_rst_n's synchronizer drives 58 RESET_B pins through 2 buffers, in at most two levels, with a
recovery slack of +46.926 ns at ss and a removal slack of +0.137 ns at ff on the released layout
(+46.850 and +0.141 ns on run e's). It has no chain and keeps the repair's buffers.

Open and unchecked
------------------

- Setup slack at ss falls from +0.935 to +0.529 ns at sign-off and clock insertion rises from 3.287
  to 3.440 ns against 3.5 ns. The worst path runs from the scheduler's descriptor registers to a
  lane's clock gate enable, not through the reset. The README's other figures describe the released
  layout, not this one.
- The router's repair estimates that switching neighbours could move three of the tree's long nets
  by up to 0.72 of the supply (the feed's net the worst), with double spacing as without. No check
  of the project or of sign-off judges that, and no crosstalk analysis was run.
- Only the slack and electrical checks of sign-off were run, not the whole command. The ECO level
  and the hand-off views were not built with the tree.
- The 45 % floorplan of run record Placement 8 was not built. The placement stage was run once on
  the outline that utilization 0.45 gives with the aspect bound widened to 2.2 (core 2,259.5 x
  1,049.9 um), where it built 22 leaves and 5 repeaters in 4 to 6 levels and legalized them. That
  layout went no further. The reset report's slack figures need a built clock tree, so on a placed
  layout they mean nothing (it read a removal slack of -9.4 ns there).
