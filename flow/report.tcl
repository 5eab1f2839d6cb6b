proc checkpoint {name} {
  write_db $::out/$name.odb
  write_def $::out/$name.def
}

proc timing_lines {corner delay} {
  set lines {}
  foreach group {core_clk axi_clk radio_clk asynchronous {gated clock} {path delay}} {
    set worst [find_timing_paths -corner $corner -path_delay $delay -path_group [list $group] -group_path_count 1]
    set failing [find_timing_paths -corner $corner -path_delay $delay -path_group [list $group] \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach end $failing {
      set tns [expr {$tns + [get_property $end slack]}]
    }
    set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    lappend lines [format "%s %s %s wns_ns %s tns_ns %.2f failing %d" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $corner [string map {" " _} $group] $wns $tns [llength $failing]]
  }
  return $lines
}

# worst path of the canceller's loop, from and to its LMS registers
proc loop_slack {args} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match {u_canceller.u_lms.*} [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set worst [find_timing_paths {*}$args -path_delay max -from $registers -to $registers -group_path_count 1]
  return [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
}

proc report_stage {stage {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_fill* [$master getName]]} {
      incr fill
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set lines [list [format "stage %s" $stage] \
    [format "cells %d" $cells] \
    [format "fill_cells %d" $fill] \
    [format "cell_area_um2 %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
  foreach {corner delay} {slow max fast max slow min fast min} {
    lappend lines {*}[timing_lines $corner $delay]
  }
  lappend lines [format "setup slow canceller_loop wns_ns %s" [loop_slack -corner slow]]
  lappend lines {*}$extra
  set text [join $lines \n]
  puts $text
  set file [open $::reports/$stage.txt w]
  puts $file $text
  close $file
}
