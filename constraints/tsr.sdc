# sign-off names the mode (func or shift); the flow leaves it unset, so that
# scan_en and test_mode stay free and the shift paths get hold repair too
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "tsr.sdc: unknown mode $mode"
}
source /opt/signoff/sdc.tcl

# clocks
if {$mode eq "shift"} {
  set core_period 40.0
  set axi_period 40.0
  set radio_period 40.0
} else {
  set core_period 7.8125
  set axi_period 15.625
  set radio_period 38.46
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports s_axi_aclk]
create_clock -name radio_clk -period $radio_period [get_ports radio_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the chip delivers s_axi_aclk up to 150 ps off core_clk at the pins, which
# the transfers between the two lose on top of the plain uncertainty
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup 0.40 -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold 0.20 -from [get_clocks $from] -to [get_clocks $to]
}

# modes
if {$mode eq "func"} {
  # functional mode: no shift, synchronizers in use, SRAMs enabled
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # scan shift: test mode on, so the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # the resets stay inactive for the whole test
  set_case_analysis 1 [get_ports {core_rst_n s_axi_aresetn radio_rst_n}]
}

# drivers, loads and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axi_* irq} -filter "direction == output"]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set radio_inputs [get_ports {rx_valid rx_i0* rx_q0* rx_i1* rx_q1*}]
set llr_inputs [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data* llr_last}]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready
  s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata*
  s_axi_rresp* s_axi_rvalid irq}]

if {$mode ne "shift"} {
  # samples on radio_clk
  set outside [at_mean_arrival radio_clk]
  set_input_delay {*}$outside -max 17.0 $radio_inputs
  set_input_delay {*}$outside -min 0.1 $radio_inputs

  # LLR link on core_clk
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 3.1 $llr_inputs
  set_input_delay {*}$outside -min 0.1 $llr_inputs
  set_output_delay {*}$outside -max 3.1 $llr_outputs
  set_output_delay {*}$outside -min 0.0 $llr_outputs

  # AXI4-Lite and interrupt on axi_clk
  set outside [at_mean_arrival axi_clk]
  set_input_delay {*}$outside -max 8.6 $axi_inputs
  set_input_delay {*}$outside -min 0.1 $axi_inputs
  set_output_delay {*}$outside -max 8.6 $axi_outputs
  set_output_delay {*}$outside -min 0.0 $axi_outputs
} else {
  # every port at 8 ns in shift
  foreach {clock inputs outputs} [list \
      radio_clk $radio_inputs {} \
      core_clk $llr_inputs $llr_outputs \
      axi_clk $axi_inputs $axi_outputs] {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 8.0 $inputs
    set_input_delay {*}$outside -min 0.1 $inputs
    if {[llength $outputs]} {
      set_output_delay {*}$outside -max 8.0 $outputs
      set_output_delay {*}$outside -min 0.0 $outputs
    }
  }
}

# scan ports against their chain's clock: the last two chains shift on
# axi_clk and radio_clk and the others on core_clk; 8 ns outside in shift,
# and in func the same budget as the LLR link, so that every port has a delay
# in every mode
if {$mode eq "shift"} {
  set scan_budget 8.0
} else {
  set scan_budget 3.1
}
set chain_count [llength [get_ports scan_in*]]
set axi_chain [expr {$chain_count - 2}]
set radio_chain [expr {$chain_count - 1}]
foreach {clock first last} [list core_clk 0 [expr {$axi_chain - 1}] axi_clk $axi_chain $axi_chain \
    radio_clk $radio_chain $radio_chain] {
  set scan_inputs {}
  set scan_outputs {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend scan_inputs [get_ports "scan_in\[$index\]"]
    lappend scan_outputs [get_ports "scan_out\[$index\]"]
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_input_delay {*}$outside -min 0.1 $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}
if {$mode ne "shift"} {
  # before the chains are stitched no register reaches the scan outputs,
  # which are then tied low and need no exception
  set scan_launched 0
  foreach pin [get_fanin -to [get_ports scan_out*] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      set scan_launched 1
    }
  }
  if {$scan_launched} {
    # the scan outputs are observed only by the tester, in shift; in func the
    # last flop of each chain serves the design and the port is not read
    set_false_path -to [get_ports scan_out*]
  }
}

# asynchronous resets and the radio crossings, each bounded by one core_clk
# period so that the bits of a pointer or word arrive within one sampling edge
set crossing_bound 7.8125
set reset_ports [get_ports {core_rst_n s_axi_aresetn radio_rst_n}]
set first_stages [get_pins -of_objects [get_cells -hierarchical *first_stage*] -filter "name == D"]
set fifo_words {}
foreach cell [get_cells -hierarchical *storage*] {
  if {[string match *u_radio_in* [get_full_name $cell]]} {
    lappend fifo_words $cell
  }
}

# the resets are asserted asynchronously and released through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
# an asynchronous input has no hold check
set_false_path -hold -from $reset_ports
# Gray pointers and the radio reset enter the other domain through synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
# a synchronizer's first stage samples at any phase, so it has no hold check
set_false_path -hold -to $first_stages
# the FIFO words are read only after the write pointer has passed the synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# the pointer keeps each word still for two core_clk edges before it is read
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# 512x64 reads
set two_cycle_srams {}
foreach cell [get_cells -hierarchical *u_macro] {
  if {[get_property $cell ref_name] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    lappend two_cycle_srams $cell
  }
}
# the read register loads on the second edge after the read; the macro
# holds its output over that cycle because the cycle after a read has it
# disabled with the address unchanged, which read_holds_address asserts in
# the spectrum and in the search, the two units that issue the reads
set_multicycle_path 2 -setup -from $two_cycle_srams
# hold stays at the launching edge
set_multicycle_path 1 -hold -from $two_cycle_srams
