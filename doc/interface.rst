=====================
Gizycko-BMD interface
=====================

Gizycko-BMD takes compressed stream words on its west edge and delivers bitmap words on its
east edge, both over valid/ready links on ``clk``. A register ring on ``ring_clk`` sets the
configuration and reads the counters and errors. The stream format, the pixel rules and the
internal ordering are given in Gizycko-BMD specification. This document gives what is seen
at the ports and in the ring, fully enough to verify the block from.

Ports
=====

Budgets are maximum input and output delays against the port's clock, counted from the
mean clock arrival at the block's registers, with minimum delays of 0. Every input is
driven by a sky130_fd_sc_hd__buf_2 and every output is loaded with 10 fF, except the bitmap
outputs, which carry 25 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 20 13 24 16

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
     - Mode
   * - clk
     - in
     - 1
     - south, at the southwest corner
     -
     - 13.333 ns period in func (12.5 ns in the 80 MHz grade), 50 ns in shift
     - func, shift
   * - ring_clk
     - in
     - 1
     - south, west column
     -
     - 50 ns period, asynchronous to clk
     - func, shift
   * - rst_n
     - in
     - 1
     - south, west column
     - asynchronous
     - one clk period to the reset synchronizer
     - func, shift
   * - ring_rst_n
     - in
     - 1
     - south, west column
     - asynchronous
     - one clk period to the reset synchronizer
     - func, shift
   * - in_data
     - in
     - 32
     - west, level with the channel
     - clk
     - input 6.0 ns
     - func
   * - in_valid
     - in
     - 1
     - west, level with the channel
     - clk
     - input 6.0 ns
     - func
   * - in_ready
     - out
     - 1
     - west, level with the channel
     - clk
     - output 6.0 ns
     - func
   * - out_data
     - out
     - 64
     - east, within the channel
     - clk
     - output 7.0 ns
     - func
   * - out_valid
     - out
     - 1
     - east, within the channel
     - clk
     - output 7.0 ns
     - func
   * - out_last
     - out
     - 1
     - east, within the channel
     - clk
     - output 7.0 ns
     - func
   * - out_ready
     - in
     - 1
     - east, within the channel
     - clk
     - input 7.0 ns
     - func
   * - ring_din
     - in
     - 1
     - south, west column
     - ring_clk
     - input 20 ns
     - func, shift
   * - ring_shift
     - in
     - 1
     - south, west column
     - ring_clk
     - input 20 ns
     - func, shift
   * - ring_capture
     - in
     - 1
     - south, west column
     - ring_clk
     - input 20 ns
     - func, shift
   * - ring_update
     - in
     - 1
     - south, west column
     - ring_clk
     - input 20 ns
     - func, shift
   * - ring_dout
     - out
     - 1
     - south, west column
     - ring_clk
     - output 20 ns
     - func, shift
   * - test_mode
     - in
     - 1
     - south, east of the ring ports
     - static
     - held at 0 in func and 1 in shift
     - func, shift
   * - scan_en
     - in
     - 1
     - south, east of the ring ports
     - static
     - held at 0 in func and 1 in shift
     - func, shift
   * - scan_in
     - in
     - 9
     - south, east of the ring ports
     - clk (bits 7:0), ring_clk (bit 8)
     - input 20 ns
     - shift
   * - scan_out
     - out
     - 9
     - south, east of the ring ports
     - clk (bits 7:0), ring_clk (bit 8)
     - output 20 ns
     - shift

In func, scan_en = 0 blocks every scan_in path, and scan_out, which carries nothing of the
function, has no timing requirement. The RTL ties scan_out low, and the chains reach it
once they are stitched in the layout. In the layout scan_out leaves either reset at a known
level, as Gizycko-BMD specification, section Modes and scan, explains.

Stream and bitmap transfers
===========================

A word transfers at a rising clk edge at which valid and ready are both 1. in_ready,
out_valid, out_data and out_last come from flops, so none of them depends on in_valid or
out_ready in the same cycle. Once out_valid is 1, it stays 1 with out_data and out_last
unchanged until the word transfers or rst_n is asserted. The block places no rule on
in_valid and in_data between transfers.

The input buffer holds two words. in_ready is 1 while it has room, and the parser empties
it as the stream's tokens are decoded. in_ready therefore falls when the block is held by
the output, by the stripe barrier, by halt or by an error.

After an error is raised the parser takes no more words, and the input buffer accepts words
only until it holds two. At most two words therefore transfer after the cycle in which the
sticky error bit is set, and in_ready then stays 0 until rst_n. The words that the parser
and the input buffer held at that time are discarded with the rest of the stream. How many
words of the stream are taken in all is not specified, because it depends on the buffer
levels at the error and, for ref_overflow, on how far the parser had run ahead of the
scheduler. A testbench must not count them.

Each stripe leaves as rows of four words in the order of its rows, and out_last is 1 on the
last word of the stripe's last row. The bit order is given in Gizycko-BMD specification,
section Pixels of a row.

Register ring
=============

The ring passes through a 49-bit shift segment in the ring_clk domain. Bits 3:0 are backed
by a configuration shadow, bits 4:0 in the ECO revision, and bits 48:5 show a snapshot of
the clk-domain status.

.. list-table:: Ring segment
   :header-rows: 1
   :widths: 8 18 7 7 20 40

   * - Bits
     - Name
     - Width
     - Reset
     - Access
     - Effect
   * - 0
     - invert
     - 1
     - 0
     - configuration
     - inverts every pixel of the row value
   * - 1
     - runs_off
     - 1
     - 0
     - configuration
     - removes the run mask from the row value
   * - 2
     - refs_off
     - 1
     - 0
     - configuration
     - removes the tile image from the row value
   * - 3
     - halt
     - 1
     - 0
     - configuration
     - holds the next STRIPE token
   * - 4
     - short_run_enable
     - 1
     - 0
     - configuration in the ECO revision, where capture loads its shadow. In the base
       revision the bit has no shadow, capture loads 0 and update ignores it.
     - makes the reserved header 1111 a short run pair (ECO revision). While it is 0 the
       header is a format error, as in the base revision.
   * - 5
     - snapshot_valid
     - 1
     - 0
     - read only
     - 1 when bits 48:6 hold the snapshot of the last capture. Capture clears it, and the
       snapshot load sets it.
   * - 6
     - format_error
     - 1
     - 0
     - read only, snapshot
     - sticky format error
   * - 7
     - ref_overflow
     - 1
     - 0
     - read only, snapshot
     - sticky reference overflow
   * - 8
     - run_overflow
     - 1
     - 0
     - read only, snapshot
     - sticky run overflow
   * - 24:9
     - stripe_count
     - 16
     - 0
     - read only, snapshot
     - stripes whose out_last word has left, wrapping
   * - 48:25
     - row_count
     - 24
     - 0
     - read only, snapshot
     - rows whose last word has left, wrapping

Configuration bits are read through capture and written through update. Read-only bits
shift like the others, but update ignores them. The reset values are those that
ring_rst_n sets in the segment and the shadow.

Commands
--------

ring_din and the three commands are sampled at the rising ring_clk edge. If more than one
command is 1 at an edge, only the first in the order ring_capture, ring_update, ring_shift
acts.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - Action at the edge
   * - ring_capture
     - segment[4:0] takes the shadow (bit 4 reads 0 in the base revision and the shadow of
       short_run_enable in the ECO revision), segment[5] takes 0, bits 48:6 keep their
       value, and a snapshot request starts.
   * - ring_update
     - the shadow takes segment[3:0] (segment[4:0] in the ECO revision). The new
       configuration reaches the datapath at the next stripe.
   * - ring_shift
     - the segment takes {ring_din, segment[48:1]}.

ring_dout is segment[0] itself, a flop, so it changes only after a rising edge. Before the
first shift it shows bit 0 (invert), and after shift k it shows bit k. The bits shifted in
replace the segment, and after 49 shifts the first bit shifted in stands in bit 0. The
master shifts 49 times per block in the chain.

A read is a capture, the wait given below, then 49 shifts. A write is 49 shifts
that bring the new configuration into bits 3:0 (4:0 in the ECO revision), then an update. Both can be combined by
shifting the new values in while the captured ones come out.

Snapshot handshake
------------------

The snapshot crosses between the clocks through a four-phase level handshake. The request
is a ring_clk flop, synchronized into clk by two flops, and the acknowledge is a clk flop,
synchronized into ring_clk by two flops.

#. A capture with the handshake idle (request 0 and synchronized acknowledge 0) sets the
   request and arms the load.
#. When the clk side sees the request with its acknowledge at 0, it loads the snapshot
   register with {row_count, stripe_count, run_overflow, ref_overflow, format_error} and
   sets the acknowledge. The register holds still while the acknowledge is 1.
#. When the ring side sees the acknowledge with its request at 1, it loads segment[48:6]
   from the snapshot register and sets segment[5], provided the load is still armed and no
   command is sampled at that edge. It clears the request and the armed flag in either case.
#. The clk side clears the acknowledge when it sees the request at 0, and the handshake is
   idle again once the ring side sees the acknowledge at 0.

Any ring_shift or ring_update sampled after the capture disarms the load, so a snapshot
never lands on bits in transit.

When the capture finds the handshake idle, clk runs at 75 or 80 MHz or at least as fast as
ring_clk, and rst_n stays high, the snapshot lands at or before the sixth rising ring_clk
edge after the capture edge. The master therefore keeps all three commands low at those six
edges and shifts from the seventh edge on. snapshot_valid, shifted out as bit 5, tells
whether the snapshot landed. After the load the handshake is idle again within another six
edges, so a capture that follows a complete 49-bit read always finds it idle.

Configuration changes
---------------------

An update takes effect at a stripe boundary, and short_run_enable of the ECO revision
follows the same rules as the other configuration bits. The stripe in progress, and every row of it
that has not yet left, keeps the configuration with which it started. An update sampled at
a ring_clk edge at least five clk cycles before the edge that would take the next STRIPE
applies to that stripe, and the STRIPE waits until the new configuration has crossed, which
takes up to one ring_clk cycle and nine clk cycles from the update's edge. An update sampled
later applies to that stripe or to the one after it. All bits written by one update apply
to the same stripe, and so do all bits cleared by one ring_rst_n.

To apply a configuration at a known stripe, the master writes halt = 1 while the current
stripe is in progress, reads stripe_count until it shows that stripe as complete, then
writes the new configuration with halt = 0 in one update. The next stripe starts with it.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - rst_n
     - ring_rst_n
   * - assertion
     - asynchronous, in_ready and out_valid fall without a clock edge
     - asynchronous, ring_dout falls without a clock edge
   * - while asserted
     - in_ready = 0 and out_valid = 0, in_valid and out_ready are ignored
     - ring_dout = 0, ring_din and the commands are ignored
   * - release
     - at the second rising clk edge after the pin rises (E2)
     - at the second rising ring_clk edge after the pin rises (E2)
   * - first access
     - in_ready can rise at E3, so the first word can transfer at E4
     - commands sampled at E1 and E2 are ignored, and a command sampled at E3 is executed
   * - with test_mode = 1
     - the pin acts directly, and the domain leaves reset when the pin rises
     - the pin acts directly, and the domain leaves reset when the pin rises

Each reset must be held for the minimum length given in Gizycko-BMD specification,
section Resets, which also lists what each reset clears. After rst_n the first token must be
STRIPE, and the first stripe must load every tile that it uses.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - two or three commands at one edge
     - Only the first in the order capture, update, shift acts. A shift that loses does not
       move the segment and does not take ring_din.
   * - capture during a shift sequence
     - The capture acts at once. Bits 5:0 are replaced by the shadow and 0, so the bits in
       transit there are lost, and a snapshot request starts. The next shift disarms its
       load. The master must not capture inside a sequence.
   * - shift before the snapshot has landed
     - The load is disarmed and never lands. Bits 48:6 keep their shifted values,
       snapshot_valid reads 0, and the handshake completes on its own.
   * - update during a pending snapshot
     - The shadow takes segment[3:0] (segment[4:0] in the ECO revision) and the load is
       disarmed. snapshot_valid reads 0.
   * - capture while busy
     - The capture loads bits 5:0 at once, disarms the earlier load and is held pending.
       The earlier handshake completes without a load, and a new request starts once the
       handshake is idle at an edge without a command. Its snapshot lands at or before the
       18th rising ring_clk edge after the capture. A shift or update while it is pending
       cancels it, and snapshot_valid then reads 0.
   * - configuration change in mid-stripe
     - An update or a ring_rst_n in mid-stripe leaves the stripe unchanged to its last
       row. The new configuration, or the reset value after ring_rst_n, applies from the
       next stripe.
   * - out_ready low during a stripe change
     - The next STRIPE waits until the old stripe's last row has left. in_ready falls once
       the buffers are full. The old rows leave with the old configuration when out_ready
       rises, and no word is lost. Tile loads and runs of the new stripe wait behind them.
   * - format error with rows in flight
     - Every row whose ending token was decoded before the faulty token leaves in order,
       under out_ready as usual, and nothing after it. out_last is sent only if the
       stripe's last row is among them. in_ready falls once the input buffer is full and
       stays low until rst_n.
   * - ring_rst_n during a snapshot
     - The segment, the shadow, the request, the armed and pending flags and the acknowledge
       synchronizer clear, and nothing lands. The clk side drops its acknowledge within three
       clk cycles. The next capture after the release completes normally.
   * - rst_n during a snapshot
     - The clk side clears its acknowledge and does not answer while rst_n is low. A
       snapshot already acknowledged can still land at or before the second ring_clk edge
       after rst_n falls, with the values from before the reset. A shift or update while
       rst_n is low disarms the load, so every bit in transit arrives intact and
       snapshot_valid reads 0. A request still armed when rst_n rises is answered then, with
       the counters and errors that the reset cleared.
   * - rst_n and ring_rst_n together
     - Both domains reset. The parser's first STRIPE waits until the ring side has left
       reset and its cleared shadow has passed to the clk side, about three ring_clk cycles
       and three clk cycles after ring_rst_n rises, so the first stripe after the release
       runs with the reset configuration.
   * - halt set in mid-stripe
     - The stripe finishes and leaves. The next STRIPE is not taken until halt returns to
       0, and in_ready falls once the buffers are full.
