// Metagenomic k-mer classifier engine.
module kmc_engine #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  // read stream
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [127:0] rd_data,
  input  logic [15:0]  rd_tag,
  input  logic         rd_last,
  input  logic [6:0]   rd_bases,
  // result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [31:0]  ring_out_data,
  // test access port
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic ring_rst;

  kmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst       (rst)
  );

  kmc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst       (ring_rst)
  );

  // CLOCK GATE TEST ENABLE
  // The gates pass the clock in shift only. In capture each gate follows its own enable, so a capture
  // pulse is a cycle of operation and a stuck enable shows in the unload. scan_mode is not read.
  logic clock_test_enable;

  assign clock_test_enable = scan_en;

  // GROUP SIGNALS
  logic                                     read_enable;
  logic                                     read_idle;
  logic [15:0]                              last_tag;
  logic                                     read_taken;
  logic                                     step_valid;
  logic                                     step_side;
  logic [2:0]                               step_kmers;
  logic                                     step_last;
  logic [15:0]                              step_tag;
  logic [1:0]                               side_ready;
  logic [LANES-1:0]                         hit_valid;
  logic [LANES-1:0]                         hit_side;
  logic [LANES-1:0][kmc_pkg::TAXON_BITS-1:0] hit_taxon;
  logic [LANES-1:0]                         hit_ready;
  logic [LANES-1:0]                         retire_valid;
  logic [LANES-1:0]                         retire_side;

  logic                                     tload_valid;
  logic [1:0]                               tload_bank;
  logic [7:0]                               tload_bucket;
  logic [127:0]                             tload_data;
  logic                                     pload_valid;
  logic [7:0]                               pload_word;
  logic [127:0]                             pload_data;
  logic                                     pload_ready;

  logic                                     clearing;
  logic                                     engine_idle;
  logic [31:0]                              results_count;
  logic [10:0]                              min_score;
  logic                                     run;
  logic                                     read_finish;      // an open read may take beats
  logic [3:0]                               state;

  logic                                     bist_hold;
  logic                                     bist_select;
  kmc_pkg::bist_op_t                        bist_op;
  logic                                     bist_clear;
  logic [3:0]                               probe_bist_fail;
  logic [9:0]                               count_bist_fail;

  assign read_enable = run && !clearing && !bist_hold;

  // A pending self-test lets an open read finish with the run bit clear. The ring refuses every write
  // while the test is pending, so the run bit could not be set again and the test would wait forever.
  assign read_finish = run || (bist_hold && !bist_select);

  // PROBE PATH
  kmc_probe_path #(.LANES(LANES)) u_probe_path (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (clock_test_enable),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .rd_last      (rd_last),
    .rd_bases     (rd_bases),
    .read_enable  (read_enable),
    .run          (read_finish),
    .read_idle    (read_idle),
    .last_tag     (last_tag),
    .read_taken   (read_taken),
    .step_valid   (step_valid),
    .step_side    (step_side),
    .step_kmers   (step_kmers),
    .step_last    (step_last),
    .step_tag     (step_tag),
    .side_ready   (side_ready),
    .tload_valid  (tload_valid),
    .tload_bank   (tload_bank),
    .tload_bucket (tload_bucket),
    .tload_data   (tload_data),
    .hit_valid    (hit_valid),
    .hit_side     (hit_side),
    .hit_taxon    (hit_taxon),
    .hit_ready    (hit_ready),
    .retire_valid (retire_valid),
    .retire_side  (retire_side),
    .bist_select  (bist_select),
    .bist_op      (bist_op),
    .bist_clear   (bist_clear),
    .bist_fail    (probe_bist_fail)
  );

  // COUNT PATH
  kmc_count_path #(.LANES(LANES)) u_count_path (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (clock_test_enable),
    .step_valid    (step_valid),
    .step_side     (step_side),
    .step_kmers    (step_kmers),
    .step_last     (step_last),
    .step_tag      (step_tag),
    .side_ready    (side_ready),
    .hit_valid     (hit_valid),
    .hit_side      (hit_side),
    .hit_taxon     (hit_taxon),
    .hit_ready     (hit_ready),
    .retire_valid  (retire_valid),
    .retire_side   (retire_side),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .pload_valid   (pload_valid),
    .pload_word    (pload_word),
    .pload_data    (pload_data),
    .pload_ready   (pload_ready),
    .clearing      (clearing),
    .engine_idle   (engine_idle),
    .results_count (results_count),
    .min_score     (min_score),
    .bist_select   (bist_select),
    .bist_op       (bist_op),
    .bist_clear    (bist_clear),
    .bist_fail     (count_bist_fail)
  );

  // REGISTER RING
  logic         bridge_free;
  logic         core_refusing;
  logic         command_accept;
  logic         command_write;
  logic [31:0]  command_addr;
  logic [127:0] command_data;
  logic         command_done;
  logic [31:0]  command_read_data;

  logic         core_start;
  logic         core_write;
  logic [31:0]  core_addr;
  logic [127:0] core_data;
  logic         core_done;
  logic [31:0]  core_read_data;
  logic         command_idle;

  kmc_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_sof       (ring_in_sof),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_sof      (ring_out_sof),
    .ring_out_data     (ring_out_data),
    .bridge_free       (bridge_free),
    .core_refusing     (core_refusing),
    .command_accept    (command_accept),
    .command_write     (command_write),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_read_data (command_read_data)
  );

  kmc_ring_bridge u_ring_bridge (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .command_accept    (command_accept),
    .command_write     (command_write),
    .command_addr      (command_addr),
    .command_data      (command_data),
    .bridge_free       (bridge_free),
    .core_refusing     (core_refusing),
    .command_done      (command_done),
    .command_read_data (command_read_data),
    .clk               (clk),
    .rst               (rst),
    .clearing          (clearing),
    .bist_hold         (bist_hold),
    .core_start        (core_start),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_data         (core_data),
    .core_done         (core_done),
    .core_read_data    (core_read_data),
    .core_idle         (command_idle)
  );

  kmc_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .core_start     (core_start),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_data      (core_data),
    .core_done      (core_done),
    .core_read_data (core_read_data),
    .clearing       (clearing),
    .bist_active    (bist_hold),
    .engine_idle    (engine_idle),
    .results_count  (results_count),
    .run            (run),
    .state          (state),
    .min_score      (min_score),
    .tload_valid    (tload_valid),
    .tload_bank     (tload_bank),
    .tload_bucket   (tload_bucket),
    .tload_data     (tload_data),
    .pload_valid    (pload_valid),
    .pload_word     (pload_word),
    .pload_data     (pload_data),
    .pload_ready    (pload_ready)
  );

  // TEST ACCESS PORT
  logic        snapshot_request;
  logic        start_request;
  logic [63:0] status_snapshot;
  logic [31:0] mbist_snapshot;
  logic        snapshot_take;
  logic [63:0] status_word;
  logic [31:0] mbist_word;
  logic        bist_start;
  logic [31:0] mbist_result;

  kmc_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .status_snapshot  (status_snapshot),
    .mbist_snapshot   (mbist_snapshot),
    .snapshot_request (snapshot_request),
    .start_request    (start_request)
  );

  kmc_tap_bridge u_tap_bridge (
    .tck              (tck),
    .trst_n           (trst_n),
    .snapshot_request (snapshot_request),
    .start_request    (start_request),
    .status_snapshot  (status_snapshot),
    .mbist_snapshot   (mbist_snapshot),
    .clk              (clk),
    .rst              (rst),
    .snapshot_take    (snapshot_take),
    .status_word      (status_word),
    .mbist_word       (mbist_word),
    .bist_start       (bist_start)
  );

  kmc_status u_status (
    .clk           (clk),
    .rst           (rst),
    .snapshot_take (snapshot_take),
    .last_tag      (last_tag),
    .result_tag    (res_data[15:0]),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .state         (state),
    .results_count (results_count[15:0]),
    .read_taken    (read_taken),
    .mbist_result  (mbist_result),
    .status_word   (status_word),
    .mbist_word    (mbist_word)
  );

  // MEMORY SELF-TEST
  kmc_mbist u_mbist (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (clock_test_enable),
    .bist_start   (bist_start),
    .read_idle    (read_idle),
    .engine_idle  (engine_idle),
    .command_idle (command_idle),
    .bist_hold    (bist_hold),
    .bist_select  (bist_select),
    .bist_op      (bist_op),
    .bist_clear   (bist_clear),
    .bist_fail    ({count_bist_fail, probe_bist_fail}),
    .mbist_result (mbist_result)
  );

  // SCAN
  // The chains are stitched by the layout flow, so the RTL only reserves the ports.
  assign scan_out = 16'd0;

endmodule
