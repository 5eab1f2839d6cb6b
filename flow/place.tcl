source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/3_pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

proc checkpoint {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

proc report_stage {stage} {
  set dbu [$::block getDefUnits]
  set core [$::block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set names {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      lappend names [$inst getName]
    }
  }
  set lines [list [format "stage %s" $stage] \
    [format "cells %d" [llength $names]] \
    [format "cell_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
  foreach group {core_clk axi_clk radio_clk asynchronous {gated clock} {path delay}} {
    set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach end $failing {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    lappend lines [format "%s wns_ns %s tns_ns %.2f failing %d" [string map {" " _} $group] $wns $tns [llength $failing]]
  }
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match {u_canceller.u_lms.*} [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set worst [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
  lappend lines [format "canceller_loop wns_ns %s" \
    [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]]
  set counts [unit_counts [lmap name $names { string map {\\ {}} $name }]]
  foreach unit [lsort [dict keys $counts]] {
    lappend lines [format "unit %s %d" $unit [dict get $counts $unit]]
  }
  set text [join $lines \n]
  puts $text
  set file [open $::reports/$stage.txt w]
  puts $file $text
  close $file
}

# global placement, timing-driven
global_placement -timing_driven -density $place_density
checkpoint 4_1_global
estimate_parasitics -placement
report_stage 4_1_global

# ports, design rules and setup before the tree, on ideal clocks
buffer_ports
# repair would take a port's buffer out again, since it drives one pin, and
# leave the port on logic; the scan ports get theirs at stitching
set clock_ports {core_clk s_axi_aclk radio_clk}
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {$name in $clock_ports || [string match {scan_in*} $name] || [string match {scan_out*} $name]} continue
  foreach iterm [$net getITerms] {
    set kind [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_buf_} $kind]} {
      error "place: port $name meets $kind with no buffer"
    }
    [$iterm getInst] setDoNotTouch 1
    incr held
  }
}
puts "place: $held port buffers held"
repair_design
repair_timing -setup -setup_margin $setup_margin
checkpoint 4_2_repair
estimate_parasitics -placement
report_stage 4_2_repair

# legal rows
detailed_placement
improve_placement
check_placement
checkpoint 4_3_detail
estimate_parasitics -placement
report_stage 4_3_detail
report_checks -path_delay max -group_path_count 20 -format full_clock -fields {fanout capacitance} \
  > $reports/4_3_detail_paths.txt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  > $reports/4_3_detail_ends.txt
