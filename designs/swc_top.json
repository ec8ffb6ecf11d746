{
  "top": "swc_top",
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
    "rtl/swc_slice.sv",
    "rtl/swc_sync.sv",
    "rtl/swc_request_distributor.sv",
    "rtl/swc_join.sv",
    "rtl/swc_rotator.sv",
    "rtl/swc_refill_staging.sv",
    "rtl/swc_ahb_regs.sv",
    "rtl/swc_cdc.sv",
    "rtl/swc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 8.4175,
      "target_ns": 8.4175
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "vrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swc_tb",
    "files": [
      "model/swc_model_pkg.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=row124 +seed=1",
      "+test=unaligned +seed=1",
      "+test=hold +seed=1",
      "+test=flush +seed=1",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=invalidate +seed=1",
      "+test=random +seed=1",
      "+test=buffer +seed=1",
      "+test=valid +seed=1",
      "+test=eco +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "swc_slice"
  ],
  "flow": {
    "config": "flow/swc_top/config.mk",
    "sdc": [
      "constraints/swc_top.sdc"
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
