# START_DEF is the floorplan with the synthesized cells, FINAL_DEF the routed
# layout; the start must be at the floorplan's target within half a point
source [file dirname [info script]]/../flow/settings.tcl

proc cell_utilization {def} {
  if {![file readable $def]} {
    error "utilization: $def can't be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::tech_lef
  odb::read_lef $db $::cell_lef
  foreach lef $::sram_lefs {
    odb::read_lef $db $lef
  }
  set chip [odb::read_def [$db getTech] $def]
  set block [$chip getBlock]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  if {$count == 0 || $core_area <= 0} {
    error "utilization: $def holds no cells or no core"
  }
  odb::dbDatabase_destroy $db
  return [list $count $area $core_area [expr {$area / $core_area}]]
}

set failed 0
lassign [cell_utilization $::env(START_DEF)] count area core_area start
puts [format "utilization start %.1f%% (%d cells and macros, %.0f um2 in a %.0f um2 core)" \
  [expr {100 * $start}] $count $area $core_area]
if {abs($start - $utilization) > 0.005} {
  puts [format "FAIL utilization start %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
  set failed 1
}
if {[info exists ::env(FINAL_DEF)]} {
  lassign [cell_utilization $::env(FINAL_DEF)] count area core_area final
  puts [format "utilization final %.1f%% (%d cells and macros without fill, %.0f um2 in a %.0f um2 core)" \
    [expr {100 * $final}] $count $area $core_area]
}
exit $failed
