source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
set revision $::env(REVISION)
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $::env(ECO_BASE)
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

# the base as routed
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set loop_before [loop_slack -corner slow]
remove_fillers
global_route -start_incremental
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
set base_cells [dict size $base_places]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# clock source of a net: the port or clock gate above it, through the tree's buffers
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set kind [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp* $kind]} {
      return [list gate [$driver getName]]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $kind]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
}

proc clock_domain {net} {
  set source [clock_source $net]
  while {[lindex $source 0] eq "gate"} {
    set source [clock_source [[[$::block findInst [lindex $source 1]] findITerm CLK] getNet]]
  }
  return [lindex $source 1]
}

# scan chains, followed from each scan_in port to the scan data pins and on
# to scan_out, through buffers, inverter pairs and hold delays
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $net $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_flop $inst]} {
        return [list flop $net $iterm]
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

proc scan_chains {} {
  set chains {}
  for {set index 0} {[set port [$::block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set flops {}
    set next [scan_successor [$port getNet]]
    while {[lindex $next 0] eq "flop"} {
      set inst [[lindex $next 2] getInst]
      lappend flops $inst
      set next [scan_successor [[$inst findITerm Q] getNet]]
    }
    if {[lindex $next 0] ne "port"} {
      error "eco: chain $index ends without reaching scan_out"
    }
    lappend chains $flops
  }
  return $chains
}
set chains [scan_chains]

# the scan input behind a chain's flop, and the net that feeds it
proc scan_link {inst} {
  lassign [scan_successor [[$inst findITerm Q] getNet]] kind net load
  if {$kind eq "port"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
        set net [$load getNet]
      }
    }
  }
  return [list $net $load]
}
set chains_before [lmap chain $chains { llength $chain }]

# leaves: nets that drive register clock pins, with their sink counts
set leaves {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    dict set leaves $net $sinks
  }
}

# the patch
source $::env(ECO_PATCH)
set touched {}
set added {}
set new_nets {}

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
      error "eco: net $name exists"
    }
    dict set ::new_nets $name $net
  }
  return [dict get $::new_nets $name]
}

proc new_inst {kind name} {
  set master [$::db findMaster $kind]
  if {$master eq "NULL"} {
    error "eco: no cell $kind"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend ::added $inst
  return $inst
}

# a net of the patch: new, a constant from a tie cell of the unit that
# takes it, or the routed base's
set ties {}
proc resolve {reference inst} {
  lassign $reference kind value
  switch $kind {
    new {
      return [new_net $value]
    }
    constant {
      set unit [expr {$inst eq {} ? {} : [regsub {\.[^.]*$} [$inst getName] {}]}]
      if {![dict exists $::ties "$value $unit"]} {
        set name eco_${::revision}_tie_[dict size $::ties]
        set tie [new_inst [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] $name]
        set net [new_net ${name}_net]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
        dict set ::ties "$value $unit" $net
      }
      return [dict get $::ties "$value $unit"]
    }
    net {
      set net [$::block findNet $value]
      if {$net eq "NULL"} {
        error "eco: no net $value in the base"
      }
      return [behind_port_buffer $net]
    }
  }
  error "eco: unknown reference $reference"
}

# an input port's net carries the same values as its buffer's output, and
# a new load on it would meet the port with no buffer between: such a load
# takes the buffer's output instead
proc behind_port_buffer {net} {
  set inputs 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  if {!$inputs} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  error "eco: input port net [$net getName] has no buffer to take a new load"
}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched $old 1
  }
  $iterm connect $net
  dict set ::touched $net 1
}

# new gates, then new flops as scan twins; clock pins wait for the placement
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
foreach gate $eco_gates {
  lassign $gate name kind connections
  new_inst $kind $name
}
foreach gate $eco_gates {
  lassign $gate name kind connections
  set inst [$block findInst $name]
  foreach connection $connections {
    lassign $connection pin reference
    attach [$inst findITerm $pin] [resolve $reference $inst]
  }
}
set clock_pins {}
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name kind connections
  if {![dict exists $twins $kind]} {
    error "eco: no scan twin for $kind"
  }
  set inst [new_inst [dict get $twins $kind] $name]
  lappend new_flops $inst
  foreach connection $connections {
    lassign $connection pin reference
    if {[lindex $reference 0] eq "clock"} {
      lappend clock_pins [list [$inst findITerm $pin] [lindex $reference 1]]
    } else {
      attach [$inst findITerm $pin] [resolve $reference $inst]
    }
  }
}

# changed pins of the kept registers and macros, and changed output ports
foreach change $eco_reconnect {
  lassign $change name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  if {[lindex $reference 0] eq "clock"} {
    lappend clock_pins [list [$inst findITerm $pin] [lindex $reference 1]]
  } else {
    attach [$inst findITerm $pin] [resolve $reference $inst]
  }
}
foreach change $eco_ports {
  lassign $change name reference
  set bterm [$block findBTerm $name]
  dict set touched [$bterm getNet] 1
  set net [resolve $reference {}]
  $bterm disconnect
  $bterm connect $net
  dict set touched $net 1
}

# first places: each new cell at the mean of the centres of the nets it
# connects, each net's centre the mean of its other pins, with the new cells
# among them taken at their last place; a net of more than eco_wide_net
# pins (a select that reaches every bit of a bus) is left out where the cell
# has narrower ones, since its centre would draw every cell of the bus to one
# spot far from the registers that they feed
set eco_wide_net 12
set places {}
foreach inst $added {
  dict set places $inst {}
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set centres {}
    set wide {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
      set sum_x 0
      set sum_y 0
      set count 0
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          set place [dict get $places $neighbour]
          if {$place eq {}} continue
        } else {
          set place [centre $neighbour]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
      if {!$count} continue
      set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      if {[llength [$net getITerms]] > $eco_wide_net} {
        lappend wide $centre
      } else {
        lappend centres $centre
      }
    }
    if {![llength $centres]} {
      set centres $wide
    }
    if {[llength $centres]} {
      set sum_x 0
      set sum_y 0
      foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
      }
      dict set places $inst [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places $inst]
  if {$place eq {}} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $place 0] - [$master getWidth] / 2}] [expr {[lindex $place 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# clock pins join the nearest leaf of their source with a free slot; the
# leaves were built to six sinks in the units that keep room for changes
set eco_leaf_limit 8
set joined {}
proc leaf_for {inst source} {
  set place [centre $inst]
  set best {}
  set best_distance {}
  dict for {net sinks} $::leaves {
    if {$sinks >= $::eco_leaf_limit} continue
    set leaf_source [clock_source $net]
    if {[lindex $source 0] eq "port"} {
      if {$leaf_source ne $source} continue
    } elseif {[lindex $leaf_source 0] ne "gate" || [lindex $leaf_source 1] ni [lrange $source 1 end]} {
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} continue
    set gap [distance $place [centre $driver]]
    if {$best eq {} || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq {}} {
    error "eco: no leaf of $source with a free slot for [$inst getName]"
  }
  return $best
}
foreach clock_pin $clock_pins {
  lassign $clock_pin iterm source
  set leaf [leaf_for [$iterm getInst] $source]
  attach $iterm $leaf
  dict incr leaves $leaf
  lappend joined [list [[$iterm getInst] getName] $leaf]
}

# new flops join the chain of their domain whose flop is nearest, behind
# that flop; never behind a synchronizer's first stage
set chain_domains [lmap chain $chains { clock_domain [[[lindex $chain 0] findITerm CLK] getNet] }]
set scan_enable [$block findNet scan_en]
foreach inst $new_flops {
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set place [centre $inst]
  set best {}
  set best_distance {}
  foreach chain $chains chain_domain $chain_domains {
    if {$chain_domain ne $domain} continue
    foreach flop $chain {
      if {[string match *first_stage* [$flop getName]]} continue
      set gap [distance $place [centre $flop]]
      if {$best eq {} || $gap < $best_distance} {
        set best $flop
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "eco: no chain of $domain for [$inst getName]"
  }
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    attach [$inst findITerm Q] [new_net eco_${revision}_q_[llength $added]]
  }
  lassign [scan_link $best] net load
  attach [$inst findITerm SCD] $net
  attach $load [[$inst findITerm Q] getNet]
  attach [$inst findITerm SCE] [[$best findITerm SCE] getNet]
  set chains [lmap chain $chains {
    set position [lsearch -exact $chain $best]
    expr {$position < 0 ? $chain : [linsert $chain [expr {$position + 1}] $inst]}
  }]
}

# registers that the revision drops leave their chain, which closes behind them
foreach name $eco_removed {
  set inst [$block findInst $name]
  set scan_data [[$inst findITerm SCD] getNet]
  lassign [scan_link $inst] net load
  attach $load $scan_data
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
    }
  }
  set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $inst }]
  odb::dbInst_destroy $inst
}

# sweep: gates, buffers and their antenna diodes left without loads go, in turn
set removed {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach net [dict keys $touched] {
    if {[catch {$net getName}]} continue
    if {[llength [$net getBTerms]]} continue
    set drivers {}
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst
      } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes $inst
      } else {
        incr loads
      }
    }
    if {$loads || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    if {[is_flop $driver] || [[$driver getMaster] isBlock] || [string match sg13g2_slgcp* [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [$other getSigType] ni {POWER GROUND}} {
        dict set touched $other 1
      }
    }
    foreach inst [concat $diodes [list $driver]] {
      if {[lsearch -exact $added $inst] >= 0} {
        set added [lsearch -all -inline -not -exact $added $inst]
      } else {
        lappend removed [$inst getName]
      }
      odb::dbInst_destroy $inst
    }
    dict unset touched $net
    odb::dbNet_destroy $net
    set sweeping 1
  }
}
global_connect

# legal sites for the new cells alone, with every base cell locked
# meanwhile; the limit is in um, x then y
set eco_displacement {40 20}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco_displacement

# the new cells come from synthesis at their smallest sizes: size and buffer
# them (and them alone, every base cell held) for slew and setup on the
# placement's wires, then legalize what that added; the margin covers the
# routed wires and sign-off's extraction, which found 0.26 ns more on the
# gear revision's loop than the placement's estimate
set eco_setup_margin 0.4
set untouched {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
set before_sizing [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
# repair may have taken some of the new cells out again
set added [lmap inst $added { expr {[catch {$inst getName}] ? [continue] : $inst} }]
foreach inst [$block getInsts] {
  if {![dict exists $statuses $inst] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
foreach inst $untouched {
  $inst setDoNotTouch 0
}
puts "eco: sizing of the new cells added [expr {[llength [$block getInsts]] - $before_sizing}] buffers"
detailed_placement -max_displacement $eco_displacement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_places $name]} continue
  lassign [dict get $base_places $name] x y status kind
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    lappend moved $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
    }
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [$iterm getNet] 1
    }
  }
}

# the touched nets lose their wires and are routed again
set rerouted 0
foreach net [dict keys $touched] {
  if {[catch {$net getName}]} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set unrouted 0
foreach net [dict keys $touched] {
  if {[catch {$net getName}] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# timing after the change; a repair runs only where the change broke it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set repaired no
foreach {corner delay} {slow max fast min} {
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    if {[get_property $path slack] < 0} {
      set repaired yes
    }
  }
}
# the paths that broke, if any, as the change left them
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/eco_before_repair_setup.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/eco_before_repair_hold.txt
# the clock trees and macros keep their places and sizes through the repair
set held {}
foreach inst [$block getInsts] {
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [[$inst getMaster] isBlock]} {
    lappend held [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  }
}
if {$repaired} {
  foreach item $held {
    lassign $item inst status untouchable
    if {$status eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    $inst setDoNotTouch 1
  }
  repair_routed_timing -skip_layers -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -droute_end_iter $route_iterations]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} {
      if {[lsearch -exact $added $inst] < 0} {
        lappend added $inst
      }
      continue
    }
    lassign [dict get $base_places $name] x y status kind
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [[$inst getMaster] getName] ne $kind} {
      lappend moved $name
    }
  }
  foreach item $held {
    lassign $item inst status untouchable
    $inst setPlacementStatus $status
    $inst setDoNotTouch $untouchable
  }
}

# no clock tree cell or macro may have moved
set held_moved 0
foreach item $held {
  set inst [lindex $item 0]
  if {[lsearch -exact $moved [$inst getName]] >= 0} {
    incr held_moved
  }
}

filler_placement $fill_cells
check_placement
global_connect
checkpoint 8_final

drt::check_drc -output_file $reports/8_final_drc.rpt
set file [open $reports/8_final_drc.rpt]
set violations [regexp -all -line {violation type} [read $file]]
close $file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set loop_after [loop_slack -corner slow]
report_stage 8_final [list "router_drc_violations $violations" "eco_revision $revision"]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/8_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/8_hold.txt

# the change report: names, leaves, chains and the loop's slack
set added_names [lmap inst $added { $inst getName }]
set lines [list "revision $revision" "base_cells $base_cells" \
  [format "added %d" [llength $added_names]] [format "moved %d" [llength $moved]] [format "removed %d" [llength $removed]] \
  [format "changed_pct %.3f" [expr {100.0 * ([llength $added_names] + [llength $moved]) / $base_cells}]] \
  "nets_rerouted $rerouted" "nets_unrouted $unrouted" "timing_repair $repaired" "router_drc_violations $violations" \
  "clock_tree_or_macros_moved $held_moved"]
foreach inst $added {
  lappend lines "added_cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name $moved {
  lappend lines "moved_cell $name"
}
foreach name $removed {
  lappend lines "removed_cell $name"
}
foreach pair $joined {
  lassign $pair name leaf
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  lappend lines "leaf $name [$leaf getName] sinks $sinks"
}
set chains_after [lmap chain [scan_chains] { llength $chain }]
set index 0
foreach before $chains_before after $chains_after domain $chain_domains {
  lappend lines [format "chain %d %s flops %d before %d" $index $domain $after $before]
  incr index
}
lappend lines "canceller_loop before $loop_before after $loop_after"
set text [join $lines \n]
puts $text
set file [open $reports/eco.txt w]
puts $file $text
close $file
