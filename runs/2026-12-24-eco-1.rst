ECO 1: short run pair on the development base (draft)
=====================================================

The short run pair ECO was run on a copy of the routed base layout of commit 23a351a,
whose parser keeps its length decode outputs as named nets. The real run follows on the
final base layout. This record is a draft and the ECO is not signed off.

Cause
-----

The ECO adds a token with header 1111 that packs two short runs into 16 bits, enabled by
bit 4 of the ring segment. The base revision decodes the header as a format error, so
the change lands in the parser's length decode, and bit 4 gains a shadow register and a
two-flop synchronizer into clk. The RTL change is the patch in ``eco/``, applied to a
copy of the tree under ``build/bmd_eco/src``.

A first run on an older base found the points to change by simulating the netlist. Its
equivalence proof failed at ``in_ready``, and setup at ss fell to -2.731 ns through a
new load on the run ready net.

Change
------

The stage now finds the decode's hooks by name in the routed base and stops if one is
missing (tried on the older base, which has none). Each hook gets its value for the
pair from one gate beside its driver:

.. list-table::
   :header-rows: 1

   * - hook
     - value for the pair
     - gate
   * - ``token_length[4]``
     - set
     - a21o
   * - ``token_length[2]``
     - cleared
     - and2 with the inverted pair
   * - ``token_length[1]``, ``[3]``, ``[5]``
     - unchanged
     - none
   * - ``token_complete``
     - fill of 16 bits or more
     - mux2
   * - ``token_row``
     - set once 4 bits are in
     - a31o
   * - ``token_run``, ``token_runs[1:0]``
     - set
     - a21o

The pair is the AND of the four header bits and the enable. The take logic reads
``token_run``, so the run ready net keeps its base load.

The hooks are not clean cuts in the routed netlist, and three rules follow from the
proof's findings. Decode gates ahead of the hooks keep reading the base values, because
``token_length[1]`` reads ``token_row``; where an outside reader shares such a gate, the
gate is copied (two inverters here). A reader that combines header bits with hooks keeps
the base value, since it computes another class (``token_ends_row`` reads
``buffer[93]`` and ``token_run``). A reader of ``token_runs`` must reach the run queue,
and a reader of ``token_row`` must reach more than the shift path, which is bit 0 of the
length: the dictionary's write data and two shift gates read ``token_runs[0]`` as the
inverse of ``buffer[95]``. The layout had also copied the driver of ``token_runs[0]``
(``rebuffer878``), and the copy is spliced too. Synthesis uses ``token_row`` as the class
of three-bit headers as well, whose header is complete at 3 bits, so the pair sets it
only from 4 bits on.

The run entries are selected in front of the run queue's entry registers (96 pins
moved), and each select reads the run queue's branch of its buffer bit, never the flop's
own net, which carries the parser's loop. The shadow and the first synchronizer stage
join their bit 3 neighbours' clock leaves. The last stage drives the new gates, so it is
a 4x flop beside the header gate, on the nearest leaf of clk. Each new flop is linked
into its domain's scan chains after the nearest member (chains 8, 5 and 1), since the
shortest chain had put a scan input 1.7 ns of slew away. The enable logic of the shadow
and the capture gate read the ring's command ports through buffers of their own, placed
beside the ports' input buffers.

Results
-------

Figures from the final stage's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - cells added (3 flops)
     -
     - 90 (goal at most 150)
   * - cells moved
     -
     - 0 (goal at most 300)
   * - nets routed again
     -
     - 183
   * - setup slack at ss, ff
     - +1.043 ns, +4.328 ns
     - +1.043 ns, +4.328 ns
   * - hold slack at ss, ff
     - +0.396 ns, +0.091 ns
     - +0.415 ns, +0.091 ns
   * - router rules, antennas (both checks), wiring
     - 0
     - 0

The worst setup path is the base's own, from ``u_run_queue.deliver_row[1]`` to
``u_run_queue.fetch_band[1]``. The clock report fails only as the base's does (insertion
of clk at ss 3.641 ns against 3.5 ns). The frozen check finds the six macros in place
and exactly the three new flops. The ECO stage's own report gives hold at ff as
-0.344 ns on the path from the new shadow to the first synchronizer stage, because it
reads the constraints before that register exists. The final stage reads them after, and
the crossing's exception covers it.

The routed ECO netlist passes the ECO bench's ``pairs``, ``pair_resets``, ``tokens`` and
``ring`` runs in the simulator, four-state and without timing.

The sign-off command's layout and timing checks pass on the ECO layout (macros,
placement, electrical, slack, antenna, frozen, clocks, routing). Of the goals it counts
90 cells added, none moved, removed or resized. The die area goal fails as the base's
pending item does, and the bench's output rate needs the bench, which that run left out::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  frozen       4 of 4 items passed
    FAIL  goals        2 of 4 items passed
            fail die_area_um2: 2.7973e+06 (at most 2.62e+06)

Equivalence
-----------

The proof of the routed ECO netlist against the patched RTL finds no difference but ends
with no answer (exit 2)::

    diagnosis: no trace: no run was found that reaches a case in which the designs part
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The routed base netlist ends the same way against the base RTL (the clock tree record
3 notes this, with the copies of clock gates as the cause), while its placed netlist is
proven equal. Before the rules above, the proof found real differences: at the
dictionary's write data (``token_runs[0]`` shared as data), at the parser's buffer
registers (bit 0 of the length from ``token_row``), and at the format stop
(``token_row`` as the three-bit header class).

Not done
--------

The project's own proof of the ECO netlist against the patched RTL has no answer; a pass
needs the routed base to pass it first. The whole sign-off run on the ECO layout passes
29 checks, its rtl check (proof, and random cycles where the proof is incomplete), equiv,
gatesim, bench, crossings, drc and lvs among them. It fails the die area goal, which the
base lists as pending but the ECO configuration does not, and the record check, since
``runs/signoff.csv`` has no row for ``bmd_eco``. Neither is added for a draft on a
development base.
