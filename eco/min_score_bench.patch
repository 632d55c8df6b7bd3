--- a/tb/kmc_tb_pkg.sv
+++ b/tb/kmc_tb_pkg.sv
@@ -13,6 +13,8 @@
   localparam logic [31:0] ADDR_CONTROL = 32'h0000_0001;
   localparam logic [31:0] ADDR_STATE = 32'h0000_0002;
   localparam logic [31:0] ADDR_RESULTS = 32'h0000_0003;
+  localparam logic [31:0] ADDR_MINIMUM = 32'h0000_0004;
+  localparam logic [31:0] ADDR_UNUSED = 32'h0000_0005;
   localparam logic [31:0] ADDR_BUCKET = 32'h0000_1000;
   localparam logic [31:0] ADDR_PARENT = 32'h0000_2000;
 
@@ -189,4 +191,17 @@
     return {12'(kmers), 10'd0, 1'b0, 1'b0, 1'b0, 1'b1, 11'd0, 11'd0, tag};
   endfunction
 
+  // Result word under a minimum score, from the word without one.
+  function automatic logic [63:0] with_minimum(input logic [63:0] word, input logic [10:0] minimum);
+    logic [63:0] judged;
+    judged = word;
+    if (word[38] === 1'b0 && word[37:27] < minimum) begin
+      judged[26:16] = 0;
+      judged[37:27] = 0;
+      judged[38] = 1;
+      judged[41] = 0;
+    end
+    return judged;
+  endfunction
+
 endpackage
--- a/tb/kmc_ring_host.sv
+++ b/tb/kmc_ring_host.sv
@@ -26,6 +26,7 @@
   int refusals = 0;
   int frames_checked = 0;
   int words_checked = 0;
+  realtime reply_edge = 0;   // the edge that sampled the reply word of the last frame sent
 
   // CLOCK AND RESET
   initial begin
@@ -207,7 +208,7 @@
   // timed body is built once however often it is asked for. A word is
   // driven SKEW after an edge and sampled at the next one, and what it
   // becomes is sampled one edge later still.
-  typedef enum logic [2:0] {DO_WORD, DO_FRAME, DO_CUT, DO_WRITE, DO_READ_COMMAND, DO_FETCH, DO_READ} request_t;
+  typedef enum logic [2:0] {DO_WORD, DO_FRAME, DO_CUT, DO_WRITE, DO_READ_COMMAND, DO_FETCH, DO_READ, DO_LATE} request_t;
   request_t request_kind = DO_WORD;
   bit       request_pending = 0;
   bit       arg_valid = 0;
@@ -235,8 +236,9 @@
 
   // Bits 19:0 of the header and bits 31:3 of the reply are random and must
   // pass unchanged. The reply and data word 0 are taken as they leave.
+  // With now set, word 0 is driven at once instead of after the next edge.
   task automatic send_frame(input logic [7:0] hop, input logic [3:0] command, input logic [31:0] address,
-                            input logic [127:0] data);
+                            input logic [127:0] data, input bit now = 0);
     logic [31:0] words [7];
     words[0] = {hop, command, 20'($urandom)};
     words[1] = address;
@@ -248,12 +250,16 @@
     got_reply = 'x;
     got_word0 = 'x;
     for (int i = 0; i < 9; i++) begin
-      @(posedge ring_clk);
-      if (i == 4)
-        got_word0 = out_data;
-      if (i == 8)
-        got_reply = out_valid === 1'b1 ? out_data : 'x;
-      #(SKEW);
+      if (i > 0 || !now) begin
+        @(posedge ring_clk);
+        if (i == 4)
+          got_word0 = out_data;
+        if (i == 7)
+          reply_edge = $realtime;
+        if (i == 8)
+          got_reply = out_valid === 1'b1 ? out_data : 'x;
+        #(SKEW);
+      end
       put(i < 7, i == 0, words[i % 7]);
     end
   endtask
@@ -317,6 +323,20 @@
             got_word0 = 'x;
         end
 
+        // ring_rst_n for four cycles, then a write for this engine whose word 0 is sampled at edge arg_count
+        // after the pin rises. The pulse returns between two edges, so word 0 of the first edge goes out
+        // at once.
+        DO_LATE: begin
+          start_reset(RING_RST_CYCLES);
+          wait_reset();
+          repeat (arg_count - 2) begin
+            @(posedge ring_clk);
+            #(SKEW);
+            put(0, 0, 0);
+          end
+          send_frame(8'd0, CMD_WRITE, arg_address, arg_data, arg_count == 1);
+        end
+
         // A write for this engine with ring_rst_n asserted for four cycles
         // from just after word 1 is sampled, so words 2 and 3 pass and words
         // 4 and 5 are dropped. Words sampled at the next two edges are
@@ -356,6 +376,15 @@
     serve(DO_WORD);
   endtask
 
+  task automatic write_after_reset(input int edge_number, input logic [31:0] address, input logic [127:0] data,
+                                   output logic [2:0] bits);
+    arg_count = edge_number;
+    arg_address = address;
+    arg_data = data;
+    serve(DO_LATE);
+    bits = got_reply[2:0];
+  endtask
+
   task automatic frame_cut_by_reset(input logic [31:0] address, input logic [127:0] data);
     arg_address = address;
     arg_data = data;
--- a/tb/kmc_engine_tb.sv
+++ b/tb/kmc_engine_tb.sv
@@ -25,6 +25,7 @@
 
   // CLOCK
   logic clk = 0;
+  realtime clk_rise_time = 0;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period))
@@ -34,6 +35,7 @@
     /* verilator lint_off ZERODLY */
     forever begin
       clk = 1;
+      clk_rise_time = $realtime;
       core_clock = 1;
       #(period / 2.0);
       clk = 0;
@@ -126,6 +128,7 @@
   logic [63:0]  results [MAX_READS];
   logic [31:0]  sizes [2];
   logic [31:0]  walks [MAX_READS];    // walks of a read in bits 31:16, taxa they visit in bits 15:0
+  string loaded_case = "";
   int beat_count = 0;
   int read_count = 0;
   int read_first [MAX_READS + 1];
@@ -214,11 +217,13 @@
         finish_run();
       end
     end
+    loaded_case = name;
     $display("case %s: %0d beats, %0d reads", name, beat_count, read_count);
   endtask
 
   // EXPECTED RESULTS
-  logic [63:0] expected [QUEUE];
+  logic [63:0] expected [QUEUE];     // without the minimum score
+  realtime expected_taken [QUEUE];   // the edge that took the read's last beat
   int expected_read [QUEUE];
   int expect_head = 0;
   int expect_tail = 0;
@@ -226,6 +231,7 @@
 
   task automatic push_expected(input int read);
     expected[expect_tail % QUEUE] = zero_tables ? miss_result(read_tag(read), read_bases[read]) : results[read];
+    expected_taken[expect_tail % QUEUE] = taken_time;
     expected_read[expect_tail % QUEUE] = read;
     expect_tail++;
   endtask
@@ -236,6 +242,108 @@
                      word[63:52]);
   endfunction
 
+  // MINIMUM SCORE
+  // Each value that the register takes, from the ring edge that samples the reply of its write (or the
+  // fall of rst_n for the clear). A value may still hold for MINIMUM_LATE clk cycles after the next one
+  // starts. A write in flight becomes a candidate from the reply edge of its frame, before the ring
+  // driver returns.
+  localparam int MINIMUM_CHANGES = 512;
+  localparam int MINIMUM_LATE = 6;
+
+  logic [10:0] minimum_value [MINIMUM_CHANGES];
+  realtime minimum_from [MINIMUM_CHANGES];
+  int minimum_count = 1;
+  bit minimum_pending = 0;
+  realtime minimum_pending_since = 0;
+  logic [10:0] minimum_pending_value = 0;
+  int minimum_dropped = 0;       // results that the minimum made unclassified
+  int minimum_either = 0;        // results in a write's window for which the two minima differ
+  int minimum_either_old = 0;
+  int classified_seen = 0;
+
+  initial begin
+    minimum_value[0] = 0;
+    minimum_from[0] = 0;
+  end
+
+  function automatic logic [10:0] minimum_now();
+    return minimum_value[minimum_count - 1];
+  endfunction
+
+  function automatic void minimum_record(input logic [10:0] value, input realtime from);
+    if (minimum_count == MINIMUM_CHANGES) begin
+      fail("minimum score: too many changes for the bench's history");
+      return;
+    end
+    minimum_value[minimum_count] = value;
+    minimum_from[minimum_count] = from;
+    minimum_count++;
+  endfunction
+
+  // Whether a result word is the raw word under one of the minima that the register may hold from the
+  // edge that took the read's last beat to the one after which its result was first offered. Judged is
+  // the word under the newest of them, for the message.
+  function automatic bit minimum_match(input logic [63:0] seen, input logic [63:0] raw, input realtime taken,
+                                       input realtime offered, output logic [63:0] judged);
+    int count, candidates;
+    logic [10:0] value;
+    realtime from, ends;
+    bit found, differ;
+    logic [63:0] word, oldest;
+    count = minimum_count;
+    if (minimum_pending && ring.reply_edge > minimum_pending_since)
+      count++;
+    found = 0;
+    differ = 0;
+    candidates = 0;
+    oldest = raw;
+    judged = raw;
+    for (int j = 0; j < count; j++) begin
+      value = j < minimum_count ? minimum_value[j] : minimum_pending_value;
+      from = j < minimum_count ? minimum_from[j] : ring.reply_edge;
+      if (j + 1 >= count)
+        ends = 1.0e12;
+      else
+        ends = (j + 1 < minimum_count ? minimum_from[j + 1] : ring.reply_edge) + MINIMUM_LATE * period;
+      if (from <= offered && ends > taken) begin
+        word = with_minimum(raw, value);
+        if (candidates == 0)
+          oldest = word;
+        candidates++;
+        differ |= word !== oldest;
+        judged = word;
+        found |= seen === word;
+      end
+    end
+    if (differ) begin
+      minimum_either++;
+      if (seen === oldest)
+        minimum_either_old++;
+    end
+    if (found && seen !== raw)
+      minimum_dropped++;
+    return found;
+  endfunction
+
+  // A write of the register, repeated while refused. Bits 31:11 of data word 0 and words 1 to 3 are
+  // random and must be ignored.
+  task automatic write_minimum(input logic [10:0] value, input bit upper_ones = 0);
+    logic [127:0] data;
+    data = random_word();
+    data[31:11] = upper_ones ? '1 : data[31:11];
+    data[10:0] = value;
+    minimum_pending_value = value;
+    minimum_pending_since = $realtime;
+    minimum_pending = 1;
+    ring.write(ADDR_MINIMUM, data);
+    minimum_record(value, ring.reply_edge);
+    minimum_pending = 0;
+  endtask
+
+  task automatic expect_minimum(input string what);
+    expect_register(ADDR_MINIMUM, 32'(minimum_now()), '1, {"minimum score ", what});
+  endtask
+
   // PORT MONITOR
   bit checks_armed = 0;
   int cycle = 0;
@@ -251,6 +359,8 @@
   logic [15:0] last_beat_tag = 0;
   int watch_from_cycle = -1;    // the first beat taken after this cycle is noted
   int watched_beat_cycle = -1;
+  bit offer_open = 0;           // the result at the head of the port has been offered
+  realtime offer_time = 0;      // the edge after which it was first offered
 
   // Values seen while a snapshot may be taken: from the update that asks for
   // it to the Capture-DR that loads it.
@@ -343,14 +453,23 @@
           if (watch_from_cycle >= 0 && watched_beat_cycle < 0 && cycle > watch_from_cycle)
             watched_beat_cycle = cycle;
         end
+        if (res_valid === 1'b1 && !offer_open) begin
+          offer_open = 1;
+          offer_time = $realtime - period;
+        end
         if (res_valid === 1'b1 && res_ready === 1'b1) begin
+          logic [63:0] judged;
+          offer_open = 0;
+          if (res_data[38] === 1'b0)
+            classified_seen++;
           if (expect_head == expect_tail) begin
             fail($sformatf("result port: result with no read outstanding: %s", describe(res_data)));
           end else begin
-            if (res_data !== expected[expect_head % QUEUE])
+            if (!minimum_match(res_data, expected[expect_head % QUEUE], expected_taken[expect_head % QUEUE],
+                               offer_time, judged))
               fail($sformatf("result port: read %0d gave %h (%s), expected %h (%s)",
                              expected_read[expect_head % QUEUE], res_data, describe(res_data),
-                             expected[expect_head % QUEUE], describe(expected[expect_head % QUEUE])));
+                             judged, describe(judged)));
             expect_head++;
           end
           results_since_reset++;
@@ -361,6 +480,8 @@
       end
     end
 
+    if (low_samples > SYNC_EDGES)
+      offer_open = 0;
     if (low_samples == SYNC_EDGES) begin
       expect_head = expect_tail;
       results_since_reset = 0;
@@ -634,9 +755,11 @@
 
   // RESETS
   // rst_n moves 0.3 ns later when it would change within 0.05 ns of a clk
-  // edge, where the order of the two is a race.
+  // edge, where the order of the two is a race. The distance is taken from
+  // the last rising edge, because the half period is rounded to 1 ps and the
+  // edges drift away from the nominal grid over a run.
   task automatic clear_of_clk();
-    if (edge_distance($realtime, clk_offset(), period) < 0.05)
+    if (edge_distance($realtime, clk_rise_time, period) < 0.05)
       #(0.3);
   endtask
 
@@ -644,10 +767,14 @@
   // flight are lost once it takes effect, when the monitor drops their
   // results. With restart, read 0's first beat is offered from the moment
   // the reset ends.
+  realtime core_release_time = 0;
+
   task automatic core_reset(input bit restart);
     clear_of_clk();
     stream_abort = 1;
     rst_n = 0;
+    if (minimum_now() != 0)
+      minimum_record(0, $realtime);
     #(RST_MIN);
     beat_held = restart;
     if (restart)
@@ -655,6 +782,7 @@
     else
       drive_idle();
     rst_n = 1;
+    core_release_time = $realtime;
     stream_abort = 0;
   endtask
 
@@ -968,6 +1096,9 @@
     if (value !== 32'(results_since_reset))
       fail($sformatf("results register %0d, the port delivered %0d since rst_n", value, results_since_reset));
     expect_state(-1, 1, "at the end");
+    expect_minimum("at the end");
+    $display("end: minimum score %0d at the end, %0d results unclassified by it, %0d in a write's window (%0d of them judged by the older value)",
+             minimum_now(), minimum_dropped, minimum_either, minimum_either_old);
     $display("end: %0d reads sent, %0d results since rst_n, %0d ring refusals, %0d ring words checked",
              reads_sent, results_since_reset, ring.refusals, ring.words_checked);
     $display("end: clock gates held to the idle rule in %0d cycles", idle_checked);
@@ -994,8 +1125,12 @@
   realtime peak_from_time = 0;
   realtime peak_to_time = 0;
 
+  // About two results in five fall below it.
+  localparam logic [10:0] WORKLOAD_MINIMUM = 44;
+
   task automatic test_workload();
     int first, figure;
+    write_minimum(WORKLOAD_MINIMUM);
     first = results_total;
     stream_measured("cycles_per_read", figure);
     if (figure >= 0) begin
@@ -1072,14 +1207,77 @@
     end
   endtask
 
+  // MINIMUM SCORE SWEEPS
+  // The first classified read of each kind in the loaded case, and the one of the highest score, alone
+  // under a minimum one above its score, equal to it and one below.
+  localparam int SWEEP_KINDS = 5;
+  localparam string SWEEP_NAMES [SWEEP_KINDS] = '{"plain", "tie", "overflow", "malformed", "highest"};
+
+  function automatic bit sweep_kind(input logic [63:0] word, input int kind);
+    case (kind)
+      0: return word[41:39] == 3'b000;
+      1: return word[41];
+      2: return word[39];
+      3: return word[40];
+      default: return 0;
+    endcase
+  endfunction
+
+  task automatic minimum_sweep();
+    int picked, score;
+    sink_ready();
+    gap_percent = 0;
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      picked = -1;
+      for (int r = 0; r < read_count; r++) begin
+        if (results[r][38] || results[r][37:27] == 0)
+          continue;
+        if (kind == SWEEP_KINDS - 1 ? picked < 0 || results[r][37:27] > results[picked][37:27] :
+            picked < 0 && sweep_kind(results[r], kind))
+          picked = r;
+      end
+      if (picked < 0) begin
+        $display("minimum: no classified %s read in case %s", SWEEP_NAMES[kind], loaded_case);
+        continue;
+      end
+      score = int'(results[picked][37:27]);
+      for (int step = 1; step >= -1; step--) begin
+        if (score + step > 2047)
+          continue;
+        write_minimum(11'(score + step));
+        stream(picked, 1);
+        drain(20000);
+      end
+      $display("minimum: %s read %0d of score %0d judged at minimums %0d, %0d and %0d", SWEEP_NAMES[kind], picked,
+               score, score + 1, score, score - 1);
+    end
+    write_minimum(0);
+  endtask
+
+  // The whole case under the largest minimum, which no read of the cases reaches.
+  task automatic minimum_all();
+    int classified_before;
+    sink_ready();
+    write_minimum(11'd2047);
+    classified_before = classified_seen;
+    stream(0, read_count);
+    drain(200000);
+    if (classified_seen != classified_before)
+      fail($sformatf("minimum score 2047: %0d results classified", classified_seen - classified_before));
+    write_minimum(0);
+  endtask
+
   // The overflow case, then reads whose hits fill one count side while the
   // other, overflowed side is cleared whole, then the second case.
   task automatic test_overflow(input string second_case);
     run_cases("");
+    minimum_sweep();
     clear_under_fill();
     switch_case(second_case);
     stream(0, read_count);
     drain(200000);
+    minimum_sweep();
+    minimum_all();
   endtask
 
   localparam int CLEAR_OVERFLOWED [4] = '{0, 4, 8, 12};
@@ -1132,6 +1330,7 @@
     int figure;
     run_cases(second_case);
     if (second_case == "malformed") begin
+      minimum_sweep();
       load_case("malformed_wide");
       update_tables();
       align();
@@ -1216,6 +1415,8 @@
     set_run(1);
   endtask
 
+  localparam logic [10:0] TRAFFIC_MINIMA [8] = '{44, 52, 40, 60, 48, 45, 2047, 0};
+
   // Ring: register accesses, table loads, frames for other engines and cut
   // frames, all while reads run.
   task automatic test_ring();
@@ -1290,16 +1491,32 @@
     ring.write(ADDR_ID, random_word());
     ring.write(ADDR_STATE, random_word());
     ring.write(ADDR_RESULTS, random_word());
-    ring.write(32'h0000_0004, random_word());
+    ring.write(ADDR_UNUSED, random_word());
     ring.write(32'h0001_0001, 0);
     ring.write(32'h0001_0000 + ADDR_BUCKET + 32'(bucket), random_word());
     ring.write(32'h8000_0000 + ADDR_PARENT, random_word());
     expect_register(ADDR_ID, ENGINE_ID, '1, "identification after a write");
     expect_register(ADDR_CONTROL, 1, 1, "control after writes elsewhere");
-    expect_register(32'h0000_0004, 0, '1, "unused address");
+    expect_register(ADDR_UNUSED, 0, '1, "unused address");
     expect_register(32'h0001_0001, 0, '1, "unused address");
     expect_register(32'hffff_ffff, 0, '1, "unused address");
 
+    // Minimum score: read-back, then writes that fall among the reads
+    expect_minimum("after reset");
+    write_minimum(11'h7ff, 1);
+    expect_minimum("after writing all ones");
+    write_minimum(11'h2bc);
+    expect_minimum("after writing random upper bits");
+    write_minimum(11'h000, 1);
+    expect_minimum("after writing the upper bits alone");
+    foreach (TRAFFIC_MINIMA[i]) begin
+      wait_results(results_since_reset + 1 + $urandom_range(6), 20000);
+      write_minimum(TRAFFIC_MINIMA[i]);
+      if ($urandom_range(1) == 1)
+        expect_minimum("in traffic");
+    end
+    expect_minimum("after the writes in traffic");
+
     // Run bit: no beat is taken while it is clear
     set_run(0);
     repeat (50) @(posedge clk);
@@ -1375,7 +1592,8 @@
     gap_percent = $urandom_range(20);
     sink_random(60 + $urandom_range(40), 0);
 
-    // rst_n
+    // rst_n, which clears the minimum score
+    write_minimum(RESET_MINIMUM);
     stream_behind($urandom_range(read_count - 1), reads);
     wait_results(reads / 6 + $urandom_range(reads / 3), 100000);
     ring.read_command(ADDR_ID);
@@ -1391,11 +1609,14 @@
     wait_stream();
     drain(100000);
     expect_register(ADDR_RESULTS, 32'(reads), '1, "results after rst_n");
+    expect_minimum("after rst_n");
     mbist_snapshot(status);
     if (status[0] !== 1'b0 || status[1] !== 1'b0)
       fail($sformatf("MBIST_STATUS %h after rst_n, expected done and pending clear", status));
+    minimum_after_core_reset(reads);
 
-    // ring_rst_n, with the fetch buffer full or empty
+    // ring_rst_n, with the fetch buffer full or empty, which keeps the minimum score
+    write_minimum(RESET_MINIMUM);
     if ($urandom_range(1) == 1) begin
       ring.read_command(ADDR_ID);
       ring.idle(20);
@@ -1409,8 +1630,10 @@
       fail("ring: the fetch buffer kept its word through ring_rst_n");
     expect_register(ADDR_ID, ENGINE_ID, '1, "identification after ring_rst_n");
     expect_register(ADDR_CONTROL, 1, 1, "control after a write cut by ring_rst_n");
+    expect_minimum("after ring_rst_n");
     wait_stream();
     drain(100000);
+    minimum_after_ring_reset(reads);
 
     // trst_n, in Run-Test/Idle and in Shift-DR
     stream_behind($urandom_range(read_count - 1), reads);
@@ -1440,6 +1663,69 @@
         reset_group(group, reads);
   endtask
 
+  localparam logic [10:0] RESET_MINIMUM = 48;
+
+  // rst_n ends 5 ns after a ring_clk edge, and the write's first word is sampled at the next edge, while
+  // the count tables are cleared. It must be refused, and its repeat must act.
+  task automatic minimum_after_core_reset(input int reads);
+    logic [2:0] bits;
+    realtime sampled;
+    logic [127:0] data;
+    @(posedge ring_clk);
+    #(5.0);
+    start_resets(1, FROM_NOW, 0, 0, 3'b000, reads);
+    #(RST_MIN - 10.0);
+    data = random_word();
+    data[10:0] = RESET_MINIMUM + 3;
+    ring.command(CMD_WRITE, ADDR_MINIMUM, data, bits);
+    sampled = ring.reply_edge - 6 * RING_PERIOD - core_release_time;
+    $display("minimum: word 0 of the write sampled %0.2f ns after rst_n rose", sampled);
+    if (sampled <= 0 || sampled > RING_PERIOD)
+      fail($sformatf("bench: the write after rst_n started %0.2f ns after it, not in the first ring_clk cycle", sampled));
+    if (bits !== 3'b010)
+      fail($sformatf("ring: a minimum score write in the first ring_clk cycle after rst_n got reply bits %b, expected refused",
+                     bits));
+    expect_minimum("after a write refused during the count-table clear");
+    write_minimum(RESET_MINIMUM + 3);
+    expect_minimum("written after the count-table clear");
+    finish_resets();
+    set_run(1);
+    wait_stream();
+    drain(100000);
+  endtask
+
+  // Writes whose first word is sampled at the first, second and third ring_clk edge after ring_rst_n
+  // ends, in traffic. The first two are dropped, the third is carried out.
+  task automatic minimum_after_ring_reset(input int reads);
+    logic [2:0] bits;
+    logic [127:0] data;
+    logic [10:0] value;
+    stream_behind($urandom_range(read_count - 1), reads);
+    wait_results(results_since_reset + 1 + $urandom_range(reads / 2), 100000);
+    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
+      value = RESET_MINIMUM - 4 * 11'(edge_number);
+      data = random_word();
+      data[10:0] = value;
+      minimum_pending_value = value;
+      minimum_pending_since = $realtime;
+      minimum_pending = 1;
+      ring.write_after_reset(edge_number, ADDR_MINIMUM, data, bits);
+      if (edge_number < 3 && bits !== 3'b000)
+        fail($sformatf("ring: a minimum score write sampled at edge %0d after ring_rst_n got reply bits %b, expected dropped",
+                       edge_number, bits));
+      if (edge_number == 3 && bits !== 3'b001)
+        fail($sformatf("ring: a minimum score write sampled at edge 3 after ring_rst_n got reply bits %b, expected accepted",
+                       bits));
+      if (bits === 3'b001)
+        minimum_record(value, ring.reply_edge);
+      minimum_pending = 0;
+      ring.idle(3);
+      expect_minimum($sformatf("after a write sampled at edge %0d after ring_rst_n", edge_number));
+    end
+    wait_stream();
+    drain(100000);
+  endtask
+
   // Resets of group in traffic, each falling up to 30 ns after the group
   // starts and followed at once by an access of its own domain.
   task automatic reset_group(input int group, input int reads);
