=========================
Gizycko-BMD design review
=========================

The plan was reviewed before design work by working concrete cases through it against the
requirements. Every finding below has a failing case, and Gizycko-BMD specification carries
every fix. Findings R1 to R11 are from the review of the plan. S1 to S6 are from a second
round on the unit-level design, before the RTL. L1 to L4 are from a third round on the
layout of the synthesized design, and changed the floorplan, the clock tree and the
configuration crossing. A fourth round reviewed the bit-group restructure of the row builder
and gave L5 to L7. A fifth round reviewed the floorplan at the specified 45% of run record
Placement 9 and the clock structure, and gave L8 to L12. A sixth round reviewed the spare
cell plan and the metal-only ECO plan of release 1.2 (specification, sections Spare cells
and Implementation of the ECO revision) against the requirements, and gave E1 to E14. A
seventh round reviewed the crosstalk method and its limits (specification, section Signal
integrity) against the requirements, by working cases on the final layouts of release 1.2 with
their SPEF and ngspice, and gave X1 to X16. An eighth round reviewed the plan of a fourth attempt
at the glitch (planned test trees after the clock tree, shorter reset leaves and wider rules on the
long quiet nets; specification, section Signal integrity) against the requirements, by working
cases on release 1.2's layout, and gave Y1 to Y6. A ninth round reviewed the plan of release 1.4, which aims the
crosstalk-delay measures at the paths that need them (specification, section Signal integrity,
Design measures), by working cases on the final layouts of releases 1.2 and 1.3 with the check's
own timing, and gave Z1 to Z10. A tenth round reviewed the plan of the 80 MHz grade (specification,
section 80 MHz grade) by timing builds 150a and 150b, a third layout of the same flow, release
1.4.1's base at 12.5 ns and the ECO on both builds, and by rebuilding the 75 MHz grade from clean
clones, and gave G1 to G6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - One stripe, then in_valid low. Band 0's reference list was closed only by a later
       BAND or STRIPE, so row 0 never issued and neither rows nor out_last left. Two stripes
       back to back deadlocked, because the stripe barrier waited for fetches that waited for
       the next token.
     - A row's REFs precede its runs, and every row ends with RUN_E, RUN2_E or EOR, which
       closes its reference list.
     - bench run review (case one_stripe), bench run tokens (two stripes back to back)
   * - R2
     - serious
     - 16 REFs a band, one every two rows, placed after the band's runs. The reference queue
       filled, the parser waited for admissions and the next band's runs came late, about
       150 cycles a band or 4.1 Gb/s.
     - REFs travel with their row, and the decoder takes a row as soon as its ending token
       is written.
     - bench run workload (bands of 16 or more REFs at 4.8 Gb/s)
   * - R3
     - serious
     - A row of 7 runs coded as RUN2 x 3, RUN, EOR took five tokens at one token a cycle,
       5 cycles a row or 3.8 Gb/s.
     - RUN_E and RUN2_E end the row, and EOR is used only for rows with no runs. The prefix
       code is complete with 3-bit headers for the row tokens.
     - bench run workload (rows of 7 and 8 runs at four cycles a row)
   * - R4
     - serious
     - A band of 1,024 runs, 32 a row. In-band row markers and word-aligned rows needed 544
       words of a 512-word bank, so run_overflow stopped a legal stream.
     - No row markers and no alignment in the banks. A table of 32 row run counts per bank
       in flops.
     - bench run errors (case run_capacity passes with 1,024 runs, case run_overflow sets the
       error at the 1,025th)
   * - R5
     - minor
     - Four references of 12 copies at LANES = 8 take eight fetches, eight cycles a row,
       against the promise of four references a row at one row every four cycles.
     - The promise is read as four references of at most LANES copies each, and the
       specification states the row-rate rule.
     - bench run tokens (counts above LANES, every row's first-word cycle against the model)
   * - R6
     - serious
     - ring_capture while rst_n was low. No acknowledge came, the master shifted and
       updated, and the late snapshot load overwrote bits in transit, corrupting the
       configuration of this block and of the blocks downstream.
     - The segment loads the snapshot only on the synchronized acknowledge and only if no
       shift or update has come since the capture. snapshot_valid in the segment, and a
       stated capture-to-shift gap.
     - bench run ring (capture with rst_n low, then shift and update, bits intact and
       snapshot_valid 0)
   * - R7
     - serious
     - ring_rst_n alone in mid-stripe returned short_run_enable and invert to 0 two clk
       cycles later. The next short run pair became a format error, or the rest of the
       stripe came out uninverted.
     - The clk side's configuration register takes the ring's shadow only while the parser is
       between stripes.
     - bench run resets (ring_rst_n in mid-stripe, case config_reset)
   * - R8
     - minor
     - The first shift after ring_rst_n rose was lost in the reset synchronizer without a
       sign to the master, and the ring slipped by two bits.
     - A reset ends at its synchronized release, two edges after the pin rises, as stated in
       the interface.
     - bench run resets (an access in the first cycle after each reset ends)
   * - R9
     - serious
     - A trunk tapped in series from the southwest root gave taps at 0.4 to 2.0 ns. Leaves
       spread about 1.6 ns against the 0.7 ns skew target, and the west port registers sat
       about 1.1 ns from the mean arrival.
     - Trunk to the channel centre, then a branch of its own to every tap, the west
       column's included, with the same cells on every path from the root to a tap. Port
       registers stay near the mean arrival. L4 changed the trunk and branches.
     - clock tree report after the tree (insertion and skew over all sinks at every corner),
       sign-off clocks check
   * - R10
     - minor
     - The cell ceiling was read as 1.5 x 36,000 = 54,000 by the size check.
     - The ceiling stays at twice the planned 36,000, since synthesis settings alone move
       the count by half. No allowed LANES came near 36,000, so LANES = 10, the nearest, was
       chosen and the planned size was corrected to the measured count of about 23,000
       cells. Nothing was added to the design to make up the difference.
     - run record Synthesis 1 (cells for LANES = 6, 8 and 10), synthesis report
       (logic_cells)
   * - R11
     - minor
     - 45% utilization held only for a 16.6 um halo that the plan did not state, and
       sign-off's utilisation_pct, which counts the macros, would show a far higher figure.
     - Utilization is defined with 10 um halos, and the README shows both figures. Release
       1.0 was built at 35% (L1), and release 1.1 is built at the specified 45% on the
       outline of run record Placement 9.
     - floorplan check (utilization by that definition, 45.7% against the aim of 45%)
   * - S1
     - serious
     - A slow stream with rows of one RUN_E each. The decoder held the other half of a run
       word for the next row, but had read the word before the packer wrote that half, so it
       used a stale run left in the bank by band k - 2.
     - The decoder uses a held half only if it was written before the word was read, and
       otherwise reads the word again. Port 1 never reads an address in the cycle in which
       port 0 writes it.
     - bench run review (case slow_stream, across a band boundary of bank reuse)
   * - S2
     - serious
     - A stripe's last rows waited behind out_ready low while the parser was already between
       stripes. A ring update turning invert on passed the synchronizers and inverted rows
       of the old stripe.
     - The configuration loads only when the parser is between stripes and the block is
       drained, and STRIPE waits for the load.
     - bench run review (case config_turn, the last 20 rows held, those rows uninverted and
       the next stripe inverted)
   * - S3
     - serious
     - rst_n during a TILE payload write, or during any dictionary access, left the SRAM
       contents undefined, although the plan said that tiles persist across resets.
     - Specification change only. The dictionary is undefined after rst_n, and every tile
       must be loaded again.
     - bench run resets (tiles loaded again after every rst_n)
   * - S4
     - serious
     - The workload with rows of one REF (8 copies, 4 rows), two RUN2 and one RUN_E. Run
       reads and writes of the same bank met on port 0 and stalled each other, so rows took
       more than four cycles.
     - Run banks are written through port 0 and read through port 1. Dictionary banks use
       port 0 only, with port 1 parked.
     - bench run workload (four cycles a row)
   * - S5
     - serious
     - A stripe ending in mid-word, followed by padding bits that decode as RUN, then the
       next stripe. The padding was parsed as a row token outside a band, a format error.
     - After a stripe's last row, the rest of the word is discarded and the next STRIPE
       starts on a word boundary.
     - bench run review (case padding)
   * - S6
     - serious
     - A one-band stripe with runs only in row 31 and out_ready low at the stripe change.
       The next stripe's first band was written into the same run bank and overwrote runs
       that had not been decoded.
     - STRIPE waits until the block is drained.
     - bench run review (case stripe_turn)
   * - L1
     - serious
     - The core sized at the specified 45%, 2:1, with a channel of 230 to 238 um. The lanes
       broadcast ten rotated words with their slice and split fields to all eight
       slices, about 400 nets across every cut of the row builder. Global routing overflowed
       by 2,544 tracks (177% at the lanes), by 1,503 with a 40% density limit over the
       crossbar, and by 2,261 with 50 um margins once the clock tree and its repair were in
       (414% in the 40 um west column).
     - Release 1.0 was built at 35% with a 90 um west column. A sweep from 30% to 40% routed
       clean up to 36%. Release 1.1 reaches 45% with each bit group built in place, so that
       each group decodes the raw lane fields itself, and the units held in order along the
       channel during global placement.
     - run records Placement 4, Placement 6, Placement 7 and Placement 9, the route stage's
       congestion reports, floorplan check (45.7%)
   * - L2
     - serious
     - The run banks' port-1 read data, clock and two address pins face the die edge. With
       25 um margins the global route found too few tracks beside the macros and sent these
       nets over the run banks, where the macros leave none. With 50 um margins the nets ran
       round the macros, and the first whole sign-off found 62.5 fF on u_run_queue.u_bank1
       dout1[12] against the pin's limit of 27.6 fF.
     - Margins of 50 um north and south. The run banks stand 27.6 um inside the core edge,
       and the rows between their read pins and the core edge hold the buffers that drive
       the read data round the macro. In release 1.1 the run banks are turned so that port 1
       faces the channel, and 35 um margins carry the write port's nets (L11).
     - run records Placement 6 and Placement 7, sign-off electrical check (pin capacitance)
   * - L3
     - minor
     - The first whole sign-off failed the configuration crossing. The load enable of the
       synchronizers' second stages was combinational from the parser's state and every
       unit's idle flag, so the logic between the stages took u_out.out_valid and 76 more
       signals. The enable changed at the right edges, so no wrong load was seen.
     - cfg_load is a flop in the parser, set in reset and cleared at the edge that takes
       STRIPE. The synchronizers load at the same edges as before, and the crossing names
       cfg_load as its gate.
     - sign-off crossings check, bench run review (case config_turn), bench run resets (case
       config_reset)
   * - L4
     - serious
     - The planned trunk, one buffer every 850 um, and five branches of 1,116 um, with the
       trees below the taps. It met the 3.5 ns insertion limit on wire estimates from the
       technology LEF, and reached 5.25 ns at ss once routed and extracted, because a clock
       stage then costs about 0.45 ns. The taps arrived at 2.6 to 2.9 ns, and the trees
       below them, through the clock gates, took 1.9 to 2.1 ns more.
     - One clkbuf_16 drives the trunk and one drives each branch, so three cells reach every
       tap.
       Each clock gate is copied for every tap region and every 64 registers, and the gates
       of a tap stand beside a tap buffer of their own. Delay cells stand in front of the tap
       buffers, and the trunk and branches route at normal width with double spacing.
       Leaf clusters of at most 32 sinks within 80 um keep the clock-pin slew under 150 ps
       at tt, and the strips beside the run banks get a tap of their own so that no gated
       net goes round a run bank. Extracted at ss the insertion was then 3.469 ns, and
       3.652 ns on later placements. The gates of each tap now stand in parts at their
       registers' centres, on tap buffers that drive them directly, and the strips of the
       first macro column are fed from the trunk's west leg: 3.287 ns at ss. The project's
       own equivalence job takes each copy of a clock gate as its original; sign-off's
       equivalence and RTL checks pass on the routed netlist.
     - run records Clock tree 1, 2, 3 and 8 and Routing 1, clock report of the final layout
       (insertion and skew over all sinks at every corner)
   * - L5
     - minor
     - Copy 8 of a reference at x = 32 with a tile row whose only pixel is 0, so that lane 8
       lands in slice 1 at split 0 and its bit stays in group 0. With upper_select of lane 8,
       slice 1 held at 0 in group 0, pixel 32 was lost, and no case of the bench placed lane
       8 there with its bits in that group, so the mutant survived.
     - Case lane_groups puts every lane in every slice at splits 0 to 31 with single-pixel
       tiles, straddles the end of slice 7, and has runs that start or end on group and
       slice bounds and at 256.
     - bench run review (case lane_groups), sign-off mutants check
   * - L6
     - minor
     - The specification compared the 568 nets across a group boundary of the new netlist
       with 1,146 across a slice boundary of the netlist before. By the same group cut the
       netlist before gives 607 (Netlist checks, section Group boundaries), so the change
       removes 39 nets at the worst boundary, not half. The count also leaves out the 320
       lane word nets, each of which reaches one group only.
     - The section Utilization gives 607 as the figure to compare and names the lane word
       nets that the count leaves out. Whether 45% routes still needs a layout.
     - cut count of the netlist checks (section Group boundaries)
   * - L7
     - minor
     - placed_word and placed_word_clk in the top module are declared but neither driven
       nor read, left from the shared tile row register that was taken out again. Lint
       reports both as undriven and unused.
     - Both declarations removed. Neither had a cell, so the netlist is unchanged.
     - lint of the RTL (no undriven or unused signal in the top module)
   * - L8
     - serious
     - A gated tree may stay without delay cells while its latest register is within 0.3 ns
       of the deepest gated tree, and each tree may hold 0.25 ns of skew, so a register may
       arrive 0.55 ns before the latest in the estimate. The estimate reads the gated trees
       up to 0.33 ns early, so on the extracted layout the spread can reach 0.88 ns, over the
       0.7 ns limit.
     - The construction rules bound the skew only in the estimate. The limit is checked on
       the extracted final layout at every corner over all sinks, macros included, and make
       final stops above 0.7 ns (run record Release 4 gives the released figure).
     - clock report of the final layout, run record Release 4
   * - L9
     - minor
     - The track budget gave 11 or 12 met3 tracks a gcell, where the 0.68 um pitch puts 10.15
       in 6.9 um. By the geometric count the worst cut of the 45% layout after placement is
       97% full, not 92%.
     - The figures are the router's own capacity, which decides overflow. The section Track
       budget says so.
     - run record Placement 9 (the router's grid), the route stage's congestion reports
   * - L10
     - minor
     - At 45% the core is 1.98:1 but the die, 2,199.72 x 1,175.04 um, is 1.87:1, outside the
       1.9 to 2.1 band.
     - The requirement asks for an outline about twice as wide as tall, and the band is the
       core's by the plan. Margins narrow enough for the die's band would not leave the about
       30 um that the run banks' port-0 nets need (L11). The 35% die is 1.84:1 for the same
       reason.
     - floorplan check (outline band on the core)
   * - L11
     - minor
     - The 45% outline's margins were said to need about 24 um for the turned run banks'
       port-0 nets, but write data, address and mask are at least 42 nets, about 30 um.
     - Run record Placement 9 gives 42 nets and about 30 um, which its 35 um margins hold.
     - route stage's congestion reports of that run (no overflow)
   * - L12
     - minor
     - The per-group decode adds 21,092 um2 of cells, a core 21.4 um taller at 45%, not 16 um.
       With the 408 rows that the formula asks for the die would be 1,180.48 um tall, and the
       built 406 rows give 45.7%.
     - Both dies (2,596,700 and 2,584,759 um2) are within the limit of 2,620,000. The rows are
       chosen for the grid offset, and 45.7% is within the floorplan check's 1% of 45%.
     - floorplan check of that run (utilization)
   * - E1
     - serious
     - The parser's one-cycle loop through the spares. Its worst base path (buffer[95] through
       token_complete to the shifter) has 1.699 ns of setup slack at ss. One drive-1 mux2 in
       series on a hook keeps positive slack only within a detour of about 193 um, and two
       spare levels in series fail even at 10 um. The mapping takes the nearest spare with no
       timing check.
     - The decode clusters hold drive-2 gates at the hook drivers' median, and the pending ECO
       puts one gate in front of each hook, as the stage builds it. The ECO's closing report
       now times the loop through each new gate in front of a hook at ss, and the final report
       fails on any negative slack. Routed, the loop keeps 1.112 ns through the header gate and
       1.287 ns through token_complete on the open extractor.
     - ECO closing report (loop lines), final report and sign-off slack of the ECO revision
       (run record ECO 5)
   * - E2
     - serious
     - A repair that moves a reader off a kept decode net (as run_valid[0] was, run record
       ECO 3) would stop the ECO stage on the base as built, since only the nets and their
       drivers are held.
     - No fault in this build: the stage compares each hook's pins with synthesis and stops on
       any difference, and the base with spares passes it. That check was seen to stop on the
       Placement 9 base.
     - ECO stage (hook check, run record ECO 5), run record ECO 3
   * - E3
     - moderate
     - The pair's run entries have no kept hook: the RUN2 entry data could be merged by
       synthesis or repair into the run queue's write logic.
     - The entry selects are found by structure on the routed base netlist, on the loads
       whose logic feeds only the run queue's entry registers (flow/eco_entries.py), and the
       stage stops when a buffer bit has no such load. The proof and the ECO bench judge the
       result.
     - project equivalence proof and sign-off gatesim of the ECO revision
   * - E4
     - moderate
     - The plan holds spares, tie nets and hooks with dont_touch, which makes the database
       refuse every rewiring of their pins.
     - The stage releases the free spares, their tie nets and the hooks before it edits them.
       The plan now says so.
     - ECO stage runs (run records ECO 4 and ECO 5)
   * - E5
     - moderate
     - 31 conb_1 tie cells in packed cluster rows, and the npc.2 rule that conb_1 breaks
       beside some neighbours; a metal-only revision cannot move them later.
     - Every conb_1 carries one site of placement padding on each side at every
       legalization, the spare clusters' too, and the cluster rows leave two sites between
       cells. The kit's DRC deck finds nothing in either GDS.
     - sign-off drc of both levels (run record Release 7)
   * - E6
     - moderate
     - "About four changes of the pending ECO's size remain" does not hold type by type:
       after it 1 mux2i, 33 and2b and 31 mux2 are left on the die, and at the west end less
       than one more change of that profile.
     - The plan now gives what remains by type (the spare report of the ECO revision) and
       states that the reserve holds general types for small changes in every unit, with at
       most one more change of the pending ECO's profile at the west end.
     - spare report of the ECO revision (make eco-check)
   * - E7
     - moderate
     - A change that needs a type outside the mix (xor3, a flop with set, a latch, a clock
       gate, a delay cell) has no defined path in the stage.
     - The stage stops and names the function and the cell that found no spare; it never
       places a cell. The change is then written from the mix's functions (xor3 as two xor2,
       a set flop as an sdfrtp with inverters, hold delay from buffers). A latch or a clock
       gate cannot be made in metal and needs a new base.
     - ECO stage's stop, seen on a mapping with the and4 spares taken away (run record ECO 5)
   * - E8
     - moderate
     - The project's proof compares a copy of the netlist from which the unused spares are
       taken out, and the base with its 30 spare flops is not shown to pass on the netlist
       as built.
     - Sign-off's equiv and rtl checks pass on both netlists as built, spares included, with
       scan_en and test_mode at 0. The copy drops only spares whose outputs are unread and
       flops whose output reaches only scan inputs; the script stops on any other spare.
     - sign-off equiv and rtl of both levels; drop_spares seen to stop on a netlist in which a
       spare flop drove a register's D (run record Spares 2)
   * - E9
     - minor
     - One tie cell drives about 53 to 60 inputs, which a fanout limit below 60 would flag,
       and repair cannot split a held net.
     - Sign-off's electrical check finds no fanout, capacitance or slew miss on the tie nets
       (about 0.19 pF against conb_1's 1.92 pF at ss).
     - sign-off electrical of the base
   * - E10
     - minor
     - mux2i, a31o and and2 are one cell above the larger of the two counts at the west end,
       and the table gives totals, not counts per cluster.
     - The counts per cluster are the mixes of the settings and of the cluster table. The
       margins are accepted: the pending ECO's mapping is complete and its cells lie at most
       the distances that the ECO's run record gives.
     - ECO stage's mapping (run record ECO 5)
   * - E11
     - minor
     - The list of changed masks leaves out mcon, the li1-to-met1 contact that every rewired
       pin needs.
     - The plan names mcon among the changed masks.
     - sign-off frozen layers (met5 and via4 unchanged)
   * - E12
     - minor
     - 5,199 um2 of spares does not follow from the mix at drive 1.
     - The mix is of drive 2, the flops of drive 1, as the plan now states; the floorplan
       stage measures the area from the cells' LEF.
     - floorplan stage log
   * - E13
     - minor
     - The decode clusters' flops have their reset tied off, so a later change that needs a
       cleared state bit in the parser has only the parser's reserve flop and four others at
       the west end.
     - Accepted: those flops serve the pending ECO's synchronizer, which rst_n does not clear.
       The plan lists the limit.
     - none
   * - E14
     - minor
     - In capture, the spare flop that becomes the synchronizer's first stage samples
       ring_clk data, as the base's four first stages do.
     - The scan check shifts through all nine chains of both revisions, with their lengths
       and order read from each netlist; the crossings check holds scan_en at 0.
     - scan check of both levels, sign-off crossings
   * - X1
     - serious
     - The transistor-level runs started every aggressor at once, which is not the worst
       alignment: on a net with distributed RC the aggressors' peaks at a pin come at
       different times, and a run with them aligned could exceed the bound unseen.
     - Each validation deck runs twice, with the ramps together and with each ramp delayed so
       that its own peak at the worst receiving pin falls at one time. The bound stayed at or
       above both.
     - glitch check's ngspice step on both levels (run records Crosstalk 3 and Crosstalk 4)
   * - X2
     - moderate
     - A clock leaf routed beside a bus that switches on the same edge: its arrival moves
       with the bus's direction.
     - None needed: the leaf's pin arrival with the bus switching read 184.8 to 191.0 ps,
       within the delay check's span of 182.4 ps (coupling at no value) to 192.0 ps (at twice
       its value), and the glitch on it was 0.046 of the supply.
     - crosstalk-delay check of both levels
   * - X3
     - moderate
     - The hold path with the least slack, timed with its capture clock's coupling at twice
       its value.
     - None needed: on clk_trunk_0_out the capture side's loads of 430.1 fF (twice), 248.0 fF
       (none) and 339.1 fF (once) are the ones that the check times, and keeping the full
       reconvergence credit for hold holds, since launch and capture share one edge.
     - crosstalk-delay check of both levels
   * - X4
     - serious
     - The holding resistance is the largest V / I(V) for excursions up to 0.30 of the
       supply; a glitch above that at the driver's own pin leaves the range where the
       resistor bounds the cell (net6065: 0.378 at the cell against 0.373 linear).
     - The check bounds the glitch at the driver's own pin and fails a net where it passes
       0.30, whatever its receivers read.
     - crosstalk tool test "coupling at the driver: fails on the holding range"; glitch check
   * - X5
     - moderate
     - Coupling at twice and at no value is not a bound on crosstalk delay: on net3907 an
       aggressor switching the same way took 47.4 ps off, against 74.5 ps with the coupling
       at no value, but opposite switching on strong aggressors moved the victim by 2.5 to 2.9
       times the coupling's charge.
     - Accepted as the method that the requirements name; the factor of two is the
       requirements' own. Listed as a weakness in Gizycko-BMD integration, section Known
       weaknesses.
     - none
   * - X6
     - moderate
     - A switching window that opens at the earliest arrival misses the part of the edge that
       starts before half the swing: the windowed hold slack fell from -0.058 to -0.092 ns and
       setup from -0.603 to -0.684 ns when the windows opened a slew earlier.
     - A window now opens at the earliest arrival less the slew and closes at the latest
       arrival plus the slew.
     - crosstalk tool tests "windows apart" and "windows overlapping"; crosstalk-delay check
   * - X7
     - moderate
     - Hold was timed at ff alone; at ss the clock's share of coupling is larger.
     - The check times setup and hold at both ss and ff in both modes, eight timings (hold at
       ss read -0.245 ns with the bound and +0.089 ns with windows on release 1.2).
     - crosstalk-delay check of both levels
   * - X8
     - moderate
     - Aggressor slews were taken from the timing with coupling once, which slows them:
       timed with coupling at no value 789 rather than 319 pins miss and the worst trunk pin
       reads 0.318 rather than 0.286.
     - The aggressors' slews come from the timing with coupling at no value.
     - glitch check of both levels
   * - X9
     - minor
     - The ngspice runs did not take the kit's simulator settings, which moved buf_8's holding
       resistance from 681.8 to 699.7 ohm.
     - Characterization and validation decks run with the kit's settings (.spiceinit,
       ngbehavior hsa).
     - characterization tables; glitch check's ngspice step
   * - X10
     - moderate
     - The library's slews run from 20 % to 80 %, so a ramp over the full slew is too slow.
     - The ramp's slope is 0.85 of the supply per slew; real edges reached at most 0.824.
     - glitch check of both levels
   * - X11
     - moderate
     - The quiet inputs are held only by the chip's driver, which the check takes as buf_2;
       with buf_1 at scan_en its net's glitch rose from 0.292 to 0.366 at ff.
     - The integration notes state the holding resistance that the top's drivers must meet
       and that the top checks its own wire up to the pin.
     - Gizycko-BMD integration, section Port timing; glitch check of both levels
   * - X12
     - minor
     - Receiver pin capacitance is left out of the network.
     - None needed: in 3,427 cases with the pins' capacitance added the peak was lower.
     - none
   * - X13
     - moderate
     - Neighbours without a transition in any mode are dropped as aggressors, which is right
       only if they are truly constant.
     - The check confirms that a tie cell drives each of them, directly or through cells
       whose every input is such a net, and stops otherwise; on release 1.2 all were.
     - crosstalk tool test "untimed neighbour without a tie"
   * - X14
     - serious
     - A glitch at a tree cell's input passes on to the net that it drives (inv_16 passed 9 %
       at a 0.30 input), which the per-net check did not add.
     - Each buffer's, inverter's, mux's and clock gate's output move against its input's held
       step is characterized, and the check adds it to the driven net's pins, tree by tree.
     - glitch check of both levels
   * - X15
     - minor
     - The setup figure takes back the crosstalk share of the reconvergence credit using the
       rise spread; the fall spread could be larger.
     - None needed: the largest fall spread, 0.650 ns, lies within the rise bound of 0.862 ns.
     - crosstalk-delay check of both levels
   * - X16
     - minor
     - The SRAM's own pins as aggressors on the clock and reset nets.
     - None needed: their contribution is at most 0.004 of the supply.
     - glitch check of both levels
   * - Y1
     - serious
     - With reset leaves of 150 um, a cluster of fewer than eight pins still joined its nearest
       leaf: 25 of the 56 clusters of the 848 reset pins were that small, and after the merge
       10 of 31 leaves spanned more than 150 um, the worst 816 um (about 1,360 um of tree, which
       bounds above 0.30 even with a buf_16).
     - Every cluster keeps its own leaf (61 leaves of at most 150 um in attempt 4's builds).
       The deepest path is then four buffers and up to two repeaters, within the reset report's
       six levels.
     - reset report and glitch check of attempt 4 (run record Crosstalk 5)
   * - Y2
     - serious
     - Repeaters laid on the straight line from the scan_en port to the root fell inside run
       bank 1 and dictionary bank 1; moved clear of the halos, two consecutive repeaters stood
       on opposite sides of run bank 1, and their net would route about 1,020 um round it.
     - Each link follows one of its two L shapes where either is clear of the macros' halos,
       and otherwise the shortest path on a 10 um grid round them; after legalisation the stage
       stops if a net of the trees spans more than 300 um (the longest was 118.5 um).
     - clock-tree stage log and glitch check of attempt 4 (run record Crosstalk 5)
   * - Y3
     - minor
     - The plan's estimate of 1,400 buf_16 and 32,000 um2 used the wrong cell area (27.5 um2).
     - The counts come from the build: 1,503 buf_16 on the test trees.
     - clock-tree stage log of attempt 4
   * - Y4
     - minor
     - A parent's star of eight links, each up to 25 um to its first repeater, makes nets of up
       to about 300 um, not 100 um.
     - Accepted: nets of that length at 341 ohm bound at most 0.17 on release 1.2. The stop
       check uses 300 um.
     - glitch check of attempt 4
   * - Y5
     - minor
     - The fallback of routing the trees' upper links through the west column frees no track
       at the cuts under columns 2 and 3, since nets to sinks there must cross them.
     - Dropped; the stage stops when the worst cut exceeds 95% of the router's 1,166 tracks.
     - clock-tree stage's cut count of attempt 4
   * - Y6
     - minor
     - About 200 of the trees' buffers land in bins over 90% full, so legalisation moves flops,
       clock gates and spares after the clock tree is balanced.
     - Accepted: the project's clock report on the final layout judges insertion and skew.
     - clock report of attempt 4
   * - Z1
     - major
     - The slew repair of the critical nets compared the timer's net names with the database's,
       which keep bus brackets escaped (``u_dict.g_capture\[3\].held\[11\]``). On release 1.3's
       placed layout 1,547 of 4,066 critical nets, among them every critical g_lane net and the
       dictionary's broadcast, were held from the 0.6 ns repair, while the log still counted
       them as critical.
     - The critical nets are marked through the database's own lookup of each name, and the
       stage stops on a name that it cannot find. The log counts the critical nets that stay
       held as built (the reset tree's, 2 to 4 nets).
     - place, clock-tree and route stage logs of release 1.4; crosstalk-delay check
   * - Z2
     - major
     - At 1.5 ns slews the coupling takes up to 3.26 ns from a setup path at ss (release 1.2,
       u_run_decoder.end1_q[6] to u_row.g_group[6].u_group.mask[2]/D, plain slack 3.571 ns,
       outside a 3.5 ns set), not the 1.3 to 1.8 ns assumed, and only each end's worst path was
       selected.
     - The set takes the nets of the three worst paths of every end within 4.5 ns. The first
       build, whose set missed the bus nets (Z1), showed that slew alone does not carry the
       broadcast: its plain setup slack was 0.33 ns and the check's figure -1.995 ns. The setup
       repairs therefore aim 2.0 ns (clock-tree stage), 1.8 ns (global route) and 1.6 ns
       (routed repairs) above the limit at ss.
     - crosstalk-delay check of both levels (run record Release 9)
   * - Z3
     - major
     - Raising a register's clock pin by the largest share of any of its ends (D, SCD, removal
       at RESET_B) pads every end of that register. On release 1.2's layout the ends' own shares
       need 451 ends and 18.5 ns of delay, the per-pin raise 3,236 ends and 258.9 ns; the first
       build of release 1.4 raised 4,724 pins and lost 0.29 ns of setup to padding on
       u_out.out_data[*]/D, whose share came from RESET_B.
     - Only ends whose coupled slack lies under the 0.05 ns margin raise their register's pin,
       by their own share, and removal and recovery ends are left out, since the repair cannot
       delay the held reset tree. The first build then raised 89 pins.
     - closure stage log; crosstalk-delay check, hold at ff in both modes
   * - Z4
     - minor
     - The table found output ports through their cells, which for a port gives the driving
       cell, so every port end was dropped (68 in func and 77 in shift, shares up to 0.33 ns
       on scan_out[4] in shift).
     - Port ends are found as ports and written with their capture clock. The closure stage
       lowers such a port's minimum output delay by its share, on the constraints' own
       reference of that clock, where the coupled slack lies under the margin.
     - coupling table and closure stage logs; crosstalk-delay check
   * - Z5
     - major
     - The metal-only ECO adds no delay cell, and on release 1.3 it took u_ring.segment[4]/D
       from +0.261 to +0.104 ns of hold with windows. With the ordinary margin that end would
       end near -0.03 ns on the ECO revision.
     - The ring's segment and shadow registers and the configuration register keep
       0.20 ns of extra hold uncertainty in the closure stage, or their coupling share where
       that is larger.
     - crosstalk-delay check of the ECO revision
   * - Z6
     - major
     - The scan_en and test_mode trees carry no timing path in either mode, so they are never
       critical and return to the 1.5 ns limit with release 1.2's weaker drivers, while the
       critical nets keep release 1.3's fast edges. No build had that combination.
     - None in the plan: the glitch check of every build is compared by class with release
       1.3's. The first build gave 0.647 of the supply on the worst test net against 0.771.
     - glitch check of both levels (run record Release 9)
   * - Z7
     - minor
     - Clock insertion on release 1.3 is 3.373 ns against 3.5 ns, and a large post-route hold
       repair can move cells beside the leaves.
     - Accepted: after Z3 the closure stage's repair pads tens of ends. The clock report of the
       final layout judges insertion and skew on both levels.
     - clock report of both levels
   * - Z8
     - minor
     - The closure stage counted the table's names, not the pins that it found, and a name
       that did not match was skipped without notice. The 0.05 ns hold uncertainty repeats the
       constraints' value, since a value on a pin replaces the clock's.
     - The stage stops on a pin or port that it cannot find, and counts what it set. The
       setting states that it is the constraints' value.
     - closure stage log
   * - Z9
     - minor
     - The table's inputs left out the make include that holds its recipe, and ends whose plain
       slack was over 2 ns took 2 ns, which understates their share.
     - The include is an input of the table, and the plain side is timed up to 5 ns.
     - make with a changed recipe
   * - Z10
     - minor
     - The ECO configuration's frozen table names the spares that release 1.3's base gave; a new
       base places differently.
     - The exception list is taken from the ECO stage's spare report of the new base.
     - frozen check of the ECO level
   * - G1
     - minor
     - The ECO level's frozen exceptions name the spare flops that one base gave. The 80 MHz
       grade's first copy named release 1.4.1's (spare_ring_0, spare_decode1_24), while the ECO
       on build 150a took spare_ring_1 and spare_decode0_24, so sign-off's frozen check would have
       failed on the placement and the clock tree.
     - The ECO check compares the spares that the ECO renamed with the exceptions of the level's
       configuration and fails on any difference; it fails on release 1.4.1's ECO against the
       80 MHz list.
     - frozen check of each ECO level
   * - G2
     - minor
     - The clock report and the clock sink dump built the shift constraints' path from the design
       name, so the 80 MHz grade's shift report read the 75 MHz grade's file.
     - Both take the grade's constraints from the settings.
     - clock report of each level, whose log names bmd80_shift.sdc
   * - G3
     - minor
     - The grade's open items were not listed: build 150a's glitch reads reset 0.485 of the
       supply against release 1.4's 0.402, and its power of 85.4 mW at 80 MHz lies above the
       75 MHz grade's 80.0 mW target.
     - Pending rows of the project for the glitch of both 80 MHz levels, and the power recorded in
       the specification without a target, as the grade's limits set none.
     - ``make signoff``, the glitch steps of bmd80 and bmd80_eco
   * - G4
     - minor
     - The bench states its rate at 75 MHz whatever its period, so the 80 MHz grade records
       4.8 Gb/s where it delivers 5.12 Gb/s. ``make eco-bench GRADE=80`` ran its compiled runs at
       13.333 ns.
     - The figure stays as the locked testbench computes it, since 4.8 then means one row every
       four cycles in either grade, and the documents say so. The ECO bench runs at the grade's
       period.
     - bench run workload at 12.5 ns in sign-off's run of bmd80
   * - G5
     - minor
     - The SRAM read's 3 ns budget in the half cycle was kept by 0.12 ns on build 150b
       (u_dict.u_bank2 dout0[3] to g_capture[2].held[3], +3.123 ns, through a buf_1 with a
       0.83 ns edge) and no step checked it.
     - A sign-off step on each level times both SRAM reads and both loops on sign-off's parasitics
       and fails below 3 ns and 10 % of the period.
     - budgets step of every level
   * - G6
     - minor
     - The specification's measures for the grade rested on build 150a, whose pins failed the
       comparison with release 1.4.1's.
     - The section gives the figures of the signed-off build.
     - specification, section 80 MHz grade
