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
    "top": "vrc_tb",
    "files": [
      "rtl/top/core_reset.sv",
      "rtl/top/index_input.sv",
      "rtl/top/assembly_queue.sv",
      "rtl/top/retire_scheduler.sv",
      "rtl/top/output_assembly.sv",
      "rtl/top/miss_arbiter.sv",
      "rtl/top/fill_router.sv",
      "rtl/top/core_registers.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/vrc_top.sv",
      "tests/cases/vrc_expect_pkg.sv",
      "tb/vrc_tb_pkg.sv",
      "tb/vrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=grid",
      "+test=hazards",
      "+test=backpressure +seed=2",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers",
      "+test=missreset",
      "+test=scrub",
      "+test=random +seed=1",
      "+test=random +seed=2"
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
