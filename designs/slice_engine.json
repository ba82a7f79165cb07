{
  "top": "slice_engine",
  "files": [
    "rtl/slice_engine.sv",
    "rtl/engine_control.sv",
    "rtl/engine_fetch.sv",
    "rtl/engine_decoder.sv",
    "rtl/engine_requantizer.sv",
    "rtl/engine_encoder.sv",
    "rtl/engine_rate.sv",
    "rtl/engine_packer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "slice_engine_tb",
    "files": [
      "tb/slice_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=basic +case=basic",
      "+test=escape +case=escape",
      "+test=lost_levels +case=lost_levels",
      "+test=switch,switch_points +case=switch,switch_points",
      "+test=break +case=break",
      "+test=field_dual +case=field_dual",
      "+test=syntax +case=syntax",
      "+test=short_mb +case=short_mb",
      "+test=throughput +case=throughput",
      "+test=congested +case=switch",
      "+test=stress +case=basic +seed=3",
      "+test=reset +case=syntax"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slice_engine_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice_engine/settings.tcl",
    "sdc": [
      "constraints/slice_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_mcodes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ISO/IEC 13818-2"
    ]
  }
}
