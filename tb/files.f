--timescale 1ns/1ps
rtl/tsr_pkg.sv
rtl/tsr_sync.sv
rtl/tsr_reset_sync.sv
rtl/tsr_clock_gate.sv
rtl/tsr_sram_256x32.sv
rtl/tsr_sram_512x64.sv
rtl/tsr_radio_in.sv
rtl/tsr_fft_stream.sv
rtl/tsr_spectrum_pick.sv
rtl/tsr_spectrum.sv
rtl/tsr_capture.sv
rtl/tsr_notch.sv
rtl/tsr_canceller_lms.sv
rtl/tsr_canceller.sv
rtl/tsr_lane_derotator.sv
rtl/tsr_lane.sv
rtl/tsr_sova.sv
rtl/tsr_search.sv
rtl/tsr_combiner.sv
rtl/tsr_regs_counter.sv
rtl/tsr_regs_axi.sv
rtl/tsr_regs_core.sv
rtl/tsr_regs.sv
rtl/tsr.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
tb/tsr_tb.sv
