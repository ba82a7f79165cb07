{
  "top": "similaun_tr",
  "files": [
    "build/eco/src/rtl/similaun_tr.sv",
    "build/eco/src/rtl/similaun_core.sv",
    "build/eco/src/rtl/ts_input.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/input_parser.sv",
    "build/eco/src/rtl/dispatcher.sv",
    "build/eco/src/rtl/context_arbiter.sv",
    "build/eco/src/rtl/rate_control.sv",
    "build/eco/src/rtl/ts_mux.sv",
    "build/eco/src/rtl/packet_fifo.sv",
    "build/eco/src/rtl/ts_output.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/host_regs.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_forward.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/slice_engine.sv",
    "build/eco/src/rtl/engine_control.sv",
    "build/eco/src/rtl/engine_fetch.sv",
    "build/eco/src/rtl/engine_decoder.sv",
    "build/eco/src/rtl/engine_requantizer.sv",
    "build/eco/src/rtl/engine_encoder.sv",
    "build/eco/src/rtl/engine_rate.sv",
    "build/eco/src/rtl/engine_packer.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/gated_register.sv",
    "build/eco/src/rtl/sram_1024x32.sv",
    "build/eco/src/rtl/sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ts_a_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "ts_b_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "similaun_tr_tb",
    "files": [
      "build/eco/src/tb/similaun_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +cases=build/eco/src/tests/cases",
      "+test=basic,resets +case=basic +cases=build/eco/src/tests/cases",
      "+test=beyond +case=beyond_design_point +cases=build/eco/src/tests/cases",
      "+test=faults,header_break,pes_cut,pcr_after_break,pcr_after_matrices +case=faults,header_break,pes_cut,pcr_after_break,pcr_after_matrices +cases=build/eco/src/tests/cases",
      "+test=soft_reset +case=soft_reset +cases=build/eco/src/tests/cases",
      "+test=slow_stop,context_writes,copy_run +case=input_stop,context_writes,copy_run +cases=build/eco/src/tests/cases",
      "+test=toggles,pid_change,input_move,pid_change_adaptation,pid_change_held +case=toggle,pid_change,input_move,pid_change_adaptation,pid_change_held +cases=build/eco/src/tests/cases",
      "+test=full +case=full_destination +cases=build/eco/src/tests/cases",
      "+test=reserve,program_race +case=pass_through_reserve,program_race +cases=build/eco/src/tests/cases",
      "+test=reset_sending,spi_rates,copy_resume +case=soft_reset_sending,spi_rates,copy_resume +cases=build/eco/src/tests/cases",
      "+test=state,alignment,move_order,input_move_adaptation,input_move_held +case=program_state,alignment,move_order,input_move_adaptation,input_move_held +cases=build/eco/src/tests/cases",
      "+test=irq,overflow,table_both,table_clear,context_reads,matrix_pair,matrix_full,dead_zone +case=irq_events,overflow,table_reset,table_reset,context_reads,matrix_pair,matrix_full,dead_zone +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/similaun_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "slice_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/similaun_tr/settings.tcl",
    "sdc": [
      "constraints/similaun_tr/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carried_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ISO/IEC 13818-1",
      "ISO/IEC 13818-2"
    ]
  }
}
