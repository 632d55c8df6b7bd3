// Self-checking top-level testbench of the classifier engine.
module kmc_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kmc_tb_pkg::*;

  localparam realtime SKEW = 0.1;         // inputs change this long after a rising edge of clk
  localparam realtime POWER_ON = 151.37;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_READS = 8192;
  localparam int QUEUE = 4096;
  localparam int LOG = 16384;
  localparam int WINDOW = 2048;
  localparam int BEAT_TIMEOUT = 50000;
  localparam int ERROR_LIMIT = 20;

  // PLUSARGS
  string test_name = "";
  string case_name = "";
  real period = 1.0;
  int seed = 1;
  int timeout_us = 3000;

  // CLOCK
  logic clk = 0;
  realtime clk_rise_time = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    #(clk_offset());
    // The period comes from a plusarg, so the delay is not a constant.
    /* verilator lint_off ZERODLY */
    forever begin
      clk = 1;
      clk_rise_time = $realtime;
      core_clock = 1;
      #(period / 2.0);
      clk = 0;
      core_clock = 0;
      #(period / 2.0);
    end
    /* verilator lint_on ZERODLY */
  end

  // DESIGN
  logic         rst_n = 0;
  logic         rd_valid = 0;
  logic         rd_ready;
  logic [127:0] rd_data = 0;
  logic [15:0]  rd_tag = 0;
  logic         rd_last = 0;
  logic [6:0]   rd_bases = 0;
  logic         res_valid;
  logic         res_ready = 0;
  logic [63:0]  res_data;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic         ring_in_sof;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [15:0]  scan_out;

  kmc_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .rd_bases       (rd_bases),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  kmc_ring_host ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_sof     (ring_in_sof),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_sof    (ring_out_sof),
    .out_data   (ring_out_data)
  );

  kmc_tap_host tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // CASE DATA
  logic [127:0] buckets [1024];
  logic [127:0] parents [256];
  logic [151:0] beats [MAX_BEATS];
  logic [63:0]  results [MAX_READS];
  logic [31:0]  sizes [2];
  logic [31:0]  walks [MAX_READS];    // walks of a read in bits 31:16, taxa they visit in bits 15:0
  string loaded_case = "";
  int beat_count = 0;
  int read_count = 0;
  int read_first [MAX_READS + 1];
  int read_bases [MAX_READS];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic logic [15:0] read_tag(input int read);
    return beats[read_first[read + 1] - 1][143:128];
  endfunction

  // Entries are preset to all ones, which no file line of a valid case
  // holds in the last place, so a short file is caught.
  task automatic load_case(input string name);
    string folder;
    string files [7];
    int bases;
    folder = {"tests/cases/", name, "/"};
    files = '{"sizes.hex", "buckets.hex", "parents.hex", "beats.hex", "results.hex", "walks.hex", "case.txt"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail({"case file ", folder, files[i], " is missing"});
        finish_run();
      end
    end

    sizes[0] = '1;
    sizes[1] = '1;
    $readmemh({folder, "sizes.hex"}, sizes);
    beat_count = sizes[0];
    read_count = sizes[1];
    if (sizes[1] == '1 || beat_count < 1 || beat_count > MAX_BEATS || read_count < 1 || read_count > MAX_READS) begin
      fail($sformatf("case %s: sizes %h %h out of range", name, sizes[0], sizes[1]));
      finish_run();
    end

    for (int i = 0; i < 1024; i++)
      buckets[i] = '1;
    for (int i = 0; i < 256; i++)
      parents[i] = '1;
    for (int i = 0; i < beat_count; i++)
      beats[i] = '1;
    for (int i = 0; i < read_count; i++) begin
      results[i] = '1;
      walks[i] = '1;
    end
    $readmemh({folder, "buckets.hex"}, buckets);
    $readmemh({folder, "parents.hex"}, parents);
    $readmemh({folder, "beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({folder, "results.hex"}, results, 0, read_count - 1);
    $readmemh({folder, "walks.hex"}, walks, 0, read_count - 1);
    if (buckets[1023] == '1 || parents[255] == '1 || beats[beat_count - 1] == '1 || results[read_count - 1] == '1 ||
        walks[read_count - 1] == '1) begin
      fail($sformatf("case %s: a file is shorter than sizes.hex and the table sizes say", name));
      finish_run();
    end

    read_first[0] = 0;
    bases = 0;
    begin
      int reads;
      reads = 0;
      for (int b = 0; b < beat_count && reads < MAX_READS; b++) begin
        if (beats[b][151]) begin
          bases = beats[b][150:144] > 64 ? 64 : int'(beats[b][150:144]);
          read_bases[reads] = 64 * (b - read_first[reads]) + bases;
          reads++;
          read_first[reads] = b + 1;
        end
      end
      if (reads != read_count || read_first[reads] != beat_count) begin
        fail($sformatf("case %s: beats.hex holds %0d whole reads, sizes.hex says %0d", name, reads, read_count));
        finish_run();
      end
    end
    for (int r = 0; r < read_count; r++) begin
      if (results[r][15:0] !== read_tag(r)) begin
        fail($sformatf("case %s: result %0d has tag %h, read %0d has %h", name, r, results[r][15:0], r, read_tag(r)));
        finish_run();
      end
    end
    loaded_case = name;
    $display("case %s: %0d beats, %0d reads", name, beat_count, read_count);
  endtask

  // EXPECTED RESULTS
  logic [63:0] expected [QUEUE];     // without the minimum score
  realtime expected_taken [QUEUE];   // the edge that took the read's last beat
  int expected_read [QUEUE];
  int expect_head = 0;
  int expect_tail = 0;
  bit zero_tables = 0;  // reads now taken meet tables cleared by the self-test

  task automatic push_expected(input int read);
    expected[expect_tail % QUEUE] = zero_tables ? miss_result(read_tag(read), read_bases[read]) : results[read];
    expected_taken[expect_tail % QUEUE] = taken_time;
    expected_read[expect_tail % QUEUE] = read;
    expect_tail++;
  endtask

  function automatic string describe(input logic [63:0] word);
    return $sformatf("tag %h taxon %0d score %0d unclassified %b overflow %b malformed %b tie %b hits %0d kmers %0d",
                     word[15:0], word[26:16], word[37:27], word[38], word[39], word[40], word[41], word[51:42],
                     word[63:52]);
  endfunction

  // MINIMUM SCORE
  // Each value that the register takes, from the ring edge that samples the reply of its write (or the
  // fall of rst_n for the clear). A value may still hold for MINIMUM_LATE clk cycles after the next one
  // starts. A write in flight becomes a candidate from the reply edge of its frame, before the ring
  // driver returns.
  localparam int MINIMUM_CHANGES = 512;
  localparam int MINIMUM_LATE = 6;

  logic [10:0] minimum_value [MINIMUM_CHANGES];
  realtime minimum_from [MINIMUM_CHANGES];
  int minimum_count = 1;
  bit minimum_pending = 0;
  realtime minimum_pending_since = 0;
  logic [10:0] minimum_pending_value = 0;
  int minimum_dropped = 0;       // results that the minimum made unclassified
  int minimum_either = 0;        // results in a write's window for which the two minima differ
  int minimum_either_old = 0;
  int classified_seen = 0;

  initial begin
    minimum_value[0] = 0;
    minimum_from[0] = 0;
  end

  function automatic logic [10:0] minimum_now();
    return minimum_value[minimum_count - 1];
  endfunction

  function automatic void minimum_record(input logic [10:0] value, input realtime from);
    if (minimum_count == MINIMUM_CHANGES) begin
      fail("minimum score: too many changes for the bench's history");
      return;
    end
    minimum_value[minimum_count] = value;
    minimum_from[minimum_count] = from;
    minimum_count++;
  endfunction

  // Whether a result word is the raw word under one of the minima that the register may hold from the
  // edge that took the read's last beat to the one after which its result was first offered. Judged is
  // the word under the newest of them, for the message.
  function automatic bit minimum_match(input logic [63:0] seen, input logic [63:0] raw, input realtime taken,
                                       input realtime offered, output logic [63:0] judged);
    int count, candidates;
    logic [10:0] value;
    realtime from, ends;
    bit found, differ;
    logic [63:0] word, oldest;
    count = minimum_count;
    if (minimum_pending && ring.reply_edge > minimum_pending_since)
      count++;
    found = 0;
    differ = 0;
    candidates = 0;
    oldest = raw;
    judged = raw;
    for (int j = 0; j < count; j++) begin
      value = j < minimum_count ? minimum_value[j] : minimum_pending_value;
      from = j < minimum_count ? minimum_from[j] : ring.reply_edge;
      if (j + 1 >= count)
        ends = 1.0e12;
      else
        ends = (j + 1 < minimum_count ? minimum_from[j + 1] : ring.reply_edge) + MINIMUM_LATE * period;
      if (from <= offered && ends > taken) begin
        word = with_minimum(raw, value);
        if (candidates == 0)
          oldest = word;
        candidates++;
        differ |= word !== oldest;
        judged = word;
        found |= seen === word;
      end
    end
    if (differ) begin
      minimum_either++;
      if (seen === oldest)
        minimum_either_old++;
    end
    if (found && seen !== raw)
      minimum_dropped++;
    return found;
  endfunction

  // A write of the register, repeated while refused. Bits 31:11 of data word 0 and words 1 to 3 are
  // random and must be ignored.
  task automatic write_minimum(input logic [10:0] value, input bit upper_ones = 0);
    logic [127:0] data;
    data = random_word();
    data[31:11] = upper_ones ? '1 : data[31:11];
    data[10:0] = value;
    minimum_pending_value = value;
    minimum_pending_since = $realtime;
    minimum_pending = 1;
    ring.write(ADDR_MINIMUM, data);
    minimum_record(value, ring.reply_edge);
    minimum_pending = 0;
  endtask

  task automatic expect_minimum(input string what);
    expect_register(ADDR_MINIMUM, 32'(minimum_now()), '1, {"minimum score ", what});
  endtask

  // PORT MONITOR
  bit checks_armed = 0;
  int cycle = 0;
  int low_samples = 0;      // rising edges of clk in a row with rst_n low
  int since_release = 0;
  int results_since_reset = 0;
  int reads_since_reset = 0;
  int beats_total = 0;
  int results_total = 0;
  int result_cycle [LOG];
  realtime result_time [LOG];
  int beats_since_reset = 0;
  logic [15:0] last_beat_tag = 0;
  int watch_from_cycle = -1;    // the first beat taken after this cycle is noted
  int watched_beat_cycle = -1;
  bit offer_open = 0;           // the result at the head of the port has been offered
  realtime offer_time = 0;      // the edge after which it was first offered

  // Values seen while a snapshot may be taken: from the update that asks for
  // it to the Capture-DR that loads it.
  bit window_was_open = 0;
  int window_open_cycle = 0;
  int window_results_open = 0;
  int window_reads_open = 0;
  bit window_seen [4][2];
  logic [15:0] window_result_tags [WINDOW];
  int window_result_count = 0;
  logic [15:0] window_beat_tags [WINDOW];
  int window_beat_count = 0;

  // The window that the last Capture-DR closed, which its snapshot belongs to.
  int closed_open_cycle = 0;
  int closed_results_open = 0;
  int closed_results_close = 0;
  int closed_reads_open = 0;
  int closed_reads_close = 0;
  bit closed_seen [4][2];
  logic [15:0] closed_result_tags [WINDOW];
  int closed_result_count = 0;
  logic [15:0] closed_beat_tags [WINDOW];
  int closed_beat_count = 0;

  function automatic void window_add(input logic [15:0] tag, input bit result);
    if (result) begin
      for (int i = 0; i < window_result_count; i++)
        if (window_result_tags[i] === tag)
          return;
      if (window_result_count < WINDOW)
        window_result_tags[window_result_count++] = tag;
    end else begin
      for (int i = 0; i < window_beat_count; i++)
        if (window_beat_tags[i] === tag)
          return;
      if (window_beat_count < WINDOW)
        window_beat_tags[window_beat_count++] = tag;
    end
  endfunction

  always @(posedge clk) begin
    if (tap.window_open && !window_was_open) begin
      window_open_cycle = cycle;
      window_results_open = results_since_reset;
      window_reads_open = reads_since_reset;
      foreach (window_seen[i, j])
        window_seen[i][j] = 0;
      window_result_count = 0;
      window_beat_count = 0;
      window_add(last_beat_tag, 0);
      if (beats_since_reset == 0)
        window_add(16'h0000, 0);
    end
    if (tap.window_open) begin
      window_seen[0][rd_valid === 1'b1] = 1;
      window_seen[1][rd_ready === 1'b1] = 1;
      window_seen[2][res_valid === 1'b1] = 1;
      window_seen[3][res_ready === 1'b1] = 1;
      window_add(res_data[15:0], 1);
    end

    // rst_n takes effect at the second edge after it falls, so both ports
    // still work at the first two and are low from the third on. After the
    // rise the reset lasts two more edges and the clear 64 cycles.
    if (rst_n !== 1'b1 && low_samples < 1000)
      low_samples++;
    else if (rst_n === 1'b1)
      low_samples = 0;
    if (checks_armed) begin
      if (low_samples > SYNC_EDGES) begin
        if (rd_ready !== 1'b0)
          fail($sformatf("read port: rd_ready is %b while rst_n is asserted", rd_ready));
        if (res_valid !== 1'b0)
          fail($sformatf("result port: res_valid is %b while rst_n is asserted", res_valid));
      end else begin
        if ($isunknown({rd_ready, res_valid}))
          fail($sformatf("rd_ready %b or res_valid %b unknown after reset", rd_ready, res_valid));
        if (rst_n === 1'b1 && since_release < SYNC_EDGES + CLEAR_CYCLES && rd_ready !== 1'b0)
          fail($sformatf("read port: rd_ready high %0d cycles after rst_n ended, before the count-table clear",
                         since_release));
        if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
          beats_total++;
          beats_since_reset++;
          last_beat_tag = rd_tag;
          if (tap.window_open)
            window_add(rd_tag, 0);
          if (rd_last)
            reads_since_reset++;
          if (watch_from_cycle >= 0 && watched_beat_cycle < 0 && cycle > watch_from_cycle)
            watched_beat_cycle = cycle;
        end
        if (res_valid === 1'b1 && !offer_open) begin
          offer_open = 1;
          offer_time = $realtime - period;
        end
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
          logic [63:0] judged;
          offer_open = 0;
          if (res_data[38] === 1'b0)
            classified_seen++;
          if (expect_head == expect_tail) begin
            fail($sformatf("result port: result with no read outstanding: %s", describe(res_data)));
          end else begin
            if (!minimum_match(res_data, expected[expect_head % QUEUE], expected_taken[expect_head % QUEUE],
                               offer_time, judged))
              fail($sformatf("result port: read %0d gave %h (%s), expected %h (%s)",
                             expected_read[expect_head % QUEUE], res_data, describe(res_data),
                             judged, describe(judged)));
            expect_head++;
          end
          results_since_reset++;
          result_cycle[results_total % LOG] = cycle;
          result_time[results_total % LOG] = $realtime;
          results_total++;
        end
      end
    end

    if (low_samples > SYNC_EDGES)
      offer_open = 0;
    if (low_samples == SYNC_EDGES) begin
      expect_head = expect_tail;
      results_since_reset = 0;
      reads_since_reset = 0;
      beats_since_reset = 0;
    end

    if (!tap.window_open && window_was_open) begin
      closed_open_cycle = window_open_cycle;
      closed_results_open = window_results_open;
      closed_results_close = results_since_reset;
      closed_reads_open = window_reads_open;
      closed_reads_close = reads_since_reset;
      closed_seen = window_seen;
      closed_result_tags = window_result_tags;
      closed_result_count = window_result_count;
      closed_beat_tags = window_beat_tags;
      closed_beat_count = window_beat_count;
    end
    window_was_open = tap.window_open;
    if (rst_n !== 1'b1)
      since_release = 0;
    else if (since_release < SYNC_EDGES + CLEAR_CYCLES)
      since_release++;
    track_activity();
    cycle++;
  end

  // ENGINE ACTIVITY
  // The clock gating monitors hold the unit clocks still once the engine has been idle for
  // IDLE_STOP_CYCLES. A self-test may wait for the reads in the engine and then runs for up to
  // MBIST_MAX_CYCLES, which the bench cannot see, so a request holds the engine busy that long
  // once the reads have left.
  localparam int SELFTEST_HOLD = MBIST_MAX_CYCLES + 500;

  bit read_open = 0;          // beats of a read taken, its last one not yet
  int selftest_requests_seen = 0;
  int selftest_left = 0;
  int idle_checked = 0;       // cycles in which the idle rule applied

  function automatic void track_activity();
    bit reads_in, reset_on;
    if (low_samples == SYNC_EDGES + 4)
      gate_checks = 1;
    if (rst_n === 1'b1 && low_samples == 0 && rd_valid === 1'b1 && rd_ready === 1'b1)
      read_open = rd_last !== 1'b1;
    if (low_samples == SYNC_EDGES)
      read_open = 0;
    reset_on = rst_n !== 1'b1 || since_release < SYNC_EDGES;
    reads_in = read_open || reads_since_reset != results_since_reset;
    if (tap.selftest_requests != selftest_requests_seen) begin
      selftest_requests_seen = tap.selftest_requests;
      selftest_left = SELFTEST_HOLD;
    end else if (reset_on && selftest_left > 0) begin
      selftest_left = SELFTEST_HOLD;
    end else if (!reads_in && ring_in_valid !== 1'b1 && selftest_left > 0) begin
      selftest_left--;
    end
    sequencer_window = reset_on || since_release < SYNC_EDGES + 4 || selftest_left > 0;
    if (reset_on || reads_in || ring_in_valid !== 1'b0 || selftest_left > 0)
      idle_cycles = 0;
    else if (idle_cycles < 1000000)
      idle_cycles++;
    if (gate_checks && idle_cycles >= IDLE_STOP_CYCLES)
      idle_checked++;
  endfunction

  // PROTOCOL ASSERTIONS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   res_valid && !res_ready |=> res_valid && $stable(res_data))
  else fail("result port: res_valid fell or res_data changed before res_ready");

  // A beat offered while rst_n is asserted may change as the reset ends.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   rst_n && rd_valid && !rd_ready |=> rd_valid && $stable({rd_data, rd_tag, rd_last, rd_bases}))
  else fail("read port: the bench dropped or changed a beat before it was taken");

  // RESULT SINK
  typedef enum logic [1:0] {SINK_READY, SINK_RANDOM, SINK_HOLD} sink_mode_t;
  sink_mode_t sink_mode = SINK_READY;
  int sink_percent = 100;   // chance of res_ready in a cycle
  int stall_chance = 0;     // one in this many cycles starts a long stall
  int stall_left = 0;

  always @(posedge clk) begin
    #(SKEW);
    case (sink_mode)
      SINK_READY: res_ready = 1;
      SINK_HOLD: res_ready = 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          res_ready = 0;
        end else if (stall_chance > 0 && $urandom_range(stall_chance - 1) == 0) begin
          stall_left = 200 + $urandom_range(1000);
          res_ready = 0;
        end else begin
          res_ready = $urandom_range(99) < sink_percent;
        end
      end
    endcase
  end

  task automatic sink_ready();
    sink_mode = SINK_READY;
  endtask

  task automatic sink_random(input int percent, input int chance);
    sink_percent = percent;
    stall_chance = chance;
    stall_left = 0;
    sink_mode = SINK_RANDOM;
  endtask

  // READ SOURCE
  // The source drives SKEW after a rising edge of clk and samples rd_ready
  // at the edge. Noise fills the fields that the engine must ignore.
  int gap_percent = 0;
  realtime taken_time = 0;  // the clk edge that took the last beat
  realtime read_start_time [MAX_READS];
  bit beat_held = 0;  // rst_n left a beat on the port, which must stay until taken
  bit noise = 0;
  bit stream_abort = 0;
  bit stream_stop = 0;
  int reads_sent = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic drive_idle();
    rd_valid = 0;
    rd_data = random_word();
    rd_tag = 16'($urandom);
    rd_last = 1'($urandom);
    rd_bases = 7'($urandom);
  endtask

  task automatic drive_beat(input int index);
    logic [151:0] beat;
    logic [127:0] keep;
    int bases;
    beat = beats[index];
    rd_valid = 1;
    rd_last = beat[151];
    rd_bases = beat[150:144];
    rd_tag = beat[143:128];
    rd_data = beat[127:0];
    if (noise) begin
      if (!beat[151]) begin
        rd_tag = 16'($urandom);
        rd_bases = 7'($urandom);
      end else begin
        bases = int'(beat[150:144]);
        if (bases >= 64 && $urandom_range(1) == 1)
          rd_bases = 7'(64 + $urandom_range(63));
        if (bases < 64) begin
          keep = (128'd1 << (2 * bases)) - 128'd1;
          rd_data = (beat[127:0] & keep) | (random_word() & ~keep);
        end
      end
    end
  endtask

  task automatic align();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic offer_beat(input int index, output bit taken);
    int waited;
    taken = 0;
    waited = 0;
    while (gap_percent > 0 && !beat_held && $urandom_range(99) < gap_percent) begin
      drive_idle();
      @(posedge clk);
      if (stream_abort)
        return;
      #(SKEW);
    end
    drive_beat(index);
    beat_held = 0;
    forever begin
      @(posedge clk);
      if (rd_ready === 1'b1 && rst_n === 1'b1) begin
        taken_time = $realtime;
        break;
      end
      if (stream_abort)
        return;
      waited++;
      if (waited == BEAT_TIMEOUT) begin
        fail($sformatf("read port: beat %0d not taken in %0d cycles", index, BEAT_TIMEOUT));
        stream_abort = 1;
        return;
      end
    end
    taken = 1;
    #(SKEW);
  endtask

  // Sends reads first to first + count - 1. With count 0 it goes round the
  // case until stream_stop is set. An abort leaves the current beat driven.
  // The source runs in a process of its own, so its body is built once.
  bit source_pending = 0;
  int source_first = 0;
  int source_count = 0;

  initial begin
    bit taken;
    int read;
    forever begin
      wait (source_pending);
      align();
      read = source_first;
      for (int sent = 0; source_count == 0 ? !stream_stop : sent < source_count; sent++) begin
        for (int b = read_first[read]; b < read_first[read + 1]; b++) begin
          offer_beat(b, taken);
          if (!taken)
            break;
          if (b == read_first[read])
            read_start_time[read] = taken_time;
        end
        if (!taken)
          break;
        push_expected(read);
        reads_sent++;
        read = (read + 1) % read_count;
      end
      if (taken)
        drive_idle();
      source_pending = 0;
    end
  end

  task automatic stream_behind(input int first, input int count);
    source_first = first;
    source_count = count;
    source_pending = 1;
  endtask

  task automatic wait_stream();
    wait (!source_pending);
  endtask

  task automatic stream(input int first, input int count);
    stream_behind(first, count);
    wait_stream();
  endtask

  task automatic wait_results(input int count, input int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (results_since_reset >= count)
        return;
      @(posedge clk);
    end
    fail($sformatf("result port: %0d results after %0d cycles, expected %0d", results_since_reset, limit_cycles,
                   count));
  endtask

  task automatic drain(input int limit_cycles);
    for (int i = 0; i < limit_cycles; i++) begin
      if (expect_head == expect_tail)
        return;
      @(posedge clk);
    end
    fail($sformatf("result port: %0d results still missing after %0d cycles", expect_tail - expect_head,
                   limit_cycles));
    expect_head = expect_tail;
  endtask

  // RESETS
  // rst_n moves 0.3 ns later when it would change within 0.05 ns of a clk
  // edge, where the order of the two is a race. The distance is taken from
  // the last rising edge, because the half period is rounded to 1 ps and the
  // edges drift away from the nominal grid over a run.
  task automatic clear_of_clk();
    if (edge_distance($realtime, clk_rise_time, period) < 0.05)
      #(0.3);
  endtask

  // Asserts rst_n for its minimum length away from a clk edge. Reads in
  // flight are lost once it takes effect, when the monitor drops their
  // results. With restart, read 0's first beat is offered from the moment
  // the reset ends.
  realtime core_release_time = 0;

  task automatic core_reset(input bit restart);
    clear_of_clk();
    stream_abort = 1;
    rst_n = 0;
    if (minimum_now() != 0)
      minimum_record(0, $realtime);
    #(RST_MIN);
    beat_held = restart;
    if (restart)
      drive_beat(read_first[0]);
    else
      drive_idle();
    rst_n = 1;
    core_release_time = $realtime;
    stream_abort = 0;
  endtask

  // REGISTERS
  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic expect_register(input logic [31:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] seen;
    ring.read(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", address, what, seen, value, mask));
  endtask

  task automatic expect_state(input int run, input int idle, input string what);
    logic [31:0] state;
    ring.read(ADDR_STATE, state);
    if (state[STATE_CLEARING] !== 1'b0 || state[STATE_SELFTEST] !== 1'b0)
      fail($sformatf("state register %h %s: clearing or self-test set", state, what));
    if (run >= 0 && state[STATE_RUN] !== 1'(run))
      fail($sformatf("state register %h %s: run bit should be %0d", state, what, run));
    if (idle >= 0 && state[STATE_IDLE] !== 1'(idle))
      fail($sformatf("state register %h %s: idle bit should be %0d", state, what, idle));
  endtask

  task automatic set_run(input bit run);
    ring.write(ADDR_CONTROL, 128'(run));
  endtask

  // What the engine's tables hold, as far as load_tables and update_tables wrote them
  logic [127:0] loaded_buckets [1024];
  logic [127:0] loaded_parents [256];

  task automatic forget_tables();
    foreach (loaded_buckets[k])
      loaded_buckets[k] = 0;
    foreach (loaded_parents[w])
      loaded_parents[w] = 0;
  endtask

  task automatic load_tables();
    int writes;
    writes = 0;
    for (int k = 0; k < 1024; k++) begin
      if (buckets[k] != 0) begin
        ring.write(ADDR_BUCKET + 32'(k), buckets[k]);
        writes++;
      end
      loaded_buckets[k] = buckets[k];
    end
    for (int w = 0; w < 256; w++) begin
      if (parents[w] != 0) begin
        ring.write(ADDR_PARENT + 32'(w), parents[w]);
        writes++;
      end
      loaded_parents[w] = parents[w];
    end
    $display("tables: %0d words written at %0.1f ns", writes, $realtime);
  endtask

  // Only the words in which the loaded case differs from the tables written before
  task automatic update_tables();
    int writes;
    writes = 0;
    for (int k = 0; k < 1024; k++) begin
      if (buckets[k] != loaded_buckets[k]) begin
        ring.write(ADDR_BUCKET + 32'(k), buckets[k]);
        loaded_buckets[k] = buckets[k];
        writes++;
      end
    end
    for (int w = 0; w < 256; w++) begin
      if (parents[w] != loaded_parents[w]) begin
        ring.write(ADDR_PARENT + 32'(w), parents[w]);
        loaded_parents[w] = parents[w];
        writes++;
      end
    end
    $display("tables: %0d words changed at %0.1f ns", writes, $realtime);
  endtask

  // TEST ACCESS PORT
  logic [3:0] tap_instruction = IR_IDCODE;
  logic [31:0] last_mbist = 0;

  task automatic select(input logic [3:0] code);
    tap.scan_ir(code);
    tap_instruction = code;
    tap.idle(5);
  endtask

  task automatic tap_was_reset();
    tap_instruction = IR_IDCODE;
  endtask

  task automatic scan(input int length, output logic [127:0] data_out);
    tap.scan_dr(length, random_word(), data_out);
    tap.idle(5);
  endtask

  task automatic expect_idcode(input string where);
    logic [127:0] data_in, data_out;
    data_in = random_word();
    tap.scan_dr(64, data_in, data_out);
    tap.idle(1);
    if (data_out[31:0] !== TAP_IDCODE)
      fail($sformatf("tap: IDCODE %h %s, expected %h", data_out[31:0], where, TAP_IDCODE));
    if (data_out[63:32] !== data_in[31:0])
      fail($sformatf("tap: IDCODE register passed %h on, expected %h", data_out[63:32], data_in[31:0]));
  endtask

  task automatic expect_bypass(input logic [3:0] code);
    logic [127:0] data_in, data_out;
    data_in = random_word();
    tap.scan_ir(code);
    tap_instruction = code;
    tap.scan_dr(40, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[39:1] !== data_in[38:0])
      fail($sformatf("tap: instruction %b is not a one-bit bypass: in %h out %h", code, data_in[39:0],
                     data_out[39:0]));
  endtask

  // A snapshot that the scan before has asked for: first a scan whose
  // Update-DR asks, then the scan that loads it.
  task automatic fresh_snapshot(input logic [3:0] code, output logic [63:0] snapshot);
    logic [127:0] data_out;
    if (tap_instruction != code) begin
      select(code);
    end else begin
      scan(64, data_out);
    end
    scan(64, data_out);
    snapshot = data_out[63:0];
  endtask

  // Fields must match what the ports showed between the update and the
  // capture, and the counts must lie between their values at those times.
  task automatic check_status(input logic [63:0] snapshot, input int run, input int idle, input string where);
    bit found;
    string names [4];
    names = '{"rd_valid", "rd_ready", "res_valid", "res_ready"};
    if ($isunknown(snapshot))
      fail($sformatf("STATUS %h %s has unknown bits", snapshot, where));
    if (16'(snapshot[55:40] - 16'(closed_results_open)) > 16'(closed_results_close - closed_results_open))
      fail($sformatf("STATUS %s: results count %0d outside %0d to %0d", where, snapshot[55:40],
                     16'(closed_results_open), 16'(closed_results_close)));
    if (8'(snapshot[63:56] - 8'(closed_reads_open)) > 8'(closed_reads_close - closed_reads_open))
      fail($sformatf("STATUS %s: reads count %0d outside %0d to %0d", where, snapshot[63:56],
                     8'(closed_reads_open), 8'(closed_reads_close)));
    for (int i = 0; i < 4; i++)
      if (!closed_seen[i][snapshot[32 + i]])
        fail($sformatf("STATUS %s: %s is %b, which the port did not show", where, names[i], snapshot[32 + i]));
    found = 0;
    for (int i = 0; i < closed_result_count; i++)
      found |= closed_result_tags[i] === snapshot[31:16];
    if (!found)
      fail($sformatf("STATUS %s: res_data[15:0] %h, which the port did not show", where, snapshot[31:16]));
    found = 0;
    for (int i = 0; i < closed_beat_count; i++)
      found |= closed_beat_tags[i] === snapshot[15:0];
    if (!found)
      fail($sformatf("STATUS %s: last tag %h is no tag taken near the snapshot", where, snapshot[15:0]));
    if (snapshot[36 + STATE_CLEARING] !== 1'b0 || snapshot[36 + STATE_SELFTEST] !== 1'b0)
      fail($sformatf("STATUS %s: state %b shows clearing or self-test", where, snapshot[39:36]));
    if (run >= 0 && snapshot[36 + STATE_RUN] !== 1'(run))
      fail($sformatf("STATUS %s: run bit %b, expected %0d", where, snapshot[36 + STATE_RUN], run));
    if (idle >= 0 && snapshot[36 + STATE_IDLE] !== 1'(idle))
      fail($sformatf("STATUS %s: idle bit %b, expected %0d", where, snapshot[36 + STATE_IDLE], idle));
  endtask

  task automatic check_mbist_done(input logic [31:0] status, input string where);
    if (status[0] !== 1'b1 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS %h %s: not done", status, where));
    if (status[15:2] !== MBIST_ALL_PASS)
      fail($sformatf("MBIST_STATUS %h %s: memories failing, pass bits %b", status, where, status[15:2]));
    if (int'(status[31:16]) < MBIST_MIN_CYCLES || int'(status[31:16]) >= MBIST_MAX_CYCLES)
      fail($sformatf("MBIST_STATUS %h %s: %0d cycles, expected %0d to %0d", status, where, status[31:16],
                     MBIST_MIN_CYCLES, MBIST_MAX_CYCLES - 1));
  endtask

  // One MBIST_STATUS snapshot, asked for by the scan before unless the
  // instruction was just loaded. A pending one proves the test pending from
  // its request until at least the update that asked for the snapshot.
  int last_pending_open = -1;

  task automatic mbist_snapshot(output logic [31:0] status, input bit fresh = 1);
    logic [127:0] data_out;
    if (tap_instruction != IR_MBIST_STATUS)
      select(IR_MBIST_STATUS);
    else if (fresh)
      scan(32, data_out);
    scan(32, data_out);
    status = data_out[31:0];
    if (status[1] === 1'b1)
      last_pending_open = closed_open_cycle;
  endtask

  task automatic wait_mbist(input int polls, input bit pending_first, input string where,
                            output logic [31:0] status);
    for (int i = 0; i < polls; i++) begin
      mbist_snapshot(status, i == 0);
      if (i == 0 && pending_first && status[1] !== 1'b1)
        fail($sformatf("MBIST_STATUS %h %s: the requested test is not pending or running", status, where));
      if (status[1] === 1'b0)
        return;
    end
    fail($sformatf("MBIST_STATUS %h %s: still pending or running after %0d polls", status, where, polls));
  endtask

  task automatic run_mbist(input string where);
    logic [31:0] status;
    select(IR_MBIST_START);
    zero_tables = 1;
    forget_tables();
    wait_mbist(40, 1, where, status);
    check_mbist_done(status, where);
    last_mbist = status;
  endtask

  // POWER-ON
  // Each step has a process of its own, so the run processes hold no fork.
  bit tap_up = 0;
  bit ring_up = 0;
  bit core_up = 0;
  bit clear_read_done = 0;
  logic [2:0] clear_read_bits;

  initial begin
    #(50.0);
    tap.release_reset();
    tap_up = 1;
  end

  initial begin
    #(60.0);
    ring.release_reset();
    ring_up = 1;
  end

  initial begin
    #(POWER_ON);
    clear_of_clk();
    rst_n = 1;
    checks_armed = 1;
`ifdef KMC_GATE_MONITOR
    gate_census();
`endif
    core_up = 1;
  end

  initial begin
    #(POWER_ON - 45.0);
    ring.command(CMD_READ, ADDR_STATE, {4{32'h5A5A_A5A5}}, clear_read_bits);
    clear_read_done = 1;
  end

  // BRING-UP
  // Power-on reset, a read timed into the count-table clear, which must be
  // refused, the clear, the self-test that zeroes every memory, the tables
  // of the case and the run bit.
  task automatic bring_up(input string name, input bit load = 1);
    logic [2:0] bits;
    load_case(name);
    wait (tap_up && ring_up && core_up && clear_read_done);
    bits = clear_read_bits;
    if (bits !== 3'b010)
      fail($sformatf("ring: a read arriving during the count-table clear got reply bits %b, expected refused", bits));
    if ($isunknown({rd_ready, res_valid, ring_out_valid, tdo}))
      fail($sformatf("control outputs unknown after reset: rd_ready %b res_valid %b ring_out_valid %b tdo %b",
                     rd_ready, res_valid, ring_out_valid, tdo));
    start_engine(load);
  endtask

  // A later test of an entry meets the engine as bring-up leaves it. rst_n and trst_n are pulsed at
  // their minimum lengths, the bench's port settings go back to their defaults, and the register
  // checks, the self-test that zeroes every memory, the case's tables and the run bit follow.
  task automatic restart(input string name, input bit load);
    load_case(name);
    sink_ready();
    gap_percent = 0;
    noise = 0;
    stream_stop = 0;
    watch_from_cycle = -1;
    watched_beat_cycle = -1;
    last_pending_open = -1;
    reads_sent = 0;
    if (tap.tck_period != TCK_PERIOD)
      tap.set_period(TCK_PERIOD);
    core_reset(0);
    tap.pulse_trst();
    tap_was_reset();
    start_engine(load);
  endtask

  task automatic start_engine(input bit load);
    logic [31:0] value;
    ring.read(ADDR_STATE, value);
    if (value[STATE_CLEARING] !== 1'b0 || value[STATE_SELFTEST] !== 1'b0 || value[STATE_RUN] !== 1'b0 ||
        value[STATE_IDLE] !== 1'b1)
      fail($sformatf("state register %h after reset, expected idle only", value));
    expect_register(ADDR_ID, ENGINE_ID, '1, "identification");
    expect_register(ADDR_CONTROL, 0, 1, "control after reset");
    expect_register(ADDR_RESULTS, 0, '1, "results after reset");
    tap.goto_idle();
    expect_idcode("after trst_n");

    run_mbist("at bring-up");
    if (load) begin
      zero_tables = 0;
      load_tables();
    end
    set_run(1);
    align();
  endtask

  task automatic switch_case(input string name);
    set_run(0);
    run_mbist({"before case ", name});
    load_case(name);
    load_tables();
    zero_tables = 0;
    set_run(1);
    align();
  endtask

  // End of every run: no result left or extra, and the registers agree.
  task automatic end_checks();
    logic [31:0] value;
    drain(200000);
    sink_ready();
    repeat (200) @(posedge clk);
    ring.read(ADDR_RESULTS, value);
    if (value !== 32'(results_since_reset))
      fail($sformatf("results register %0d, the port delivered %0d since rst_n", value, results_since_reset));
    expect_state(-1, 1, "at the end");
    expect_minimum("at the end");
    $display("end: minimum score %0d at the end, %0d results unclassified by it, %0d in a write's window (%0d of them judged by the older value)",
             minimum_now(), minimum_dropped, minimum_either, minimum_either_old);
    $display("end: %0d reads sent, %0d results since rst_n, %0d ring refusals, %0d ring words checked",
             reads_sent, results_since_reset, ring.refusals, ring.words_checked);
    $display("end: clock gates held to the idle rule in %0d cycles", idle_checked);
  endtask

  function automatic int limit(input int wanted);
    return read_count < wanted ? read_count : wanted;
  endfunction

  // Average cycles a result over the middle of the run, rounded up.
  function automatic int cycles_per_read(input int first_result, input int count);
    int from, to;
    from = count / 8;
    to = count - 1 - count / 8;
    if (to <= from)
      return -1;
    return (result_cycle[(first_result + to) % LOG] - result_cycle[(first_result + from) % LOG] + (to - from) - 1) /
           (to - from);
  endfunction

  // RUNS
  realtime steady_from_time = 0;  // power windows
  realtime steady_to_time = 0;
  realtime peak_from_time = 0;
  realtime peak_to_time = 0;

  // About two results in five fall below it.
  localparam logic [10:0] WORKLOAD_MINIMUM = 44;

  task automatic test_workload();
    int first, figure;
    write_minimum(WORKLOAD_MINIMUM);
    first = results_total;
    stream_measured("cycles_per_read", figure);
    if (figure >= 0) begin
      steady_from_time = result_time[(first + read_count / 8) % LOG];
      steady_to_time = result_time[(first + read_count - 1 - read_count / 8) % LOG];
      $display("FIGURE steady_from_ns %0d", int'(steady_from_time));
      $display("FIGURE steady_to_ns %0d", int'(steady_to_time));
    end
    test_peak();
  endtask

  // PEAK LOAD
  // The window runs from the edge that takes the first beat of read
  // PEAK_FIRST to the edge that takes the last result, so every k-mer and
  // walk of those reads falls inside it. The five lanes share four table
  // banks, which serve one probe a cycle each, so K probes in C cycles put
  // four probes in at least K - 3C of the cycles. A walk climbs one level
  // every two cycles, which bounds the cycles the four walk slots are busy.
  localparam int PEAK_FIRST = 4;
  localparam int PEAK_MIN_SHARE = 85;  // a cycle more a read costs about two points

  task automatic test_peak();
    int first, last, kmers, climbs, cycles, share, walk_share;
    load_case("peak");
    update_tables();
    align();
    sink_ready();
    gap_percent = 0;
    first = results_total;
    stream(0, read_count);
    drain(200000);

    last = read_count - 1;
    kmers = 0;
    climbs = 0;
    for (int r = PEAK_FIRST; r <= last; r++) begin
      if (results[r][51:42] != results[r][63:52] || results[r][63:52] == 0)
        fail($sformatf("case peak: read %0d has %0d hits of %0d k-mers, every k-mer must hit", r, results[r][51:42],
                       results[r][63:52]));
      kmers += int'(results[r][63:52]);
      climbs += int'(walks[r][15:0]) - int'(walks[r][31:16]);
    end
    peak_from_time = read_start_time[PEAK_FIRST];
    peak_to_time = result_time[(first + last) % LOG];
    cycles = int'((peak_to_time - peak_from_time) / period) + 1;
    share = 100 * (kmers - 3 * cycles) / cycles;
    walk_share = 100 * 2 * climbs / (4 * cycles);
    $display("FIGURE peak_from_ns %0d", int'(peak_from_time));
    $display("FIGURE peak_to_ns %0d", int'(peak_to_time));
    $display("peak: %0d k-mers and %0d walk climbs in %0d cycles", kmers, climbs, cycles);
    $display("FIGURE peak_probe_share %0d", share);
    $display("FIGURE peak_walk_share %0d", walk_share);
    if (share < PEAK_MIN_SHARE)
      fail($sformatf("peak: four hitting probes in at least %0d%% of the window's cycles, %0d%% required", share,
                     PEAK_MIN_SHARE));
  endtask

  // The loaded case back to back with res_ready high, measured as the
  // workload is.
  task automatic stream_measured(input string figure_name, output int figure);
    int first;
    sink_ready();
    gap_percent = 0;
    first = results_total;
    stream(0, read_count);
    drain(200000);
    figure = cycles_per_read(first, read_count);
    if (figure < 0) begin
      fail($sformatf("case of %0d reads is too short to measure", read_count));
    end else begin
      $display("FIGURE %s %0d", figure_name, figure);
      if (figure > 50)
        fail($sformatf("%s: %0d cycles a read, the specification allows 50", figure_name, figure));
    end
  endtask

  // MINIMUM SCORE SWEEPS
  // The first classified read of each kind in the loaded case, and the one of the highest score, alone
  // under a minimum one above its score, equal to it and one below.
  localparam int SWEEP_KINDS = 5;
  localparam string SWEEP_NAMES [SWEEP_KINDS] = '{"plain", "tie", "overflow", "malformed", "highest"};

  function automatic bit sweep_kind(input logic [63:0] word, input int kind);
    case (kind)
      0: return word[41:39] == 3'b000;
      1: return word[41];
      2: return word[39];
      3: return word[40];
      default: return 0;
    endcase
  endfunction

  task automatic minimum_sweep();
    int picked, score;
    sink_ready();
    gap_percent = 0;
    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      picked = -1;
      for (int r = 0; r < read_count; r++) begin
        if (results[r][38] || results[r][37:27] == 0)
          continue;
        if (kind == SWEEP_KINDS - 1 ? picked < 0 || results[r][37:27] > results[picked][37:27] :
            picked < 0 && sweep_kind(results[r], kind))
          picked = r;
      end
      if (picked < 0) begin
        $display("minimum: no classified %s read in case %s", SWEEP_NAMES[kind], loaded_case);
        continue;
      end
      score = int'(results[picked][37:27]);
      for (int step = 1; step >= -1; step--) begin
        if (score + step > 2047)
          continue;
        write_minimum(11'(score + step));
        stream(picked, 1);
        drain(20000);
      end
      $display("minimum: %s read %0d of score %0d judged at minimums %0d, %0d and %0d", SWEEP_NAMES[kind], picked,
               score, score + 1, score, score - 1);
    end
    write_minimum(0);
  endtask

  // The whole case under the largest minimum, which no read of the cases reaches.
  task automatic minimum_all();
    int classified_before;
    sink_ready();
    write_minimum(11'd2047);
    classified_before = classified_seen;
    stream(0, read_count);
    drain(200000);
    if (classified_seen != classified_before)
      fail($sformatf("minimum score 2047: %0d results classified", classified_seen - classified_before));
    write_minimum(0);
  endtask

  // The overflow case, then reads whose hits fill one count side while the
  // other, overflowed side is cleared whole, then the second case.
  task automatic test_overflow(input string second_case);
    run_cases("");
    minimum_sweep();
    clear_under_fill();
    switch_case(second_case);
    stream(0, read_count);
    drain(200000);
    minimum_sweep();
    minimum_all();
  endtask

  localparam int CLEAR_OVERFLOWED [4] = '{0, 4, 8, 12};

  task automatic clear_under_fill();
    int done, waited;
    load_case("overflow_clear");
    foreach (CLEAR_OVERFLOWED[i]) begin
      if (results[CLEAR_OVERFLOWED[i]][39] !== 1'b1) begin
        fail($sformatf("case overflow_clear: read %0d does not overflow", CLEAR_OVERFLOWED[i]));
        finish_run();
      end
    end
    update_tables();
    align();
    sink_ready();
    done = results_since_reset;

    // Back to back
    stream(0, 8);
    wait_results(done + 8, 20000);

    // Results held behind an overflowed read, with the next reads offered at once
    sink_mode = SINK_HOLD;
    stream_behind(8, 3);
    waited = 0;
    while (res_valid !== 1'b1 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (res_valid !== 1'b1)
      fail("result port: no result of the overflowed read offered in 20000 cycles");
    repeat (300) @(posedge clk);
    expect_state(1, 0, "with an overflowed result held");
    sink_ready();
    wait_stream();
    stream(11, 1);
    wait_results(done + 12, 20000);

    // The state read goes out as the last overflowed result leaves, while its side may still be
    // cleared, and must show the engine idle.
    stream(12, 1);
    wait_results(done + 13, 20000);
    expect_state(1, 1, "just after an overflowed result");
  endtask

  // Case malformed_wide adds its entries to the tables of malformed, and its reads count
  // enough malformed taxa to fill every walk slot.
  task automatic test_walks(input string second_case);
    int figure;
    run_cases(second_case);
    if (second_case == "malformed") begin
      minimum_sweep();
      load_case("malformed_wide");
      update_tables();
      align();
      stream(0, read_count);
      drain(200000);
    end
    switch_case("walkbank_long");
    stream_measured("walkbank_cycles_per_read", figure);
  endtask

  // The case already loaded, then the second one if there is one.
  task automatic run_cases(input string second_case);
    int first;
    first = results_total;
    stream(0, read_count);
    drain(200000);
    $display("case done: about %0d cycles a read", cycles_per_read(first, read_count));
    if (second_case != "") begin
      switch_case(second_case);
      stream(0, read_count);
      drain(200000);
    end
  endtask

  task automatic test_random();
    int reads;
    gap_percent = 20;
    noise = 1;
    sink_random(60, 1500);
    reads = read_count;
    stream_behind(0, reads);
    wait_results(reads / 3, 400000);
    expect_register(ADDR_ID, ENGINE_ID, '1, "identification in traffic");
    load_tables();
    expect_state(1, -1, "after the reload");
    wait_stream();
  endtask

  // A parent write waits for the walks, which wait for room in the result
  // queue, so holding res_ready keeps it open in the core. ring_rst_n then
  // clears the ring side under it, and the first two commands after the
  // reset meet a bridge that the core has not yet closed. Either may be
  // refused, but an accepted one must act: the write clears the run bit and
  // the read must fetch it clear.
  task automatic held_parent_write();
    logic [2:0] write_bits, read_bits;
    logic [31:0] value;
    bit valid;
    int word;
    word = 0;
    while (word < 255 && parents[word] == 0)
      word++;
    sink_mode = SINK_HOLD;
    repeat (3000) @(posedge clk);
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring.command(CMD_WRITE, ADDR_PARENT + 32'(word), parents[word], write_bits);
      if (write_bits == 3'b001)
        break;
    end
    if (write_bits !== 3'b001)
      fail($sformatf("ring: parent write behind held results got reply bits %b", write_bits));
    ring.reset_pulse(RING_RST_CYCLES);
    ring.idle(1);
    ring.command(CMD_WRITE, ADDR_CONTROL, 0, write_bits);
    ring.command(CMD_READ, ADDR_CONTROL, random_word(), read_bits);
    if (write_bits[1:0] == 2'b01 || read_bits[1:0] == 2'b01)
      note($sformatf("ring: commands taken while the parent write waited, reply bits %b and %b",
                     write_bits, read_bits));
    sink_random(90, 0);
    if (write_bits[REPLY_ACCEPTED] !== 1'b1)
      set_run(0);
    if (read_bits[REPLY_ACCEPTED] === 1'b1) begin
      valid = 0;
      for (int i = 0; i < 20 && !valid; i++)
        ring.fetch(valid, value);
      if (!valid || value[0] !== !write_bits[REPLY_ACCEPTED])
        fail($sformatf("ring: read of control after the held parent write fetched %0d %h, expected run %b",
                       valid, value, !write_bits[REPLY_ACCEPTED]));
    end
    expect_register(ADDR_CONTROL, 0, 1, "after the held parent write and ring_rst_n");
    expect_state(0, -1, "after the held parent write and ring_rst_n");
    set_run(1);
  endtask

  localparam logic [10:0] TRAFFIC_MINIMA [8] = '{44, 52, 40, 60, 48, 45, 2047, 0};

  // Ring: register accesses, table loads, frames for other engines and cut
  // frames, all while reads run.
  task automatic test_ring();
    logic [31:0] reply, word0, value;
    logic [7:0] hops [4];
    int count_before, count_after, taken, bucket;
    bit valid;
    gap_percent = 10;
    sink_random(90, 0);
    bucket = 0;
    while (bucket < 1023 && buckets[bucket] == 0)
      bucket++;
    hops = '{8'd1, 8'd2, 8'd128, 8'd255};
    stream_stop = 0;
    stream_behind(0, 0);
    wait_results(10, 20000);

    // Registers
    expect_register(ADDR_ID, ENGINE_ID, '1, "identification");
    expect_register(ADDR_CONTROL, 1, 1, "control");
    expect_state(1, -1, "in traffic");
    count_before = results_since_reset;
    ring.read(ADDR_RESULTS, value);
    count_after = results_since_reset;
    if (int'(value) < count_before || int'(value) > count_after)
      fail($sformatf("results register %0d outside %0d to %0d", value, count_before, count_after));

    // Reload in traffic, each write sent as soon as the last is taken
    ring.write_gap = 0;
    load_tables();
    ring.write_gap = 3;

    // Frames for other engines
    foreach (hops[i]) begin
      ring.frame(hops[i], CMD_WRITE, ADDR_CONTROL, 0, reply, word0);
      ring.frame(hops[i], CMD_WRITE, ADDR_BUCKET + 32'(bucket), random_word(), reply, word0);
      ring.frame(hops[i], CMD_READ, ADDR_ID, 0, reply, word0);
    end
    ring.fetch(valid, value);
    if (valid)
      fail("ring: a read for another engine filled this engine's fetch buffer");

    // Commands that do nothing
    for (int code = 0; code < 16; code++)
      if (4'(code) == CMD_NONE || 4'(code) > CMD_FETCH)
        ring.frame(8'd0, 4'(code), ADDR_CONTROL, 0, reply, word0);
    expect_register(ADDR_CONTROL, 1, 1, "after frames for others and empty commands");

    // Cut frames: a gap after word 5, a new frame at word 4, stray words
    ring.drive_word(1, 1, {8'd0, CMD_WRITE, 20'($urandom)});
    ring.drive_word(1, 0, ADDR_CONTROL);
    for (int i = 0; i < 4; i++)
      ring.drive_word(1, 0, 0);
    ring.idle(3);
    ring.drive_word(1, 1, {8'd0, CMD_WRITE, 20'($urandom)});
    ring.drive_word(1, 0, ADDR_BUCKET + 32'(bucket));
    ring.drive_word(1, 0, $urandom);
    ring.drive_word(1, 0, $urandom);
    ring.frame(8'd0, CMD_READ, ADDR_ID, 0, reply, word0);
    if (reply[1:0] !== 2'b01)
      fail($sformatf("ring: a read sent right after a cut frame got reply %b", reply[1:0]));
    ring.idle(10);
    ring.fetch(valid, value);
    if (!valid || value !== ENGINE_ID)
      fail($sformatf("ring: fetch after a cut frame gave %0d %h", valid, value));
    for (int i = 0; i < 3; i++)
      ring.drive_word(1, 0, $urandom & 32'hffff_fff8);
    ring.idle(2);
    expect_register(ADDR_CONTROL, 1, 1, "after cut frames");

    // Writes that must be ignored
    ring.write(ADDR_ID, random_word());
    ring.write(ADDR_STATE, random_word());
    ring.write(ADDR_RESULTS, random_word());
    ring.write(ADDR_UNUSED, random_word());
    ring.write(32'h0001_0001, 0);
    ring.write(32'h0001_0000 + ADDR_BUCKET + 32'(bucket), random_word());
    ring.write(32'h8000_0000 + ADDR_PARENT, random_word());
    expect_register(ADDR_ID, ENGINE_ID, '1, "identification after a write");
    expect_register(ADDR_CONTROL, 1, 1, "control after writes elsewhere");
    expect_register(ADDR_UNUSED, 0, '1, "unused address");
    expect_register(32'h0001_0001, 0, '1, "unused address");
    expect_register(32'hffff_ffff, 0, '1, "unused address");

    // Minimum score: read-back, then writes that fall among the reads
    expect_minimum("after reset");
    write_minimum(11'h7ff, 1);
    expect_minimum("after writing all ones");
    write_minimum(11'h2bc);
    expect_minimum("after writing random upper bits");
    write_minimum(11'h000, 1);
    expect_minimum("after writing the upper bits alone");
    foreach (TRAFFIC_MINIMA[i]) begin
      wait_results(results_since_reset + 1 + $urandom_range(6), 20000);
      write_minimum(TRAFFIC_MINIMA[i]);
      if ($urandom_range(1) == 1)
        expect_minimum("in traffic");
    end
    expect_minimum("after the writes in traffic");

    // Run bit: no beat is taken while it is clear
    set_run(0);
    repeat (50) @(posedge clk);
    taken = beats_total;
    repeat (400) @(posedge clk);
    if (beats_total != taken)
      fail($sformatf("read port: %0d beats taken with the run bit clear", beats_total - taken));
    expect_state(0, -1, "with the run bit clear");
    ring.write(ADDR_CONTROL, 128'hffff_ffff);
    expect_register(ADDR_CONTROL, 1, 1, "control after writing all ones");
    expect_state(1, -1, "after setting run again");

    // Parent write, ring_rst_n and two commands
    held_parent_write();

    // A read that is not fetched at once stays for the next fetch only
    ring.read_command(ADDR_ID);
    ring.idle(20);
    ring.fetch(valid, value);
    if (!valid || value !== ENGINE_ID)
      fail($sformatf("ring: fetch gave %0d %h, expected identification", valid, value));
    ring.fetch(valid, value);
    if (valid)
      fail("ring: a second fetch found the buffer still full");
    stream_stop = 1;
    wait_stream();
    $display("ring: %0d refusals retried", ring.refusals);
  endtask

  // The last command before rst_n writes an empty bucket with slots that are
  // not valid, so the tables keep their meaning. Read as a parent word, the
  // data makes every taxon of one word its own parent. That word holds the
  // taxa that most reads after the reset report, so a parent write made from
  // the held command after the reset shows in their results.
  task automatic write_empty_bucket(input int reads);
    int votes [256];
    int word, bank, best;
    logic [127:0] data;
    foreach (votes[i])
      votes[i] = 0;
    for (int r = 0; r < reads; r++)
      if (!results[r][38] && results[r][26:16] != 0)
        votes[results[r][26:19]]++;
    best = 0;
    bank = -1;
    word = 0;
    for (int w = 0; w < 256; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (buckets[256 * b + w] == 0 && votes[w] > best) begin
          best = votes[w];
          word = w;
          bank = b;
        end
      end
    end
    if (bank < 0) begin
      fail("resets: no empty bucket shares its index with the parent word of a reported taxon");
      return;
    end
    for (int e = 0; e < 8; e++)
      data[16 * e +: 16] = 16'(8 * word + e);
    ring.write(ADDR_BUCKET + 32'(256 * bank + word), data);
  endtask

  // Each reset alone in traffic, at its minimum length, then each pair and
  // all three. The seed sets the back-pressure, the read gaps, the first
  // read, how far the traffic has gone and where the reset falls.
  task automatic test_resets();
    logic [31:0] value, status;
    bit valid;
    int reads;
    reads = limit(96);
    gap_percent = $urandom_range(20);
    sink_random(60 + $urandom_range(40), 0);

    // rst_n, which clears the minimum score
    write_minimum(RESET_MINIMUM);
    stream_behind($urandom_range(read_count - 1), reads);
    wait_results(reads / 6 + $urandom_range(reads / 3), 100000);
    ring.read_command(ADDR_ID);
    ring.idle(10);
    write_empty_bucket(reads);
    ring.idle(10);
    start_resets(1, FROM_NOW, 0, $urandom_range(99), 3'b000, reads);
    ring.fetch(valid, value);
    if (!valid || value !== ENGINE_ID)
      fail($sformatf("ring: fetch during rst_n gave %0d %h, expected identification", valid, value));
    finish_resets();
    set_run(1);
    wait_stream();
    drain(100000);
    expect_register(ADDR_RESULTS, 32'(reads), '1, "results after rst_n");
    expect_minimum("after rst_n");
    mbist_snapshot(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS %h after rst_n, expected done and pending clear", status));
    minimum_after_core_reset(reads);

    // ring_rst_n, with the fetch buffer full or empty, which keeps the minimum score
    write_minimum(RESET_MINIMUM);
    if ($urandom_range(1) == 1) begin
      ring.read_command(ADDR_ID);
      ring.idle(20);
    end
    stream_behind($urandom_range(read_count - 1), reads);
    wait_results(reads + 1 + $urandom_range(reads / 2), 100000);
    ring.frame_cut_by_reset(ADDR_CONTROL, 0);
    ring.idle(1);
    ring.fetch(valid, value);
    if (valid)
      fail("ring: the fetch buffer kept its word through ring_rst_n");
    expect_register(ADDR_ID, ENGINE_ID, '1, "identification after ring_rst_n");
    expect_register(ADDR_CONTROL, 1, 1, "control after a write cut by ring_rst_n");
    expect_minimum("after ring_rst_n");
    wait_stream();
    drain(100000);
    minimum_after_ring_reset(reads);

    // trst_n, in Run-Test/Idle and in Shift-DR
    stream_behind($urandom_range(read_count - 1), reads);
    select(IR_STATUS);
    wait_tenths($urandom_range(199));
    tap.pulse_trst();
    tap_was_reset();
    tap.goto_idle();
    expect_idcode("after trst_n in Run-Test/Idle");
    select(IR_BYPASS);
    tap.step(1);
    tap.step(0);
    repeat (1 + $urandom_range(20))
      tap.step(0);
    wait_tenths($urandom_range(199));
    tap.pulse_trst();
    tap_was_reset();
    tap.goto_idle();
    expect_idcode("after trst_n in Shift-DR");
    wait_stream();
    drain(100000);
    expect_state(1, -1, "after trst_n");

    // Pairs and all three
    for (int group = 3; group < 8; group++)
      if (group != 4)
        reset_group(group, reads);
  endtask

  localparam logic [10:0] RESET_MINIMUM = 48;

  // rst_n ends 5 ns after a ring_clk edge, and the write's first word is sampled at the next edge, while
  // the count tables are cleared. It must be refused, and its repeat must act.
  task automatic minimum_after_core_reset(input int reads);
    logic [2:0] bits;
    realtime sampled;
    logic [127:0] data;
    @(posedge ring_clk);
    #(5.0);
    start_resets(1, FROM_NOW, 0, 0, 3'b000, reads);
    #(RST_MIN - 10.0);
    data = random_word();
    data[10:0] = RESET_MINIMUM + 3;
    ring.command(CMD_WRITE, ADDR_MINIMUM, data, bits);
    sampled = ring.reply_edge - 6 * RING_PERIOD - core_release_time;
    $display("minimum: word 0 of the write sampled %0.2f ns after rst_n rose", sampled);
    if (sampled <= 0 || sampled > RING_PERIOD)
      fail($sformatf("bench: the write after rst_n started %0.2f ns after it, not in the first ring_clk cycle", sampled));
    if (bits !== 3'b010)
      fail($sformatf("ring: a minimum score write in the first ring_clk cycle after rst_n got reply bits %b, expected refused",
                     bits));
    expect_minimum("after a write refused during the count-table clear");
    write_minimum(RESET_MINIMUM + 3);
    expect_minimum("written after the count-table clear");
    finish_resets();
    set_run(1);
    wait_stream();
    drain(100000);
  endtask

  // Writes whose first word is sampled at the first, second and third ring_clk edge after ring_rst_n
  // ends, in traffic. The first two are dropped, the third is carried out.
  task automatic minimum_after_ring_reset(input int reads);
    logic [2:0] bits;
    logic [127:0] data;
    logic [10:0] value;
    stream_behind($urandom_range(read_count - 1), reads);
    wait_results(results_since_reset + 1 + $urandom_range(reads / 2), 100000);
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      value = RESET_MINIMUM - 4 * 11'(edge_number);
      data = random_word();
      data[10:0] = value;
      minimum_pending_value = value;
      minimum_pending_since = $realtime;
      minimum_pending = 1;
      ring.write_after_reset(edge_number, ADDR_MINIMUM, data, bits);
      if (edge_number < 3 && bits !== 3'b000)
        fail($sformatf("ring: a minimum score write sampled at edge %0d after ring_rst_n got reply bits %b, expected dropped",
                       edge_number, bits));
      if (edge_number == 3 && bits !== 3'b001)
        fail($sformatf("ring: a minimum score write sampled at edge 3 after ring_rst_n got reply bits %b, expected accepted",
                       bits));
      if (bits === 3'b001)
        minimum_record(value, ring.reply_edge);
      minimum_pending = 0;
      ring.idle(3);
      expect_minimum($sformatf("after a write sampled at edge %0d after ring_rst_n", edge_number));
    end
    wait_stream();
    drain(100000);
  endtask

  // Resets of group in traffic, each falling up to 30 ns after the group
  // starts and followed at once by an access of its own domain.
  task automatic reset_group(input int group, input int reads);
    string name;
    name = $sformatf("rst_n %0d ring_rst_n %0d trst_n %0d", group & 1, (group >> 1) & 1, (group >> 2) & 1);
    if ($urandom_range(1) == 1) begin
      ring.read_command(ADDR_ID);
      ring.idle(20);
    end
    stream_behind($urandom_range(read_count - 1), reads);
    wait_results(results_since_reset + 1 + $urandom_range(reads / 2), 100000);
    start_resets(group, FROM_NOW, 0, 300, 3'b111, reads);
    finish_resets();
    if (group & 1)
      set_run(1);
    expect_register(ADDR_ID, ENGINE_ID, '1, {"identification after ", name});
    wait_stream();
    drain(100000);
    expect_state(1, -1, {"after ", name});
  endtask

  // RESET SERVER
  // Resets that overlap each other or a command run in this one process, so
  // that the run processes hold no fork. A request names the resets (bit 0
  // rst_n, bit 1 ring_rst_n, bit 2 trst_n), what starts them, and up to how
  // many tenths of a ns after that each one falls. Bits of follow ask for an
  // access of the same domain at once after its reset: a fetch, which must
  // find the buffer empty, and an IDCODE scan. rst_n always leaves read 0's
  // first beat on the port and sends restart reads from it.
  typedef enum logic [1:0] {FROM_NOW, FROM_RING_EDGES, FROM_TAP_UPDATE} reset_trigger_t;

  bit             server_pending = 0;
  int             server_group = 0;
  reset_trigger_t server_trigger = FROM_NOW;
  int             server_edges = 0;
  int             server_tenths = 0;
  bit             server_spread = 0;
  logic [2:0]     server_follow = 0;
  int             server_restart = 0;
  int             server_updates = 0;

  task automatic start_resets(input int group, input reset_trigger_t trigger, input int edges, input int tenths,
                              input logic [2:0] follow, input int restart);
    server_group = group;
    server_trigger = trigger;
    server_edges = edges;
    server_tenths = tenths;
    server_spread = trigger == FROM_NOW;
    server_follow = follow;
    server_restart = restart;
    server_updates = tap.updates;
    server_pending = 1;
  endtask

  task automatic finish_resets();
    wait (!server_pending);
  endtask

  function automatic int server_delay();
    return server_spread ? $urandom_range(server_tenths) : server_tenths;
  endfunction

  initial begin
    logic [31:0] value;
    bit valid;
    forever begin
      wait (server_pending);
      case (server_trigger)
        FROM_RING_EDGES: repeat (server_edges) @(posedge ring_clk);
        FROM_TAP_UPDATE: wait (tap.updates != server_updates);
        default: ;
      endcase
      fork
        if (server_group & 1) begin
          wait_tenths(server_delay());
          core_reset(1);
          wait_stream();
          stream_behind(0, server_restart);
        end
        if (server_group & 2) begin
          if (server_trigger != FROM_RING_EDGES)
            wait_tenths(server_delay());
          ring.reset_pulse(RING_RST_CYCLES);
          if (server_follow[1]) begin
            ring.idle(1);
            ring.fetch(valid, value);
            if (valid)
              fail($sformatf("ring: the fetch buffer kept %h through ring_rst_n in reset group %0d", value,
                             server_group));
          end
        end
        if (server_group & 4) begin
          wait_tenths(server_delay());
          tap.pulse_trst();
          tap_was_reset();
          if (server_follow[2]) begin
            tap.goto_idle();
            expect_idcode($sformatf("after reset group %0d", server_group));
          end
        end
      join
      server_pending = 0;
    end
  end

  task automatic wait_tenths(input int tenths);
    repeat (tenths)
      #(0.1);
  endtask

  // A reset at each cycle offset across the crossings of a ring command, a
  // snapshot and a self-test request, then the next command and scan. Kind 3
  // is all three resets at once. rst_n restarts the read source with a beat
  // on the port from the first cycle after it ends.
  localparam int KINDS = 4;
  localparam int KIND_GROUP [KINDS] = '{1, 2, 4, 7};

  function automatic bit has_core(input int kind);
    return KIND_GROUP[kind][0];
  endfunction

  function automatic bit has_ring(input int kind);
    return KIND_GROUP[kind][1];
  endfunction

  function automatic bit has_tap(input int kind);
    return KIND_GROUP[kind][2];
  endfunction

  // Seeded start state: a few reads with random back-pressure, which may
  // still be in the engine when the reset comes.
  task automatic random_start(input bit traffic);
    if (traffic && !source_pending)
      stream_behind($urandom_range(read_count - 1), 1 + $urandom_range(3));
    sink_random(40 + $urandom_range(60), 0);
  endtask

  task automatic settle();
    set_run(1);
    wait_stream();
    drain(20000);
    sink_ready();
  endtask

  task automatic recover(input int kind, input bit tap_checked = 0);
    logic [31:0] value;
    logic [127:0] data_out;
    ring.read(ADDR_ID, value);
    if (value !== ENGINE_ID)
      fail($sformatf("ring: identification %h after reset kind %0d", value, kind));
    if (has_tap(kind) && !tap_checked) begin
      tap.goto_idle();
      if (tap_instruction != IR_IDCODE)
        select(IR_IDCODE);
      scan(32, data_out);
      if (data_out[31:0] !== TAP_IDCODE)
        fail($sformatf("tap: IDCODE %h after reset kind %0d", data_out[31:0], kind));
    end
  endtask

  // Asks over the TAP and resets delay tenths of a ns after the falling
  // edge of tck that updates the instruction. The TAP driver goes on
  // through the reset, so the cycle after trst_n carries tms.
  task automatic request_and_reset(input logic [3:0] code, input int kind, input int delay);
    start_resets(KIND_GROUP[kind], FROM_TAP_UPDATE, 0, delay, 3'b010, 1 + $urandom_range(2));
    tap.scan_ir(code);
    tap_instruction = code;
    tap.idle(8);
    finish_resets();
  endtask

  // Ring command sweep: the reset starts at cycle offset from the edge that
  // samples the reply word, and tenths of a ns after that edge. Offsets -3
  // to 6 span the whole handshake. Offsets 0 (request into the core) and 3
  // (request falling) also go in steps of one clk cycle for rst_n.
  task automatic ring_reset_at(input int kind, input int offset, input int tenths, input string name);
    logic [2:0] bits;
    logic [31:0] value;
    bit valid;
    random_start($urandom_range(1));
    set_run(1'($urandom_range(1)));
    ring.fetch(valid, value);
    start_resets(KIND_GROUP[kind], FROM_RING_EDGES, 7 + offset, tenths, 3'b100, 1 + $urandom_range(2));
    ring.command(CMD_READ, ADDR_ID, 0, bits);
    finish_resets();
    if (has_ring(kind))
      ring.idle(1);
    else
      repeat (3) @(posedge ring_clk);
    ring.fetch(valid, value);
    if (kind == 2 && bits !== 3'b001)
      fail($sformatf("trst_n at offset %0d: read got reply bits %b", offset, bits));
    if (kind == 0 && bits === 3'b001 || kind == 2) begin
      for (int i = 0; i < 20 && !valid; i++)
        ring.fetch(valid, value);
      if (!valid || value !== ENGINE_ID)
        fail($sformatf("%s at offset %0d.%0d: accepted read fetched %0d %h", name, offset, tenths, valid, value));
    end else if (kind == 0 && valid) begin
      fail($sformatf("rst_n at offset %0d.%0d: a refused read filled the fetch buffer", offset, tenths));
    end else if (valid && value !== ENGINE_ID) begin
      fail($sformatf("%s at offset %0d.%0d: fetched %h", name, offset, tenths, value));
    end
    recover(kind, 1);
  endtask

  task automatic test_handshake();
    string kinds [KINDS];
    string where;
    int phases [3];
    logic [31:0] status;
    logic [63:0] snapshot;
    int delay, idle;
    bit may_drop, traffic;
    kinds = '{"rst_n", "ring_rst_n", "trst_n", "all three resets"};
    phases = '{6, 31, 63};

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int offset = -3; offset <= 6; offset++)
        ring_reset_at(kind, offset, 17 + 9 * (offset + 3), kinds[kind]);
      if (has_core(kind)) begin
        for (int step = 0; step < 10; step++) begin
          ring_reset_at(kind, 0, 2 + 10 * step, kinds[kind]);
          ring_reset_at(kind, 3, 2 + 10 * step, kinds[kind]);
        end
      end
      $display("handshake: %s across a ring command, done at %0.1f ns", kinds[kind], $realtime);

      // Snapshot request: the run bit changes after the reset, so a stale
      // snapshot shows. The delays step by half a tck cycle over the whole
      // handshake, just after each of the first four edges and inside the
      // half cycle later on. For rst_n the half cycles in which the core
      // takes the request and drops its acknowledge also go in clk steps.
      for (int offset = 0; offset < 12 + (has_core(kind) ? 12 : 0); offset++) begin
        if (offset < 12)
          delay = 100 * offset + (offset < 4 ? 6 : phases[offset % 3]);
        else
          delay = (offset < 18 ? 100 : 700) + 2 + 10 * ((offset - 12) % 6);
        traffic = $urandom_range(1);
        random_start(traffic);
        set_run(1);
        request_and_reset(IR_STATUS, kind, delay);
        set_run(0);
        repeat (100) @(posedge clk);
        idle = traffic ? -1 : 1;
        fresh_snapshot(IR_STATUS, snapshot);
        check_status(snapshot, 0, idle, $sformatf("after %s %0d.%0d ns after the update", kinds[kind], delay / 10,
                                                  delay % 10));
        recover(kind);
      end
      settle();
      $display("handshake: %s across a snapshot request, done at %0.1f ns", kinds[kind], $realtime);

      // Self-test request: it must run unless rst_n cleared it, or trst_n
      // came within one tck cycle of the update, and after those the next
      // request must work
      for (int offset = 0; offset < 8; offset++) begin
        delay = 100 * offset + (offset < 4 ? 6 : phases[offset % 3]);
        may_drop = has_core(kind) || has_tap(kind) && delay < 200;
        request_and_reset(IR_MBIST_START, kind, delay);
        where = $sformatf("after %s at half cycle %0d", kinds[kind], offset);
        wait_mbist(40, !may_drop, where, status);
        if (!may_drop || status[0] === 1'b1)
          check_mbist_done(status, where);
        if (may_drop)
          run_mbist(where);
        recover(kind);
        settle();
      end
      $display("handshake: %s across a self-test request, done at %0.1f ns", kinds[kind], $realtime);
    end

    // Reads against the tables that the self-tests left at zero
    run_mbist("after the sweeps");
    set_run(1);
    stream(0, limit(24));
    drain(20000);
  endtask

  task automatic test_tap();
    logic [127:0] data_in, data_out;
    logic [63:0] snapshot;
    logic [3:0] unlisted [12];

    // IDCODE after Test-Logic-Reset, through tms and through trst_n
    tap.scan_ir(IR_BYPASS);
    tap.reset_by_tms();
    tap_was_reset();
    expect_idcode("after Test-Logic-Reset by tms");
    tap.scan_ir(IR_BYPASS);
    #(3.7);
    tap.pulse_trst();
    tap_was_reset();
    tap.goto_idle();
    expect_idcode("after trst_n");
    tap.scan_ir(IR_IDCODE, 2);
    data_in = random_word();
    tap.scan_dr(64, data_in, data_out, 21);
    if (data_out[31:0] !== TAP_IDCODE || data_out[63:32] !== data_in[31:0])
      fail($sformatf("tap: IDCODE scan through Pause-DR gave %h", data_out[63:0]));

    // BYPASS on its code and every unlisted one
    unlisted = '{4'b1111, 4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1001, 4'b1010, 4'b1011, 4'b1100,
                 4'b1101, 4'b1110};
    foreach (unlisted[i])
      expect_bypass(unlisted[i]);

    // MBIST_STATUS of the bring-up test
    select(IR_MBIST_STATUS);
    scan(32, data_out);
    check_mbist_done(data_out[31:0], "after bring-up");

    // STATUS on ports held still: results waiting, then drained
    sink_mode = SINK_HOLD;
    stream_behind(0, 3);
    repeat (1500) @(posedge clk);
    fresh_snapshot(IR_STATUS, snapshot);
    check_status(snapshot, 1, 0, "with results waiting");
    set_run(0);
    repeat (100) @(posedge clk);
    fresh_snapshot(IR_STATUS, snapshot);
    check_status(snapshot, 0, 0, "with results waiting and run clear");
    set_run(1);
    sink_ready();
    wait_stream();
    drain(20000);
    repeat (200) @(posedge clk);
    fresh_snapshot(IR_STATUS, snapshot);
    check_status(snapshot, 1, 1, "idle");
    set_run(0);
    repeat (100) @(posedge clk);
    fresh_snapshot(IR_STATUS, snapshot);
    check_status(snapshot, 0, 1, "idle with run clear");
    set_run(1);

    // Capture-DR with no update since the run bit changed keeps the old snapshot
    select(IR_STATUS);
    set_run(0);
    repeat (100) @(posedge clk);
    scan(64, data_out);
    if (data_out[36 + STATE_RUN] !== 1'b1)
      fail($sformatf("STATUS %h: a capture with no update since Update-IR shows the run bit cleared later",
                     data_out[63:0]));
    scan(64, data_out);
    if (data_out[36 + STATE_RUN] !== 1'b0)
      fail($sformatf("STATUS %h: the snapshot of the last Update-DR misses the cleared run bit", data_out[63:0]));
    set_run(1);

    // STATUS while reads run
    gap_percent = 20;
    sink_random(60, 0);
    stream_behind(3, limit(120) - 3);
    for (int i = 0; i < 8; i++) begin
      fresh_snapshot(IR_STATUS, snapshot);
      check_status(snapshot, 1, -1, $sformatf("in traffic, snapshot %0d", i));
      tap.idle($urandom_range(7));
    end
    wait_stream();
  endtask

  task automatic test_bist();
    logic [127:0] data_in, data_out;
    logic [31:0] status, value;
    logic [2:0] bits;
    int split;
    bit taken;
    $display("FIGURE bist_cycles %0d", last_mbist[31:16]);

    // Start between the beats of a read, and a second start while pending
    split = 4;
    while (split < read_count - 12 && read_first[split + 1] - read_first[split] < 2)
      split++;
    if (split >= read_count - 12) begin
      fail("bist: the case has no read of two beats or more");
      finish_run();
    end
    stream(0, split);
    offer_beat(read_first[split], taken);
    drive_idle();
    select(IR_MBIST_START);
    data_in = random_word();
    tap.scan_dr(8, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[7:1] !== data_in[6:0])
      fail($sformatf("tap: MBIST_START register is not one bit capturing 0: %h", data_out[7:0]));
    tap.scan_ir(IR_MBIST_START);
    repeat (100) @(posedge clk);
    align();
    for (int b = read_first[split] + 1; b < read_first[split + 1]; b++)
      offer_beat(b, taken);
    push_expected(split);
    reads_sent++;
    drive_idle();
    watched_beat_cycle = -1;
    watch_from_cycle = cycle;
    zero_tables = 1;
    stream_behind(split + 1, 1);
    mbist_snapshot(status);
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %h: the test is not pending after its start", status));
    ring.command(CMD_READ, ADDR_STATE, 0, bits);
    mbist_snapshot(status);
    if (status[1] === 1'b1 && bits !== 3'b010)
      fail($sformatf("ring: read during the self-test got reply bits %b, expected refused", bits));
    if (bits[REPLY_ACCEPTED] === 1'b1) begin
      ring.idle(10);
      ring.fetch(taken, value);
    end
    wait_mbist(40, 0, "started between beats", status);
    check_mbist_done(status, "started between beats");
    mbist_snapshot(status);
    if (status[1] !== 1'b0)
      fail("MBIST_STATUS: a second test ran for a start made while the first was pending");
    if (watched_beat_cycle >= 0 && watched_beat_cycle <= last_pending_open)
      fail($sformatf("read port: a beat was taken in cycle %0d, the self-test was pending until %0d or later",
                     watched_beat_cycle, last_pending_open));
    ring.read(ADDR_CONTROL, value);
    if (value[0] !== 1'b1) begin
      note("the run bit was clear after the self-test, so it is set again");
      set_run(1);
    end
    wait_stream();
    watch_from_cycle = -1;
    drain(20000);
    zero_tables = 0;
    set_run(0);
    load_tables();
    set_run(1);
    stream(split + 2, 6);
    drain(20000);

    // Start with results waiting behind res_ready
    sink_mode = SINK_HOLD;
    stream_behind(split + 8, 3);
    repeat (300) @(posedge clk);
    select(IR_MBIST_START);
    for (int i = 0; i < 4; i++) begin
      mbist_snapshot(status);
      if (status[1] !== 1'b1)
        fail($sformatf("MBIST_STATUS %h: not pending while results wait", status));
      if (i == 1) begin
        ring.command(CMD_READ, ADDR_STATE, 0, bits);
        if (bits !== 3'b010)
          fail($sformatf("ring: read while the self-test waits got reply bits %b, expected refused", bits));
      end
    end
    sink_ready();
    wait_stream();
    repeat (300) @(posedge clk);
    wait_mbist(40, 1, "after results waited", status);
    check_mbist_done(status, "started with results waiting");
    drain(1000);

    // Reads against the cleared tables: every one misses
    zero_tables = 1;
    set_run(1);
    stream(split + 11, 8);
    drain(20000);
  endtask

  // RUN BIT CLEAR WITHIN A READ
  // The first beat of a long read is taken, the run bit is cleared and MBIST_START is loaded. The
  // pending test must take the rest of the open read without the run bit, let its result leave, run
  // and end, while the first beat of the next read waits on the port for the run bit. The bounds
  // are the bench's own: a beat within OPEN_BEAT_CYCLES of its offer, the result within the 20,000
  // cycles that every result gets, and the end of the test within March C- (MBIST_MAX_CYCLES) and
  // the self-test drain (IDLE_STOP_CYCLES) of the result leaving, plus two ring frames to see it.
  localparam int OPEN_READ_BEATS = 7;
  localparam int OPEN_BEAT_CYCLES = 1000;
  localparam int OPEN_RESULT_CYCLES = 20000;
  localparam int SELFTEST_END_CYCLES = MBIST_MAX_CYCLES + IDLE_STOP_CYCLES + 200;

  localparam int RUN_CLEAR_CYCLES = 6;
  realtime second_taken_time = -1.0;
  bit second_watch = 0;

  task automatic test_bist_run_clear();
    logic [31:0] status, value;
    logic [2:0] bits;
    int read, beats, waited, held_beats, refused;
    bit taken;
    realtime update_time, result_time_left, end_time;
    sink_ready();
    gap_percent = 0;
    read = 0;
    while (read < read_count - 1 && read_first[read + 1] - read_first[read] < OPEN_READ_BEATS)
      read++;
    if (read >= read_count - 1) begin
      fail($sformatf("bist_run_clear: case %s has no read of %0d beats followed by another read", loaded_case,
                     OPEN_READ_BEATS));
      finish_run();
    end
    beats = read_first[read + 1] - read_first[read];
    $display("bist_run_clear: read %0d of %0d bases in %0d beats", read, read_bases[read], beats);

    // First beat, run bit cleared, then MBIST_START
    offer_beat(read_first[read], taken);
    drive_idle();
    set_run(0);

    // The cleared run bit closes the port within the read, so the second beat, offered from 6 cycles
    // after the write's reply, must wait until the self-test is asked for.
    repeat (RUN_CLEAR_CYCLES) @(posedge clk);
    align();
    drive_beat(read_first[read] + 1);
    second_taken_time = -1.0;
    second_watch = 1;
    fork
      begin
        do
          @(posedge clk);
        while (rd_ready !== 1'b1 && second_watch);
        if (second_watch) begin
          second_taken_time = $realtime;
          #(SKEW);
          drive_idle();
        end
      end
    join_none
    repeat (20) @(posedge clk);
    select(IR_MBIST_START);
    update_time = tap.selftest_request_time;
    repeat (500) @(posedge clk);
    second_watch = 0;
    if (second_taken_time >= 0.0 && second_taken_time < update_time)
      fail($sformatf("bist_run_clear: beat 2 of the open read taken %0d cycles after the write that cleared the run bit and before MBIST_START; the run bit closes the port within a read (kmc_engine interface, section Register ring)",
                     int'((second_taken_time - ring.reply_edge) / period)));
    mbist_snapshot(status);
    if (status[1] !== 1'b1)
      fail($sformatf("MBIST_STATUS %h: the test asked for within a read with the run bit clear is not pending", status));
    ring.command(CMD_WRITE, ADDR_CONTROL, 128'd1, bits);
    if (bits !== 3'b010)
      fail($sformatf("ring: a write of the run bit while the self-test is pending got reply bits %b, expected refused",
                     bits));

    // The rest of the open read, with the run bit clear
    align();
    for (int b = read_first[read] + (second_taken_time >= 0.0 ? 2 : 1); b < read_first[read + 1]; b++) begin
      drive_beat(b);
      waited = 0;
      forever begin
        @(posedge clk);
        if (rd_ready === 1'b1)
          break;
        waited++;
        if (waited == OPEN_BEAT_CYCLES)
          break;
      end
      if (rd_ready !== 1'b1) begin
        ring.command(CMD_WRITE, ADDR_CONTROL, 128'd1, bits);
        mbist_snapshot(status);
        fail($sformatf("bist_run_clear: beat %0d of %0d of the open read not taken in %0d cycles, %0d cycles after MBIST_START, with the run bit clear; a pending self-test must take the rest of the read open on the port whatever the run bit (kmc_engine interface, section Test access port). The engine hangs: MBIST_STATUS %h, a write of the run bit gets reply bits %b",
                       b - read_first[read] + 1, beats, OPEN_BEAT_CYCLES, int'(($realtime - update_time) / period),
                       status, bits));
        finish_run();
      end
      taken_time = $realtime;
      #(SKEW);
    end
    push_expected(read);
    reads_sent++;

    // The next read waits on the port for the run bit
    drive_beat(read_first[read + 1]);
    held_beats = beats_total;
    waited = 0;
    while (expect_head != expect_tail && waited < OPEN_RESULT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (expect_head != expect_tail) begin
      fail($sformatf("bist_run_clear: the result of the open read did not leave in %0d cycles after its last beat",
                     OPEN_RESULT_CYCLES));
      finish_run();
    end
    result_time_left = $realtime;

    // The test runs once the result has left, and refuses ring writes until it ends
    refused = 0;
    forever begin
      ring.command(CMD_WRITE, ADDR_CONTROL, 128'd0, bits);
      if (bits === 3'b001)
        break;
      if (bits !== 3'b010)
        fail($sformatf("ring: a write while the self-test runs got reply bits %b", bits));
      refused++;
      if ($realtime - result_time_left > SELFTEST_END_CYCLES * period) begin
        mbist_snapshot(status);
        fail($sformatf("bist_run_clear: ring writes still refused %0d cycles after the open read's result left, the self-test must end within %0d (MBIST_STATUS %h)",
                       int'(($realtime - result_time_left) / period), SELFTEST_END_CYCLES, status));
        finish_run();
      end
    end
    end_time = ring.reply_edge;
    if (refused == 0)
      fail("bist_run_clear: the first ring write after the open read's result left was accepted, so no self-test was pending or running");
    $display("bist_run_clear: the read ended %0d cycles after MBIST_START, its result left %0d cycles later, ring writes were refused %0d times and taken again %0d cycles after that",
             int'((taken_time - update_time) / period), int'((result_time_left - taken_time) / period), refused,
             int'((end_time - result_time_left) / period));
    expect_state(0, 1, "after the self-test that ended the open read");
    mbist_snapshot(status);
    check_mbist_done(status, "after the read open at MBIST_START");
    if (beats_total != held_beats)
      fail($sformatf("read port: %0d beats of a new read taken with the run bit clear after the open read ended",
                     beats_total - held_beats));

    // Tables again, then the read waiting on the port
    zero_tables = 1;
    forget_tables();
    load_tables();
    zero_tables = 0;
    if (beats_total != held_beats)
      fail($sformatf("read port: %0d beats of a new read taken with the run bit clear while the tables were loaded",
                     beats_total - held_beats));
    stream_behind(read + 1, 1);
    set_run(1);
    wait_stream();
    drain(20000);
  endtask

  // TEST PORT UPDATE EDGE
  // The instruction and the self-test request act at the falling edge of tck in Update-IR. A write
  // of the minimum score whose reply edge R comes UPDATE_WINDOW or more after that edge may not wait
  // for the self-test, so ring_rst_n during the test must not drop an accepted one. The request
  // reaches the read port within REQUEST_LATENCY cycles, also with tck stopped after the edge.
  localparam realtime UPDATE_WINDOW = 40.0;
  localparam int REQUEST_LATENCY = 6;
  localparam int RESET_INTO_TEST = 500;
  localparam realtime TCK_STOP = 20000.0;
  localparam logic [10:0] UPDATE_MINIMUM = 11'h111;

  realtime ready_fall_time = -1.0;
  bit kick_pending = 0;          // a scan for the kick process
  logic [3:0] kick_code = IR_MBIST_START;

  task automatic wait_ready(input string where);
    int waited;
    waited = 0;
    while (rd_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (rd_ready !== 1'b1) begin
      fail($sformatf("read port: rd_ready low for 2000 cycles %s with the run bit set and the engine idle", where));
      finish_run();
    end
  endtask

  // rd_ready must have fallen within REQUEST_LATENCY cycles of the update.
  task automatic check_latency(input realtime update_time, input realtime fall_before, input string where);
    int waited;
    real latency;
    waited = 0;
    while (ready_fall_time == fall_before && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (ready_fall_time == fall_before) begin
      fail($sformatf("tap: rd_ready still high 2000 cycles after the falling tck edge in Update-IR of MBIST_START %s, the request's bound is %0d cycles",
                     where, REQUEST_LATENCY));
      return;
    end
    latency = (ready_fall_time - update_time) / period;
    $display("tap_update: rd_ready fell %0.1f clk cycles after the update %s", latency, where);
    if (latency < 0.0)
      fail($sformatf("tap: rd_ready fell %0.1f clk cycles before the update of MBIST_START %s", -latency, where));
    else if (latency > REQUEST_LATENCY)
      fail($sformatf("tap: rd_ready fell %0.1f clk cycles after the falling tck edge in Update-IR of MBIST_START %s, the request's bound is %0d cycles",
                     latency, where, REQUEST_LATENCY));
  endtask

  // One self-test at tck period tck_ns, with a write of value whose reply edge comes offset to
  // offset + 10 ns after the update, ring_rst_n during the test, and the register read afterwards.
  task automatic update_step(input realtime tck_ns, input realtime offset, input logic [10:0] value,
                             inout logic [10:0] held);
    string where;
    realtime update_time, reply_target, fall_before, late;
    logic [127:0] data;
    logic [31:0] status, seen;
    logic [2:0] bits;
    int captures, requests;
    where = $sformatf("at tck %0.0f MHz", 1000.0 / tck_ns);
    tap.set_period(tck_ns);
    wait_ready(where);
    fall_before = ready_fall_time;
    captures = tap.ir_captures;
    requests = tap.selftest_requests;
    kick_code = IR_MBIST_START;
    kick_pending = 1;

    // Capture-IR, four Shift-IR edges, Exit1-IR and Update-IR, whose falling edge is half a cycle on
    wait (tap.ir_captures != captures);
    update_time = tap.ir_capture_time + 6.5 * tck_ns;
    reply_target = ring_offset() + RING_PERIOD * $ceil((update_time + offset - ring_offset()) / RING_PERIOD);
    #(reply_target - 7.5 * RING_PERIOD - $realtime);
    data = random_word();
    data[10:0] = value;
    minimum_pending_value = value;
    minimum_pending_since = $realtime;
    minimum_pending = 1;
    ring.command(CMD_WRITE, ADDR_MINIMUM, data, bits);
    minimum_pending = 0;
    wait (tap.selftest_requests != requests);
    if (tap.selftest_request_time != update_time || ring.reply_edge != reply_target) begin
      fail($sformatf("bench: update at %0.3f ns and reply edge at %0.3f ns, planned %0.3f and %0.3f", tap.selftest_request_time,
                     ring.reply_edge, update_time, reply_target));
      finish_run();
    end
    late = ring.reply_edge - update_time;
    if (bits === 3'b001) begin
      minimum_record(value, ring.reply_edge);
      held = value;
    end else if (bits !== 3'b010) begin
      fail($sformatf("ring: a minimum score write got reply bits %b", bits));
    end
    $display("tap_update: %s, write of %h with R %0.1f ns after the update got reply bits %b", where, value, late, bits);
    check_latency(update_time, fall_before, where);

    // ring_rst_n during the test drops a write that waits for it
    if (update_time + RESET_INTO_TEST * period > $realtime)
      #(update_time + RESET_INTO_TEST * period - $realtime);
    ring.reset_pulse(RING_RST_CYCLES);
    ring.idle(2);
    ring.read(ADDR_MINIMUM, seen);
    if (seen[10:0] !== held) begin
      if (bits === 3'b001)
        fail($sformatf("minimum score: register %h after the self-test %s, expected %h; the write accepted with R %0.1f ns after the falling tck edge in Update-IR of MBIST_START waited for the self-test and was lost in ring_rst_n, where kmc_engine interface, section Register ring, lets a write wait only when the update comes less than %0.0f ns before R",
                       seen[10:0], where, held, late, UPDATE_WINDOW));
      else
        fail($sformatf("minimum score: register %h after the self-test %s, expected %h; the write with R %0.1f ns after the update was refused",
                       seen[10:0], where, held, late));
      held = seen[10:0];
      minimum_record(held, $realtime);
    end

    wait (!kick_pending);
    tap.set_period(TCK_PERIOD);
    wait_mbist(40, 0, where, status);
    check_mbist_done(status, where);
    ring.read(ADDR_CONTROL, seen);
    if (seen[0] !== 1'b1)
      set_run(1);
  endtask

  task automatic test_tap_update();
    logic [10:0] held;
    logic [31:0] status, value;
    logic [2:0] bits;
    realtime update_time, fall_before;
    int requests, refused;
    bit valid;
    sink_ready();
    write_minimum(UPDATE_MINIMUM);
    held = UPDATE_MINIMUM;

    // Writes after the update at 10, 25 and 50 MHz
    for (int k = 0; k < 5; k++)
      update_step(100.0, UPDATE_WINDOW + 10.0 * (k < 3 ? k : k - 1), 11'h200 + 11'(k), held);
    for (int k = 0; k < 3; k++)
      update_step(40.0, UPDATE_WINDOW + 10.0 * k, 11'h210 + 11'(k), held);
    for (int k = 0; k < 3; k++)
      update_step(TCK_PERIOD, UPDATE_WINDOW + 10.0 * k, 11'h220 + 11'(k), held);

    // tck stopped at 0 just after the falling edge in Update-IR
    wait_ready("before tck stops");
    fall_before = ready_fall_time;
    requests = tap.selftest_requests;
    tap.stop_at_update(TCK_STOP);
    kick_code = IR_MBIST_START;
    kick_pending = 1;
    wait (tap.selftest_requests != requests);
    update_time = tap.selftest_request_time;
    if (tap.stop_from != update_time) begin
      fail($sformatf("bench: tck stopped at %0.3f ns, the update fell at %0.3f ns", tap.stop_from, update_time));
      finish_run();
    end
    repeat (REQUEST_LATENCY + 2) @(posedge clk);
    check_latency(update_time, fall_before, "with tck stopped after the update");
    repeat (SELFTEST_END_CYCLES) @(posedge clk);
    refused = 0;
    do begin
      ring.command(CMD_READ, ADDR_STATE, 0, bits);
      refused += bits === 3'b010;
    end while (bits !== 3'b001 && $realtime < tap.stop_until);
    if (bits === 3'b001) begin
      ring.idle(10);
      ring.fetch(valid, value);
    end
    if ($realtime >= tap.stop_until)
      fail($sformatf("tap_update: the ring refused %0d reads until tck ran again, %0.1f us after the update", refused,
                     (tap.stop_until - update_time) / 1000.0));
    else if (ready_fall_time != fall_before && value[STATE_SELFTEST] !== 1'b0)
      fail($sformatf("state register %h with tck stopped: the self-test has not ended %0d cycles after the update",
                     value, int'(($realtime - update_time) / period)));
    wait (!kick_pending);
    wait_mbist(40, 0, "after tck ran again", status);
    check_mbist_done(status, "asked for with tck stopped after the update");
    ring.read(ADDR_CONTROL, value);
    if (value[0] !== 1'b1)
      set_run(1);
  endtask

  // FIVE TAXA TAKING TURNS
  // Every read hits five taxa of count bank 0 in turn. The rate is taken from the first beats, from
  // read TURNS_FIRST on, so the start of the stream is left out.
  localparam int TURNS_FIRST = 40;

  task automatic test_turns();
    int last, figure;
    real cycles;
    sink_ready();
    gap_percent = 0;
    stream(0, read_count);
    drain(200000);
    last = read_count - 1;
    if (last <= TURNS_FIRST) begin
      fail($sformatf("case %s of %0d reads is too short to measure", loaded_case, read_count));
      return;
    end
    cycles = (read_start_time[last] - read_start_time[TURNS_FIRST]) / period / (last - TURNS_FIRST);
    figure = int'($ceil(cycles - 0.001));
    $display("turns: %0.2f cycles a read between the first beats of reads %0d and %0d", cycles, TURNS_FIRST, last);
    $display("FIGURE turns_cycles_per_read %0d", figure);
    if (figure > 50)
      fail($sformatf("turns_cycles_per_read: %0.2f cycles a read with five taxa of one count bank taking turns, the specification allows 50",
                     cycles));
  endtask

  // WATCHDOG AND VERDICT
  bit finished = 0;

  // The caller never returns, so the verdict stays the last line.
  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      stopped = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
    forever
      #(1000.0);
  endtask

  initial begin
    void'($value$plusargs("timeout_us=%d", timeout_us));
    repeat (timeout_us)
      #(1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us", timeout_us));
    finish_run();
  end

  initial begin
    forever begin
      #(200.0);
      if (errors >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors);
        finish_run();
      end
    end
  end

  // The cases of a test, or 0 for a name that is no test of the bench
  function automatic bit test_cases(input string name, output string first_case, output string second_case);
    first_case = "";
    second_case = "";
    case (name)
      "workload", "conflicts", "short", "random": first_case = name;
      "walks": second_case = "malformed";
      "overflow": second_case = "saturate";
      "backpressure": begin
        first_case = "misses";
        second_case = "walkbank";
      end
      "ring", "resets", "handshake", "tap", "bist", "tap_update": first_case = "workload";
      "bist_run_clear": first_case = "saturate";
      "turns": ;
      default: return 0;
    endcase
    if (first_case == "")
      first_case = name;
    return 1;
  endfunction

  function automatic void split_list(input string text, output string items [$]);
    int from;
    items.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        items.push_back(from < i ? text.substr(from, i - 1) : "");
        from = i + 1;
      end
    end
  endfunction

  // An entry may name several tests, and +case then lists their cases in the same order. Each test
  // ends with the end-of-run checks, and the next one starts from a restart.
  initial begin
    string names [$];
    string cases [$];
    string first_case, second_case;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run: test %s case %s seed %0d clk period %0.3f ns", test_name, case_name, seed, period);
    $display("clocks: first rising edges clk %0.3f ns, ring_clk %0.3f ns, tck %0.3f ns, ring_rst_n %0.3f ns after ring_clk",
             clk_offset(), ring_offset(), tck_offset(), ring_reset_phase());
    split_list(test_name, names);
    split_list(case_name, cases);
    foreach (names[part]) begin
      if (!test_cases(names[part], first_case, second_case)) begin
        fail({"unknown run +test=", names[part]});
        finish_run();
      end
    end

    foreach (names[part]) begin
      test_name = names[part];
      void'(test_cases(test_name, first_case, second_case));
      if (part < cases.size() && cases[part] != "") begin
        first_case = cases[part];
        second_case = "";
      end
      if (names.size() > 1) begin
        part_name = test_name;
        $display("part %0d of %0d: test %s case %s at %0.1f ns", part + 1, names.size(), test_name, first_case,
                 $realtime);
      end
      if (part == 0)
        bring_up(first_case, test_name != "handshake" && test_name != "tap_update");
      else
        restart(first_case, test_name != "handshake" && test_name != "tap_update");
      later_case = second_case;
      body_start = 1;
      wait (body_done);
      body_start = 0;
      body_done = 0;
      end_checks();
    end
    finish_run();
  end

  // RUN BODIES
  // Each body is a process of its own, because the simulator splits a large
  // process into functions and can then lose track of a fork inside it. A body
  // runs once for each test of its name in the entry.
  bit body_start = 0;
  string later_case = "";
  bit body_done = 0;

  initial begin
    forever begin
      wait (body_start);
      if (test_name != "ring" && test_name != "resets" && test_name != "handshake" && test_name != "tap" &&
          test_name != "bist" && test_name != "bist_run_clear" && test_name != "tap_update" && test_name != "turns") begin
        case (test_name)
          "workload": test_workload();
          "short": begin
            sink_random(80, 0);
            run_cases("");
          end
          "backpressure": begin
            gap_percent = 30;
            sink_random(35, 800);
            run_cases(later_case);
          end
          "walks": test_walks(later_case);
          "overflow": test_overflow(later_case);
          "random": test_random();
          default: run_cases(later_case);
        endcase
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "ring") begin
        test_ring();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "resets") begin
        test_resets();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "handshake") begin
        test_handshake();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "tap") begin
        test_tap();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "bist") begin
        test_bist();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "bist_run_clear") begin
        test_bist_run_clear();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "tap_update") begin
        test_tap_update();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  initial begin
    forever begin
      wait (body_start);
      if (test_name == "turns") begin
        test_turns();
        body_done = 1;
      end
      wait (!body_start);
    end
  end

  // Scans run from here while the tap_update body times the ring against them. This process and the
  // rd_ready watch come last, so that the processes above keep the random draws they had before.
  initial begin
    forever begin
      wait (kick_pending);
      select(kick_code);
      kick_pending = 0;
    end
  end

  always @(negedge rd_ready)
    ready_fall_time = $realtime;

endmodule
