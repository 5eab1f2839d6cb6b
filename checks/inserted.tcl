# The layout's share of the cells: every cell that the layout inserted for
# repair (buffers, resized copies, hold and port buffers), counted by the unit
# whose logic it serves, and every driver without a load. DEF is the routed
# layout, REPORT the file that gets the counts.
#
# A repair cell belongs to the unit of the net it buffers: the first net
# behind its input that carries a unit's name, or the unit of that net's
# synthesized driver; repair cells in series are followed back to the first
# synthesized driver. Nets of the top (resets, clock gate enables of the top)
# and of ports (scan enable, test mode, inputs) are counted apart.
#
# It fails on a driver whose net has no load (no input pin and no output
# port), and on a layout that can't be read or has no repair cells to count.
source [file dirname [info script]]/../flow/settings.tcl

set units {u_capture.u_spectrum u_capture u_canceller.u_notches u_canceller u_search.g_lane u_search
  u_combiner u_regs u_radio_in}
set kinds {rebuffer remap fanout hold load_slew max_cap max_length split wire input output}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach unit $::units {
    if {[string first "$unit." $name] == 0 || [string first "${unit}\[" $name] == 0} {
      return $unit
    }
  }
  return ""
}

proc repair_kind {name} {
  if {[regexp {^([a-z_]+?)_?(\d+)$} $name all kind] && $kind in $::kinds} {
    return $kind
  }
  return ""
}

# the unit served by a repair cell, following repair cells back
proc served_unit {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set next ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set unit [unit_of [$net getName]]
      if {$unit ne ""} {
        return $unit
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set unit [unit_of [$source getName]]
        if {$unit ne ""} {
          return $unit
        }
        if {[repair_kind [$source getName]] ne ""} {
          set next $source
        } else {
          return top
        }
      }
      if {$next eq "" && [llength [$net getBTerms]]} {
        return port
      }
      break
    }
    if {$next eq ""} {
      return undriven
    }
    set inst $next
  }
  error "inserted: no synthesized driver within 200 repair cells of [$inst getName]"
}

if {![file readable $::env(DEF)]} {
  error "inserted: $::env(DEF) can't be read"
}
set db [odb::dbDatabase_create]
odb::read_lef $db $::tech_lef
odb::read_lef $db $::cell_lef
foreach lef $::sram_lefs {
  odb::read_lef $db $lef
}
set block [[odb::read_def [$db getTech] $::env(DEF)] getBlock]

set counts [dict create]
set total 0
set cells 0
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} continue
  incr cells
  set kind [repair_kind [$inst getName]]
  if {$kind ne ""} {
    dict incr counts "[served_unit $inst] $kind"
    incr total
  }
  if {[$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {OUTPUT INOUT}} {
        incr loads
      }
    }
    if {!$loads} {
      lappend unloaded "[$inst getName] ([$master getName], net [$net getName])"
    }
  }
}
if {$total == 0} {
  error "inserted: $::env(DEF) holds no repair cells to count"
}

set report [open $::env(REPORT) w]
puts $report "# repair cells of $::env(DEF) by the unit they serve (checks/inserted.tcl)"
puts $report [format "%-24s %8s  %s" unit cells kinds]
set by_unit [dict create]
dict for {key count} $counts {
  lassign $key unit kind
  dict incr by_unit $unit $count
  dict lappend kinds_of $unit "$kind $count"
}
foreach unit [lsort [dict keys $by_unit]] {
  puts $report [format "%-24s %8d  %s" $unit [dict get $by_unit $unit] [join [lsort -integer -decreasing -index 1 [dict get $kinds_of $unit]] ", "]]
}
puts $report [format "%-24s %8d  of %d placed cells and macros" total $total $cells]
puts $report "drivers without a load: [llength $unloaded]"
foreach driver $unloaded {
  puts $report "  $driver"
}
close $report
puts "inserted: $total repair cells of $cells, [llength $unloaded] drivers without a load (report $::env(REPORT))"
if {[llength $unloaded]} {
  puts "FAIL inserted: [llength $unloaded] drivers without a load, such as [join [lrange $unloaded 0 4] {; }]"
  exit 1
}
