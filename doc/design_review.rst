=========================
Gizycko-BMD design review
=========================

The plan was reviewed before design work by working concrete cases through it against the
requirements. Every finding below has a failing case, and the plan and Gizycko-BMD
specification carry every fix. Findings R1 to R11 are from the review of the plan. S1 to S6
are from a second round on the unit-level design, before the RTL.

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
     - Each configuration synchronizer's last stage loads only while the parser is between
       stripes.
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
     - Trunk to the channel centre, then balanced branches of equal length to every tap.
       The west column is fed from the end of the west branch, and port registers stay near
       the mean arrival.
     - clock tree report after the tree (insertion and skew over all sinks at every corner),
       sign-off clocks check
   * - R10
     - minor
     - The cell ceiling was read as 1.5 x 36,000 = 54,000 by the size check.
     - No change. The ceiling is deliberately twice the estimate, since synthesis settings
       alone move the count by half. The planned size stays 36,000, and LANES is chosen to
       come nearest to it.
     - synthesis report (logic_cells for the chosen LANES)
   * - R11
     - minor
     - 45% utilization held only for a 16.6 um halo that the plan did not state, and
       sign-off's utilisation_pct, which counts the macros, would show a far higher figure.
     - Utilization is defined with 10 um halos, the west column's width follows from it, and
       the README shows both figures.
     - floorplan check (utilization by that definition)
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
