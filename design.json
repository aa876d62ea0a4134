{
  "top": "helicon_grf",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/ahb_slave.sv",
    "rtl/register_file.sv",
    "rtl/fetch.sv",
    "rtl/index_queue.sv",
    "rtl/tag_bank.sv",
    "rtl/tag.sv",
    "rtl/batch_builder.sv",
    "rtl/dispatch.sv",
    "rtl/return_path.sv",
    "rtl/commit.sv",
    "rtl/primitive_store.sv",
    "rtl/vertex_store.sv",
    "rtl/assembly.sv",
    "rtl/helicon_grf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "helicon_grf_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/helicon_grf_tb_pkg.sv",
      "tb/l2_slave.sv",
      "tb/shader_cluster.sv",
      "tb/setup_sink.sv",
      "tb/handshake_monitor.sv",
      "tb/helicon_grf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=boundaries",
      "+test=errors",
      "+test=directed",
      "+test=stalls",
      "+test=registers",
      "+test=hit_batches",
      "+test=shared_bus,core_pulse,stopped_hclk"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
