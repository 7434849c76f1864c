ECO 1: short run pair on the development base (draft)
=====================================================

The short run pair ECO was run once on a copy of the routed base layout of commit
388cb6e, to develop the stage. The real run follows on the final base layout, whose
floorplan is built at 45 %. This record is a draft and the ECO is not signed off.

Cause
-----

The ECO adds a token with header 1111 that packs two short runs into 16 bits, enabled by
bit 4 of the ring segment. The base revision decodes the header as a format error, so
the change lands in the parser's length decode, and bit 4 gains a shadow register and a
two-flop synchronizer into clk. The RTL change is the patch in ``eco/``, applied to a
copy of the tree under ``build/bmd_eco/src``.

Change
------

Synthesis keeps the registers' names but not the parser's decode signals, so the points
to change were found by function. Every net of the routed base netlist was simulated on
4,096 random register states (twice, with different seeds), and the nets whose values
match a signal of the base RTL were taken. The roots of these nets were spliced:

.. list-table::
   :header-rows: 1

   * - signal
     - nets found
     - roots spliced
     - new term
   * - shift amount, bit 2
     - 6
     - 1
     - cleared for the pair
   * - shift amount, bit 4
     - 8
     - 1
     - set for the pair
   * - consume
     - 11
     - 2
     - set when the pair is taken
   * - format error
     - 2
     - 1
     - cleared for an enabled pair in a band
   * - second run valid
     - 3
     - 1
     - set when the pair is taken

The run entries are selected in front of the run queue's entry registers, on the buffer
bits whose logic feeds only those registers (97 pins moved). The three new flops copy
their bit 3 neighbours, with the enable logic in front copied too. Each joins the
nearest leaf of its own clock (``clknet_leaf_1_ring_clk`` for the shadow,
``clknet_leaf_9_clk_south_strip_tap_out`` for both synchronizer stages) and the
shortest scan chain of its domain (chains 8, 0 and 2). A random simulation of the
changed base netlist against the synthesized patched RTL found every register's next
state equal, except the run queue's SRAM read data, which that simulation does not
model.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - cells added (3 flops)
     -
     - 67 (goal at most 150)
   * - cells moved
     -
     - new cells only, the rest locked around detailed placement
   * - nets routed again
     -
     - 190
   * - setup slack at ss (final report)
     - +0.877 ns
     - -2.731 ns
   * - hold slack at ff
     - +0.103 ns
     - +0.103 ns
   * - router rules, antennas (both checks), wiring
     - 0
     - 0

The setup miss is a new path from the run queue's band counters through the run ready
net, whose weak driver now has a far load (the new take gate beside the parser), and
through a one-times splice gate on the second run valid net::

    _19260_/Y (sky130_fd_sc_hd__a21oi_1)     3.159    8.708 ^
    eco_run_valid1_0/X (sky130_fd_sc_hd__and2b_1)   0.745   13.172 v
    u_run_queue.port0_data[50]$_DFFE_PP_/D        17.872 v
    slack -2.731

The splice gates must be sized for the loads they take over, and the run ready net must
be tapped by a buffer placed beside its driver.

Equivalence
-----------

The proof of the routed ECO netlist against the patched RTL fails::

    Found difference for PO: in_ready (index 0)
    diagnosis: points that differ, with registers paired by name or behaviour (1): _9120_[0]:data
    Verdict: NOT-EQUIVALENT (exit 1)

The random simulation held the parser's state in its legal codes and the fill at 96 bits
or less, so the nets were matched only there. A net that agrees with the RTL in those
states but not in the others is the likely cause, and the word ready logic is the first
suspect.

Not done
--------

The sign-off command was not run on the ECO layout. The ring run of the base
testbench fails on the patched RTL, since it writes random values to segment bit 4 and
expects them to read back as 0. The other nine runs pass unchanged. The frozen check
script failed, as it should, when asked for two new flops.
