ECO 3: the short run pair on the 45% base
=========================================

On the 45% layout of run record Placement 9 the ECO stage gave a revision that the project's
proof did not accept (64 points that differ, in the run queue's write index and the
scheduler). The cause lay in the base flow, and the fix is in the base flow and in the ECO
stage. The RTL (commit 8055eae), the ECO patches and the outline of Placement 9 are
unchanged.

Cause
-----

The proof's diagnosis named registers but no cell of the ECO, so the routed ECO netlist was
run through the ECO testbench's pair runs in the four-state simulator, with the kit's cell
models and the SRAM model, as a diagnosis outside the flow. The released 35% ECO netlist
passed them, and the 45% one failed at the first pair::

    pairs: BENCH FAIL (1640 errors)
    ERROR at 4773.572 ns: pair_tokens: row 0 word 0: expected 0000000003e00783 last 0, got 000000000001f003 last 0

The run queue's SRAM writes showed why: each pair was written as one run (write mask 0011)
where the 35% netlist wrote two (1111). run_valid[0] is read by the and3 ``u_parser._1571_``.
In the synthesized netlist that gate reads the kept net ``u_parser.token_runs[0]``, and the
net has no other reader. On the placed database it read ``u_parser._0047_``, another
inverter of ``buffer[95]`` with the same function in the base, and the kept net fed the
dictionary's write data through a new buffer. Placement's electrical repair had exchanged
the two nets' loads, because the flow held the kept decode nets only from the clock stage
on. The ECO leaves ``_0047_`` at its base value, which is 0 for header 1111, so the pair
wrote only its second run. Run record ECO 2 met the same class of fault on the 35% base,
where a repair copied the driver of ``token_runs[0]``, and added a rule that matched copies
by function. On the 45% netlist that rule took ``_0047_`` for a copy and moved its
readers too, which broke the dictionary's write data bit 31 and the format error (12
points that differ).

Fix
---

* The kept decode nets and their drivers are held from the start of placement, before any
  repair, by one procedure that the placement and clock stages share. On the rebuilt base
  every kept net joins exactly the pins that synthesis gave it.
* The ECO stage checks that first, against the synthesized netlist, and stops where a kept
  net joins other pins.
* A hook is its own net. Another net of the same function is no hook, and its readers keep
  the base value, so the copy rule of ECO 2 is removed.

Run on the Placement 9 base, which was placed before the fix, the new check stops the stage
as it should::

    Error: eco.tcl, 179 eco: the base layout's hooks do not join the pins that synthesis gave them:
    u_parser.token_runs[0] (synthesis: u_parser._1566_/Y u_parser._1571_/C; layout: load_slew4984/A u_parser._1566_/Y)

Results
-------

The base was rebuilt from placement with the fix (``make final``), and the ECO was applied
by ``make eco-final eco-equiv eco-check``::

    eco: 11 hooks join the same pins as in the synthesized netlist
    eco: decode of 49 gates, 14 nets depend on a changed hook, 22 readers moved
    cells added 97, flops added 3, cells moved 0, nets routed again 198
    setup wns at ss 0.883 before, 0.782 after
    hold wns at ff 0.094 before, 0.094 after
    equivalence: PASS, build/bmd_eco/6_final.v
    eco frozen check: 6 macros, 3 flops added (...), PASS

.. list-table::
   :header-rows: 1

   * - figure
     - Placement 9 base
     - rebuilt base, copy rule kept
     - rebuilt base, hooks only
   * - points that differ in the project's proof
     - 64
     - 12
     - none, proven equal
   * - gate-level runs pairs and pair_resets
     - fail (1640 errors in pairs)
     - fail (50 and 3 errors)
     - pass (tokens, reserved and errors also pass)
   * - cells added, of them flops
     - 100, 3
     - 109, 3
     - 97, 3
   * - placed cells moved
     - 0
     - 0
     - 0
   * - setup at ss, open extractor, after the ECO
     - not read
     - not read
     - +0.782 ns

Capacitance and a stale proof
-----------------------------

The first sign-off run of this ECO revision failed one electrical item at ss::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer393/Y 121.2 fF (at most 115.4)

The entry selects read the far branches of the buffer bits' trees, and three of them joined
the net of an inv_1 in the run queue's buffer tree. Before it legalizes its cells, the stage
now reads the capacitance check at ss on the placement estimate, and where a base driver is
within 15% of its limit and drives new loads, it moves those loads behind a buf_2 of its
own. On this base that takes one buffer::

    eco: rebuffer393 at 123.7 of 115.4 fF, its 3 new loads behind eco_relief7244

The rerun of ``make eco-final eco-equiv`` then did not run the proof again. The ECO level's
rule marks its netlist as old, so the pass of the earlier netlist still stood. The proof's
stamp now follows the content of the netlist and the RTL, and the proof of the new netlist
passed. With the buffer the ECO adds 98 cells, 3 of them flops, and moves none. It reads
+0.783 ns of setup at ss in the ECO's closing report (+0.785 ns in sign-off), and sign-off
passes both levels (run record Release 5).

Against Placement 9 the rebuilt base gained 0.145 ns of setup (+0.821 ns in the final report,
hold +0.092 ns), and its clock insertion fell by 0.165 ns (2.973 ns at ss, skew 0.310 ns),
with no overflow in any global route and no router violation. The sign-off runs of both levels
on this layout are in run record Release 5.

The gate-level runs were a diagnosis on netlists written from the databases, not a step of
the flow. Sign-off's gatesim, which runs the ECO bench on the routed ECO netlist, is the
check of record.
