{
  "top": "gordes_itu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/gf_mul32.sv",
    "rtl/hash_lane.sv",
    "rtl/key_powers.sv",
    "rtl/hash_engine.sv",
    "rtl/bdi_encoder.sv",
    "rtl/pattern_encoder.sv",
    "rtl/line_compress.sv",
    "rtl/line_decompress.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/mbist.sv",
    "rtl/install_queue.sv",
    "rtl/writeback_buffer.sv",
    "rtl/meta_cache.sv",
    "rtl/hazard_table.sv",
    "rtl/read_tracker.sv",
    "rtl/ee_write_in.sv",
    "rtl/ee_read_in.sv",
    "rtl/tag_verify.sv",
    "rtl/dc_arbiter.sv",
    "rtl/axil_regs.sv",
    "rtl/core_config.sv",
    "rtl/gordes_itu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gordes_itu_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeram7_64x28.v",
      "tb/bench_log.sv",
      "tb/line_reference.sv",
      "tb/line_shapes.sv",
      "tb/dc_model.sv",
      "tb/gordes_itu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=cache",
      "+test=hazards",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=errors",
      "+test=stalls +seed=3 +mode=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gordes_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
