diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -2,6 +2,10 @@
 Gizycko-BMD testbench
 =====================
 
+This copy is the testbench of the ECO revision. It writes five configuration bits, expects
+a capture to read bit 4 (short_run_enable) from its shadow, runs every base case with the
+enable clear and adds the runs ``+test=pairs`` and ``+test=pair_resets``.
+
 ``bmd_tb`` is the self-checking top-level testbench of ``bmd``. It is written from the
 specification and the interface document, and it sees the design only at its ports. Every
 stream and every expected result comes from the reference model through the generated
@@ -145,6 +149,18 @@
        stripe's second row to its ``out_last`` word (below)
    * - ``+test=reserved``
      - the reserved header gives ``format_error`` in the base revision
+   * - ``+test=pairs``
+     - with short_run_enable set: ``pair_tokens`` free-flowing (words and timing) and then
+       with random input gaps and ``out_ready`` stalls, ``pair_capacity`` (timing),
+       ``pair_overflow``, ``pair_workload`` with its rate (below), ``pair_config`` with the
+       enable written while the output holds each stripe at its middle row, ``pair_cleared``
+       with the enable cleared in its first stripe, and ``pair_disabled`` with the enable
+       clear
+   * - ``+test=pair_resets``
+     - with short_run_enable set: ``rst_n`` alone in the middle of ``pair_tokens``, after
+       which a fresh stream still decodes its pairs, and ``ring_rst_n`` alone in the first
+       stripe of ``pair_cleared``, which keeps its pairs while the second stripe's pair is a
+       format error
    * - ``+test=table``
      - ``deep_table`` (8 to 16 references active in most rows, tiles over all 64 numbers,
        lengths of 1 to 40 rows that end inside the stripe) and ``ref_lead`` (rows of
@@ -155,7 +171,9 @@
 Throughput
 ==========
 
-The workload run prints ``FIGURE output_gbps`` and ``FIGURE cycles``. The figure is the
+The workload run prints ``FIGURE output_gbps`` and ``FIGURE cycles``, and the pairs run
+prints ``FIGURE pair_output_gbps`` and ``FIGURE pair_cycles`` for ``pair_workload`` in the
+same way. The figure is the
 sustained rate: 256 bits times the rows of each stripe after its first, over the cycles from
 the first word of the stripe's second row to its ``out_last`` word, both included, at
 75 MHz. A stripe starts from a drained pipeline, so its first row leaves as soon as it is
diff -ru a/tb/bmd_tb.sv b/tb/bmd_tb.sv
--- a/tb/bmd_tb.sv
+++ b/tb/bmd_tb.sv
@@ -484,11 +484,12 @@
     ring_exchange(write_bits, read_bits);
   endtask
 
-  logic [3:0] current_config = 4'b0000;
+  // bit 4, short_run_enable, has its shadow in the ECO revision
+  logic [4:0] current_config = '0;
 
-  task automatic ring_configure(input logic [3:0] config_bits);
+  task automatic ring_configure(input logic [4:0] config_bits);
     logic [RING_BITS-1:0] discard;
-    ring_exchange({45'b0, config_bits}, discard);
+    ring_exchange({44'b0, config_bits}, discard);
     ring_update_pulse();
     current_config = config_bits;
     ring_cycles(3);
@@ -496,13 +497,13 @@
 
   task automatic check_status(input logic [2:0] errors_expected, input int rows, input int stripes);
     logic [RING_BITS-1:0] segment;
-    ring_read({45'b0, current_config}, segment);
+    ring_read({44'b0, current_config}, segment);
     if (segment[5] !== 1'b1)
       fail($sformatf("%s: snapshot_valid is 0 after the capture-to-shift gap (segment %013h)",
                      case_name, segment));
-    if (segment[4:0] !== {1'b0, current_config})
+    if (segment[4:0] !== current_config)
       fail($sformatf("%s: capture gave configuration %05b, expected %05b", case_name,
-                     segment[4:0], {1'b0, current_config}));
+                     segment[4:0], current_config));
     if (segment[8:6] !== errors_expected)
       fail($sformatf("%s: error bits {run_overflow, ref_overflow, format_error} = %03b, expected %03b",
                      case_name, segment[8:6], errors_expected));
@@ -715,7 +716,7 @@
     repeat (RING_SETTLE_EDGES) @(posedge ring_clk);
     release_rst_n();
     repeat (2) @(posedge clk);
-    current_config = 4'b0000;
+    current_config = '0;
     @(posedge clk);
     out_check = 1'b1;
     expected_words = 0;
@@ -743,17 +744,21 @@
   endtask
 
   task automatic test_workload();
+    load_case("workload", 1'b1);
+    start_case(0, 0, 1'b0);
+    finish_case(1'b0);
+    check_timing();
+    check_case_status();
+    report_rate("output_gbps", "cycles");
+  endtask
+
+  task automatic report_rate(input string rate_figure, input string cycles_figure);
     int total_cycles;
     int rows;
     int sustained_rows;
     int sustained_cycles;
     int first_row;
     real gbps;
-    load_case("workload", 1'b1);
-    start_case(0, 0, 1'b0);
-    finish_case(1'b0);
-    check_timing();
-    check_case_status();
 
     // the sustained rate counts, in each stripe, the rows after its first one: the first row
     // follows the drain at the stripe barrier, before the parser has built any lead, so its
@@ -772,23 +777,24 @@
         sustained_cycles += stripe_spans[stripe] - (row_first_cycle[first_row + 1] - row_first_cycle[first_row]);
       end
       if (stripe_spans[stripe] != 4 * stripe_rows)
-        $display("workload: stripe %0d, %0d rows in %0d cycles", stripe, stripe_rows,
+        $display("%s: stripe %0d, %0d rows in %0d cycles", case_name, stripe, stripe_rows,
                  stripe_spans[stripe]);
       first_row += stripe_rows;
     end
     if (stripes_seen == 0 || sustained_cycles == 0) begin
-      fail("workload: no complete stripe to measure");
+      fail($sformatf("%s: no complete stripe to measure", case_name));
       gbps = 0.0;
     end else begin
       gbps = 256.0 * sustained_rows * 0.075 / sustained_cycles;
     end
-    $display("workload: %0d rows in %0d row-phase cycles over %0d stripes, %0.4f Gb/s with each stripe's first row",
-             rows, stripe_cycles, stripes_seen, 256.0 * rows * 0.075 / stripe_cycles);
-    $display("workload: %0d rows after each stripe's first in %0d cycles", sustained_rows, sustained_cycles);
-    $display("FIGURE output_gbps %0.4f", gbps);
-    $display("FIGURE cycles %0d", total_cycles);
+    $display("%s: %0d rows in %0d row-phase cycles over %0d stripes, %0.4f Gb/s with each stripe's first row",
+             case_name, rows, stripe_cycles, stripes_seen, 256.0 * rows * 0.075 / stripe_cycles);
+    $display("%s: %0d rows after each stripe's first in %0d cycles", case_name, sustained_rows,
+             sustained_cycles);
+    $display("FIGURE %s %0.4f", rate_figure, gbps);
+    $display("FIGURE %s %0d", cycles_figure, total_cycles);
     if (gbps < 4.8)
-      fail($sformatf("workload: %0.4f Gb/s is below the specified 4.8 Gb/s", gbps));
+      fail($sformatf("%s: %0.4f Gb/s is below the specified 4.8 Gb/s", case_name, gbps));
   endtask
 
   task automatic test_stalls();
@@ -838,11 +844,11 @@
     logic [RING_BITS-1:0] pattern;
     logic [RING_BITS-1:0] segment;
     pattern = random_segment();
-    pattern[3:0] = current_config;
+    pattern[4:0] = current_config;
     ring_exchange(pattern, segment);
     if (segment !== reset_value)
       fail($sformatf("first shift after ring_rst_n read %013h, expected %013h", segment, reset_value));
-    ring_exchange({45'b0, current_config}, segment);
+    ring_exchange({44'b0, current_config}, segment);
     if (segment !== pattern)
       fail($sformatf("pattern shifted in after ring_rst_n read back as %013h, expected %013h",
                      segment, pattern));
@@ -888,7 +894,7 @@
     int stripes_before;
 
     // rst_n alone in mid-traffic; the configuration survives it
-    ring_configure(4'b0001);
+    ring_configure(5'b00001);
     load_case("tokens", 1'b0);
     for (int index = 0; index < STRIPE_MAX; index++) invert_stripe[index] = 1'b1;
     start_case(0, 0, 1'b0);
@@ -920,7 +926,7 @@
     repeat (RESET_CYCLES) @(posedge ring_clk);
     release_ring_rst_n();
     repeat (2) @(posedge ring_clk);
-    current_config = 4'b0000;
+    current_config = '0;
     ring_first_access('0);
     @(posedge clk);
     hold_output = 1'b0;
@@ -939,7 +945,7 @@
     offer_ring_shifts();
     assert_rst_n();
     hold_rst_n();
-    current_config = 4'b0000;
+    current_config = '0;
     fork
       begin
         release_rst_n();
@@ -973,9 +979,9 @@
 
     // resets in each cycle of a configuration crossing
     for (int offset = 0; offset <= 5; offset++) begin
-      logic [3:0] config_bits;
-      config_bits = offset % 2 == 0 ? 4'b0001 : 4'b0000;
-      ring_exchange({45'b0, config_bits}, segment);
+      logic [4:0] config_bits;
+      config_bits = offset % 2 == 0 ? 5'b00001 : 5'b00000;
+      ring_exchange({44'b0, config_bits}, segment);
       fork
         ring_update_pulse();
         begin
@@ -999,7 +1005,7 @@
       finish_case(1'b0);
     end
     for (int offset = 0; offset <= 7; offset++) begin
-      ring_exchange({45'b0, 4'b0001}, segment);
+      ring_exchange({44'b0, 5'b00001}, segment);
       fork
         ring_update_pulse();
         begin
@@ -1018,7 +1024,7 @@
           end
         end
       join
-      current_config = 4'b0000;
+      current_config = '0;
       fresh_clk_domain();
       load_case("one_stripe", 1'b0);
       start_case(0, 0, 1'b0);
@@ -1082,7 +1088,7 @@
     ring_shift = 1'b0;
     ring_din = 1'b0;
     test_mode = 1'b0;
-    current_config = 4'b0000;
+    current_config = '0;
     ring_exchange('0, segment);
     expected = bypass ? pattern : {pattern[RING_BITS-1:2], 2'b00};
     if (segment !== expected)
@@ -1114,35 +1120,35 @@
     if (segment !== first)
       fail($sformatf("shift read %013h, expected %013h", segment, first));
 
-    // update and capture: bit 4 has no shadow in the base revision
+    // update and capture: bit 4 has its shadow in the ECO revision
     first = second;
     first[4:0] = 5'b10101;
     ring_exchange(first, segment);
     if (segment !== second)
       fail($sformatf("shift read %013h, expected %013h", segment, second));
     ring_update_pulse();
-    current_config = 4'b0101;
-    ring_read({45'b0, current_config}, segment);
-    if (segment !== (counters | 49'h20 | 49'h05))
+    current_config = 5'b10101;
+    ring_read({44'b0, current_config}, segment);
+    if (segment !== (counters | 49'h20 | 49'h15))
       fail($sformatf("capture after update read %013h, expected %013h", segment,
-                     counters | 49'h20 | 49'h05));
+                     counters | 49'h20 | 49'h15));
 
     // a shift right after the capture cancels the load and keeps bits 48:6
     first = random_segment();
     ring_exchange(first, segment);
-    ring_capture_exchange({45'b0, current_config}, segment);
-    if (segment !== {first[48:6], 1'b0, 1'b0, current_config})
+    ring_capture_exchange({44'b0, current_config}, segment);
+    if (segment !== {first[48:6], 1'b0, current_config})
       fail($sformatf("shift after capture read %013h, expected %013h", segment,
-                     {first[48:6], 1'b0, 1'b0, current_config}));
+                     {first[48:6], 1'b0, current_config}));
     ring_cycles(16);
-    ring_exchange({45'b0, current_config}, segment);
-    if (segment !== {45'b0, current_config})
+    ring_exchange({44'b0, current_config}, segment);
+    if (segment !== {44'b0, current_config})
       fail($sformatf("a cancelled snapshot was loaded later: %013h", segment));
 
     // so does a single shift that ends long before the handshake does
     first = random_segment();
     ring_exchange(first, segment);
-    second = {first[48:6], 1'b0, 1'b0, current_config};
+    second = {first[48:6], 1'b0, current_config};
     @(negedge ring_clk);
     ring_capture = 1'b1;
     @(negedge ring_clk);
@@ -1153,14 +1159,14 @@
     ring_shift = 1'b0;
     ring_din = 1'b0;
     ring_cycles(16);
-    ring_exchange({45'b0, current_config}, segment);
+    ring_exchange({44'b0, current_config}, segment);
     if (segment !== {1'b1, second[48:1]})
       fail($sformatf("one shift after capture: read %013h, expected %013h", segment,
                      {1'b1, second[48:1]}));
 
     // an update right after the capture cancels the load too
     first = random_segment();
-    first[3:0] = current_config;
+    first[4:0] = current_config;
     ring_exchange(first, segment);
     @(negedge ring_clk);
     ring_capture = 1'b1;
@@ -1170,10 +1176,10 @@
     @(negedge ring_clk);
     ring_update = 1'b0;
     ring_cycles(16);
-    ring_exchange({45'b0, current_config}, segment);
-    if (segment !== {first[48:6], 1'b0, 1'b0, current_config})
+    ring_exchange({44'b0, current_config}, segment);
+    if (segment !== {first[48:6], 1'b0, current_config})
       fail($sformatf("update after capture: read %013h, expected %013h", segment,
-                     {first[48:6], 1'b0, 1'b0, current_config}));
+                     {first[48:6], 1'b0, current_config}));
 
     // command priority: capture over update over shift
     first = random_segment();
@@ -1189,16 +1195,16 @@
     ring_update = 1'b0;
     ring_shift = 1'b0;
     ring_din = 1'b0;
-    ring_exchange({45'b0, current_config}, segment);
-    if (segment !== {first[48:6], 1'b0, 1'b0, current_config})
+    ring_exchange({44'b0, current_config}, segment);
+    if (segment !== {first[48:6], 1'b0, current_config})
       fail($sformatf("capture with update and shift: read %013h, expected %013h", segment,
-                     {first[48:6], 1'b0, 1'b0, current_config}));
+                     {first[48:6], 1'b0, current_config}));
     ring_cycles(16);
-    ring_read({45'b0, current_config}, segment);
-    if (segment !== (counters | 49'h20 | {45'b0, current_config}))
+    ring_read({44'b0, current_config}, segment);
+    if (segment !== (counters | 49'h20 | {44'b0, current_config}))
       fail($sformatf("capture with update and shift changed the shadow: read %013h", segment));
     first = random_segment();
-    first[3:0] = 4'b0011;
+    first[4:0] = 5'b00011;
     ring_exchange(first, segment);
     @(negedge ring_clk);
     ring_update = 1'b1;
@@ -1208,11 +1214,11 @@
     ring_update = 1'b0;
     ring_shift = 1'b0;
     ring_din = 1'b0;
-    current_config = 4'b0011;
-    ring_exchange({45'b0, current_config}, segment);
+    current_config = 5'b00011;
+    ring_exchange({44'b0, current_config}, segment);
     if (segment !== first)
       fail($sformatf("update with shift: read %013h, expected %013h", segment, first));
-    ring_read({45'b0, current_config}, segment);
+    ring_read({44'b0, current_config}, segment);
     if (segment !== (counters | 49'h20 | 49'h03))
       fail($sformatf("update with shift did not load the shadow: read %013h", segment));
 
@@ -1220,7 +1226,7 @@
     ring_capture_pulse();
     ring_capture_pulse();
     repeat (17) @(negedge ring_clk);
-    ring_exchange({45'b0, current_config}, segment);
+    ring_exchange({44'b0, current_config}, segment);
     if (segment !== (counters | 49'h20 | 49'h03))
       fail($sformatf("capture while busy: read %013h, expected %013h", segment,
                      counters | 49'h20 | 49'h03));
@@ -1232,7 +1238,7 @@
     ring_capture_pulse();
     ring_exchange(first, segment);
     ring_cycles(40);
-    ring_exchange({45'b0, current_config}, segment);
+    ring_exchange({44'b0, current_config}, segment);
     if (segment !== first)
       fail($sformatf("pending capture landed after a shift: read %013h, expected %013h",
                      segment, first));
@@ -1241,8 +1247,8 @@
     // bits in transit must arrive intact
     first = random_segment();
     first[5] = 1'b0;
-    first[3:0] = 4'b0000;
-    ring_exchange({45'b0, current_config}, segment);
+    first[4:0] = 5'b00000;
+    ring_exchange({44'b0, current_config}, segment);
     @(posedge clk);
     feed_enable = 1'b0;
     out_check = 1'b0;
@@ -1257,13 +1263,13 @@
         release_rst_n();
       end
     join
-    if (second !== {45'b0, current_config})
+    if (second !== {44'b0, current_config})
       fail($sformatf("shift after capture in reset read %013h, expected %013h", second,
-                     {45'b0, current_config}));
+                     {44'b0, current_config}));
     ring_update_pulse();
-    current_config = 4'b0000;
+    current_config = '0;
     ring_cycles(20);
-    ring_exchange({45'b0, current_config}, segment);
+    ring_exchange({44'b0, current_config}, segment);
     if (segment !== first)
       fail($sformatf("bits shifted after a capture in reset read back as %013h, expected %013h",
                      segment, first));
@@ -1274,13 +1280,13 @@
     check_status(3'b000, 0, 0);
 
     // halt holds the next STRIPE until it is cleared
-    ring_configure(4'b1000);
+    ring_configure(5'b01000);
     load_case("one_stripe", 1'b0);
     start_case(0, 0, 1'b0);
     clk_cycles(400);
     if (out_count != 0) fail("halt: rows left while halt was set");
     if (in_blocked < 100) fail("halt: in_ready did not stay low while halt was set");
-    ring_configure(4'b0000);
+    ring_configure(5'b00000);
     @(posedge clk);
     last_activity = cycle;
     finish_case(1'b0);
@@ -1288,18 +1294,18 @@
 
     // runs_off with refs_off clears every row
     fresh_clk_domain();
-    ring_configure(4'b0110);
+    ring_configure(5'b00110);
     load_case("one_stripe", 1'b0);
     zero_image = 1'b1;
     start_case(0, 0, 1'b0);
     finish_case(1'b0);
     check_case_status();
-    ring_configure(4'b0000);
+    ring_configure(5'b00000);
 
     // refs_off and runs_off each alone, written while the first stripe is held in its
     // middle; only the second stripe may see them
-    config_in_stripe("config_refs", 4'b0100);
-    config_in_stripe("config_runs", 4'b0010);
+    config_in_stripe("config_refs", 5'b00100);
+    config_in_stripe("config_runs", 5'b00010);
 
     halt_in_stripe();
   endtask
@@ -1317,7 +1323,7 @@
 
     // written from row 52 on, the update lands with about a hundred rows still to leave
     wait (out_count >= 52 * 4);
-    ring_configure(4'b1001);
+    ring_configure(5'b01001);
     word_limit = first_stripe_words;
     word_limit_reason = "while halt was set";
     if (out_count >= first_stripe_words)
@@ -1326,7 +1332,7 @@
     reads = 0;
     segment = '0;
     while (segment[24:9] != 16'd1 && reads < 10) begin
-      ring_read({45'b0, current_config}, segment);
+      ring_read({44'b0, current_config}, segment);
       reads++;
     end
     if (segment[24:9] != 16'd1)
@@ -1339,15 +1345,15 @@
     if (in_blocked < 100) fail("halt_turn: in_ready did not stay low while halt was set");
 
     word_limit = WORD_MAX;
-    ring_configure(4'b0010);
+    ring_configure(5'b00010);
     @(posedge clk);
     last_activity = cycle;
     finish_case(1'b0);
     check_case_status();
-    ring_configure(4'b0000);
+    ring_configure(5'b00000);
   endtask
 
-  task automatic config_in_stripe(input string name, input logic [3:0] config_bits);
+  task automatic config_in_stripe(input string name, input logic [4:0] config_bits);
     fresh_clk_domain();
     load_case(name, 1'b0);
     hold_at_word = stripe_words[0] / 4;
@@ -1361,7 +1367,7 @@
     hold_output = 1'b0;
     finish_case(1'b0);
     check_case_status();
-    ring_configure(4'b0000);
+    ring_configure(5'b00000);
   endtask
 
   task automatic test_review();
@@ -1380,13 +1386,13 @@
     start_case(0, 0, 1'b0);
     wait (out_count >= hold_at_word);
     clk_cycles(50);
-    ring_configure(4'b0001);
+    ring_configure(5'b00001);
     ring_cycles(4);
     @(posedge clk);
     hold_output = 1'b0;
     finish_case(1'b0);
     check_case_status();
-    ring_configure(4'b0000);
+    ring_configure(5'b00000);
 
     // padding after a stripe that ends in mid-word
     fresh_clk_domain();
@@ -1434,6 +1440,127 @@
       $display("%s: no idle output cycle from any stripe's second row to its out_last word", name);
   endtask
 
+  // ECO runs: the short pair with short_run_enable set
+  localparam logic [4:0] SHORT_RUN = 5'b10000;
+
+  task automatic run_timed(input string name);
+    load_case(name, 1'b1);
+    start_case(0, 0, 1'b0);
+    finish_case(1'b0);
+    check_timing();
+    check_case_status();
+  endtask
+
+  // stripe k + 1 takes its enable from an update while the output holds stripe k at its
+  // middle row; bit k of enables is the enable of stripe k
+  task automatic enable_by_stripe(input string name, input logic [7:0] enables);
+    int first_word;
+    load_case(name, 1'b0);
+    ring_configure(enables[0] ? SHORT_RUN : 5'b00000);
+    hold_at_word = (stripe_words[0] / 8) * 4;
+    hold_output = 1'b1;
+    start_case(0, 0, 1'b0);
+    for (int stripe = 1; stripe < case_stripes; stripe++) begin
+      wait (out_count >= hold_at_word);
+      clk_cycles(50);
+      ring_configure(enables[stripe] ? SHORT_RUN : 5'b00000);
+      ring_cycles(4);
+      @(posedge clk);
+      first_word = stripe_words[stripe - 1];
+      if (stripe + 1 < case_stripes)
+        hold_at_word = first_word + ((stripe_words[stripe] - first_word) / 8) * 4;
+      else
+        hold_output = 1'b0;
+    end
+    finish_case(1'b0);
+    check_case_status();
+  endtask
+
+  task automatic test_pairs();
+    // pairs beside every token and at every bit offset, free-flowing and then stalled
+    ring_configure(SHORT_RUN);
+    run_timed("pair_tokens");
+    fresh_clk_domain();
+    run_case("pair_tokens", 1, 1);
+    check_case_status();
+
+    // bands of 1,024 runs in pairs, then a pair whose second run overflows
+    fresh_clk_domain();
+    run_timed("pair_capacity");
+    fresh_clk_domain();
+    run_case("pair_overflow", 0, 0);
+    check_case_status();
+
+    fresh_clk_domain();
+    run_timed("pair_workload");
+    report_rate("pair_output_gbps", "pair_cycles");
+
+    // the enable cleared and set between stripes
+    fresh_clk_domain();
+    enable_by_stripe("pair_config", 8'b1010);
+
+    // the enable cleared during the first stripe, whose pairs still count; the second
+    // stripe's pair is a format error
+    fresh_clk_domain();
+    ring_configure(SHORT_RUN);
+    load_case("pair_cleared", 1'b0);
+    hold_at_word = stripe_words[0] / 2;
+    hold_output = 1'b1;
+    start_case(0, 0, 1'b1);
+    wait (out_count >= hold_at_word);
+    clk_cycles(50);
+    ring_configure(5'b00000);
+    ring_cycles(4);
+    @(posedge clk);
+    hold_output = 1'b0;
+    finish_case(1'b1);
+    check_case_status();
+
+    fresh_clk_domain();
+    run_case("pair_disabled", 0, 0);
+    check_case_status();
+  endtask
+
+  task automatic test_pair_resets();
+    // rst_n alone in mid-traffic; the enable survives it
+    ring_configure(SHORT_RUN);
+    load_case("pair_tokens", 1'b0);
+    start_case(0, 0, 1'b0);
+    wait (out_count >= expected_words / 2);
+    @(posedge clk);
+    feed_enable = 1'b0;
+    out_check = 1'b0;
+    assert_rst_n();
+    hold_rst_n();
+    release_rst_n();
+    @(posedge clk);
+    start_case(0, 0, 1'b0);
+    finish_case(1'b0);
+    check_case_status();
+
+    // ring_rst_n alone in the first stripe: that stripe keeps its pairs, and the second one
+    // starts with the enable clear, so its pair is a format error
+    fresh_clk_domain();
+    ring_configure(SHORT_RUN);
+    load_case("pair_cleared", 1'b0);
+    hold_at_word = stripe_words[0] / 2;
+    hold_output = 1'b1;
+    start_case(0, 0, 1'b1);
+    wait (out_count >= hold_at_word);
+    ring_cycles(2);
+    assert_ring_rst_n();
+    offer_ring_shifts();
+    repeat (RESET_CYCLES) @(posedge ring_clk);
+    release_ring_rst_n();
+    repeat (2) @(posedge ring_clk);
+    current_config = '0;
+    ring_first_access('0);
+    @(posedge clk);
+    hold_output = 1'b0;
+    finish_case(1'b1);
+    check_case_status();
+  endtask
+
   initial begin
     string test;
     if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9e37_79b9;
@@ -1451,6 +1578,8 @@
     else if (test == "review") test_review();
     else if (test == "reserved") test_reserved();
     else if (test == "table") test_table();
+    else if (test == "pairs") test_pairs();
+    else if (test == "pair_resets") test_pair_resets();
     else fail($sformatf("unknown run '%s'", test));
     finish_bench();
   end
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -25,6 +25,8 @@
   "+test=review"
   "+test=reserved"
   "+test=table"
+  "+test=pairs"
+  "+test=pair_resets"
 )
 if [ $# -gt 0 ]; then
   runs=("$@")
