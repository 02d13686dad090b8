{
  "top": "dddc",
  "files": [
    "rtl/dddc_pkg.sv",
    "rtl/dddc_gf_pkg.sv",
    "rtl/dddc_clock_gate.sv",
    "rtl/dddc_sync.sv",
    "rtl/dddc_reset_sync.sv",
    "rtl/dddc_sram_64x256.sv",
    "rtl/dddc_sram_256x32.sv",
    "rtl/dddc_sram_256x128.sv",
    "rtl/dddc_sram_128x64.sv",
    "rtl/dddc_encoder.sv",
    "rtl/dddc_syndrome.sv",
    "rtl/dddc_solver.sv",
    "rtl/dddc_correct.sv",
    "rtl/dddc_tracker.sv",
    "rtl/dddc_hazard.sv",
    "rtl/dddc_scrub.sv",
    "rtl/dddc_marks.sv",
    "rtl/dddc_write_buffer.sv",
    "rtl/dddc_read_return.sv",
    "rtl/dddc_apb_bridge.sv",
    "rtl/dddc_registers.sv",
    "rtl/dddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dddc_tb",
    "files": [
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/dddc_tb_pkg.sv",
      "tb/dddc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=inject",
      "+test=hazards",
      "+test=stall",
      "+test=fullrate",
      "+test=reset_core",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_apb",
      "+test=registers",
      "+test=scrub",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dddc_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dddc_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
