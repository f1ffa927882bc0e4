{
  "top": "flurries_top",
  "files": [
    "rtl/lib/flurries_pkg.sv",
    "rtl/lib/flurries_clock_gate.sv",
    "rtl/lib/flurries_clock_mux.sv",
    "rtl/lib/flurries_ram_256x128.sv",
    "rtl/lib/flurries_ram_256x64.sv",
    "rtl/lib/flurries_ram_64x256.sv",
    "rtl/lib/flurries_reset_sync.sv",
    "rtl/lib/flurries_rf_128x64.sv",
    "rtl/lib/flurries_rf_64x64.sv",
    "rtl/lib/flurries_sync.sv",
    "rtl/lib/flurries_sync_clear.sv",
    "rtl/slice/flurries_slice.sv",
    "rtl/slice/flurries_slice_candidates.sv",
    "rtl/slice/flurries_slice_constants.sv",
    "rtl/slice/flurries_slice_count.sv",
    "rtl/slice/flurries_slice_estimator.sv",
    "rtl/slice/flurries_slice_filter.sv",
    "rtl/slice/flurries_slice_lane.sv",
    "rtl/slice/flurries_slice_query.sv",
    "rtl/slice/flurries_slice_sequencer.sv",
    "rtl/rerank/flurries_rerank.sv",
    "rtl/rerank/flurries_rerank_candidates.sv",
    "rtl/rerank/flurries_rerank_distance.sv",
    "rtl/rerank/flurries_rerank_lists.sv",
    "rtl/rerank/flurries_rerank_queries.sv",
    "rtl/core/flurries_core_bound.sv",
    "rtl/core/flurries_core_cand.sv",
    "rtl/core/flurries_core_ctrl.sv",
    "rtl/core/flurries_core_decode.sv",
    "rtl/core/flurries_core_fifo.sv",
    "rtl/core/flurries_core_fill.sv",
    "rtl/core/flurries_core_pass.sv",
    "rtl/core/flurries_core_reload.sv",
    "rtl/top/flurries_clocking.sv",
    "rtl/top/flurries_cross_fifo.sv",
    "rtl/top/flurries_cross_sram.sv",
    "rtl/top/flurries_fabric_ctrl.sv",
    "rtl/top/flurries_fabric_egress.sv",
    "rtl/top/flurries_fabric_ingress.sv",
    "rtl/top/flurries_fabric_read.sv",
    "rtl/top/flurries_top.sv",
    "rtl/top/flurries_top_hub.sv",
    "rtl/top/flurries_top_hub_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ref",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flurries_tb",
    "files": [
      "tb/flurries_tb_pkg.sv",
      "tb/flurries_tb.sv",
      "tb/flurries_tb_axi_memory.sv",
      "tb/flurries_tb_egress_check.sv",
      "tb/flurries_tb_ingress_check.sv",
      "tb/flurries_tb_read_check.sv",
      "tb/flurries_tb_stream_check.sv",
      "tb/flurries_tb_stream_sink.sv",
      "tb/flurries_tb_stream_source.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=flood",
      "+test=stalls",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_phases",
      "+test=reconfig",
      "+test=powerup",
      "+test=config_lock",
      "+test=cut_query"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flurries_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "cluster_pll",
    "flurries_slice",
    "flurries_rerank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/flurries_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}