=========================
Gizycko-BMD specification
=========================

Gizycko-BMD expands a compressed layout stripe into bitmap rows 256 pixels wide for one
beamlet group of the blanker-side data chip of a multi-beam mask writer. The data chip
carries four of these blocks. Compressed 32-bit words arrive from the fiber deframer over a
valid/ready link on the west edge, and finished rows leave as 64-bit valid/ready words on
the east edge towards the row drivers. A daisy-chained register ring holds the
configuration and reads the counters.

The block is one flat sky130hd block of about 26,700 standard cells (logic_cells of the
synthesized netlist) and six sky130_sram_2kbyte_1rw1r_32x512_8 macros of 512 words of
32 bits. It runs on ``clk`` at 75 MHz, or at 80 MHz in the grade of section `80 MHz grade`_.
The ring runs on ``ring_clk`` at 20 MHz,
asynchronous to ``clk``. What is seen at the ports and in the ring is specified in the
document Gizycko-BMD interface.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - input buffer
     - ``bmd_in_buffer``
     - two-word skid buffer, in_ready from a flop
   * - parser
     - ``bmd_parser``
     - 96-bit bit buffer, one token a cycle, field extraction, format errors
   * - dictionary
     - ``bmd_dict``
     - 64 tiles of 32 x 32 pixels in four SRAM banks, a read capture register at each bank,
       bank select
   * - scheduler
     - ``bmd_sched``
     - reference queue, table of active references in flops, row and band counters, one
       fetch a cycle, stripe barrier
   * - placement lanes
     - ``bmd_lane`` (LANES instances)
     - copy position, clip, rotation of the tile row, slice index
   * - row builder
     - ``bmd_row``, ``bmd_row_group`` (GROUPS instances)
     - row controls, and eight bit groups that each hold four bits of every 32-pixel slice:
       lane decode, accumulator, two images, run mask, configuration, row register and
       output word selection
   * - run queue
     - ``bmd_run_queue``
     - two SRAM banks ping-ponged by band, write packer, row run counts, read sequencer
   * - run decoder
     - ``bmd_run_decoder``
     - two runs a cycle into registered start and end positions, position loop
   * - output
     - ``bmd_out``
     - word counter, skid and output flops for four 64-bit words a row
   * - ring
     - ``bmd_ring``
     - ring_clk segment, configuration shadow, snapshot request
   * - status
     - ``bmd_status``
     - counters, sticky errors, snapshot register
   * - wrappers
     - ``bmd_sram``, ``bmd_clock_gate``, ``bmd_sync``, ``bmd_reset_sync``
     - SRAM macro, sdlclkp clock gate, two-flop synchronizer, reset synchronizer with test
       bypass

.. list-table:: Parameters
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - LANES
     - 10
     - placement lanes, copies placed per fetch (6 to 10 allowed, the count whose netlist
       came nearest to the planned size at the first synthesis)
   * - GROUPS
     - 8
     - bit groups of the row builder, GROUP_BITS = ROW_BITS / SLICES / GROUPS = 4 bits of
       each slice a group
   * - REF_QUEUE
     - 8
     - entries of the reference queue
   * - ACTIVE_REFS
     - 16
     - references active in one row
   * - ROW_BITS
     - 256
     - pixels a row
   * - run bank
     - 1,024
     - 16-bit run entries a bank (512 words of 32 bits)

Stream format
=============

The stream is a bit string. Each input word is taken most significant bit first, so
in_data[31] is the earliest bit of its word. Tokens follow each other without alignment,
except after the last row of a stripe (see `Alignment after a stripe`_). A token starts
with a prefix-coded header. Its fields follow the header in the order listed, each an
unsigned binary number sent most significant bit first.

.. list-table:: Tokens (header bits listed first bit on the left)
   :header-rows: 1
   :widths: 12 10 58 20

   * - Token
     - Header
     - Fields after the header (bits)
     - Bits in all
   * - RUN
     - 000
     - gap (8), len (8)
     - 19
   * - RUN_E
     - 001
     - gap (8), len (8), and the token ends the row
     - 19
   * - RUN2
     - 010
     - gap0 (8), len0 (8), gap1 (8), len1 (8)
     - 35
   * - RUN2_E
     - 011
     - gap0 (8), len0 (8), gap1 (8), len1 (8), and the token ends the row
     - 35
   * - EOR
     - 100
     - none, ends a row that has no runs
     - 3
   * - REF
     - 101
     - tile (6), x (8), pitch (8), count_m1 (4), rows_m1 (10)
     - 39
   * - TILE
     - 1100
     - tile (6), then 32 payload rows of 32 bits, row 0 first
     - 10 + 1,024
   * - BAND
     - 1101
     - none
     - 4
   * - STRIPE
     - 1110
     - bands_m1 (8)
     - 12
   * - reserved
     - 1111
     - base revision: none, the code is a format error. ECO revision: the short run pair,
       gap0 (3), len0 (3), gap1 (3), len1 (3)
     - 16 (ECO)

The six row tokens have 3-bit headers and the other four have 4-bit headers, so the code
is complete and every token's length follows from its header. Fields ending in ``_m1``
carry the count less one.

A TILE payload row is 32 stream bits read as a value R whose first bit is R[31]. Tile
pixel j (j = 0 to 31, in increasing x) is R[j].

A run is kept in the run queue as a 16-bit entry {gap, len} with gap in bits 15:8. RUN2
and RUN2_E give two entries in stream order. The short run pair of the ECO revision is
given in section `ECO revision`_.

Grammar
-------

::

   stream := stripe*
   stripe := STRIPE TILE* band{bands_m1 + 1}
   band   := BAND row{32}
   row    := REF* (RUN | RUN2)* (RUN_E | RUN2_E | EOR)

A stripe has bands_m1 + 1 bands of exactly 32 rows, so at most 8,192 rows. Rows are
numbered from 0 at the first row of the stripe (13 bits). A row's REF tokens come before
its runs, and its ending token closes its reference list, so a row never waits for a later
token. In the ECO revision the short run pair may stand wherever RUN may.

Alignment after a stripe
------------------------

After the ending token of the stripe's last row, the rest of the input word that holds the
token's last bit is discarded, and the next STRIPE starts on a word boundary. Nothing is
discarded when that last bit is bit 0 of its word. The discarded bits may hold any value.

Pixels of a row
===============

A row has 256 pixels, and pixel x is bit x of the row.

A REF decoded in row r (r being the number of the stripe's rows that ended before it) is
active in rows r to r + rows_m1 and ends early at the end of its stripe. In row r + d it
uses tile row (d mod 32). It places count_m1 + 1 copies, and copy i sets pixel
x + i * pitch + j wherever tile pixel j is 1. Pixels beyond 255 are dropped. A pitch of 0 is
legal and makes the copies coincide. The tile image of a row is the OR of every copy of
every reference active in it.

Each row starts at position p = 0. A run covers the pixels from p + gap up to but not
including p + gap + len, and moves p to p + gap + len. The position grows past 255 without
wrapping, and pixels beyond 255 are dropped. A len of 0 is legal. Runs of one row do not
overlap, and the run mask is their union.

The row value combines the tile image and the run mask with the stripe's configuration
bits, each applied to all 256 bits::

   row = ((image AND NOT refs_off) XOR (mask AND NOT runs_off)) XOR invert

A row leaves as four 64-bit words in the order w = 0 to 3, and bit k of word w is pixel
64w + k. out_last is 1 on word 3 of the stripe's last row.

A reference to a tile that has not been loaded since the last rst_n gives undefined pixels.

Pipeline
========

The input buffer passes a word accepted at a clock edge to the parser in the next cycle.

The parser keeps a 96-bit bit buffer and its fill count. In each cycle it appends the head
word of the input buffer when the fill left after the cycle's token (the fill less the bits
that the token consumes) is at most 64 bits. In
each cycle it decodes at most one token, the one at the head of the buffer, once all its
bits are present and the unit it feeds can take it. A REF is decoded only when the
reference queue has room, and a run token (RUN, RUN_E, RUN2, RUN2_E, EOR) only when the run
queue can take it. A TILE takes one cycle for its header and tile field, then one cycle per
payload row, which is written into the dictionary in that cycle. The alignment after a
stripe takes one cycle of its own, right after the last row-ending token of the stripe. The
length decode and the shift of the bit pointer form a loop that closes in one cycle.

The scheduler holds the reference queue and a table of 16 active references in flops.
Admission moves the queue head into a free table entry when its start row is the row being
issued or the next one. A row is issued once its ending token has been decoded and its
references admitted. The scheduler then makes one fetch a cycle. A fetch is one
reference's group of up to LANES copies in the current row, so a reference of c copies
takes ceil(c / LANES) fetches. A row with no reference sends one empty fetch. The last
fetch of a row carries the last-of-row tag. The scheduler holds back a row while the row
builder has no room for its image.

.. list-table:: Fetch pipeline, one stage a cycle
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Action
   * - S0
     - The scheduler drives the bank's chip select, tile and row. The bank is tile[5:4]
       and the address {tile[3:0], row}.
   * - S1
     - The SRAM reads on port 0. Its data is valid after the falling edge and is captured
       in the bank's capture register at the next rising edge.
   * - S2
     - Bank select, and broadcast of the tile row with the fetch descriptor to the lanes.
   * - S3
     - Fetch g of a reference covers its copies from g * LANES on, and lane k takes copy
       i = g * LANES + k at position x + i * pitch (12 bits). The lane is valid when that
       copy exists and the position is at most 255. It rotates the tile row left by the
       position mod 32 and registers the word with its slice (position / 32) and split
       (position mod 32).
   * - S4
     - Each slice ORs in the bits of every valid lane word that fall into it. Bits of a word
       below its split belong to the next slice and are dropped beyond slice 7. Each bit
       group does this for its own bits.

The row builder is divided into eight bit groups. Row bit j = 32s + b lies in slice s and
in group b / 4, so group q holds bits 4q to 4q + 3 of every slice, 32 row bits. Bit b of a
lane word reaches group b / 4 only, and output word w takes bit b of slices 2w and 2w + 1, so
the selection of an output bit stays inside its group. Each group decodes the upper and
lower slice of every lane from its valid, slice and split, and has its own clock gates for
the accumulator, each image, the row register, and the mask's partial and hand-over
registers. The tag, image and row controls, the run decoder's position loop and the output
unit's word counter exist once and are broadcast to the groups.

Contributions reach the accumulator in issue order, so one accumulator serves every row. It
starts afresh after a tagged fetch.

The run queue writes each band's entries into a run bank and keeps the run count of every
row in flops. The run decoder takes two runs of one row a cycle, so a row of n runs takes
ceil(n / 2) cycles and a row with no run one cycle. Its position loop closes in one cycle.
Start and end positions are registered and sent to every bit group, which accumulates its
part of the row's mask. Pixel j = 32s + b lies below a bound e when s < e[8:5], or s = e[8:5]
and b < e[4:0].

After its tagged fetch a row image waits for the run mask of the same row. The row builder
then forms the row value and hands it to the output unit, which sends one word a cycle while
out_ready is 1.

Latencies
---------

The latencies below are constants of the RTL. They are measured once on the RTL and then
entered here and in the reference model. The testbench compares the cycle of every row's
first output word against the model in runs where in_valid and out_ready stay high.

.. list-table::
   :header-rows: 1
   :widths: 12 32 36 20

   * - Symbol
     - From
     - To
     - Cycles
   * - L_in
     - transfer of an input word
     - first cycle in which the parser can decode its bits
     - 2
   * - L_issue
     - decode of a row's ending token
     - the row's first fetch at S0, when nothing else holds it back
     - 2
   * - L_out
     - a row's last fetch at S0
     - out_valid of the row's first word, when its run mask is ready
     - 6
   * - L_run
     - decode of a run token
     - transfer of its entries to the run decoder, when the row has ended
     - 6
   * - L_mask
     - the last transfer of a row's runs to the run decoder
     - out_valid of the row's first word, when its image is ready
     - 4

A row with runs is normally held by its run mask. The run queue writes a run into its bank
in the cycle after the run's token is decoded, two runs a bank word with the first in the
low half, but the second run of a token that starts in the high half of a word goes into
the next word a cycle later. The queue reads the bank in stream order, one word a cycle, up
to eight entries ahead of the run decoder, and it does not read a word in a cycle in which
that word is written. The runs of a row are transferred to the decoder two at a time in
stream order, one transfer a cycle, from 2 cycles after the row's ending token is decoded.
A run transfers no earlier than L_run after its token is decoded, plus one cycle for each
of these cases that applies to it:

* it is the second run of a token that starts in the high half of a bank word,
* it lies in the low half of a bank word whose high half is written in the cycle in which
  the run would otherwise be read.

Runs that are already waiting in the queue when the row's ending token is decoded, at most
eight, are therefore transferred from 2 cycles after that token, two a cycle. Transfers
pause while the decoder holds a finished row behind a mask that the row builder has not yet
taken. The first word leaves L_mask after the last transfer, which for a row of up to eight
runs is 10 to 12 cycles after its last run token is decoded: 12 when that token's last run
meets both cases. A row without runs is sent to the decoder one cycle after its ending token
and is held by its image. The scheduler holds a row's last fetch until the row builder has
room for a second image. A stripe's second row leaves START_LEAD = 4 cycles later than these
figures give (section `Throughput`_).

Throughput
==========

A row occupies the output for max(4, F, ceil(R / 2)) cycles when nothing else limits it. F
is the sum of ceil(count / LANES) over the references active in the row, and R is its number
of runs. The parser decodes one token and takes at most one 32-bit word a cycle.

The sustained rate is one row in four cycles, 256 bits x 75 MHz / 4 = 4.8 Gb/s, or 5.12 Gb/s
in the 80 MHz grade. It holds
while every row needs at most four references of at most LANES copies each, at most eight
runs, and at most four tokens and 128 bits of the stream, a BAND token counted with the row
after it. The promise of four references a row is read this way because a reference of more
than LANES copies takes more than one fetch. The rate is not promised for a stripe in which
a row exceeds these limits.

The rate applies within a stripe and is counted from the first word of the stripe's second
row to its out_last word. A row within the promise leaves 8 to 12 cycles after its ending
token is decoded: its image gives 8 to 11 (L_issue + F - 1 + L_out with F of 1 to 4), and its
run mask at most 12, since a run transfers at most L_run + 2 after its token is decoded, one
cycle for each case of section `Latencies`_, and the row leaves L_mask after its last
transfer. The parser keeps at most the lead over the output that the stripe's second row
gives it. The row builder therefore holds a stripe's second row for START_LEAD = 4 cycles
once its image and run mask are ready, the difference between the slowest and the fastest
row, so that a slower row later in the stripe still leaves on time. The first row leaves
from a drained pipeline, so its spacing to the second row is left out. Between stripes the
block drains, takes the STRIPE token and loads the stripe's tiles at one payload row a cycle,
and that time, four cycles of it for the lead, is not part of the rate either.

Ordering rules
==============

Stripe barrier
--------------

A STRIPE token is taken only when all four conditions hold:

* the block is drained, which means the previous stripe's last row has left the output port
  and every unit is idle,
* cfg_load is 1,
* the configuration has settled (section `Configuration loading`_),
* halt is 0.

Because the barrier waits for the output port, TILE writes never overtake reads of the old
dictionary, the new stripe's runs never overwrite runs of the old stripe that are still
undecoded, and a new configuration never reaches a row of the old stripe. The old stripe's
rows are closed by their own tokens, so the wait ends once out_ready lets them leave.

Configuration loading
---------------------

The configuration crosses from the ring domain as one word. The ring side keeps the shadow
register and an update mark, a flop that is low while ring_rst_n is asserted and for the
ring_clk cycle that starts at each update's edge, and high otherwise. Only the mark has a
two-flop synchronizer into clk. The clk side holds the configuration register (cfg) and takes
the whole shadow into it at an edge where three conditions hold:

* cfg_load is 1,
* the synchronized mark is high,
* an update has been seen since the last take (the mark seen low), or rst_n has been asserted.

cfg_load is a flop in the parser. It is set during rst_n, it is 1 in every cycle that follows
a cycle in which the parser was between stripes and the block was drained, and it falls at
the edge that takes STRIPE. The register therefore never changes during a stripe, and a
configuration change never reaches a row of the old stripe.

The configuration has settled when the synchronized mark is high, no update has been seen
since the last take, and no take happened at the last three edges. An update changes the
shadow at the edge at which its mark falls, and the constraints bound the mark's and every
shadow bit's path into clk at one clk period. A take that meets bits in transit is therefore
followed within three edges by the mark seen low, so STRIPE waits out those edges and then
waits for the next take, which follows the mark's rise one ring_clk cycle after the update's
edge and finds the shadow still. Every stripe thus starts with the bits of one update, old or
new. An update whose ring_clk edge comes at least five clk cycles before the edge that would
take the next STRIPE applies to that stripe, and the STRIPE waits until it has been taken.

The configuration register is not reset. It takes the shadow during rst_n while the mark is
high, so the configuration survives rst_n, and the first STRIPE after rst_n waits for a take
after the release. A ring_rst_n holds the mark low, so the next STRIPE waits until the ring
side has left reset and its cleared shadow has been taken, which is about three ring_clk
cycles and three clk cycles after ring_rst_n rises.

halt = 1 keeps the next STRIPE from being taken. The rows of the current stripe still
finish, and in_ready falls once the input buffer is full.

Run banks
---------

* Band k of a stripe goes to run bank k mod 2, with bands counted from 0 in each stripe.
* Entry n of a band lies in word n / 2 (rounded down), in bits 15:0 for even n and in bits
  31:16 for odd n. Rows are not aligned to words and no row marker is stored. The run
  counts of the 32 rows of each bank are kept in flops.
* Entries are written through the byte-lane write mask, never by read-modify-write.
* The run banks are written through port 0 and read through port 1, whose clock is clk and
  whose chip select comes from the reader. Port 1 never reads an address in the cycle in
  which port 0 writes it.
* The parser writes band k only after band k - 2 has been fully decoded. The decoder reads
  a row once its ending token has been written, so the banks hold the parser's lead of up
  to one band.
* The decoder keeps the other half of a word for the next row only if that half was written
  before the word was read. Otherwise it reads the word again when it needs that half. A
  bypass from the write packer into the held half is an equivalent implementation.

Tile dictionary
---------------

The dictionary banks use port 0 only. Port 1 is parked with csb1 high and clk1 low. Tiles
are written only between STRIPE and the stripe's first BAND, while the barrier keeps every
read away. Tiles persist across stripes and across ring_rst_n, but not across rst_n, after
which every tile must be loaded again before a reference uses it.

Errors
======

The block keeps three sticky errors, format_error, ref_overflow and run_overflow, which
only rst_n clears. On any error the parser stops taking tokens and words. The input buffer
then fills, and in_ready stays low until rst_n.

A format error is detected when the header of the offending token is at the head of the
parser. The format errors are:

#. the reserved header 1111 in the base revision, and in the ECO revision while
   short_run_enable is 0,
#. TILE anywhere but between STRIPE and the stripe's first BAND,
#. BAND outside a stripe, before the current band's 32 rows have ended (except the first
   BAND after the stripe header), or after all bands_m1 + 1 bands have been opened,
#. STRIPE while a stripe is open,
#. a row token (RUN, RUN_E, RUN2, RUN2_E, EOR, REF, and the ECO's short pair) outside a band,
   which is before the first BAND of a stripe or after a band's 32nd row and before the next
   BAND,
#. any token but STRIPE between stripes, which includes the first token after rst_n.

.. list-table:: What leaves after an error
   :header-rows: 1
   :widths: 18 42 40

   * - Error
     - Cause
     - Rows that leave
   * - format_error
     - one of the format errors above
     - every row whose ending token was decoded before the faulty token, and nothing after
   * - ref_overflow
     - more than 16 references active in some row, counting each reference in every row
       where it is active
     - the rows before the first such row, which does not leave, nor does any later row
   * - run_overflow
     - the 1,025th run of one band, counted over all its rows
     - the rows before the row of that run. The run is not stored and its row never ends.

out_last is sent only if the stripe's last row leaves.

Configuration and status
========================

The base revision has four configuration bits. invert, runs_off and refs_off enter the row
value, and halt holds the next stripe. The ECO revision adds short_run_enable, which makes
the reserved header a short run pair.

The status unit counts the rows whose last word has left (row_count, 24 bits) and the
stripes whose out_last word has left (stripe_count, 16 bits). Both wrap. The counters and
the three errors reach the ring through a snapshot register. The ring segment, its commands
and the snapshot handshake are specified in Gizycko-BMD interface.

Resets
======

Each reset is active low, asserted asynchronously and released through a two-flop
synchronizer. With test_mode = 1 the pins drive the domain resets directly. The ports'
behaviour at assertion and release is given in Gizycko-BMD interface, section Resets at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - rst_n
     - ring_rst_n
   * - domain
     - clk
     - ring_clk
   * - clears
     - every clk-domain flop except the configuration register, the update mark's
       synchronizer and the snapshot register, which covers the queues, tables, run counts,
       counters, errors and the clk side of the snapshot handshake
     - the ring segment, the configuration shadow, the ring side of the snapshot handshake
   * - keeps
     - the configuration (shadow and configuration register), the snapshot register, the
       ring domain
     - the clk domain and the dictionary
   * - memories
     - dictionary and run banks undefined
     - untouched
   * - minimum length
     - 3 clk cycles and 3 ring_clk cycles, with both clocks running
     - 3 ring_clk cycles with ring_clk running

The asynchronous clear needs no clock edge. The minimum length lets the reset synchronizer
settle and lets the configuration crossing load during rst_n, and the ring_clk cycles of
rst_n let a snapshot that the clk side has already acknowledged land before the clk side can
answer again. For ring_rst_n it also lets the clk side see the cleared snapshot request and
drop its acknowledge, which takes three clk cycles and so fits whenever clk runs at least as
fast as ring_clk.

A ring_rst_n alone returns the configuration to its reset value at the next stripe, and the
stripe in progress keeps its configuration. The next STRIPE waits until the ring side has
left reset (section `Configuration loading`_). A rst_n alone drops the rows in flight, and a
stripe cut by it sends no out_last.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 12 12 28

   * - Mode
     - clk period
     - ring_clk period
     - scan_en
     - test_mode
     - Use
   * - func
     - 13.333 ns
     - 50 ns
     - 0
     - 0
     - operation
   * - shift
     - 50 ns
     - 50 ns
     - 1
     - 1
     - scan shift

Every flop is a scan flop. The clk domain is stitched into eight chains (scan_in[7:0] to
scan_out[7:0]) and the ring_clk domain into one (index 8), so no chain crosses between the
clocks and no lockup latch is needed. The chains are stitched in the layout after the first
global placement, each through the flops of one strip of the die, the strips following each
other from west to east. Every chain ends on a register that its domain's reset clears, and
never on the first stage of a synchronizer. The stitch chooses the nearest such register;
a register that reset clears but that loads every cycle takes unknown data at the first
edge after reset, so the closure stage on the routed database ends each chain whose last
register has no load enable on the nearest enabled cleared register of the same chain
instead, and feeds the port's own cells from a new buffer beside it. scan_out is therefore
known once the resets have acted, and it is never driven by a flop that can go metastable. Each scan input passes
through its port buffer and then two delay cells (dlygate4sd3_1) before the chain's first
flop, because in shift mode the input reaches that flop long before its late clock and
would otherwise miss hold. Every clock gate is an sdlclkp cell with SCE on scan_en, so
gated flops shift. test_mode bypasses both reset synchronizers, and the reset pins then act
directly. The RTL ties scan_out low.

Floorplan
=========

The six macros stand in two rows and three columns east of a west column, with a channel of
logic between the rows. The macro columns and the west column fix the width and the
utilization fixes the height, so the core is about twice as wide as it is tall.

Derivation
----------

The macro measures 683.1 x 416.54 um. The columns stand at a pitch of 728.1 um, which leaves
gaps of 45 um for each macro's control pins and clock. The dictionary banks are flush with
the top and bottom of the core, the run banks stand inside that line (section `Margins`_),
and the third column is flush with the core's east edge. The west column holds the clock
root and the south pins and is at least 50 um wide. The run queue's placement region keeps
its cells in the channel and out of the column (section `Placement`_).

Utilization is the synthesized standard-cell area A, with every flop counted as its scan
flop and the spare cells counted with it (section `Spare cells`_), over the core less the macros and their 10 um placement halos on every side that does
not touch the core edge. The floorplan is built at the specified 45%. With its halos a
dictionary bank of column 2 blocks 703.1 x 426.54 um, one of column 3, flush with the east
edge, 693.1 x 426.54 um, and a run bank, with halos above and below, 703.1 x 436.54 um. The
flow takes A from the netlist, so the height follows the netlist. The values below are
those of the current netlist.

.. list-table::
   :header-rows: 1
   :widths: 24 51 25

   * - Quantity
     - Formula
     - Value
   * - macro span
     - S = 2 x 728.1 + 683.1
     - 2,139.3 um
   * - core width
     - W = 50 + S, rounded up to whole 0.46 um sites
     - 2,189.60 um
   * - west column
     - W - S
     - 50.30 um
   * - cell area
     - A, measured, with the spares
     - about 285,100 um\ :sup:`2`
   * - placeable area
     - P = A / 0.45
     - 0.634 mm\ :sup:`2`
   * - blocked area
     - B = 2 x 703.1 x 436.54 + 2 x (703.1 + 693.1) x 426.54
     - 1.805 mm\ :sup:`2`
   * - core height
     - H = (P + B) / W, in whole 2.72 um rows
     - about 1,114 um (410 rows)
   * - outline
     - W / H, held within 1.9 to 2.1
     - about 1.97:1
   * - channel
     - H - 2 x 416.54 between the dictionary banks, 2 x 27.6 um less between the run banks
     - about 281 um and 226 um
   * - die
     - W + 2 x 5.06 by H + 2 x 35.36, plus any rows of extra south margin below
     - 2,199.72 x about 1,186 um

The core's lower edge lies on the row grid, so the north macros' top edges are brought to
1.15 um above the 6.9 um routing grid by the choice of the row count and of the margin. The
flow tries up to four rows more or fewer than H gives and up to three rows of extra south
margin and keeps the pair that comes nearest. The channel's routes into the gaps routed with
the top edges from 0.8 to 1.5 um above the grid and overflowed at 2.5 and 3.6 um, and the
floorplan check accepts 0.35 um either side of the aim. Of the pairs whose utilization lies
within one point of 45%, the flow takes the first that comes nearest the aim, trying the
fewest rows changed first. The current build has 410 rows and one row of extra south margin
(1,115.20 um, a core of 1.96:1 with channels of 282 um and 227 um) and its north macros' top
edges stand 0.98 um above the grid. Release 1.1, without spares, had 406 rows (1,104.32 um).
The README gives
the built outline, the measured area, the utilization by this definition and sign-off's
utilisation_pct, which counts the cells, the tap cells and the macros over the core.

Utilization
-----------

As first built, the row builder was laid out by slice. The lanes broadcast ten rotated
32-bit words, each with its slice and split fields, to all eight slices, the run mask came
as a 256-bit bus from the run decoder, and the row register fed the output unit's 256-bit
word mux. Every vertical cut through the row builder of the placed design was crossed by
900 to 970 signal nets, and this was the most crowded part of the channel. On the outline of
that time, 45% left a channel of about 238 um under columns 2 and 3. Three attempts at that utilization
overflowed in global routing: the plain floorplan, a density limit over the crossbar, and
the 50 um margins, the last with 2,261 tracks of overflow once the clock tree and its repair
were in. A sweep from 30% to 40% with west columns of 80 to 120 um routed clean up to 36%,
stopped at the clock tree at 38% and overflowed at 40%. The run records Placement 4,
Placement 6 and Placement 7 give these results. Release 1.0 was built at 35% with a 90 um
west column and 60 um gaps.

The row builder is now built by bit group (section `Pipeline`_), and each group's mask and
word selection are local. The cut count of the document Netlist checks (section Group
boundaries), taken on the synthesized netlist with the groups in order along the row
builder, finds at most 568 nets across a group boundary. The netlist before the groups,
with its row-wide registers assigned to bit groups in the same way, gives 607, so the change
itself removes about 6% of the nets at the worst boundary. The 1,146 of that netlist are
counted across slice boundaries and are not comparable. Most of the 568 are broadcast lane
fields, run bounds and controls. A lane word bit reaches one group only, so the count leaves
out the 320 lane word nets, although each of them runs from its lane register to its own
group.

The groups were then placed at 45% on an outline redesigned for them, with 45 um gaps, a
50 um west column, 45 um margins, the run banks turned so that their read port faces the
channel and the stream ports in the channel's band (run record Placement 8). The best run
overflowed by 333 tracks after placement and 615 after the clock tree and its repair. The
placer spreads every group over the channel, about 450 lane nets cross its middle, and at
45% the run queue's count table spills into the west column and overfills its vertical
tracks. Holding the groups or the lanes in boxes made both far worse.

A second round (run record Placement 9) kept each unit's cells together through global
placement. Synthesis kept the module hierarchy across its borders, so that every cell is
named by its unit, and built each bit group in place, so that it decodes the raw lane fields
itself and 90 nets reach every group in place of about 800 decoded selects. The groups were
then held in order on either side of the lanes, and the parser, the run queue and the
scheduler in that order from the west end, in regions that are removed after global
placement. With 35 um margins that outline (core 2,189.60 x 1,104.32 um, die 2,584,759
um\ :sup:`2`) routed with no overflow and no violation, and it is the built floorplan.

Track budget
------------

In sky130hd only met1 and met3 run east to west, and the macros block met1 to met4, so every
net that the placed design spreads along the channel needs a horizontal track at each
vertical cut it crosses. The router's own grid, read after a global route, gives 20 or 21
met1 tracks and 11 or 12 met3 tracks to each 6.9 um gcell, about 5% more than the 0.68 um
pitch of met3 puts there, so the figures below are the router's. Its usage includes the met1
that cell pins and rails take.

.. list-table:: Worst cut under columns 2 and 3, by the router's count
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Layout
     - capacity a cut
     - after placement
     - after the clock tree
     - overflow after the tree
   * - 35%, the outline of release 1.0 (run record Release 3)
     - 1,228
     - 1,193 (97%)
     - 1,196 (97%)
     - none
   * - 45%, flat synthesis, placed freely (Placement 8, run v1)
     - 1,072
     - 1,092 (102%)
     - 1,117 (104%)
     - 615 tracks
   * - 45%, bit groups built in place and units held in order (Placement 9)
     - 1,166
     - 1,074 (92%)
     - 996 (85%)
     - none

At the worst cut of run v1 (x = 1,600 um) 1,052 signal nets crossed, mostly lane words and
the decoded slice and split selects that synthesis shared between the groups. Its clock stage
added 3,484 cells and removed 1,953: 384 clock buffers, 58 clock gate copies, 2,194 buffers,
7 delay cells and about 840 gates rebuilt by the timing repair, 150 to 210 new buffers in
every 200 um of the channel, most of them on the long lane nets and on the run queue's nets
in the west column. Per-group decode, groups in order beside the lanes and the west end's
units in the channel take the worst cut to about 910 signal nets, and the tree then adds no
overflow.

Margins
-------

The die extends 5 um beyond the core on the west and east and 35 um on the north and south,
each rounded up to whole sites or rows. The run banks are read through port 1, whose read
data may drive only about 28 fF and has only the half cycle after the falling clock edge, so
they are turned to face the channel with that port (section `Placement`_). The north and
south margins then carry the nets of their write port, whose data, mask and address pins lie
on the macro edge that faces the die edge. These nets have a whole cycle and run round the
macro through the gap to column 2, not through the narrow west column. They are at least 42
nets a bank, which need about 30 um at the 0.68 um pitch of met3. With 25 um margins the
global route found too few tracks for such nets and sent them over the macros.

The run banks stand 27.6 um inside the core edge, four steps of the 6.9 um grid so that
their top edges keep the grid offset, and the rows between their write-port pins and the
core edge hold the buffers that drive those pins. The dictionary banks stay flush with the
core edge. Their parked port-1 pins are tied off through the north and south margins, and
those on the east edge of the third column through the east margin.

Placement
---------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place
     - Contents
   * - west column
     - x from 0 to W - S, full height
     - clock root, with the south pins on its edge
   * - north macro row
     - dictionary banks R0, port 0 facing south, flush with the core top. Run bank 0 R180,
       port 1 facing south, 27.6 um below the core top
     - columns 1 to 3 from the west: run bank 0, dictionary banks 0 and 2
   * - south macro row
     - dictionary banks MX, port 0 facing north, flush with the core bottom. Run bank 1 MY,
       port 1 facing north, 27.6 um above the core bottom
     - run bank 1, dictionary banks 1 and 3
   * - macro columns
     - x = W - S, W - S + 728.1 and W - S + 1,456.2 um
     - the gaps carry the macros' control pins and clocks on their west edges, and the turned
       run banks' write-port control pins and clock on their east edges
   * - channel
     - between the macro rows
     - input buffer, parser, run queue and scheduler in that order from the west end, ring
       and status at the west end, run decoder at column 1, lanes and row builder under
       columns 2 and 3, output at the east end

Only 32-bit buses travel along the channel (tile rows, run words, run positions and write
data). The 256-bit structures stay together under columns 2 and 3, next to the dictionary
capture registers and the east edge. No signal crosses a macro, because the macros block
met1 to met4. The stream ports therefore lie on the west edge, level with the channel
between the run banks and beside the parser. The bitmap ports lie on the east edge within
the channel, and the clock, reset, ring and test ports on the south edge within the west
column less its halo, with clk at the southwest corner.
The 28 south ports share that width, so they may stand on every met2 track. The west and
east pins are on met3.

Global placement holds the units in regions of the channel, which are removed before the
scan chains are stitched and any repair runs. The lanes stand in a region centred 40 um east
of the gap between columns 2 and 3, next to the dictionary's read data. The eight bit groups
follow in output order on either side of them, each in a region sized for a density of 0.55,
and 60 um at the east end are left to the output unit. The parser, the run queue and the
scheduler follow each other from the west end, each sized for a density of 0.60, so that
every clock gate's registers stay together. Spread over the strips beside the run banks, the
scheduler's gates needed four buffer levels below them. The placer's inflation of crowded
cells stops at a density of 0.85, so that the rest of the channel is not packed full. Each
parser register keeps two free sites on its east side, which leaves room for the ECO's gates
in the length decode.

Every SRAM input but the clocks and the tied pins is driven by a buffer that stands 2 um
outside the macro's halo, level with its pin, and is held in place. The macro's LEF gives
its pins no antenna data, so long met4 wires that ended on them broke the side-area ratio in
sign-off while the router's own check saw nothing. Each reset pin also gets a port buffer,
which the general port buffering passes over because the pin feeds an asynchronous clear.

The core reset synchronizer's output reaches its 826 clear and set pins through a planned
buffer tree, built after global placement and before any repair. Its pins are grouped along
the longer side of their spread into leaves of at most 56 pins within 300 um (half the
perimeter), each driven by a buf_8 at its centre. Branch buffers (buf_16) at the centre of
at most eight leaves, a root at the centre of the branches and a feed beside the
synchronizer complete it, with a repeater wherever a buffer stands more than 800 um from its
driver. The tree's cells and nets are marked so that no repair rebuilds them. The reset
report of the final layout fails on more than six buffer levels, on levels that differ by
more than two between pins, on a missed recovery or removal slack at ss or ff, and on a
missed slew or load limit at a pin of the tree. ring_rst_n reaches its 58 pins through two
buffers and needs no tree.

The tie cells (conb_1) and the and2_0 cells carry one site of padding on either side at
every legalization, because their implant shapes break the npc.2 rule beside some
neighbours.

Spare cells
-----------

The base carries spare cells so that a late functional change is made in metal: the revision
rewires spares that stand in the base, and keeps every cell, place and fill cell of the base.
The spares are objects of the layout, not of the RTL. They are created after global placement,
before the scan chains and the reset tree are built, so that each spare flop joins a chain and
a reset tree of its clock and no later change touches a clock sink or a chain.

The mix is derived from the pending short run pair ECO first. Its stage maps 98 cells (three of
them flops) onto spares by function. Both revisions were also synthesized with the
combinational cells limited to the spare types (make spare-need), and the modules whose source
the patch changes (the top, the parser, the ring and the synchronizer) needed 81 cells more
than the base. The clusters at the west end (decode, entry, ring, config, and the reserve of the
status, input buffer, parser and run queue) hold, type by type, the larger of the two counts
with room to spare.

.. list-table:: What the pending ECO needs of each type
   :header-rows: 1
   :widths: 20 26 26 28

   * - Type
     - ECO stage's cells
     - Synthesized cones, added
     - Spares at the west end
   * - and2b
     - 31
     - 0
     - 47
   * - mux2
     - 20
     - 9
     - 32
   * - or2
     - 10
     - 13
     - 17
   * - mux2i
     - 7
     - 3
     - 8
   * - buf
     - 6
     - 0
     - 19
   * - a21o
     - 5
     - 11
     - 13
   * - inv, nand2
     - 3, 4
     - 7, 0
     - 24, 24
   * - and2
     - 3
     - 25
     - 26
   * - a31o, nor2
     - 2 each
     - 8, 0
     - 9, 20
   * - and4, nor3
     - 1 each
     - 0, 2
     - 3 each
   * - sdfrtp (flop)
     - 3
     - 3
     - 13

A general reserve of the same kinds, 16 cells a cluster (two inverters, a buffer, two each of
nand2 and nor2, and one each of and2, or2, and2b, a21o, a21oi, o21ai, mux2, xor2 and a flop),
stands in every unit of the channel. Every spare gate has drive 2 (the buffers drive 4), and
every spare flop is an sdfrtp_1, the type of the design's flops with a reset. Two percent of
the cell count is the usual reserve for a block that expects later changes. With the west
end's clusters sized for the pending ECO, the reserve of 22 clusters brings the total to 551
cells, 2.1% of the 26,747 synthesized cells. After the pending ECO the west end keeps room for
small changes of the general types but for at most one more change of the pending ECO's
profile (16 and2b, 14 mux2 and one mux2i left there), and the reserve clusters further east
hold general types only. The spare report of the ECO revision gives what is left by type.

.. list-table:: Clusters, placed by query after global placement
   :header-rows: 1
   :widths: 16 12 12 30 30

   * - Cluster
     - Count
     - Cells each
     - Anchor
     - Flops
   * - decode
     - 3
     - 25
     - drivers of the parser's kept decode nets
     - one on clk, reset tied off
   * - entry
     - 4
     - 24
     - the run queue's entry registers
     - none
   * - ring
     - 1
     - 16
     - the ring's registers
     - two on ring_clk, on ring_rst_n
   * - config
     - 1
     - 12
     - the configuration register
     - three on clk, reset tied off
   * - reserve
     - 22
     - 16
     - status, input buffer, parser, run queue (2), scheduler (3), run decoder, lanes (3),
       each bit group, output unit (2)
     - one on clk, on the core reset tree

A cluster with several copies splits its anchor's cells into equal parts along x and stands at
each part's median. Its cells are set in rows of at most 24 um around that point and legalized
with the rest. Each cluster has one tie cell, whose low output holds every spare input and
whose high output holds the reset of flops that are tied off, as the configuration
register's is, since the pending ECO's bit of that register is not cleared by rst_n. Spare outputs
are open. The tie cells, as every conb_1, carry one site of placement padding on each side at
every legalization, and the cluster rows leave two sites between cells. Each spare flop's
clock pin joins the clock port's net before the tree is built, so
the tree builder hangs it on an ungated leaf of its tap, and its scan input and output join a
chain of its clock when the chains are stitched. The gates, the tie cells and the tie nets are
held from creation through every repair, and the flops from the moment the tree is built,
since the tree builder stops on a flop that repair may not touch.

A change that needs a function that the mix lacks finds no spare, and the ECO stage stops and
names the function and the cell. Such a change is written from the mix's functions (an xor3
as two xor2, a flop with set as a flop with inverters, a hold delay from buffers). A latch or
a clock gate cannot be made from the mix. The flops of the decode and config clusters have
their reset tied off for the pending ECO's bit of the configuration register, so a later change that needs a cleared
state bit at the west end has the five reserve flops there.

The spares occupy 5,199 um\ :sup:`2` beside the synthesized cells' 279,922 um\ :sup:`2`.
Counted with the cells, they take the outline of release 1.1 (406 rows) to a utilization of
46.6%, outside the floorplan check's tolerance of one point, so the outline is derived again
with the spares in A. The row rule now keeps the utilization within one point of 45% and then takes the nearest
grid offset: 410 rows and one row of extra south margin (core 2,189.60 x 1,115.20 um, die
2,199.72 x 1,188.64 um, 2,614,675 um\ :sup:`2` against the locked 2,620,000), with the north
macros' top edges 0.98 um above the grid. The utilization is 44.8% with the spares and 44.0%
without them. The worst vertical cut under columns 2 and 3 is crossed by 982 signal nets after
placement and 948 after the clock tree (flow/cut_count.py on the placed and clock-tree DEFs),
against 1,014 and 975 in release 1.1, and no global route of the base overflows.

Clock structure
===============

clk enters at the southwest corner and reaches every register, the clock gates and the
clock pins of the six macros. The flow places the trunk, the branches and the clock gates
itself, and the tool builds the trees below the taps.

A clkbuf_16 beside the clock pin drives the whole trunk, north up the middle of the west column
to the channel's centre line and east along that line to the split at the core's centre,
about 1,700 um. A clkbuf_16 stage costs about 0.3 ns at ss before any wire, while 1,000 um
of trunk wire adds about 0.13 ns, so repeaters on the trunk would cost more than they save.
At the split each tap has a clkbuf_16 of its own, which drives one branch net to the tap's
clkbuf_16 buffer, so every tap is reached through the same three cells. The five taps serve
the west column, the three macro columns, which end at the centre lines of the gaps, and the
east end, the last 280 um of the core. Each tap buffer stands at the centre of its sinks
within the channel, and the west tap in the west column on the channel's centre line. The
trunk and the branches route on met3 and met4 with double spacing at normal width. Double
width made the extracted taps later, because its capacitance cost the clkbuf_16 stages more
than its lower resistance saved.

Every clock gate of clk is an sdlclkp_4. A gate whose registers lie under several taps gets
a copy for each further tap, and a group of more than 64 registers under one tap, or one
that spreads over more than 150 um, is halved along its longer side until every part holds
64 or fewer within 150 um, with at least two registers a part. The tree below the gates sets
the insertion of the whole clock, since the other taps are delayed to match it. A copy shares its original's
enable and test enable nets. Each gate belongs to the tap of its registers' centre. A tap's
gates are split by their registers' centres into parts of at most 24 gates whose centres lie
within 250 um (half the perimeter of their box); each part stands in rows of four at the
centre of its registers, at least 30 um from the channel's edges, beside a tap buffer of its
own on the tap's branch. That buffer drives its gates directly, with no tree between, and
the tree above the gates does not pass through the tree of the ungated registers.

The strips between the run banks and the core edge have a tap of their own, so that no gated
net goes round a run bank: the strip's registers, its gates, placed among those registers,
and the run banks' clock pins hang from it. A strip beside a run bank of the first macro
column is reached round the bank's west end, from a clkbuf_16 of its own on the trunk's
west leg, and its tap stands at the strip's west end; any other strip's tap stands at the
strip's end beside the gap and is fed from the nearest tap's branch. The west column beside
each run bank is treated alike: its registers, and the gates whose registers lie in it, hang
from a tap at the column's mouth on the channel, fed from the west branch, so that no gated
net climbs the column from a gate in the channel. A turned run bank has its port-0 clock pin
on its east edge, about 400 um up the gap from the channel, where the column's tree left a
slew of 0.2 ns at tt. That pin has a tap of its own in the gap, fed from a buffer at the
gap's mouth, so that the branch carries no wire up the gap.

Below the tap buffers and the gates the tool builds the trees with a skew bound of 0.25 ns
and leaf clusters of at most 32 sinks within 80 um, under a sink slew limit of 0.20 ns at
ss, which keeps every clock pin under 150 ps at tt. It builds the gated nets first, so that
the trees of the tap buffers are balanced against them. The taps of ungated registers whose
registers arrive early then wait behind delay cells placed between the branch and the tap
buffer, which keeps driving its tree. The cells are added one at a time while a tap's
registers arrive on average more than 60 ps before those of the latest tap. A cell is kept
only if the tap then stays within 60 ps after the latest and its last register arrives no
later than the deepest tree's. The gates' taps get no such cells, since the placement
estimate reads the gated trees up to 0.33 ns early. A gate whose latest register arrives
more than 0.3 ns before the deepest gated tree waits instead behind delay cells in front of
its own clock pin, never closer than 0.1 ns to that tree, which bounds the skew between the
gated trees.

A macro column's tap serves at most 800 ungated sinks, and the easternmost of the rest go to
the next tap east. With the spares' taller outline the column 1 tap had 898 sinks, and the
tool gave its tree three buffer levels where it had given two at 748, which set the whole
clock's insertion 0.36 ns later. Every SRAM clock pin has a leaf buffer of its own, and a leaf
that leaves its pin's slew above 0.12 ns at ss in the placement estimate is made stronger
(a clkbuf_4 left dictionary bank 2's clock pin at 0.160 ns at tt once routed). Release 1.1's
tree meets both rules as built.

The tree differs from the plan in three ways:

* the taps are matched by the arrival of their registers and are not held at 2.0 +/- 0.1 ns,
  so their own arrival varies from tap to tap,
* the branches have the same cells but not the same length, because each branch is one net
  and the router takes its shortest path,
* the clock gates stand in parts at their registers' centres on tap buffers of their own,
  several copies to a gate where its registers lie under several taps, and the strips of
  the first macro column are fed from the trunk's west leg, not from the split.

.. list-table:: Clock targets, at every corner, on the extracted final layout
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Target
   * - insertion delay, root to every sink, macros included
     - at most 3.5 ns
   * - skew over all sinks, macros included
     - at most 0.7 ns
   * - registers on port paths
     - within 0.3 ns of the mean arrival

The README gives the measured insertion, skew, port register offsets and tap arrivals of the
current build. ring_clk serves only the ring and its synchronizers, near the southwest
corner, in a small tree of its own that the tool builds. Port budgets count from the mean
clock arrival at the registers.

Power grid
==========

The grid has met1 rails along the cell rows, met4 stripes and met5 straps across the full
width. met5 carries power only, and signals use met1 to met4. The block's supply pins are
the met5 straps, which the chip's grid feeds at both ends only (west and east edges). The
straps over the macros reach the macros' met4 rings, and vccd1 and vssd1 join VPWR and
VGND.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 34

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Role
   * - met1
     - horizontal
     - 0.48 um
     - every row
     - cell rails
   * - met4
     - vertical
     - 1.6 um
     - 55.2 um
     - rails to straps, outside the macros
   * - met5
     - horizontal
     - 3.2 um
     - 27.6 um
     - supply pins, fed at the west and east ends

The static IR drop limit is 3% of 1.8 V, 54 mV a rail, shared as 15 mV for met5, 15 mV for
met4 and the vias and 15 mV for the met1 rails, with 9 mV in reserve. The power is
estimated at about 61 mW, which is 34 mA in each supply net. The macros take 36 mW of it,
6 mW each, an estimate because the macro is characterized at the typical corner only. The
logic's 25 mW was estimated for the planned size and is on the safe side for the
synthesized netlist.

The straps are fed at both ends, so the worst drop lies near the middle. With a uniform
load the drop is I x rho x L / (8 x w), where I is the net's current, rho = 0.0285 ohm per
square for met5, L the strap length (the die width) and w the total strap width of the net.
The macros of column 2 draw their current close to the middle, which raises the effective
current from I / 8 = 4.2 mA to about 4.6 mA, so the 15 mV share needs w of at least 20 um.
The grid gives each net 40 or 41 straps, about 130 um, for an estimated met5 drop of about
2.3 mV. A met1 rail (0.26 ohm per um) between stripes 55.2 um apart drops well under 1 mV
even at three times the average current density, so the stripe pitch is set by routing and
not by IR drop.

Sign-off's IR drop analysis feeds VPWR and VGND only where the chip's grid will, at both
ends of every full-width met5 strap of the net, 1.6 um in from the die edge. These points
are written from the final layout's DEF before each sign-off run, so they follow the
outline.

Signal integrity
================

Crosstalk is judged on the final layout of each level with the parasitics of sign-off's own
extraction, coupling capacitance kept, at the three corners that sign-off times: ss with maximum
RC, tt with nominal RC and ff with minimum RC. Two project checks run after sign-off in
``make signoff``, a glitch check and a crosstalk-delay check, on both levels.

Victims
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Class
     - Nets
   * - clock
     - every net of the clk and ring_clk trees, from the port through buffers, inverters, delay
       cells and the clock gates (CLK to GCLK) to each register, latch and SRAM clock pin
   * - reset
     - every net that reaches a RESET_B or SET_B pin through buffers, from the first driver that is
       not a buffer: the core and ring reset trees from their bypass muxes, spare flops included,
       the nets from each synchronizer to its mux and the tie-offs of the synchronizers' own flops
   * - test
     - every net from the scan_en and test_mode ports through buffers and inverters to the scan
       enables (SCE) of the flops and clock gates and the selects of the reset bypass muxes

Antenna diodes and inverters whose output drives nothing load a victim but receive nothing.

Glitch
------

Each victim is held at each of its quiet levels while every coupled neighbour switches towards
the other rail. The victim is the linear RC network of its extracted resistors, ground
capacitance and coupling capacitors. Each aggressor is an ideal ramp from rail to rail. Its slope
is 0.85 of the supply per slew, where the slew (20% to 80% in the library) is the net's fastest
at that corner over the func and shift modes and a free mode without case analysis, timed with
the coupling counted at no value, since neighbours that switch together do not slow each other.
Real edges reached at most 0.824 of the supply per slew at their steepest (review row X10).
The driver is replaced by a resistor to its rail, the holding resistance R_hold, which is the
largest V / I(V) of the cell's output current over excursions V up to 30% of the supply
(ngspice, the kit's models and the library's cell netlist). Up to that excursion the cell sinks
or sources at least the resistor's current, so the linear network's voltages lie at or above
the cell's as long as the driver's own pin stays within 30%. The check therefore also bounds the
glitch at the driver's pin and fails a net where it passes 0.30. Receiver pin capacitance and
the driver's own output capacitance are left out, which only raises the result. A tie cell
holds its one level.

The network's response to one ramp is a sum of decaying exponentials after the ramp ends and
rises monotonically during it (the conductance matrix is an M-matrix). The check takes each
aggressor's own peak at every receiving pin and sums them over the aggressors. The sum bounds the
glitch whatever the aggressors' alignment, and so also the case where all switch at once. A
net whose sum of modal weights (itself a bound) stays below half the lowest limit of its pins is
not sampled further. The glitch width at a pin is the width at half height of the response when
all aggressors start together.

A glitch at a buffer's, inverter's, mux's or clock gate's input passes on, attenuated, to the
net that the cell drives. ngspice gives each such cell's output move towards its other rail
against the height of a held input step (from 0 to 0.30 of the supply), and the check adds to
every pin of a victim net the move that its driver passes on from the bounds at its own inputs,
tree by tree from the roots. A flop, which has no such curve, passes on the largest output move
of its noise-limit runs. The move past the rail that an inverter's output makes on a fast edge
(up to 0.13 of the supply) does not pass a glitch on and is not counted.

A neighbour to which the timing brings no transition in any mode, the free mode included (a tie
net or a spare cell's output), never switches and is no aggressor. The check confirms that a tie
cell drives each such net, directly or through cells whose every input is such a net, and stops
otherwise. The report counts them.

The bound is shown against transistor level on the worst victim of each class, corner (ss, ff)
and level whose driver a deck can hold by its inputs alone. The ngspice deck holds the net's
extracted resistors and capacitors, its coupling capacitors to one ramp source for each
aggressor, the driving cell's netlist and every receiving cell's netlist, with the kit's
simulator settings. It runs twice: with every ramp starting together, and with each ramp
delayed so that its own peak at the worst receiving pin comes at one time, which is the worst
alignment. The ramps start and end on a 0.1 ps grid, each at most 0.1 ps steeper than its
slew gives. The check fails if the bound lies below the simulated peak at any receiving pin.

Noise limits
------------

A receiving pin's limit is the largest glitch, as a fraction of the corner's supply, that the
cell tolerates at that width, capped at 0.30. ngspice runs of each receiving cell give it for
triangular glitches with half-height widths of 0.02 to 5 ns and for a step, at each corner and
level. The check takes the smallest limit over every characterized width at or above the
glitch's width, and the step.

Because timing repair resizes cells and inserts buffers, the runs cover every size in the
library of each kind that a victim net can hold: the buffers, inverters and delay cells that the
victim trace passes through, mux2, sdlclkp and the scan flops sdfrtp, sdfstp, sdfxtp and
sedfxtp. The tie cell and the SRAM are characterized as well. Cells that the layout flow does
not use are left out, and a driver or receiving pin without a row stops the check.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Receiving pin
     - Tolerated when
   * - buffer, inverter and delay cell A, mux data and select
     - the output moves by at most 10% of the supply
   * - flop CLK, RESET_B and SET_B
     - the flop keeps its value, with D at the other value, and Q moves by at most 10%
   * - flop SCE
     - a glitch centred on a rising clock edge leaves the value that the quiet level selects
   * - clock gate CLK and SCE
     - GCLK moves by at most 10%, the latch keeps its state and no pulse is added or lost
   * - SRAM clk0 and clk1
     - the control logic's clock, enable and register outputs move by at most 10%, with chip select
       at both values

Every pin tolerates 0.30 except the inputs of the larger inverters at a low level held for the
full step, as the characterization's noise-limit table gives them (flow/si/limits.tsv, written by
flow/si/characterize.py).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Inverter input A, step at low level
     - ss
     - tt
     - ff
   * - inv_6
     - 0.290
     - 0.300
     - 0.300
   * - inv_8
     - 0.265
     - 0.295
     - 0.300
   * - inv_12
     - 0.245
     - 0.275
     - 0.295
   * - inv_16
     - 0.235
     - 0.265
     - 0.285
   * - clkinv_8
     - 0.260
     - 0.295
     - 0.300
   * - clkinv_16
     - 0.240
     - 0.275
     - 0.300
   * - clkinvlp_4
     - 0.255
     - 0.270
     - 0.285

The memory's bank and address registers, which its internal clock drives, are not part of the
runs.

Crosstalk delay
---------------

Setup and hold at ss and at ff are timed again in both modes with each coupling capacitor
grounded at twice its value on the late side and not at all on the early side (for setup the launch clock
and data late and the capture clock early, for hold the reverse), with the constraints and
derates of sign-off. Launch and capture of a setup check are a period apart, so the shared clock
path's neighbours can switch differently at the two edges. The setup figure therefore takes back
the crosstalk share of the clock reconvergence credit, so that only the credit of the plain
parasitics remains. That share is bounded by the largest growth of any clock pin's early-to-late
spread. Paths within 0.5 ns of that bound are timed again exactly, and the others are counted
with it. A hold check's launch and capture share one edge and one switching of the shared nets,
so hold keeps the full credit.

Where this bound misses, it is refined with the switching windows of the same timing and nothing
else. A net's window runs, in its clock's period, from its earliest arrival less its slew to its
latest arrival plus its slew, since an edge starts to move before it reaches half the swing. A net of a clock tree switches at its rise and fall windows, and a net without
arrival or slew is constant in that mode. Two nets whose windows cannot overlap count each other
once, as a grounded capacitor. Nets of different clocks, or with no clock, always overlap. On the
late side two nets of one clock tree count each other once, since they switch in one direction.
No aggressor is dropped otherwise.

Twice the coupling is the method's known limit and not a bound, since opposite switching on
strong aggressors can move a victim by more than that (review row X5). As a measurement of that
limit, the 20 worst setup and hold paths of each check above are timed again by the same method,
bound and windows alike, with the coupling at three times its value on the late side
(``make si-factor3``, and ``make eco-si-factor3`` for the ECO revision). A negative slack there
is listed as a weakness of the method, not as a miss of the check.

Design measures
---------------

Release 1.3 closed the check with three measures applied to the whole block: every repair held
signal slews to 0.6 ns, the hold repairs kept 0.25 ns more slack than extraction alone needs, and
the clock trunk's and branches' nets were given three times the spacing. Against release 1.2
the first two cost 81,400 um2 of cell area (+25%) and 2.3 mW: 4,355 hold delay cells in place of
75 (+34,100 um2), and repair buffers and rebuilt or resized logic on long nets (+47,300 um2). The check
itself was decided by two groups of paths, input paths into the input buffer for hold and the
dictionary's broadcast to the lanes for setup (run record Release 8).

Release 1.4 keeps the check's result and aims each measure at the paths and nets that need it:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Measure
     - Reason
   * - the critical nets, those of the three worst setup paths of every end within 3.5 ns of the
       limit at ss, are held to 0.6 ns slews at placement, at the clock-tree stage and on global
       routes; after each routed repair (route and closure stages) the nets of paths within
       2.5 ns are held to it again on the extracted wires; every other net keeps the
       constraints' 1.5 ns
     - a long net with a slow edge takes the most delay from its neighbours, but only paths near
       the limit can miss; routed repairs at 1.5 ns had left a dictionary write address at
       1.1 ns
   * - the setup repairs aim 2.0 ns (clock-tree stage), 1.8 ns (global route) and 1.6 ns (routed
       repairs) above the limit at ss
     - the coupling at twice its value takes 1.3 to 2.0 ns from most near-critical paths; slew
       alone left the plain setup at 0.33 ns and the check at -2.0 ns
   * - hold is repaired with the ordinary margin, 0.10 ns before routing and 0.05 ns on
       extracted wires
     - release 1.2's margins; 0.25 ns at every end had taken 4,355 delay cells
   * - a coupling table of the route stage's layout, timed by this check's method with switching
       windows on sign-off's extractor (hold at ff in both modes, setup at ss in the functional
       mode); in the closure stage each end whose coupled hold slack lies under 0.10 ns is padded
       by its shortfall, through its capture register's hold uncertainty or an output port's
       minimum delay, and each end whose coupled setup slack lies under 0.15 ns raises its capture
       register's setup uncertainty by what the routed margin leaves
     - delay cells go only where the coupling takes hold slack, by the amount it takes; the few
       setup paths whose coupling exceeds the margins (the dictionary's write address into bank 2
       took 3.05 ns) are repaired alone
   * - the ring's segment and shadow registers and the configuration register keep 0.20 ns
       more hold uncertainty
     - the metal-only ECO retimes them on its spares and can add no delay cell (review row Z5)
   * - the clock trunk's and branches' nets at three times the spacing, as in release 1.3
     - their own coupling sets the crosstalk share of the launch-to-capture spread, which the
       setup figure takes back from the reconvergence credit

The coupling share of an end is its slack with sign-off's extractor and plain parasitics less its
slack with the check's late and early parasitics of switching windows. The closure stage takes
each padded end's raise from its own timing of that end, since the repair's extraction reads
hold at ff up to 0.1 ns slower than sign-off's minimum-RC extraction. Removal and recovery ends
are left out, because the repair cannot delay the held reset tree.

The broadcast's setup figure moved by up to a nanosecond between layouts that differ in one
setting, so the check runs again on every layout that ``make signoff`` builds. The reset tree's
feed, root, branch and repeater nets keep twice the spacing.

Four attempts at the glitch (run records Crosstalk 2, Crosstalk 3 and Crosstalk 5) did not bring
it within 0.30 of the supply on every pin. The fourth built the scan_en and test_mode trees as
planned trees after the clock tree's gate copies, with every net short and held as built, and
gave the long reset and clock nets and the quiet ports' nets twice the width and four times the
spacing. That took the worst test net from 0.771 to 0.23 and left 6 of 101,265 victim pins over
the limit, the worst on scan_en's port net, which must cross the 35 um die margin and is held
only by the chip's driver, at 0.347. None of its builds passed both checks together, so release
1.3 does not take those measures and stands with the glitch misses.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Budget
     - Basis
   * - SRAM read
     - at least 3 ns of slack at ss from the macro's data to the capture register (about
       4.9 ns estimated)
     - the data is valid 0.53 ns after the falling edge at the typical corner, taken as
       0.58 ns with 10% added, so it arrives about 7.25 ns after the rising edge. The macro
       has a typical view only, so the figure is an estimate and the margin is kept wide.
       The run banks' read data also travels round the macro and through the gaps, up to
       about 1 mm, through the buffers beside the read pins, in release 1.0. The turned run
       banks of release 1.1 read into the channel.
   * - parser and run decoder loops
     - at least 1.3 ns (10%) of slack at ss after placement
     - the ECO adds a code to the parser's length decode, inside the loop
   * - static IR drop
     - 15 mV each for met5, met4 with vias, and met1 rails
     - about 61 mW, of which the macros take 36 mW

80 MHz grade
============

The 80 MHz grade is the same block with clk at 12.5 ns at ss: the same RTL, macros, spares,
ECO and testbench, in release 1.4.1's outline and pin placement, so that the data chip can
take either grade in the same place. At one row every four cycles it delivers 5.12 Gb/s.
Its levels are bmd80 and bmd80_eco, built with ``GRADE=80`` in build/bmd80 and
build/bmd80_eco, and its constraints (bmd80_func.sdc, bmd80_shift.sdc) differ from the
75 MHz grade's only in the clk period and in the crossings' bound, which is one clk period.
The ring, the scan shift and the port budgets are unchanged.

Margins at 12.5 ns
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Item
     - 75 MHz
     - 80 MHz
     - Basis
   * - SRAM read in the half cycle
     - 6.08 ns, at least 3 ns of slack
     - 5.67 ns, at least 3 ns of slack
     - the data is valid about 0.58 ns after the falling edge (6.667 or 6.25 ns), and the
       macro's typical view keeps the margin wide
   * - parser and run decoder loops
     - at least 1.3 ns at ss after placement
     - at least 1.25 ns
     - 10% of the period, for the ECO's extra length code inside the parser's loop
   * - setup repairs, near-critical paths
     - 2.0, 1.8 and 1.6 ns above the limit
     - the same
     - the coupling share of a path is set by its wires, not by the period, so the grade
       takes its 0.833 ns from logic and wire margin alone
   * - in_data, in_valid (6.0 ns outside)
     - 7.333 ns inside
     - 6.5 ns inside
     - locked port budgets
   * - out_ready (7.0 ns outside)
     - 6.333 ns inside
     - 5.5 ns inside
     - locked port budget; out_ready reaches all 72 registers of the output unit
   * - clock insertion and skew
     - 3.5 ns (26%) and 0.7 ns
     - 3.5 ns (28%) and 0.7 ns
     - the specification's clock limits, over every sink
   * - crossings and reset release
     - 13.333 ns
     - 12.5 ns
     - one clk period, which the settling rule of the configuration crossing assumes
   * - SRAM power in the IR drop analysis
     - 6.0 mW
     - 6.4 mW
     - scaled with the access rate

The run record Grade 80, 1 timed release 1.4.1's routed base at 12.5 ns. Plain timing passes
by 0.983 ns, and the crosstalk-delay check fails setup by 0.839 ns with the bound and
0.666 ns with switching windows. The misses are the broadcasts: the run decoder's position
to the row groups, the scheduler's S2 descriptor and the dictionary's bank select and data to
the lanes, and the output word counter to the parser's buffer. Their coupling share of 1.2
to 2.7 ns exceeds their plain slack, and about 0.68 ns of it is the clock's. Neither loop,
neither SRAM read and no stream port fails. Release 1.4.1's repairs aimed their margins at
13.333 ns, so the layout has 0.833 ns less than the margins on every full-cycle path.

Measures
--------

The grade is built by the 75 MHz grade's flow with its own constraints, so that every repair
aims its margins at 12.5 ns. Build 150a (run record Grade 80, 1) did that and passed the
check by 0.150 ns with switching windows. The pin placer gave its netlist other pin places,
so the grade's floorplan makes every pin from a table of release 1.4.1's final layout. In
that build (150b) a clock leaf to an SRAM clock pin ran 15.6 um of met3 past its side-area
ratio, which diodes do not ease in the check, so the antenna stage moves such a net's buffer
beside the pin. Both grades now make their pins from that table. The grade's signed-off
layout is build 160 (run record Lead 1), laid out by the same flow from the RTL with the
stripe start lead of 4. It reads plain setup +1.645 ns and hold +0.116 ns, the check
+0.190 ns for setup with switching windows (-0.008 ns with the bound) and +0.080 ns for hold
with switching windows, and the clock 3.402 ns of insertion and 0.431 ns of skew at ss. Its
power at tt on the workload is 86.6 mW, against 80.8 mW for the 75 MHz grade's build 160,
and the grade sets no target for it.

The check's setup margin is thin in every build of the grade (+0.015 to +0.190 ns over
four layouts of this flow), and the directions below would widen it. Each costs another
group, so none is taken while the check passes without them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Direction
     - Reason it is not taken
   * - scheduled skew, the lanes' and row groups' taps later
     - it gains the broadcasts 0.40 to 0.50 ns but takes the same time from the paths that
       leave the lanes and row groups (the lanes to the row groups, and the row groups among
       themselves), which also fail with the bound in release 1.4.1
   * - wider spacing and a planned buffer tree on the broadcasts
     - the repairs reach the margins at 12.5 ns without them, and wider rules on 320-bit
       broadcasts take tracks from the channel between the macro rows
   * - placement regions along the broadcasts
     - a region for the ring in release 1.4.1 missed the check on another path
   * - hold padding at the branches of out_ready
     - out_ready's stem carries no delay cell in release 1.4.1 or in build 150a. Its pads sit
       one or two ahead of each end, and the hold repair places them there itself
   * - repair margins by path group
     - one margin for all ends met the check, and a group margin would need a table of its own

The tree builder chooses each leaf buffer from clkbuf_4, clkbuf_8 and clkbuf_16 for its
cluster of up to 32 sinks and its wire. The count of clkbuf_16 therefore follows the
clusters of each build: 489 in release 1.4, 216 in release 1.4.1, 477 in build 150a, 484
in build 150b, and 514 and 482 in build 160 at 75 and 80 MHz, with the same settings and the
same limits met.

The SRAM reads keep their 3 ns budget in build 160 by 0.604 ns (the run queue's read; build
150b kept it by 0.123 ns on dictionary bank 2, through a buf_1 whose edge the routed slew
repair does not reach, since it holds only paths within 2.5 ns of the limit), and both loops
keep theirs by more than 2.5 ns. A sign-off step times these four budgets on every level.

The glitch check reads clock 0.342, reset 0.606 and test 0.658 of the supply at ff on build
160, above release 1.4's (0.334, 0.402, 0.618) in every class; build 150b read 0.340, 0.496
and 0.717, and build 150a 0.332, 0.485 and 0.595. The worst nets differ from build to build
(a scan enable branch to the row groups' clock gates and a reset leaf in the output unit in
160, a scan enable repeater's net to the configuration register in 150b, a test inverter's
net in 150a), so the figure follows the repairs' buffering and the route more than the
grade. No measure against the glitch was
taken for the grade, and it stands with the 75 MHz grade's as an open item.

ECO revision
============

The ECO revision adds the short run pair, a row token that carries two short runs in
16 bits. It is enabled by the configuration bit short_run_enable. The base revision
parses without it, and both revisions ship. In the ECO revision, with short_run_enable
at 0, the block behaves exactly as the base revision.

Short run pair
--------------

The pair uses the reserved header 1111. The parser's buffer holds the header in
buffer[95:92], and the fields follow it.

.. list-table:: Short run pair (first stream bit on the left)
   :header-rows: 1
   :widths: 16 12 18 54

   * - Field
     - Bits
     - Buffer bits
     - Run entry
   * - header
     - 4
     - 95:92
     - 1111
   * - gap0
     - 3
     - 91:89
     - first entry {5'b0, gap0, 5'b0, len0}
   * - len0
     - 3
     - 88:86
     -
   * - gap1
     - 3
     - 85:83
     - second entry {5'b0, gap1, 5'b0, len1}
   * - len1
     - 3
     - 82:80
     -

With short_run_enable at 1 the pair is legal wherever RUN is, which is inside a band's
rows. It is decoded when the run queue can take it, gives its two entries in stream order
in the same cycle, exactly as a RUN2 with the same small values would, and does not end
the row. The runs of a pair count towards the band's 1,024 runs one by one, so a pair
whose second run is the 1,025th raises run_overflow after its first run has been stored.
A pair outside a band is a format error, as any row token is.

With short_run_enable at 0 the header 1111 is a format error, detected when the header is
at the head of the parser, exactly as in the base revision. The same holds in the base
revision whatever segment bit 4 holds.

The pair is decoded in the parser's length decode, inside the one-cycle loop of the bit
pointer, and its entries pass the RUN2 path's multiplexer into the run queue.

Enable
------

short_run_enable is configuration bit 4 (CFG_SHORT_RUN), so the ECO revision has five
configuration bits (CONFIG_BITS = 5). It is carried exactly as the other four:

* a shadow flop on ring_clk, loaded from segment bit 4 by ring_update and cleared by
  ring_rst_n,
* bit 4 of the configuration register in clk (cfg[4]), taken with the other bits under
  the update mark (section `Configuration loading`_).

A change of the enable therefore takes effect at the next stripe, together with the other
bits of its update, and the stripe in progress keeps the value with which it started. Like
the other configuration bits it is not cleared by rst_n, so the enable survives rst_n, and
after ring_rst_n the next stripe starts with the enable at 0.

.. list-table:: Segment bit 4
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Capture
     - Update
   * - base
     - loads 0
     - ignores the bit
   * - ECO
     - loads the shadow
     - loads the shadow

In the base revision segment bit 4 is already a flop of the segment, so it shifts like
every other bit. The ECO revision adds two flops, the shadow and its bit of the
configuration register, and under 150 cells.

Rate of pairs
-------------

A pair is one token, so the parser takes at most one pair a cycle and the run decoder
takes its two runs in one cycle. A row of n pairs that ends with EOR is n + 1 tokens and
16n + 3 bits, so by the rule of section `Throughput`_ it occupies max(4, n + 1) cycles.
Three pairs and EOR (six runs, 51 bits) keep one row in four cycles, 4.8 Gb/s. A row of
sixteen pairs and EOR, which fills a band's 1,024 runs, takes 17 cycles, 1.13 Gb/s. Rows
built from pairs meet the sustained rate while they stay within the promise of section
`Throughput`_, where a pair counts as one token of 16 bits and two runs. A pair whose first
run lies in a bank word's high half writes its second run a cycle late, as a RUN2 does
(section `Latencies`_). A pair does not end its row, so its runs transfer at most L_run + 2
after a token decoded before the row's ending token, and a row with pairs leaves within the 8
to 12 cycles after its ending token that the stripe start lead covers. These figures come from the timing model
of the reference model, which places every row of the pairs cases on the RTL's cycle.

Implementation
--------------

The ECO is a metal-only revision on the routed base database with spares (section `Spare
cells`_). It adds, moves, resizes and removes no instance and changes no fill, so the base's
front-end masks stand. The stage builds the change as before, cell by cell, and places each
new cell among the pins that it joins. Each is then taken over by the nearest free spare of its
function, of whatever drive the spare has, in the order in which the stage built them, so that
the length decode's gates in the parser's one-cycle loop choose first. A spare is free while
every input but its clock, reset and scan pins is on its cluster's tie nets. A new flop takes a
spare flop of its clock whose reset is of the same kind (tied off, or on a reset tree). The
spare keeps its clock leaf, reset, scan enable and scan input, so no clock sink and no chain
changes. Its output drives the register's net, and the next scan input of its chain moves
to that net. The spare flop takes the register's name, which the constraints' crossing
exceptions and the sign-off configuration's crossing schemes name, so sign-off's frozen
table sees two flops renamed and lists them as its only exceptions. The stage releases
the hold on the free spares, their tie nets and the kept decode nets before it rewires them.

Where the new loads bring a base driver within 15% of its capacitance limit at ss, they move
behind a spare buffer, and the base loads stay as they were. Only the spares' pins and the nets
that they join are rewired: the spares' tie nets lose their loads, and the nets that gain or
lose a load are routed again by an incremental global route and a detailed route on met1 to
met4. met5 carries only the supply straps and via4 joins only them, so neither changes. The
revision changes the masks of mcon, met1 to met4 and the vias between them, and the frozen
table of the revision's sign-off configuration holds met5 and via4. The spares' pins join
wires on met1 to met4, so met4 changes as well: the router takes up the whole route of every
net that gains or loses a pin, and the new nets take the layer that is free. Of the 341 nets
whose wires differ from the base in the pending ECO, 105 change on met4 or via3: 38 new nets,
23 nets of the base that now reach met4, and 44 that ran on it before (run record ECO 5). A metal-only
revision adds no diode, so the open tool's antenna check on the routed revision must find
nothing, and the stage stops otherwise. The stage writes the spares that it used, and the
spares left by type, from the final database (flow/spare_report.py).

The base revision was prepared for it:

* the reserved header 1111 is decoded in the parser's length decode, as a format error,
* the RUN2 path writes two run entries in one cycle, which the pair reuses,
* configuration loads only between stripes,
* the ring segment flop of bit 4 exists, without its shadow and its bit of the
  configuration register,
* the length decode's outputs are kept as nets of their own through synthesis
  (token_length, token_complete, token_row, token_run and token_runs), and from placement
  on the layout's repairs leave these nets and their drivers as synthesis built them,
  so that the pair joins the routed layout where every reader takes these values. The ECO
  stage stops if any of them joins pins other than those that synthesis gave it. A repair
  before the hold had moved the gate that forms run_valid[0] from token_runs[0] to another
  net of the same function (run record ECO 3),
* spare cells stand at the parser's length decode, the run queue's entry registers, the ring
  and the configuration register, with the types and counts that the change needs.

The equivalence proofs compare the functional netlist. The project's proof takes unused spares
out of a copy of the netlist, joining a spare flop's scan link to its next scan input, and
gives the spare flops that the revision used the register names of the patched RTL.

RTL freeze
==========

The RTL is frozen at commit 2a6805b. A later change needs a reason from a report, a review
finding or a failing test, named in its commit. Each level's layout is built from the netlist
that synthesis gives with the hierarchy kept and the bit groups built in place, because each
group decodes the lane fields itself: 26,685 cells for the 75 MHz grade's base and 26,753 for
the 80 MHz grade's, with scan flops (run record Lead 1). The parser's length decode outputs are
kept as named nets for the short run pair ECO (section `Implementation`_).
