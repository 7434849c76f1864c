--- a/rtl/bmd.sv
+++ b/rtl/bmd.sv
@@ -110,6 +110,7 @@
     .word_valid(word_valid),
     .word_ready(word_ready),
     .cfg_halt(cfg[CFG_HALT]),
+    .cfg_short_run(cfg[CFG_SHORT_RUN]),
     .cfg_ready(cfg_ready),
     .drained(drained),
     .cfg_load(cfg_load),
--- a/rtl/bmd_parser.sv
+++ b/rtl/bmd_parser.sv
@@ -10,6 +10,7 @@
   output logic        word_ready,
 
   input  logic        cfg_halt,
+  input  logic        cfg_short_run,
   input  logic        cfg_ready,
   input  logic        drained,
   output logic        cfg_load,
@@ -78,6 +79,7 @@
   logic                             token_band;
   logic                             token_stripe;
   logic                             token_ends_row;
+  logic                             token_short;
   (* keep *) logic [1:0]            token_runs;
 
   assign header = buffer[BUFFER_BITS-1 -: 4];
@@ -93,6 +95,7 @@
     token_band = 1'b0;
     token_stripe = 1'b0;
     token_ends_row = 1'b0;
+    token_short = 1'b0;
     token_runs = 2'b00;
     casez (header)
       {HDR_RUN, 1'b?}, {HDR_RUN_E, 1'b?}: begin
@@ -141,8 +144,16 @@
         token_complete = (fill >= FILL_BITS'(LEN_STRIPE));
         token_stripe = 1'b1;
       end
-      HDR_RESERVED: begin
-        // the reserved code is a format error in this revision, so no class is set
+      HDR_SHORT_PAIR: begin
+        // without its enable the code stays a format error, so no class is set
+        if (cfg_short_run) begin
+          token_length = SHIFT_BITS'(LEN_SHORT_PAIR);
+          token_complete = (fill >= FILL_BITS'(LEN_SHORT_PAIR));
+          token_row = 1'b1;
+          token_run = 1'b1;
+          token_short = 1'b1;
+          token_runs = 2'b11;
+        end
       end
     endcase
   end
@@ -345,8 +356,8 @@
   assign ref_row = row_index;
 
   assign run_valid = (take_token && token_run) ? token_runs : 2'b00;
-  assign run_entry0 = buffer[92:77];
-  assign run_entry1 = buffer[76:61];
+  assign run_entry0 = token_short ? {5'b0, buffer[91:89], 5'b0, buffer[88:86]} : buffer[92:77];
+  assign run_entry1 = token_short ? {5'b0, buffer[85:83], 5'b0, buffer[82:80]} : buffer[76:61];
   assign row_end = take_token && token_ends_row;
 
   assign stripe_start = take_stripe;
--- a/rtl/bmd_pkg.sv
+++ b/rtl/bmd_pkg.sv
@@ -11,7 +11,7 @@
   parameter int ROW_INDEX_BITS = 13;
   parameter int SEGMENT_BITS = 49;
   parameter int SNAPSHOT_BITS = 43;
-  parameter int CONFIG_BITS = 4;
+  parameter int CONFIG_BITS = 5;
   parameter int START_LEAD = 4;
 
   // token headers, first stream bit on the left
@@ -24,7 +24,7 @@
   parameter logic [3:0] HDR_TILE = 4'b1100;
   parameter logic [3:0] HDR_BAND = 4'b1101;
   parameter logic [3:0] HDR_STRIPE = 4'b1110;
-  parameter logic [3:0] HDR_RESERVED = 4'b1111;
+  parameter logic [3:0] HDR_SHORT_PAIR = 4'b1111;
 
   // token lengths in bits
   parameter int LEN_RUN = 19;
@@ -34,11 +34,13 @@
   parameter int LEN_TILE_HEAD = 10;
   parameter int LEN_BAND = 4;
   parameter int LEN_STRIPE = 12;
+  parameter int LEN_SHORT_PAIR = 16;
 
   // configuration bits of the ring segment
   parameter int CFG_INVERT = 0;
   parameter int CFG_RUNS_OFF = 1;
   parameter int CFG_REFS_OFF = 2;
   parameter int CFG_HALT = 3;
+  parameter int CFG_SHORT_RUN = 4;
 
 endpackage
--- a/rtl/bmd_ring.sv
+++ b/rtl/bmd_ring.sv
@@ -91,12 +91,11 @@
     .gated_clk(segment_clk)
   );
 
-  // bit 4 has no shadow in this revision, so capture reads it as 0
   always_ff @(posedge segment_clk or negedge rst_n) begin
     if (!rst_n) begin
       segment <= '0;
     end else if (do_capture) begin
-      segment[5:0] <= {2'b00, cfg_shadow};
+      segment[5:0] <= {1'b0, cfg_shadow};
     end else if (do_shift) begin
       segment <= {ring_din, segment[SEGMENT_BITS-1:1]};
     end else if (load_snapshot) begin
