{
  "top": "slice_engine",
  "files": [
    "build/eco/src/rtl/slice_engine.sv",
    "build/eco/src/rtl/engine_control.sv",
    "build/eco/src/rtl/engine_fetch.sv",
    "build/eco/src/rtl/engine_decoder.sv",
    "build/eco/src/rtl/engine_requantizer.sv",
    "build/eco/src/rtl/engine_encoder.sv",
    "build/eco/src/rtl/engine_rate.sv",
    "build/eco/src/rtl/engine_packer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_1024x32.sv",
    "build/eco/src/rtl/sram_512x32.sv"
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
      "build/eco/src/tb/slice_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=basic +case=basic +cases=build/eco/src/tests/cases",
      "+test=escape +case=escape +cases=build/eco/src/tests/cases",
      "+test=lost_levels +case=lost_levels +cases=build/eco/src/tests/cases",
      "+test=switch,switch_points +case=switch,switch_points +cases=build/eco/src/tests/cases",
      "+test=break +case=break +cases=build/eco/src/tests/cases",
      "+test=field_dual +case=field_dual +cases=build/eco/src/tests/cases",
      "+test=syntax +case=syntax +cases=build/eco/src/tests/cases",
      "+test=short_mb +case=short_mb +cases=build/eco/src/tests/cases",
      "+test=throughput +case=throughput +cases=build/eco/src/tests/cases",
      "+test=congested +case=switch +cases=build/eco/src/tests/cases",
      "+test=stress +case=basic +seed=3 +cases=build/eco/src/tests/cases",
      "+test=reset +case=syntax +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/slice_engine_model.py",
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
