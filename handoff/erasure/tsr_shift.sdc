# libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design tsr
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 40.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2500 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name axi_clk -period 40.0000 [get_ports {s_axi_aclk}]
set_clock_uncertainty -setup 0.2500 axi_clk
set_clock_uncertainty -hold 0.0500 axi_clk
set_propagated_clock [get_clocks {axi_clk}]
create_clock -name radio_clk -period 40.0000 [get_ports {radio_clk}]
set_clock_uncertainty -setup 0.2500 radio_clk
set_clock_uncertainty -hold 0.0500 radio_clk
set_propagated_clock [get_clocks {radio_clk}]
set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {core_clk}]  -hold 0.2000
set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -rise_to [get_clocks {core_clk}]  -setup 0.4000
set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -fall_to [get_clocks {core_clk}]  -hold 0.2000
set_clock_uncertainty -rise_from [get_clocks {axi_clk}] -fall_to [get_clocks {core_clk}]  -setup 0.4000
set_clock_uncertainty -fall_from [get_clocks {axi_clk}] -rise_to [get_clocks {core_clk}]  -hold 0.2000
set_clock_uncertainty -fall_from [get_clocks {axi_clk}] -rise_to [get_clocks {core_clk}]  -setup 0.4000
set_clock_uncertainty -fall_from [get_clocks {axi_clk}] -fall_to [get_clocks {core_clk}]  -hold 0.2000
set_clock_uncertainty -fall_from [get_clocks {axi_clk}] -fall_to [get_clocks {core_clk}]  -setup 0.4000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -rise_to [get_clocks {axi_clk}]  -hold 0.2000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -rise_to [get_clocks {axi_clk}]  -setup 0.4000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -fall_to [get_clocks {axi_clk}]  -hold 0.2000
set_clock_uncertainty -rise_from [get_clocks {core_clk}] -fall_to [get_clocks {axi_clk}]  -setup 0.4000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -rise_to [get_clocks {axi_clk}]  -hold 0.2000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -rise_to [get_clocks {axi_clk}]  -setup 0.4000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -fall_to [get_clocks {axi_clk}]  -hold 0.2000
set_clock_uncertainty -fall_from [get_clocks {core_clk}] -fall_to [get_clocks {axi_clk}]  -setup 0.4000
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_ready}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_ready}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[0]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[0]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[10]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[10]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[11]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[11]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[12]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[12]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[13]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[13]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[1]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[1]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[2]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[2]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[3]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[3]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[4]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[4]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[5]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[5]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[6]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[6]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[7]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[7]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[8]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[8]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[9]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i0[9]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[0]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[0]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[10]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[10]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[11]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[11]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[12]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[12]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[13]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[13]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[1]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[1]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[2]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[2]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[3]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[3]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[4]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[4]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[5]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[5]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[6]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[6]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[7]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[7]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[8]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[8]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[9]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_i1[9]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[0]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[0]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[10]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[10]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[11]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[11]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[12]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[12]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[13]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[13]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[1]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[1]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[2]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[2]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[3]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[3]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[4]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[4]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[5]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[5]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[6]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[6]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[7]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[7]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[8]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[8]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[9]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q0[9]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[0]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[0]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[10]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[10]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[11]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[11]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[12]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[12]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[13]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[13]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[1]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[1]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[2]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[2]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[3]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[3]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[4]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[4]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[5]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[5]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[6]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[6]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[7]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[7]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[8]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[8]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[9]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_q1[9]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_valid}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {rx_valid}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[0]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[0]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[10]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[10]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[11]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[11]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[12]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[12]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[13]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[13]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[14]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[14]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[15]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[15]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[1]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[1]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[2]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[2]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[3]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[3]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[4]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[4]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[5]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[5]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[6]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[6]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[7]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[7]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[8]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[8]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[9]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_araddr[9]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_arvalid}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_arvalid}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[0]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[0]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[10]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[10]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[11]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[11]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[12]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[12]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[13]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[13]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[14]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[14]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[15]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[15]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[1]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[1]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[2]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[2]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[3]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[3]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[4]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[4]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[5]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[5]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[6]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[6]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[7]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[7]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[8]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[8]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[9]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awaddr[9]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awvalid}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awvalid}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bready}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bready}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rready}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rready}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[0]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[0]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[10]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[10]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[11]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[11]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[12]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[12]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[13]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[13]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[14]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[14]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[15]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[15]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[16]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[16]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[17]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[17]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[18]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[18]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[19]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[19]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[1]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[1]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[20]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[20]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[21]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[21]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[22]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[22]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[23]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[23]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[24]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[24]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[25]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[25]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[26]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[26]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[27]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[27]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[28]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[28]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[29]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[29]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[2]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[2]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[30]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[30]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[31]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[31]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[3]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[3]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[4]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[4]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[5]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[5]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[6]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[6]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[7]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[7]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[8]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[8]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[9]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wdata[9]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[0]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[0]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[1]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[1]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[2]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[2]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[3]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wstrb[3]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wvalid}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wvalid}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[10]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[11]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[12]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[13]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[14]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[15]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[16]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[17]}]
set_input_delay 0.1000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {scan_in[18]}]
set_input_delay 0.1000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {scan_in[19]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_input_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_in[9]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {irq}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[0]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[10]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[11]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[12]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[13]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[14]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[15]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[16]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[17]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[18]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[19]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[1]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[20]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[21]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[22]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[23]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[24]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[25]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[26]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[27]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[28]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[29]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[2]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[30]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[31]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[3]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[4]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[5]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[6]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[7]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[8]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[9]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_last}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_last}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_valid}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {llr_valid}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_arready}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_arready}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awready}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_awready}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bresp[0]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bresp[1]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bvalid}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_bvalid}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[0]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[10]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[11]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[12]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[13]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[14]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[15]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[16]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[17]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[18]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[19]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[1]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[20]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[21]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[22]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[23]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[24]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[25]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[26]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[27]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[28]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[29]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[2]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[30]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[31]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[3]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[4]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[5]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[6]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[7]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[8]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[9]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rresp[0]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rresp[1]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rvalid}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wready}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {s_axi_wready}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[10]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[11]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[12]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[13]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[14]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[15]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[16]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[17]}]
set_output_delay 0.0000 -clock [get_clocks {axi_clk}] -min -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 8.0000 -clock [get_clocks {axi_clk}] -max -add_delay -reference_pin [get_pins {u_regs.u_axi.core_write_data[3]$_DFFE_PP_/CLK}] [get_ports {scan_out[18]}]
set_output_delay 0.0000 -clock [get_clocks {radio_clk}] -min -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 8.0000 -clock [get_clocks {radio_clk}] -max -add_delay -reference_pin [get_pins {u_radio_in.storage[5][17]$_DFFE_PP_/CLK}] [get_ports {scan_out[19]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_output_delay 8.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_search.g_lane[2].u_lane.energy_mark[2][1]$_DFF_P_/CLK}] [get_ports {scan_out[9]}]
set_multicycle_path -hold\
    -from [list [get_cells {u_capture.u_spectrum.u_history.u_macro}]\
           [get_cells {u_search.u_metrics.u_macro}]] 1
set_multicycle_path -setup\
    -from [list [get_cells {u_capture.u_spectrum.u_history.u_macro}]\
           [get_cells {u_search.u_metrics.u_macro}]] 2
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_radio_in.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][9]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}] 7.8125
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {radio_rst_n}]\
           [get_ports {s_axi_aresetn}]] 7.8125
set_max_delay -ignore_clock_latency\
    -to [list [get_pins {u_axi_reset_core.first_stage$_DFF_P_/D}]\
           [get_pins {u_axi_reset_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_core_reset_axi.first_stage$_DFF_P_/D}]\
           [get_pins {u_core_reset_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[0]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[1]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[2]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[3]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[0]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[1]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[2]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[3]$_DFF_PP0_/D}]\
           [get_pins {u_radio_reset_core.first_stage$_DFF_P_/D}]\
           [get_pins {u_radio_reset_sync.first_stage$_DFF_PN0_/D}]] 7.8125
set_false_path -hold\
    -from [list [get_cells {u_radio_in.storage[0][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[0][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[1][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[2][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[3][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[4][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[5][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[6][9]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][0]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][10]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][11]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][12]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][13]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][14]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][15]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][16]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][17]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][18]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][19]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][1]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][20]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][21]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][22]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][23]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][24]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][25]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][26]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][27]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][28]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][29]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][2]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][30]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][31]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][32]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][33]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][34]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][35]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][36]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][37]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][38]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][39]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][3]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][40]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][41]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][42]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][43]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][44]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][45]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][46]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][47]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][48]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][49]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][4]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][50]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][51]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][52]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][53]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][54]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][55]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][5]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][6]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][7]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][8]$_DFFE_PP_}]\
           [get_cells {u_radio_in.storage[7][9]$_DFFE_PP_}]]\
    -to [get_clocks {core_clk}]
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {radio_rst_n}]\
           [get_ports {s_axi_aresetn}]]
set_false_path -hold\
    -to [list [get_pins {u_axi_reset_core.first_stage$_DFF_P_/D}]\
           [get_pins {u_axi_reset_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_core_reset_axi.first_stage$_DFF_P_/D}]\
           [get_pins {u_core_reset_sync.first_stage$_DFF_PN0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[0]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[1]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[2]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_read_sync.first_stage[3]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[0]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[1]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[2]$_DFF_PP0_/D}]\
           [get_pins {u_radio_in.u_write_sync.first_stage[3]$_DFF_PP0_/D}]\
           [get_pins {u_radio_reset_core.first_stage$_DFF_P_/D}]\
           [get_pins {u_radio_reset_sync.first_stage$_DFF_PN0_/D}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {irq}]
set_load -pin_load 0.0100 [get_ports {llr_last}]
set_load -pin_load 0.0100 [get_ports {llr_valid}]
set_load -pin_load 0.0200 [get_ports {s_axi_arready}]
set_load -pin_load 0.0200 [get_ports {s_axi_awready}]
set_load -pin_load 0.0200 [get_ports {s_axi_bvalid}]
set_load -pin_load 0.0200 [get_ports {s_axi_rvalid}]
set_load -pin_load 0.0200 [get_ports {s_axi_wready}]
set_load -pin_load 0.0100 [get_ports {llr_data[31]}]
set_load -pin_load 0.0100 [get_ports {llr_data[30]}]
set_load -pin_load 0.0100 [get_ports {llr_data[29]}]
set_load -pin_load 0.0100 [get_ports {llr_data[28]}]
set_load -pin_load 0.0100 [get_ports {llr_data[27]}]
set_load -pin_load 0.0100 [get_ports {llr_data[26]}]
set_load -pin_load 0.0100 [get_ports {llr_data[25]}]
set_load -pin_load 0.0100 [get_ports {llr_data[24]}]
set_load -pin_load 0.0100 [get_ports {llr_data[23]}]
set_load -pin_load 0.0100 [get_ports {llr_data[22]}]
set_load -pin_load 0.0100 [get_ports {llr_data[21]}]
set_load -pin_load 0.0100 [get_ports {llr_data[20]}]
set_load -pin_load 0.0100 [get_ports {llr_data[19]}]
set_load -pin_load 0.0100 [get_ports {llr_data[18]}]
set_load -pin_load 0.0100 [get_ports {llr_data[17]}]
set_load -pin_load 0.0100 [get_ports {llr_data[16]}]
set_load -pin_load 0.0100 [get_ports {llr_data[15]}]
set_load -pin_load 0.0100 [get_ports {llr_data[14]}]
set_load -pin_load 0.0100 [get_ports {llr_data[13]}]
set_load -pin_load 0.0100 [get_ports {llr_data[12]}]
set_load -pin_load 0.0100 [get_ports {llr_data[11]}]
set_load -pin_load 0.0100 [get_ports {llr_data[10]}]
set_load -pin_load 0.0100 [get_ports {llr_data[9]}]
set_load -pin_load 0.0100 [get_ports {llr_data[8]}]
set_load -pin_load 0.0100 [get_ports {llr_data[7]}]
set_load -pin_load 0.0100 [get_ports {llr_data[6]}]
set_load -pin_load 0.0100 [get_ports {llr_data[5]}]
set_load -pin_load 0.0100 [get_ports {llr_data[4]}]
set_load -pin_load 0.0100 [get_ports {llr_data[3]}]
set_load -pin_load 0.0100 [get_ports {llr_data[2]}]
set_load -pin_load 0.0100 [get_ports {llr_data[1]}]
set_load -pin_load 0.0100 [get_ports {llr_data[0]}]
set_load -pin_load 0.0200 [get_ports {s_axi_bresp[1]}]
set_load -pin_load 0.0200 [get_ports {s_axi_bresp[0]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[31]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[30]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[29]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[28]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[27]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[26]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[25]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[24]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[23]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[22]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[21]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[20]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[19]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[18]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[17]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[16]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[15]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[14]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[13]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[12]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[11]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[10]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[9]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[8]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[7]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[6]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[5]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[4]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[3]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[2]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[1]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rdata[0]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rresp[1]}]
set_load -pin_load 0.0200 [get_ports {s_axi_rresp[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[19]}]
set_load -pin_load 0.0100 [get_ports {scan_out[18]}]
set_load -pin_load 0.0100 [get_ports {scan_out[17]}]
set_load -pin_load 0.0100 [get_ports {scan_out[16]}]
set_load -pin_load 0.0100 [get_ports {scan_out[15]}]
set_load -pin_load 0.0100 [get_ports {scan_out[14]}]
set_load -pin_load 0.0100 [get_ports {scan_out[13]}]
set_load -pin_load 0.0100 [get_ports {scan_out[12]}]
set_load -pin_load 0.0100 [get_ports {scan_out[11]}]
set_load -pin_load 0.0100 [get_ports {scan_out[10]}]
set_load -pin_load 0.0100 [get_ports {scan_out[9]}]
set_load -pin_load 0.0100 [get_ports {scan_out[8]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {llr_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {radio_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {radio_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_aresetn}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_arvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_bready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_rready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i0[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_i1[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q0[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rx_q1[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_araddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_awaddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axi_wstrb[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {core_rst_n}]
set_case_analysis 1 [get_ports {radio_rst_n}]
set_case_analysis 1 [get_ports {s_axi_aresetn}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
