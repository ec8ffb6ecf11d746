{
  "top": "swc_slice",
  "files": [
    "rtl/swc_pkg.sv",
    "rtl/swc_clock_gate.sv",
    "rtl/swc_reset_sync.sv",
    "rtl/swc_sram_256x64.sv",
    "rtl/swc_slice_input.sv",
    "rtl/swc_valid_array.sv",
    "rtl/swc_write_buffer.sv",
    "rtl/swc_bank_arbiter.sv",
    "rtl/swc_pixel_aligner.sv",
    "rtl/swc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 8.4175,
      "target_ns": 8.4175
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swc_slice_tb",
    "files": [
      "model/swc_slice_model_pkg.sv",
      "tb/swc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fill +seed=1",
      "+test=age +seed=1",
      "+test=held +seed=1",
      "+test=mix +seed=1",
      "+test=mix +seed=2",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset +seed=2 +test_mode=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=restart +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/swc_slice/config.mk",
    "sdc": [
      "constraints/swc_slice.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/swc_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "read_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
