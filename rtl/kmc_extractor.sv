// Read extractor that cuts beats into canonical k-mers, one per lane and cycle.
module kmc_extractor #(
  parameter int LANES = 4,
  parameter int CREDITS = 4
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // READ STREAM
  input  logic                                      rd_valid,
  output logic                                      rd_ready,
  input  logic [127:0]                              rd_data,
  input  logic [kmc_pkg::TAG_BITS-1:0]              rd_tag,
  input  logic                                      rd_last,
  input  logic [6:0]                                rd_bases,
  input  logic                                      read_enable,
  input  logic                                      run,
  output logic                                      read_idle,
  output logic [kmc_pkg::TAG_BITS-1:0]              last_tag,
  output logic                                      read_taken,

  // STEPS
  output logic                                      step_valid,
  output logic                                      step_side,
  output logic [2:0]                                step_kmers,
  output logic                                      step_last,
  output logic [kmc_pkg::TAG_BITS-1:0]              step_tag,
  input  logic [1:0]                                side_ready,

  // K-MERS
  output logic [LANES-1:0]                          kmer_valid,
  output logic [LANES-1:0][kmc_pkg::KMER_BITS-1:0]  kmer,
  input  logic [LANES-1:0]                          credit_return
);

  localparam int K = kmc_pkg::KMER_BASES;
  localparam int SPAN = LANES + K - 1;   // bases in one window
  localparam int NEXT_FROM = 64 - SPAN;  // offset from which the following beat decides the step
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam logic signed [7:0] LANES_SIGNED = 8'(LANES);

  // BEAT BUFFER
  logic [1:0]                              beat_count;
  logic [1:0][127:0]                       beat_data;
  logic [1:0]                              beat_last;
  logic [1:0][7:0]                         beat_end;    // bases less the window span, signed
  logic [1:0][kmc_pkg::TAG_BITS-1:0]       beat_tag;

  // WINDOW REGISTER
  logic                                    window_valid;
  logic [2*SPAN-1:0]                       window_bases;
  logic [LANES-1:0]                        window_lanes;
  logic [2:0]                              window_kmers;
  logic                                    window_last;
  logic                                    window_first;
  logic [kmc_pkg::TAG_BITS-1:0]            window_tag;

  // READ POSITION
  logic [5:0]                              offset;
  logic                                    form_first;
  logic                                    side;
  logic                                    port_open;
  logic [LANES-1:0][CREDIT_BITS-1:0]       credit;

  // STEP DECISION
  logic [LANES-1:0] lane_has_credit;
  logic             credits_ok;
  logic             step;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_has_credit[l] = credit[l] != '0;
    end
  end

  assign credits_ok = &lane_has_credit;
  assign step = window_valid && credits_ok && (!window_first || side_ready[side]);

  // NEXT WINDOW
  // The step at the last offsets of a full beat may be the read's last, and
  // only the following beat tells, so that beat must be present there.
  logic              need_next;
  logic              can_form;
  logic              form;
  logic signed [7:0] end_offset;
  logic signed [7:0] head_offset;
  logic signed [7:0] kmers_left;
  logic              ends_here;
  logic              form_last;
  logic [2:0]        form_kmers;
  logic [6:0]        offset_step;
  logic [1:0]        pops;
  logic [1:0]        pop_count;
  logic [1:0]        beats_left;

  assign need_next = !beat_last[0] && offset >= 6'(NEXT_FROM);
  assign can_form = beat_count != 2'd0 && (!need_next || beat_count == 2'd2);
  assign form = can_form && (!window_valid || step);

  // The read ends in this window when the offset, counted in the beat that
  // holds the read's end, has reached that beat's end value. The compare
  // needs no adder, which keeps it short on the way to rd_ready.
  always_comb begin
    ends_here = 1'b0;
    end_offset = beat_end[0];
    head_offset = {2'b00, offset};
    if (beat_last[0]) begin
      ends_here = 1'b1;
    end else if (need_next && beat_last[1]) begin
      ends_here = 1'b1;
      end_offset = beat_end[1];
      head_offset = {2'b11, offset};
    end
  end

  assign form_last = ends_here && head_offset >= end_offset;
  assign kmers_left = end_offset - head_offset + LANES_SIGNED;

  always_comb begin
    if (!form_last) begin
      form_kmers = 3'(LANES);
    end else if (kmers_left > 8'sd0) begin
      form_kmers = 3'(kmers_left);
    end else begin
      form_kmers = 3'd0;
    end
  end

  assign offset_step = {1'b0, offset} + 7'(LANES);

  always_comb begin
    if (form_last) begin
      pops = beat_last[0] ? 2'd1 : 2'd2;
    end else begin
      pops = {1'b0, offset_step[6]};
    end
  end

  assign pop_count = form ? pops : 2'd0;
  assign beats_left = beat_count - pop_count;

  // READ PORT
  logic       accept;
  logic [7:0] end_in;

  // The run bit closes the port even within a read, but a self-test start lets the read finish.
  assign rd_ready = !rst && run && beats_left != 2'd2 && (port_open || read_enable);
  assign accept = rd_valid && rd_ready;
  assign end_in = (rd_bases[6] ? 8'd64 : {1'b0, rd_bases}) - 8'(SPAN);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
      last_tag <= '0;
      read_taken <= 1'b0;
    end else begin
      if (accept) begin
        port_open <= !rd_last;
        last_tag <= rd_tag;
      end
      read_taken <= accept && rd_last;
    end
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
    end else begin
      beat_count <= beats_left + {1'b0, accept};
    end
  end

  always_ff @(posedge clk) begin
    if (beats_left == 2'd0) begin
      beat_data[0] <= rd_data;
      beat_last[0] <= rd_last;
      beat_end[0] <= end_in;
      beat_tag[0] <= rd_tag;
    end else if (pop_count != 2'd0) begin
      beat_data[0] <= beat_data[1];
      beat_last[0] <= beat_last[1];
      beat_end[0] <= beat_end[1];
      beat_tag[0] <= beat_tag[1];
    end
    if (beats_left == 2'd1) begin
      beat_data[1] <= rd_data;
      beat_last[1] <= rd_last;
      beat_end[1] <= end_in;
      beat_tag[1] <= rd_tag;
    end
  end

  // WINDOW SHIFTER
  logic [255:0]      beat_pair;
  logic [2*SPAN-1:0] shifted;

  assign beat_pair = {beat_data[1], beat_data[0]};
  assign shifted = (2*SPAN)'(beat_pair >> {offset, 1'b0});

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      offset <= 6'd0;
      form_first <= 1'b1;
    end else begin
      if (step || !window_valid) begin
        window_valid <= can_form;
      end
      if (form) begin
        offset <= form_last ? 6'd0 : offset_step[5:0];
        form_first <= form_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      window_bases <= shifted;
      for (int l = 0; l < LANES; l++) begin
        window_lanes[l] <= 3'(l) < form_kmers;
      end
      window_kmers <= form_kmers;
      window_last <= form_last;
      window_first <= form_first;
      window_tag <= beat_last[0] ? beat_tag[0] : beat_tag[1];
    end
  end

  // READ SIDE AND LANE CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      side <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= CREDIT_BITS'(CREDITS);
      end
    end else begin
      if (step && window_last) begin
        side <= !side;
      end
      for (int l = 0; l < LANES; l++) begin
        credit[l] <= credit[l] - CREDIT_BITS'(step && window_lanes[l]) + CREDIT_BITS'(credit_return[l]);
      end
    end
  end

  // CANONICAL K-MERS
  logic [LANES-1:0][kmc_pkg::KMER_BITS-1:0] forward;
  logic [LANES-1:0][kmc_pkg::KMER_BITS-1:0] reverse;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < K; m++) begin
        forward[l][2*m +: 2] = window_bases[2*(l+K-1-m) +: 2];
        reverse[l][2*m +: 2] = ~window_bases[2*(l+m) +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (step && window_lanes[l]) begin
        kmer[l] <= forward[l] < reverse[l] ? forward[l] : reverse[l];
      end
    end
    step_side <= side;
    step_kmers <= window_kmers;
    step_last <= window_last;
    step_tag <= window_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      kmer_valid <= '0;
    end else begin
      step_valid <= step;
      kmer_valid <= step ? window_lanes : '0;
    end
  end

  assign read_idle = beat_count == 2'd0 && !window_valid && !step_valid && !port_open;

  // CHECKS
  for (genvar l = 0; l < LANES; l++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) credit[l] <= CREDIT_BITS'(CREDITS));
  end

endmodule
