source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# supplies of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1
# stripes, which are the block's pins; TopMetal2 is left to the chip
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [dict get $strap_top width] -pitch [dict get $strap_top pitch] \
  -offset [expr {[dict get $strap_top pitch] / 4}] -extend_to_boundary

# each Metal5 stripe lies midway between two rails and reaches them through
# the TopMetal1 stacks, since a stripe over a rail would cut that rail's
# stacks, and a pitch of whole row pairs puts the other net's stripe midway too
set strap5_width 1.4
set strap5_pitch [expr {13 * 2 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$row_height / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs along the north and south edges: Metal5 across their upright Metal4 pins
define_pdn_grid -name sram_rows -macro -cells {RM_IHPSG13_1P_.*} -orient {R0 MX R180 MY} -grid_over_boundary -halo 5
add_pdn_stripe -grid sram_rows -layer Metal5 -width [dict get $sram_strap5 width] -pitch [dict get $sram_strap5 pitch] \
  -offset [expr {[dict get $sram_strap5 pitch] / 4}]
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

# turned SRAMs on the east edge have their Metal4 pins lying flat, so each
# gets Metal5 stripes over its pins at the pins' own pitch
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
  set lowest {}
  set pitch 0.0
  foreach net {VDD! VSS!} {
    set centres {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [odb::Rect]
        $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $shape
        lappend centres [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
    set centres [lsort -real $centres]
    dict set lowest $net [lindex $centres 0]
    set pitch [expr {([lindex $centres 1] - [lindex $centres 0]) / double($dbu)}]
  }
  set first [expr {[dict get $lowest VDD!] < [dict get $lowest VSS!] ? "POWER" : "GROUND"}]
  set start [tcl::mathfunc::min {*}[dict values $lowest]]
  set width [dict get $sram_strap5 width]
  set spacing [expr {abs([dict get $lowest VDD!] - [dict get $lowest VSS!]) / double($dbu) - $width}]
  set offset [expr {($start - [[$inst getBBox] yMin]) / double($dbu) - $width / 2}]
  set grid turned_[$inst getId]
  regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -macro -instances [list "^$pattern\$"] \
    -grid_over_boundary -halo 5 -starts_with $first
  add_pdn_stripe -grid $grid -layer Metal5 -width $width -pitch $pitch -spacing $spacing -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $out/3_pdn.odb
write_def $out/3_pdn.def
