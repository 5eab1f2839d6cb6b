source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $out/5_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# trees
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_size $leaf_sinks \
  -max_skew $clock_skew -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# centre of a clock's latency window at a corner
proc latency_centre {clock corner} {
  sta::redirect_string_begin
  report_clock_latency -corner $corner -clock $clock -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $text all low high]} {
    error "cts: no latency for $clock"
  }
  return [expr {($low + $high) / 2.0}]
}

# axi_clk's tree is far shallower than core_clk's, so buffers at its root
# bring its registers to core_clk's latency and save the hold padding of
# every transfer between the two
set axi_root [[[ord::get_db_block] findBTerm s_axi_aclk] getNet]
set axi_pin [[[ord::get_db_block] findBTerm s_axi_aclk] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set location [list [expr {[$axi_pin xMin] / double($dbu)}] [expr {[$axi_pin yMin] / double($dbu) - 10.0}]]
set root_buffers 0
while {[latency_centre core_clk slow] - [latency_centre axi_clk slow] > 0.05} {
  if {[incr root_buffers] > 40} {
    error "cts: axi_clk does not reach core_clk's latency"
  }
  insert_buffer -net $axi_root -buffer_cell sg13g2_buf_2 -location $location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
}
detailed_placement

# every clock gate drives buffers alone
set gate_loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set kind [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_buf_} $kind]} {
      lappend gate_loads "[$inst getName] $kind"
    }
  }
}
if {[llength $gate_loads]} {
  error "cts: clock gates drive more than buffers: [lrange $gate_loads 0 4]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
checkpoint 6_1_tree

# setup at the slow corner, then hold at both; SRAM inputs need the wider hold margin
repair_design
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
checkpoint 6_2_repair

report_stage 6_2_repair [list "axi_clk root_buffers $root_buffers"]

# insertion and skew by clock
set file [open $reports/6_2_clocks.txt w]
close $file
foreach corner {slow fast} {
  foreach clock {core_clk axi_clk radio_clk} {
    report_clock_latency -corner $corner -clock $clock -digits 3 >> $reports/6_2_clocks.txt
    report_clock_skew -corner $corner -clock $clock -digits 3 >> $reports/6_2_clocks.txt
  }
}
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/6_2_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/6_2_hold.txt
