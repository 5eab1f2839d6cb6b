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
    "rtl/tsr_fft_stream.sv",
    "rtl/tsr_spectrum_pick.sv",
    "rtl/tsr_spectrum.sv",
    "rtl/tsr_capture.sv",
    "rtl/tsr_notch.sv",
    "rtl/tsr_canceller_lms.sv",
    "rtl/tsr_canceller.sv",
    "rtl/tsr_lane_derotator.sv",
    "rtl/tsr_lane.sv",
    "rtl/tsr_sova.sv",
    "rtl/tsr_search.sv",
    "rtl/tsr_combiner.sv",
    "rtl/tsr_regs_counter.sv",
    "rtl/tsr_regs_axi.sv",
    "rtl/tsr_regs_core.sv",
    "rtl/tsr_regs.sv",
    "rtl/tsr.sv"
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
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=jammers,window_gaps",
      "+test=late,late_timing",
      "+test=drop_last,history_race",
      "+test=backpressure,last_then_new,held_release",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_radio,test_mode,retime_in_radio_reset",
      "+test=reset_axi",
      "+test=reset_all",
      "+test=sram_windows"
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
