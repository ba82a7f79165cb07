{
  "top": "similaun_tr",
  "files": [
    "rtl/similaun_tr.sv",
    "rtl/similaun_core.sv",
    "rtl/ts_input.sv",
    "rtl/async_fifo.sv",
    "rtl/input_parser.sv",
    "rtl/dispatcher.sv",
    "rtl/context_arbiter.sv",
    "rtl/rate_control.sv",
    "rtl/ts_mux.sv",
    "rtl/packet_fifo.sv",
    "rtl/ts_output.sv",
    "rtl/spi_slave.sv",
    "rtl/host_regs.sv",
    "rtl/clock_mux.sv", "rtl/clock_forward.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/sram_256x48.sv",
    "rtl/slice_engine.sv",
    "rtl/engine_control.sv",
    "rtl/engine_fetch.sv",
    "rtl/engine_decoder.sv",
    "rtl/engine_requantizer.sv",
    "rtl/engine_encoder.sv",
    "rtl/engine_rate.sv",
    "rtl/engine_packer.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_512x32.sv"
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
      "tb/similaun_tr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=basic,resets +case=basic",
      "+test=beyond +case=beyond_design_point",
      "+test=faults,header_break,pes_cut,pcr_after_break,pcr_after_matrices +case=faults,header_break,pes_cut,pcr_after_break,pcr_after_matrices",
      "+test=soft_reset +case=soft_reset",
      "+test=slow_stop,context_writes,copy_run +case=input_stop,context_writes,copy_run",
      "+test=toggles,pid_change,input_move,pid_change_adaptation,pid_change_held +case=toggle,pid_change,input_move,pid_change_adaptation,pid_change_held",
      "+test=full +case=full_destination",
      "+test=reserve,program_race +case=pass_through_reserve,program_race",
      "+test=reset_sending,spi_rates,copy_resume +case=soft_reset_sending,spi_rates,copy_resume",
      "+test=state,alignment,move_order,input_move_adaptation,input_move_held +case=program_state,alignment,move_order,input_move_adaptation,input_move_held",
      "+test=irq,overflow,table_both,table_clear,context_reads,matrix_pair,matrix_full +case=irq_events,overflow,table_reset,table_reset,context_reads,matrix_pair,matrix_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/similaun_model.py",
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
