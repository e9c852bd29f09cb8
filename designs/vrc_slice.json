{
  "top": "vrc_slice",
  "files": [
    "rtl/common/vrc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/data_ram.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/tag_ram.sv",
    "rtl/slice/request_fifo.sv",
    "rtl/slice/lookup_pipeline.sv",
    "rtl/slice/age_scrub.sv",
    "rtl/slice/miss_table.sv",
    "rtl/slice/data_store.sv",
    "rtl/slice/vrc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vrc_slice_tb",
    "files": [
      "tb/slice/vrc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=entries",
      "+test=lookups +slice=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/slice.mk",
    "sdc": [
      "constraints/vrc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_triangles_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
