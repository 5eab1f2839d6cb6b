{
  "top": "tsr",
  "files": [
    "rtl/tsr_pkg.sv",
    "rtl/tsr_sync.sv",
    "rtl/tsr_reset_sync.sv",
    "rtl/tsr_clock_gate.sv",
    "rtl/tsr_sram_256x32.sv",
    "rtl/tsr_sram_512x64.sv",
    "rtl/tsr_radio_in.sv",
    "rtl/tsr_fft_butterfly.sv",
    "rtl/tsr_fft64.sv",
    "rtl/tsr_spectrum_pick.sv",
    "rtl/tsr_spectrum.sv",
    "rtl/tsr_capture.sv",
    "rtl/tsr_notch.sv",
    "eco/erasure/rtl/tsr_canceller_lms.sv",
    "rtl/tsr_canceller.sv",
    "rtl/tsr_lane_derotator.sv",
    "rtl/tsr_lane.sv",
    "rtl/tsr_sova.sv",
    "rtl/tsr_search.sv",
    "eco/erasure/rtl/tsr_combiner.sv",
    "rtl/tsr_regs_counter.sv",
    "eco/erasure/rtl/tsr_regs_axi.sv",
    "rtl/tsr_regs_core.sv",
    "eco/erasure/rtl/tsr_regs.sv",
    "eco/erasure/rtl/tsr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "radio_clk",
      "period_ns": 38.46,
      "target_ns": 38.46
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "radio_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsr_tb",
    "files": [
      "tb/tsr_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/erasure"
    ],
    "plusargs": [
      "+test=workload +cases=tests/cases/erasure +revision=erasure",
      "+test=idle +cases=tests/cases/erasure +revision=erasure",
      "+test=jammers +cases=tests/cases/erasure +revision=erasure",
      "+test=late +cases=tests/cases/erasure +revision=erasure",
      "+test=drop_last +cases=tests/cases/erasure +revision=erasure",
      "+test=backpressure,last_then_new,held_release +cases=tests/cases/erasure +revision=erasure",
      "+test=saturation,erasure,erasure_write +cases=tests/cases/erasure +revision=erasure",
      "+test=reset_core +cases=tests/cases/erasure +revision=erasure",
      "+test=reset_radio,test_mode +cases=tests/cases/erasure +revision=erasure",
      "+test=reset_axi +cases=tests/cases/erasure +revision=erasure",
      "+test=reset_all +cases=tests/cases/erasure +revision=erasure",
      "+test=sram_windows +cases=tests/cases/erasure +revision=erasure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tsr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
