# the layout comes in DEF and its slow extraction in SPEF, which may be
# "placement" for a layout that is not routed yet
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach name {PDK_ROOT FLOW_HOME DEF SPEF} {
  if {![info exists ::env($name)]} {
    fail "clock_tree: $name is not set"
    exit 1
  }
}
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# views at the slow corner, functional mode
set sdc [file dirname [info script]]/../constraints/tsr.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set inputs [list $tech_lef $cell_lef {*}$sram_lefs {*}$slow_libs $::env(DEF) $sdc]
if {$::env(SPEF) ne "placement"} {
  lappend inputs $::env(SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "clock_tree: cannot read $file"
    exit 1
  }
}
set ::env(SIGNOFF_MODE) func
if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_def $::env(DEF)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {$::env(SPEF) eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(SPEF)
  }
} message]} {
  fail "clock_tree: $message"
  exit 1
}

# parasitics on every driven net; an input port that drives nothing has none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  fail "parasitics: unparsed annotation report"
}
# a driver counts when its net has a load: a cell input or an output port
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}
set bare {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line all driver]} continue
  set port [[ord::get_db_block] findBTerm $driver]
  if {$port ne "NULL"} {
    if {[$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]]} {
      lappend bare $driver
    }
    continue
  }
  set iterm NULL
  set slash [string last / $driver]
  foreach name [list [string range $driver 0 [expr {$slash - 1}]] [string map {\\ {}} [string range $driver 0 [expr {$slash - 1}]]]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $driver [expr {$slash + 1}] end]]
      break
    }
  }
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![net_loads [$iterm getNet]]} {
    incr unloaded
    continue
  }
  lappend bare $driver
}
puts "parasitics: $unloaded drivers without a load and without parasitics left out"

if {[llength $bare]} {
  fail "parasitics: [llength $bare] loaded drivers without parasitics, such as [join [lrange $bare 0 4] {, }]"
}

# insertion and skew by domain
# skew: the spread of the sinks' rising arrivals, all from the late analysis so the derates add none
set domains {core_clk axi_clk radio_clk}
set insertion_limit 2.7
set skew_limit 0.6
set domain_of {}
foreach domain $domains {
  if {[get_clocks -quiet $domain] eq ""} {
    fail "domain $domain: no such clock"
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock $domain -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "domain $domain: sink $name has no arrival ($arrival)"
      continue
    }
    if {[dict exists $domain_of $name]} {
      fail "domain $domain: sink $name is also in [dict get $domain_of $name]"
    }
    dict set domain_of $name $domain
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    fail "domain $domain: no sinks"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]
  puts [format "domain %s sinks %d insertion_min %.3f insertion_max %.3f skew %.3f" \
    $domain [llength $arrivals] $earliest $latest $skew]
  if {$domain eq "core_clk" && $latest > $insertion_limit} {
    fail [format "domain %s insertion_max %.3f above %.1f" $domain $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "domain %s skew %.3f above %.1f" $domain $skew $skew_limit]
  }
}
set registers [llength [all_registers -clock_pins]]
if {$registers != [dict size $domain_of]} {
  fail "domains: [expr {$registers - [dict size $domain_of]}] of $registers register clock pins in no domain"
}

# leaves: nets that drive register clock pins, with each sink's pin location
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaves {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict lappend leaves [[$iterm getNet] getName] \
    [list [[$iterm getInst] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [get_full_name $pin]]
}

# leaf limits; the canceller, combiner and register unit keep two slots a
# leaf for the flops of later functional changes; a revision that has taken
# them in is held to the full limit (RESERVED_LIMIT)
set leaf_limit 8
set reserved_limit 6
if {[info exists ::env(RESERVED_LIMIT)]} {
  set reserved_limit $::env(RESERVED_LIMIT)
}
set reserved_units {u_canceller.* u_combiner.* u_regs.*}
set limits {}
set largest 0
set over 0
dict for {net sinks} $leaves {
  set limit $leaf_limit
  foreach sink $sinks {
    foreach pattern $reserved_units {
      if {[string match $pattern [lindex $sink 0]]} {
        set limit $reserved_limit
      }
    }
  }
  dict set limits $net $limit
  set largest [expr {max($largest, [llength $sinks])}]
  if {[llength $sinks] > $limit} {
    fail "leaf $net sinks [llength $sinks] above $limit"
    incr over
  }
}
puts "leaves [dict size $leaves] sinks $registers largest $largest over_limit $over"

# free slots near each planned change, on the leaves with a sink within reach
# of one of its cells (centre to centre), counted up to the full leaf limit
# because the reserved limit keeps that room for these flops; CHANGES can
# name other cells, as pairs of a change and its glob patterns
# planned flops of each late change: the gear-shift's sample counter, and the
# erasure threshold with its core-domain copy
set changes {gear_shift {u_canceller.u_lms.*} erasure_threshold {u_regs.* u_combiner.*}}
set planned_flops {gear_shift 8 erasure_threshold 16}
if {[info exists ::env(CHANGES)]} {
  set changes $::env(CHANGES)
}
set reach 50.0
set bin 10.0
set offsets {}
set span [expr {int(ceil($reach / $bin))}]
for {set i -$span} {$i <= $span} {incr i} {
  for {set j -$span} {$j <= $span} {incr j} {
    if {hypot(max(abs($i) - 1, 0), max(abs($j) - 1, 0)) * $bin <= $reach} {
      lappend offsets [list $i $j [expr {hypot($i, $j)}]]
    }
  }
}
set offsets [lsort -real -index 2 $offsets]

proc within_reach {x y cells} {
  set column [expr {int(floor($x / $::bin))}]
  set row [expr {int(floor($y / $::bin))}]
  foreach offset $::offsets {
    set key "[expr {$column + [lindex $offset 0]}] [expr {$row + [lindex $offset 1]}]"
    if {![dict exists $cells $key]} continue
    foreach point [dict get $cells $key] {
      if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::reach} {
        return 1
      }
    }
  }
  return 0
}

foreach {change patterns} $changes {
  # new flops go among the standard cells, so macros are left out
  set cells {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend cells "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" [list $x $y]
    incr count
  }
  if {!$count} {
    fail "change $change: no cell matches $patterns"
    continue
  }

  set near 0
  set free_slots 0
  dict for {net sinks} $leaves {
    set found 0
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign $sink name x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {!$found && [within_reach $x $y $cells]} {
        set found 1
      }
    }
    if {!$found} continue
    incr near
    set limit [dict get $limits $net]
    set free [expr {$leaf_limit - [llength $sinks]}]
    set free_slots [expr {$free_slots + max($free, 0)}]
    set domain none
    if {[dict exists $domain_of [lindex $sinks 0 3]]} {
      set domain [dict get $domain_of [lindex $sinks 0 3]]
    }
    puts [format "leaf %s %s domain %s sinks %d limit %d free %d at %.1f %.1f" $change $net \
      $domain [llength $sinks] $limit $free \
      [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  }
  set needed [expr {2 * [dict get $planned_flops $change]}]
  puts "change $change cells $count leaves $near free_slots $free_slots needed $needed"
  if {!$near} {
    fail "change $change: no leaf within $reach um of its $count cells"
  } elseif {$free_slots < $needed} {
    fail "change $change: $free_slots free leaf slots, under twice its planned flops ($needed)"
  }
}

# the canceller's loop keeps a tenth of the period for the gear-shift
set registers {}
foreach cell [all_registers -cells] {
  if {[string match {u_canceller.u_lms.*} [get_full_name $cell]]} {
    lappend registers $cell
  }
}
set worst [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 1]
if {![llength $worst]} {
  fail "canceller_loop: no path among [llength $registers] registers"
} else {
  set slack [get_property [lindex $worst 0] slack]
  # the base keeps a tenth of the period; a revision that holds the
  # gear-shift has spent it, and is held to non-negative slack (LOOP_MARGIN_NS)
  set margin [expr {0.1 * 7.8125}]
  if {[info exists ::env(LOOP_MARGIN_NS)]} {
    set margin $::env(LOOP_MARGIN_NS)
  }
  puts [format "canceller_loop slack_ns %.3f margin_ns %.3f" $slack $margin]
  if {$slack < $margin} {
    fail [format "canceller_loop: slack %.3f ns under %.3f ns" $slack $margin]
  }
}

if {$failures} {
  puts "FAIL clock_tree: failures $failures on $::env(DEF)"
  exit 1
}
puts "check clock_tree: passed on $::env(DEF)"
