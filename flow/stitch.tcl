source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/4_3_detail.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  if {[info exists ::roots($net)]} {
    return $::roots($net)
  }
  set root {}
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[string match sg13g2_slgcp* $kind]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $kind]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } else {
        error "stitch: clock net [$net getName] is driven by $kind"
      }
    }
  }
  set ::roots($net) $root
  return $root
}

# level of a net in shift, where test_mode is 1, if it follows test_mode
# through buffers and inverters
proc test_mode_level {net} {
  foreach bterm [$net getBTerms] {
    return [expr {[$bterm getName] eq "test_mode" ? 1 : {}}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [[$inst getMaster] getName]
    if {[regexp {^sg13g2_buf_} $kind]} {
      return [test_mode_level [[$inst findITerm A] getNet]]
    } elseif {[regexp {^sg13g2_inv_} $kind]} {
      set level [test_mode_level [[$inst findITerm A] getNet]]
      return [expr {$level eq {} ? {} : 1 - $level}]
    }
  }
  return {}
}

# Flops that drive a reset pin in shift stay out of the chains, together with
# their synchronizer's first stage, because shifting through them would reset
# their neighbours in the chain. A multiplexer selected by test_mode passes
# only its test input, so the reset bypasses end the search there.
set reset_sources {}
set pending {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      lappend pending $net
    }
  }
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_sdfrbp* [$master getName]]} {
      dict set reset_sources $inst 1
    } elseif {[string match sg13g2_mux2_* [$master getName]]
              && [set level [test_mode_level [[$inst findITerm S] getNet]]] ne {}} {
      lappend pending [[$inst findITerm [expr {$level ? "A1" : "A0"}]] getNet]
    } elseif {![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $reset_sources [$iterm getInst]]} {
      dict set reset_sources $inst 1
    }
  }
}

# in shift a flop outside the chains loads 1, the released level of the
# reset synchronizers that these are; its own D would bring the other
# domain's timing onto the scan input
set report {}
set tie_master [$db findMaster sg13g2_tiehi]
foreach inst [dict keys $reset_sources] {
  set tie [odb::dbInst_create $block $tie_master [$inst getName]_scan_tie]
  set box [$inst getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  set high [odb::dbNet_create $block [$inst getName]_scan_high]
  [$tie findITerm L_HI] connect $high
  set scan_data [$inst findITerm SCD]
  $scan_data disconnect
  $scan_data connect $high
  lappend report [format "unchained %s" [$inst getName]]
}

# flops by domain
set domains {core_clk {} s_axi_aclk {} radio_clk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  if {[dict exists $reset_sources $inst]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "stitch: [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a serpentine through flops {inst x y}, in bands of four rows, upward or downward
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops band upward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap flop $row { lindex $flop 0 }]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# a chain runs up its strip's west half and down its east half, so that
# both ends are near the south edge where the scan ports are
proc chain_order {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $flops $half end] $band 0]]
}

proc second_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfrbp* [[$next getMaster] getName]]} {
      return $next
    }
  }
  error "stitch: [$inst getName] has no second stage"
}

# a synchronizer's second stage follows its first, so that no chain ends
# on a first stage and the first stage feeds nothing outside its synchronizer
proc keep_synchronizers {order} {
  set seconds {}
  foreach inst $order {
    if {[string match *first_stage* [$inst getName]]} {
      dict set seconds $inst [second_stage $inst]
    }
  }
  set moved [dict values $seconds]
  set result {}
  foreach inst $order {
    if {$inst in $moved} continue
    lappend result $inst
    if {[dict exists $seconds $inst]} {
      lappend result [dict get $seconds $inst]
    }
  }
  if {[llength $result] != [llength $order]} {
    error "stitch: a second stage lies in another domain"
  }
  return $result
}

# core_clk takes the strips of equal count from west to east that the scan
# ports leave after the AXI and radio domains' own chains
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    incr scan_ports
  }
}
set core_chains [expr {$scan_ports - 2}]
set core [lsort -integer -index 1 [dict get $domains core_clk]]
set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
set strips {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend strips [lrange $core [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
}

# a second stage that falls into the next strip joins its first stage's
set moves 0
for {set index 0} {$index < $core_chains} {incr index} {
  foreach flop [lindex $strips $index] {
    set inst [lindex $flop 0]
    if {![string match *first_stage* [$inst getName]]} continue
    set second [second_stage $inst]
    if {[lsearch -exact -index 0 [lindex $strips $index] $second] >= 0} continue
    for {set other 0} {$other < $core_chains} {incr other} {
      set position [lsearch -exact -index 0 [lindex $strips $other] $second]
      if {$position >= 0} break
    }
    if {$position < 0} {
      error "stitch: the second stage of [$inst getName] is not on core_clk"
    }
    set moved [lindex $strips $other $position]
    lset strips $other [lreplace [lindex $strips $other] $position $position]
    lset strips $index [concat [lindex $strips $index] [list $moved]]
    incr moves
  }
}
puts "stitch: $moves second stages moved to their first stage's chain"

set chains {}
foreach strip $strips {
  lappend chains [list core_clk [keep_synchronizers [chain_order $strip $band]]]
}
lappend chains [list axi_clk [keep_synchronizers [chain_order [dict get $domains s_axi_aclk] $band]]]
lappend chains [list radio_clk [keep_synchronizers [chain_order [dict get $domains radio_clk] $band]]]

# port buffers, placed at their ports and legalized below
set buffer_master [$db findMaster sg13g2_buf_4]
proc port_buffer {name bterm} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# a constant net left without loads goes, with its tie cell and the buffers
# and inverters between them
proc sweep_constant {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set kind [[$driver getMaster] getName]
    set next NULL
    if {[regexp {^sg13g2_(buf|inv)_} $kind]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match sg13g2_tie* $kind]} {
      error "stitch: a scan output was driven by $kind"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitching
set port_buffers {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch: no scan port $index"
  }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set buffer [port_buffer scan_in_buffer_$index $scan_in]
  lappend port_buffers $buffer
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm X] connect $previous

  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # the RTL's tie-low behind the output buffer gives way to the last flop
  set out_net [$scan_out getNet]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
    error "stitch: scan_out\[$index\] has no output buffer"
  }
  lappend port_buffers $driver
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $previous
  sweep_constant $tie_net

  set last [lindex $order end]
  if {[string match *first_stage* [$last getName]]} {
    error "stitch: chain $index ends on [$last getName]"
  }
  if {[llength $order] > $chain_limit} {
    puts "stitch: chain $index holds [llength $order] flops, over the limit of $chain_limit"
  }
  lappend report [format "chain %2d %-9s flops %5d first %s last %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [$last getName]]
  incr index
}

# repair would take the port buffers out again, since they drive one pin
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}

# legal rows for the port buffers, then fanout and slew on the new nets,
# which builds scan_en's buffer tree anew if stitching broke it
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# scan_en tree
set enable_buffers 0
set enable_loads 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr enable_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr enable_loads
    }
  }
}
lappend report [format "scan_en buffers %d loads %d" $enable_buffers $enable_loads]

set text [join $report \n]
puts $text
set file [open $reports/5_stitch.txt w]
puts $file $text
close $file

write_db $out/5_stitch.odb
write_def $out/5_stitch.def
