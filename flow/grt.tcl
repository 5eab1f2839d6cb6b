source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $out/6_2_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]

# the SRAMs' abstracts carry no antenna values, so a diode goes beside
# every SRAM input and every gate that an SRAM drives
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode antenna_sram_$::diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMin] [$box yMin]
      }
    }
  }
}
global_connect
detailed_placement
check_placement

# global route, which stops on any overflow; the congestion report lists
# gcells over the adjusted capacity, which still have free tracks
global_route -congestion_iterations 100 -congestion_report_file $reports/7_congestion.rpt
estimate_parasitics -global_routing

# hold on routed wires, then the route again over the moved cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
log_begin $reports/7_layers.log
global_route -verbose -congestion_iterations 100 -congestion_report_file $reports/7_congestion.rpt
log_end
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement

estimate_parasitics -global_routing
checkpoint 7_route
set file [open $reports/7_congestion.rpt]
set crowded [regexp -all {violation type} [read $file]]
close $file

# Metal5 tracks left beside the grid, and their use
set file [open $reports/7_layers.log]
set layers [read $file]
close $file
if {![regexp -line {^Metal5\s+Horizontal\s+(\d+)\s+(\d+)\s+([\d.]+)%} $layers all tracks derated reduction]
    || ![regexp -line {^Metal5\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)} $layers all resource demand usage \
      over_h over_v overflow]} {
  error "grt: no Metal5 lines in $reports/7_layers.log"
}
report_stage 7_route [list "sram_diodes $diodes" "gcells_over_adjusted_capacity $crowded" \
  "metal5_resources $tracks derated $derated reduction_pct $reduction" \
  "metal5_usage demand $demand usage_pct $usage overflow $overflow"]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/7_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/7_hold.txt
