{
  "top": "rmu",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_sync.sv",
    "rtl/rmu_reset_sync.sv",
    "rtl/rmu_clock_gate.sv",
    "rtl/rmu_sram.sv",
    "rtl/rmu_clkrst.sv",
    "rtl/rmu_fast_intake.sv",
    "rtl/rmu_check_intake.sv",
    "rtl/rmu_fast_cdc.sv",
    "rtl/rmu_check_cdc.sv",
    "rtl/rmu_ring.sv",
    "rtl/rmu_compare.sv",
    "rtl/rmu_release_select_checks.sv",
    "rtl/rmu_release_queue_checks.sv",
    "rtl/rmu_capture_checks.sv",
    "rtl/rmu_hold.sv",
    "rtl/rmu_release.sv",
    "rtl/rmu_regs.sv",
    "rtl/rmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_a",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_b",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmu_tb",
    "files": [
      "tb/rmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_fab",
      "+test=reset_a",
      "+test=reset_b",
      "+test=reset_min",
      "+test=clock_stop",
      "+test=mismatch",
      "+test=autoclose",
      "+test=wrap",
      "+test=backpressure",
      "+test=axi_errors",
      "+test=reset_pipeline"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rmu_func.sdc"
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
