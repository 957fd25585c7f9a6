{
  "top": "marina_csum",
  "files": [
    "rtl/lib/csum_clock_gate.sv",
    "rtl/lib/csum_clock_divider.sv",
    "rtl/lib/csum_sync.sv",
    "rtl/lib/csum_sram_64x256.sv",
    "rtl/lib/csum_sram_256x64.sv",
    "rtl/lib/csum_regfile_128x64.sv",
    "rtl/engine/engine_pkg.sv",
    "rtl/engine/engine_fifo.sv",
    "rtl/engine/engine_ingest.sv",
    "rtl/engine/engine_staging.sv",
    "rtl/engine/engine_reader.sv",
    "rtl/engine/engine_aligner.sv",
    "rtl/engine/engine_summer.sv",
    "rtl/engine/engine_crc.sv",
    "rtl/engine/engine_context.sv",
    "rtl/engine/engine_result.sv",
    "rtl/engine/csum_engine.sv",
    "rtl/top/csum_late_select.sv",
    "rtl/top/csum_ingress.sv",
    "rtl/top/csum_dispatch.sv",
    "rtl/top/csum_crossbar.sv",
    "rtl/top/csum_reorder.sv",
    "rtl/top/csum_lite_regs.sv",
    "rtl/top/marina_csum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "marina_csum_tb",
    "files": [
      "tb/marina_csum_tb_pkg.sv",
      "tb/marina_csum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=small",
      "+test=digest",
      "+test=backpressure",
      "+test=lite",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both",
      "+test=owner",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/marina_model.py",
  "macros": [
    "csum_engine",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/marina_csum/config.mk",
    "sdc": [
      "flow/constraints/marina_csum_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}