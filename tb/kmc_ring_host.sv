// Ring host: sends frames into the engine and checks every word that leaves it.
module kmc_ring_host (
  output logic        ring_clk,
  output logic        ring_rst_n,
  output logic        in_valid,
  output logic        in_sof,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_sof,
  input  logic [31:0] out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import kmc_tb_pkg::*;

  localparam realtime SKEW = 1.0;     // drive after the sampling edge
  localparam int RETRIES = 400;

  // Idle cycles after an accepted write. A command that comes sooner may
  // be refused while the write is carried out, which the ring run wants.
  int write_gap = 3;

  bit armed = 0;
  int refusals = 0;
  int frames_checked = 0;
  int words_checked = 0;
  realtime reply_edge = 0;   // the edge that sampled the reply word of the last frame sent

  // CLOCK AND RESET
  initial begin
    ring_clk = 0;
    #(ring_offset());
    forever begin
      ring_clk = 1;
      #(RING_PERIOD / 2.0);
      ring_clk = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    ring_rst_n = 0;
    in_valid = 0;
    in_sof = 0;
    in_data = 0;
  end

  // ring_rst_n falls and rises a seed-chosen time after a rising edge, never
  // on one, and is sampled low at exactly cycles rising edges. The pulse runs
  // in its own process so that the driver can cut a frame with it.
  int reset_cycles = 0;
  bit reset_pending = 0;
  int reset_pulses = 0;

  initial begin
    forever begin
      wait (reset_pending);
      @(posedge ring_clk);
      #(ring_reset_phase() + 0.001 * seed_pick(100 + reset_pulses, 500));
      ring_rst_n = 0;
      #(reset_cycles * RING_PERIOD);
      ring_rst_n = 1;
      reset_pulses++;
      reset_pending = 0;
    end
  end

  // Starts the pulse at the next rising edge and returns at once.
  task automatic start_reset(input int cycles);
    reset_cycles = cycles;
    reset_pending = 1;
  endtask

  task automatic wait_reset();
    wait (!reset_pending);
  endtask

  task automatic reset_pulse(input int cycles);
    start_reset(cycles);
    wait_reset();
  endtask

  task automatic release_reset();
    @(posedge ring_clk);
    #(ring_reset_phase());
    ring_rst_n = 1;
    repeat (2) @(posedge ring_clk);
    armed = 1;
  endtask

  // OUTPUT MONITOR
  // Each sampled input word sets what must appear at the next edge. Word 2
  // of a fetch for this engine may be replaced, which the reply tells, so
  // its check waits for word 6.
  bit        expect_valid = 0;
  bit        expect_sof = 0;
  logic [31:0] expect_data = 0;
  bit        expect_reply = 0;
  bit        expect_fetch_word = 0;
  bit        expect_fetch_reply = 0;
  int        position = -1;
  int        low_samples = 0;   // rising edges in a row with ring_rst_n low
  int        high_samples = 3;  // and with it high since
  bit        reset_acted = 0;
  logic [7:0] frame_hop = 0;
  logic [3:0] frame_command = 0;
  logic [31:0] fetch_out = 0;
  int        fetches_valid = 0;

  always @(posedge ring_clk) begin
    if (armed) begin
      if (!expect_valid) begin
        if (out_valid !== 1'b0)
          fail($sformatf("ring: ring_out_valid is %b where no word is due", out_valid));
      end else if (out_valid !== 1'b1) begin
        fail($sformatf("ring: word %h (sof %0d) did not leave one ring_clk cycle later", expect_data, expect_sof));
      end else begin
        words_checked++;
        if (out_sof !== expect_sof)
          fail($sformatf("ring: ring_out_sof %b, expected %0d", out_sof, expect_sof));
        if (expect_fetch_word) begin
          fetch_out = out_data;
        end else if (expect_reply) begin
          check_reply(out_data);
        end else if (expect_fetch_reply) begin
          check_fetch_reply(out_data);
        end else if (out_data !== expect_data) begin
          fail($sformatf("ring: word out %h, expected %h", out_data, expect_data));
        end
      end
    end

    // ring_rst_n passes two flops on both edges, so words sampled at the
    // first two edges after it falls are still handled, and words are
    // dropped from the third edge to the second edge after it rises.
    expect_reply = 0;
    expect_fetch_word = 0;
    expect_fetch_reply = 0;
    if (ring_rst_n !== 1'b1) begin
      high_samples = 0;
      if (low_samples < 1000)
        low_samples++;
      if (low_samples > SYNC_EDGES)
        reset_acted = 1;
    end else begin
      low_samples = 0;
      if (high_samples < 1000)
        high_samples++;
      if (high_samples > SYNC_EDGES)
        reset_acted = 0;
    end
    if (reset_acted) begin
      expect_valid = 0;
      position = -1;
    end else if (in_valid !== 1'b1) begin
      expect_valid = 0;
      position = -1;
    end else begin
      expect_valid = 1;
      expect_sof = in_sof;
      expect_data = in_data;
      if (in_sof) begin
        position = 0;
        frame_hop = in_data[31:24];
        frame_command = in_data[23:20];
        expect_data[31:24] = in_data[31:24] - 8'd1;
      end else if (position >= 0 && position < 6) begin
        position++;
        if (frame_hop == 8'd0 && frame_command == CMD_FETCH && position == 2) begin
          expect_fetch_word = 1;
        end
        if (frame_hop == 8'd0 && position == 6) begin
          if (frame_command == CMD_WRITE || frame_command == CMD_READ)
            expect_reply = 1;
          if (frame_command == CMD_FETCH)
            expect_fetch_reply = 1;
        end
        if (position == 6)
          frames_checked++;
      end else begin
        position = -1;
      end
    end
  end

  function automatic void check_reply(input logic [31:0] word);
    if (word[31:2] !== expect_data[31:2])
      fail($sformatf("ring: reply %h changed bits other than 1:0 of %h", word, expect_data));
    if (word[1:0] !== (expect_data[1:0] | 2'b01) && word[1:0] !== (expect_data[1:0] | 2'b10))
      fail($sformatf("ring: reply %h to a write or read sets neither or both of bits 1:0", word));
  endfunction

  function automatic void check_fetch_reply(input logic [31:0] word);
    if (word[31:3] !== expect_data[31:3] || word[1:0] !== expect_data[1:0])
      fail($sformatf("ring: fetch reply %h changed bits other than bit 2 of %h", word, expect_data));
    if (word[REPLY_FETCHED] === 1'b1 && $isunknown(fetch_out))
      fail($sformatf("ring: fetched word %h is unknown", fetch_out));
    if (word[REPLY_FETCHED] === 1'b1)
      fetches_valid++;
    if (word[REPLY_FETCHED] === 1'bx)
      fail("ring: fetch reply bit 2 unknown");
  endfunction

  // DRIVER
  // Everything that drives the ring runs in this one process, so that each
  // timed body is built once however often it is asked for. A word is
  // driven SKEW after an edge and sampled at the next one, and what it
  // becomes is sampled one edge later still.
  typedef enum logic [2:0] {DO_WORD, DO_FRAME, DO_CUT, DO_WRITE, DO_READ_COMMAND, DO_FETCH, DO_READ, DO_LATE} request_t;
  request_t request_kind = DO_WORD;
  bit       request_pending = 0;
  bit       arg_valid = 0;
  bit       arg_sof = 0;
  int       arg_count = 0;
  logic [7:0]   arg_hop = 0;
  logic [3:0]   arg_command = 0;
  logic [31:0]  arg_address = 0;
  logic [127:0] arg_data = 0;
  logic [31:0]  got_reply = 0;
  logic [31:0]  got_word0 = 0;
  bit           got_valid = 0;

  task automatic serve(input request_t kind);
    request_kind = kind;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic put(input bit valid, input bit sof, input logic [31:0] data);
    in_valid = valid;
    in_sof = valid ? sof : 1'($urandom_range(1));
    in_data = valid ? data : $urandom;
  endtask

  // Bits 19:0 of the header and bits 31:3 of the reply are random and must
  // pass unchanged. The reply and data word 0 are taken as they leave.
  // With now set, word 0 is driven at once instead of after the next edge.
  task automatic send_frame(input logic [7:0] hop, input logic [3:0] command, input logic [31:0] address,
                            input logic [127:0] data, input bit now = 0);
    logic [31:0] words [7];
    words[0] = {hop, command, 20'($urandom)};
    words[1] = address;
    words[2] = data[31:0];
    words[3] = data[63:32];
    words[4] = data[95:64];
    words[5] = data[127:96];
    words[6] = {29'($urandom), 3'b000};
    got_reply = 'x;
    got_word0 = 'x;
    for (int i = 0; i < 9; i++) begin
      if (i > 0 || !now) begin
        @(posedge ring_clk);
        if (i == 4)
          got_word0 = out_data;
        if (i == 7)
          reply_edge = $realtime;
        if (i == 8)
          got_reply = out_valid === 1'b1 ? out_data : 'x;
        #(SKEW);
      end
      put(i < 7, i == 0, words[i % 7]);
    end
  endtask

  // Repeats a write or read for this engine while it is refused.
  task automatic send_until_taken(input logic [3:0] command, input logic [31:0] address, input logic [127:0] data);
    for (int attempt = 0; attempt < RETRIES; attempt++) begin
      send_frame(8'd0, command, address, data);
      if (got_reply[REPLY_ACCEPTED] === 1'b1)
        return;
      if (got_reply[REPLY_REFUSED] !== 1'b1) begin
        fail($sformatf("ring: command %0d for %h got reply bits %b", command, address, got_reply[2:0]));
        return;
      end
      refusals++;
    end
    fail($sformatf("ring: command %0d for %h refused %0d times", command, address, RETRIES));
  endtask

  task automatic send_fetch();
    send_frame(8'd0, CMD_FETCH, 32'($urandom), {4{32'($urandom)}});
    if (got_reply[REPLY_REFUSED] === 1'b1)
      fail("ring: a fetch was refused");
    got_valid = got_reply[REPLY_FETCHED] === 1'b1;
  endtask

  initial begin
    int errors_before;
    forever begin
      wait (request_pending);
      case (request_kind)
        DO_WORD: begin
          repeat (arg_count) begin
            @(posedge ring_clk);
            #(SKEW);
            put(arg_valid, arg_sof, arg_address);
          end
        end
        DO_FRAME: send_frame(arg_hop, arg_command, arg_address, arg_data);
        DO_WRITE: begin
          send_until_taken(CMD_WRITE, arg_address, arg_data);
          repeat (write_gap) begin
            @(posedge ring_clk);
            #(SKEW);
            put(0, 0, 0);
          end
        end
        DO_READ_COMMAND: send_until_taken(CMD_READ, arg_address, arg_data);
        DO_FETCH: send_fetch();

        // The fetch is repeated until it finds the word
        DO_READ: begin
          errors_before = errors;
          got_valid = 0;
          send_until_taken(CMD_READ, arg_address, arg_data);
          for (int attempt = 0; attempt < 20 && errors == errors_before && !got_valid; attempt++)
            send_fetch();
          if (errors == errors_before && !got_valid)
            fail($sformatf("ring: read of %h accepted but never fetched", arg_address));
          if (!got_valid)
            got_word0 = 'x;
        end

        // ring_rst_n for four cycles, then a write for this engine whose word 0 is sampled at edge arg_count
        // after the pin rises. The pulse returns between two edges, so word 0 of the first edge goes out
        // at once.
        DO_LATE: begin
          start_reset(RING_RST_CYCLES);
          wait_reset();
          repeat (arg_count - 2) begin
            @(posedge ring_clk);
            #(SKEW);
            put(0, 0, 0);
          end
          send_frame(8'd0, CMD_WRITE, arg_address, arg_data, arg_count == 1);
        end

        // A write for this engine with ring_rst_n asserted for four cycles
        // from just after word 1 is sampled, so words 2 and 3 pass and words
        // 4 and 5 are dropped. Words sampled at the next two edges are
        // dropped as well, so a frame sent after one idle cycle is the first
        // that the engine must handle.
        default: begin
          for (int i = 0; i < 7; i++) begin
            @(posedge ring_clk);
            #(SKEW);
            if (i == 1)
              start_reset(RING_RST_CYCLES);
            case (i)
              0: put(1, 1, {8'd0, CMD_WRITE, 20'($urandom)});
              1: put(1, 0, arg_address);
              6: put(0, 0, 0);
              default: put(1, 0, arg_data[32 * (i - 2) +: 32]);
            endcase
          end
          wait_reset();
        end
      endcase
      request_pending = 0;
    end
  end

  task automatic drive_word(input bit valid, input bit sof, input logic [31:0] data);
    arg_valid = valid;
    arg_sof = sof;
    arg_address = data;
    arg_count = 1;
    serve(DO_WORD);
  endtask

  task automatic idle(input int cycles);
    arg_valid = 0;
    arg_count = cycles;
    serve(DO_WORD);
  endtask

  task automatic write_after_reset(input int edge_number, input logic [31:0] address, input logic [127:0] data,
                                   output logic [2:0] bits);
    arg_count = edge_number;
    arg_address = address;
    arg_data = data;
    serve(DO_LATE);
    bits = got_reply[2:0];
  endtask

  task automatic frame_cut_by_reset(input logic [31:0] address, input logic [127:0] data);
    arg_address = address;
    arg_data = data;
    serve(DO_CUT);
  endtask

  // FRAMES
  // One frame, returning the reply word and data word 0 as they left.
  task automatic frame(input logic [7:0] hop, input logic [3:0] command, input logic [31:0] address,
                       input logic [127:0] data, output logic [31:0] reply, output logic [31:0] word0);
    arg_hop = hop;
    arg_command = command;
    arg_address = address;
    arg_data = data;
    serve(DO_FRAME);
    reply = got_reply;
    word0 = got_word0;
  endtask

  // One attempt at a command for this engine: returns the reply bits.
  task automatic command(input logic [3:0] code, input logic [31:0] address, input logic [127:0] data,
                         output logic [2:0] bits);
    logic [31:0] reply, word0;
    frame(8'd0, code, address, data, reply, word0);
    bits = reply[2:0];
  endtask

  task automatic write(input logic [31:0] address, input logic [127:0] data);
    arg_address = address;
    arg_data = data;
    serve(DO_WRITE);
  endtask

  // A read for this engine, repeated while refused, and not fetched.
  task automatic read_command(input logic [31:0] address);
    arg_address = address;
    arg_data = 128'($urandom);
    serve(DO_READ_COMMAND);
  endtask

  task automatic fetch(output bit valid, output logic [31:0] data);
    serve(DO_FETCH);
    valid = got_valid;
    data = got_word0;
  endtask

  // Reads a register: the read is repeated while refused, then fetched.
  task automatic read(input logic [31:0] address, output logic [31:0] data);
    arg_address = address;
    arg_data = 128'($urandom);
    serve(DO_READ);
    data = got_word0;
  endtask

endmodule
