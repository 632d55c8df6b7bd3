--- a/rtl/kmc_count_path.sv
+++ b/rtl/kmc_count_path.sv
@@ -37,6 +37,7 @@
   output logic                              clearing,
   output logic                              engine_idle,
   output logic [31:0]                       results_count,
+  input  logic [SCORE_BITS-1:0]             min_score,
 
   // SELF-TEST
   input  logic                              bist_select,
@@ -293,6 +294,7 @@
     .read_kmers     (read_kmers[walk_side]),
     .read_hits      (read_hits[walk_side]),
     .read_overflow  (read_overflow[walk_side]),
+    .min_score      (min_score),
     .queue_room     (queue_room),
     .queue_empty    (queue_empty),
     .res_valid      (res_valid),
--- a/rtl/kmc_engine.sv
+++ b/rtl/kmc_engine.sv
@@ -90,6 +90,7 @@
   logic                                     clearing;
   logic                                     engine_idle;
   logic [31:0]                              results_count;
+  logic [10:0]                              min_score;
   logic                                     run;
   logic [3:0]                               state;
 
@@ -167,6 +168,7 @@
     .clearing      (clearing),
     .engine_idle   (engine_idle),
     .results_count (results_count),
+    .min_score     (min_score),
     .bist_select   (bist_select),
     .bist_op       (bist_op),
     .bist_clear    (bist_clear),
@@ -249,6 +251,7 @@
     .results_count  (results_count),
     .run            (run),
     .state          (state),
+    .min_score      (min_score),
     .tload_valid    (tload_valid),
     .tload_bank     (tload_bank),
     .tload_bucket   (tload_bucket),
--- a/rtl/kmc_regs.sv
+++ b/rtl/kmc_regs.sv
@@ -16,6 +16,7 @@
   input  logic [31:0]  results_count,
   output logic         run,
   output logic [3:0]   state,
+  output logic [10:0]  min_score,
   // bucket writes
   output logic         tload_valid,
   output logic [1:0]   tload_bank,
@@ -32,10 +33,12 @@
 
   // ADDRESS DECODE
   logic select_control;
+  logic select_minimum;
   logic select_bucket;
   logic select_parent;
 
   assign select_control = core_addr == 32'h0000_0001;
+  assign select_minimum = core_addr == 32'h0000_0004;
   assign select_bucket  = core_addr[31:10] == 22'h4;    // 0x1000 to 0x13FF
   assign select_parent  = core_addr[31:8] == 24'h20;    // 0x2000 to 0x20FF
 
@@ -49,6 +52,14 @@
 
   assign state = {run, engine_idle, bist_active, clearing};
 
+  // MINIMUM SCORE
+  always_ff @(posedge clk) begin
+    if (rst)
+      min_score <= '0;
+    else if (core_start && core_write && select_minimum)
+      min_score <= core_data[10:0];
+  end
+
   // BUCKET WRITE
   // The fields come straight from the bridge registers, which hold still until the next command.
   always_ff @(posedge clk) begin
@@ -84,6 +95,7 @@
       32'h0000_0001: read_value = {31'd0, run};
       32'h0000_0002: read_value = {28'd0, state};
       32'h0000_0003: read_value = results_count;
+      32'h0000_0004: read_value = {21'd0, min_score};
       default:       read_value = 32'd0;
     endcase
   end
--- a/rtl/kmc_result.sv
+++ b/rtl/kmc_result.sv
@@ -19,6 +19,7 @@
   input  logic [11:0]                            read_kmers,
   input  logic [9:0]                             read_hits,
   input  logic                                   read_overflow,
+  input  logic [SCORE_BITS-1:0]                  min_score,
   output logic                                   queue_room,
   output logic                                   queue_empty,
 
@@ -105,9 +106,13 @@
   end
 
   // RESULT WORD
+  // A best path whose sum is below the minimum leaves the read unclassified.
   logic [TAXON_BITS-1:0] taxon;
+  logic                  classified;
   logic [63:0]           word;
 
+  assign classified = best.valid && best.score >= min_score;
+
   always_comb begin
     taxon = '0;
     for (int k = 0; k < DEPTH; k++) begin
@@ -119,12 +124,12 @@
   always_comb begin
     word = '0;
     word[15:0] = read_tag;
-    word[26:16] = best.valid ? taxon : '0;
-    word[37:27] = best.valid ? best.score : '0;
-    word[38] = !best.valid;
+    word[26:16] = classified ? taxon : '0;
+    word[37:27] = classified ? best.score : '0;
+    word[38] = !classified;
     word[39] = read_overflow;
     word[40] = malformed;
-    word[41] = best.valid && best.tie;
+    word[41] = classified && best.tie;
     word[51:42] = read_hits;
     word[63:52] = read_kmers;
   end
@@ -137,13 +142,17 @@
 
   logic [QUEUE-1:0][63:0] queue;
   logic [2:0]             fill;
+  logic                   waiting;
   logic                   pop;
   logic [2:0]             slot;
 
-  assign pop = res_valid && res_ready;
+  // res_valid falls with the core reset, as rd_ready does, so that no result is offered at the
+  // third edge after rst_n falls, where the reset acts on the port.
+  assign waiting = fill != 3'd0;
+  assign pop = waiting && res_ready;
   assign slot = fill - 3'(pop);
-  assign res_valid = fill != 3'd0;
-  assign res_data = res_valid ? queue[0] : 64'd0;
+  assign res_valid = waiting && !rst;
+  assign res_data = waiting ? queue[0] : 64'd0;
   assign queue_room = fill != 3'(QUEUE);
   assign queue_empty = fill == 3'd0;
 
