{
  "top": "gwe",
  "files": [
    "rtl/gwe_pkg.sv",
    "rtl/gwe_arith_pkg.sv",
    "rtl/gwe.sv",
    "rtl/gwe_align_line.sv",
    "rtl/gwe_axi_slave.sv",
    "rtl/gwe_back.sv",
    "rtl/gwe_bg_input.sv",
    "rtl/gwe_bg_output.sv",
    "rtl/gwe_candidate_select.sv",
    "rtl/gwe_clock_gate.sv",
    "rtl/gwe_decimate.sv",
    "rtl/gwe_display.sv",
    "rtl/gwe_fifo.sv",
    "rtl/gwe_front.sv",
    "rtl/gwe_full_filter.sv",
    "rtl/gwe_full_store.sv",
    "rtl/gwe_half_filter.sv",
    "rtl/gwe_half_store.sv",
    "rtl/gwe_input.sv",
    "rtl/gwe_input_stages.sv",
    "rtl/gwe_regs.sv",
    "rtl/gwe_reset.sv",
    "rtl/gwe_scale_combine.sv",
    "rtl/gwe_skid.sv",
    "rtl/gwe_sram_256x48.sv",
    "rtl/gwe_sram_512x32.sv",
    "rtl/gwe_stage_timer.sv",
    "rtl/gwe_steer.sv",
    "rtl/gwe_steer_shared.sv",
    "rtl/gwe_suppress.sv",
    "rtl/gwe_temporal.sv",
    "rtl/gwe_tracker.sv",
    "rtl/gwe_tracker_corridor.sv",
    "rtl/gwe_tracker_divide.sv",
    "rtl/gwe_tracker_multiply.sv",
    "rtl/gwe_tracker_solve.sv",
    "rtl/gwe_tracker_tip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gwe_tb",
    "files": [
      "model/gwe_model_pkg.sv",
      "tb/gwe_tb_pkg.sv",
      "tb/gwe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 250,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=axi",
      "+test=tracking",
      "+test=geometry",
      "+test=format",
      "+test=dma_reset",
      "+test=dma_late",
      "+test=timing",
      "+test=resets",
      "+test=readout",
      "+test=aborts"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gwe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gwe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
