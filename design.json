{
  "top": "kmc_engine",
  "files": [
    "rtl/kmc_pkg.sv",
    "rtl/kmc_bucket_xbar.sv",
    "rtl/kmc_clock_gate.sv",
    "rtl/kmc_compare.sv",
    "rtl/kmc_count_bank.sv",
    "rtl/kmc_count_path.sv",
    "rtl/kmc_engine.sv",
    "rtl/kmc_extractor.sv",
    "rtl/kmc_hash.sv",
    "rtl/kmc_hit_queue.sv",
    "rtl/kmc_hit_xbar.sv",
    "rtl/kmc_mbist.sv",
    "rtl/kmc_probe_path.sv",
    "rtl/kmc_probe_xbar.sv",
    "rtl/kmc_read_tracker.sv",
    "rtl/kmc_regs.sv",
    "rtl/kmc_reset_sync.sv",
    "rtl/kmc_result.sv",
    "rtl/kmc_ring_bridge.sv",
    "rtl/kmc_ring_node.sv",
    "rtl/kmc_sram_256x128.sv",
    "rtl/kmc_sram_64x64.sv",
    "rtl/kmc_status.sv",
    "rtl/kmc_sync.sv",
    "rtl/kmc_table_bank.sv",
    "rtl/kmc_tap.sv",
    "rtl/kmc_tap_bridge.sv",
    "rtl/kmc_walk_control.sv",
    "rtl/kmc_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kmc_engine_tb",
    "files": [
      "tb/kmc_tb_pkg.sv",
      "tb/kmc_ring_host.sv",
      "tb/kmc_tap_host.sv",
      "tb/kmc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +case=workload +seed=2",
      "+test=conflicts,turns +seed=3",
      "+test=walks +seed=4",
      "+test=short +case=short +seed=5",
      "+test=overflow +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring +seed=8",
      "+test=resets +seed=9",
      "+test=handshake +seed=10",
      "+test=tap,tap_update +seed=11",
      "+test=bist,bist_run_clear +seed=12",
      "+test=random +case=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/kmc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kmc_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_read",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
