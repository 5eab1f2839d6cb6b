source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# design
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tsr
read_sdc $::env(SDC)
set block [ord::get_db_block]
set axi_window [axi_window_width $block]
set dbu [$block getDefUnits]

# outline from the synthesized area, never narrower than the north row
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}
proc master_size {kind} {
  set master [[ord::get_db] findMaster $kind]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] small_width small_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] large_width large_height
set north_width [expr {$small_width + $large_width + $axi_window + $large_width + 3 * $macro_gap + 2 * $macro_halo}]
set area_width [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect)}]
set core_width [expr {max($area_width, $north_width)}]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, width %.1f um at %.0f%%, north row %.1f um" \
  $cell_area $macro_area $area_width [expr {$utilization * 100}] $north_width]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {($cell_area + $macro_area) / $core_width / $core_height * 100}]]

# rows start on the site grid, so the core's corner is rounded up to it
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -die_area [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# tracks on the cells' grid
lassign $track_pitch x_pitch y_pitch
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by kind and hierarchy
set found {}
foreach {role spec} $macro_roles {
  lassign $spec kind pattern excluded rank
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $kind || ![regexp $pattern $name]} continue
    if {$excluded ne "" && [regexp $excluded $name]} continue
    lappend names $name
  }
  set names [lsort -unique $names]
  if {$rank >= [llength $names]} {
    error "floorplan: no macro for $role ($kind matching $pattern): [llength $names] found"
  }
  dict set found $role [lindex $names $rank]
}
set roles [dict keys $found]
if {[llength [lsort -unique [dict values $found]]] != [llength $roles]} {
  error "floorplan: two roles share a macro: $found"
}
set all_macros [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {[lsort [dict values $found]] ne $all_macros} {
  error "floorplan: macros without a role: [lmap m $all_macros { expr {$m in [dict values $found] ? [continue] : $m} }]"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# lower left corners: north row flush with the top edge, south row with the
# bottom edge, the slots flush with the east edge beside the LLR window
set places {}
set x $core_llx
foreach role $north_row {
  if {$role eq "axi"} {
    set x [expr {$x + $axi_window - $macro_gap}]
    continue
  }
  lassign [master_size [lindex [dict get $macro_roles $role] 0]] width height
  if {$role eq "metrics"} {
    set x [expr {$core_urx - $width}]
  }
  dict set places $role [list $x [expr {$core_ury - $height}]]
  set x [expr {$x + $width + $macro_gap}]
}
set x $core_llx
foreach role $south_row {
  lassign [master_size [lindex [dict get $macro_roles $role] 0]] width height
  dict set places $role [list $x $core_lly]
  set x [expr {$x + $width + $macro_gap}]
}
set south_end [expr {$x - $macro_gap}]
lassign $llr_window llr_low llr_high
set slot_x [expr {$core_urx - $small_height}]
set metrics_y [lindex [dict get $places metrics] 1]
set slot_a_y [expr {min($llr_high, $metrics_y - $macro_gap - $small_width)}]
set slot_b_y [expr {$llr_low - $small_width}]
dict set places slot_a [list $slot_x $slot_a_y]
dict set places slot_b [list $slot_x $slot_b_y]

set halo [expr {round($macro_halo * $dbu)}]
foreach role $roles {
  set inst [$block findInst [dict get $found $role]]
  lassign [dict get $places $role] x y
  set orient [lindex [dict get $macro_roles $role] 5]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x 0.005] * $dbu)}] [expr {round([snap $y 0.005] * $dbu)}]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "floorplan: %-10s %-9s %-5s (%.2f %.2f) (%.2f %.2f) %s" $role [lindex [dict get $macro_roles $role] 4] \
    $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getName]]
}

# every pair at least the gap apart, and inside the core
set boxes [lmap role $roles { list $role [[$block findInst [dict get $found $role]] getBBox] }]
foreach first $boxes {
  lassign $first role box
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: $role lies outside the core"
  }
  foreach second $boxes {
    lassign $second other next
    if {[string compare $role $other] >= 0} continue
    set dx [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]
    set dy [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]
    if {max($dx, $dy) < round($macro_gap * $dbu) - 1} {
      error [format "floorplan: %s and %s are %.1f um apart" $role $other [expr {max($dx, $dy) / double($dbu)}]]
    }
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages at the mouths of the narrow channels in each row
proc mouth {block left right inward depth halo} {
  set dbu [$block getDefUnits]
  set x1 [expr {[$left xMax] - round($halo * $dbu)}]
  set x2 [expr {[$right xMin] + round($halo * $dbu)}]
  if {$inward > 0} {
    set y1 [expr {min([$left yMax], [$right yMax]) + round($halo * $dbu)}]
    set y2 [expr {$y1 + round($depth * $dbu)}]
  } else {
    set y2 [expr {max([$left yMin], [$right yMin]) - round($halo * $dbu)}]
    set y1 [expr {$y2 - round($depth * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
foreach {row inward} [list [lsearch -all -inline -not $north_row axi] -1 $south_row 1] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [[$block findInst [dict get $found $left]] getBBox]
    set right_box [[$block findInst [dict get $found $right]] getBBox]
    if {[$right_box xMin] - [$left_box xMax] <= round($channel_width * $dbu)} {
      mouth $block $left_box $right_box $inward $mouth_depth $macro_halo
    }
  }
}
set slot_a_box [[$block findInst [dict get $found slot_a]] getBBox]
set slot_b_box [[$block findInst [dict get $found slot_b]] getBBox]

# pin windows: radio between the capture buffers, AXI4-Lite between history
# and metrics, LLR between the slots, test and clocks east of the south row
set capture_a_box [[$block findInst [dict get $found capture_a]] getBBox]
set capture_b_box [[$block findInst [dict get $found capture_b]] getBBox]
set history_box [[$block findInst [dict get $found history]] getBBox]
set metrics_box [[$block findInst [dict get $found metrics]] getBBox]
set windows [dict create \
  west [list [expr {[microns [$capture_b_box yMax]] + $macro_halo}] [expr {[microns [$capture_a_box yMin]] - $macro_halo}]] \
  north [list [expr {max([microns [$history_box xMax]], [microns [$metrics_box xMin]] - $axi_window) + $macro_halo}] \
    [expr {[microns [$metrics_box xMin]] - $macro_halo}]] \
  east [list [expr {[microns [$slot_b_box yMax]] + $macro_halo}] [expr {[microns [$slot_a_box yMin]] - $macro_halo}]] \
  south [list [expr {$south_end + $macro_halo}] [expr {$core_urx - $macro_halo}]]]
set sides {west left north top east right south bottom}
foreach {edge layer patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  lassign [dict get $windows $edge] low high
  if {$high - $low < 10.0} {
    error "floorplan: the $edge pin window is closed ($low to $high um)"
  }
  puts [format "floorplan: %-5s %s %4d pins from %.1f to %.1f um" $edge $layer [llength $names] $low $high]
  set_io_pin_constraint -pin_names $names -region [dict get $sides $edge]:$low-$high
}
place_pins -hor_layers Metal3 -ver_layers Metal4

set_routing_layers -signal $signal_layers
report_design_area
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
