# the layout to check comes in the environment variable DEF
source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set axi_window [axi_window_width $block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name problems summary} {
  if {[llength $problems]} {
    foreach problem $problems {
      puts "FAIL $name $problem"
    }
    incr ::failures
  } else {
    puts "check $name: $summary"
  }
}
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# utilization and outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / $core_area}]
set ratio [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {$utilization > $placed_utilization} {
  lappend problems [format "utilization %.1f%% above %.0f%%" [expr {100 * $utilization}] [expr {100 * $placed_utilization}]]
}
if {abs($ratio - $aspect) > 0.01 * $aspect} {
  lappend problems [format "core aspect %.3f, not %.3f" $ratio $aspect]
}
if {[$core xMin] - [$die xMin] < round($core_margin * $dbu) || [$core yMin] - [$die yMin] < round($core_margin * $dbu)
    || [$die xMax] - [$core xMax] < round($core_margin * $dbu) || [$die yMax] - [$core yMax] < round($core_margin * $dbu)} {
  lappend problems "core less than $core_margin um inside the die"
}
verdict utilization $problems [format "%.1f%% of a %.0f x %.0f um core" [expr {100 * $utilization}] \
  [microns [$core dx]] [microns [$core dy]]]

# macros: each role found once, on its edge, in its orientation, pins inward
set inward {north {0 -1} south {0 1} east {-1 0} west {1 0}}
set problems {}
set placed {}
set widths {}
foreach {role spec} $macro_roles {
  lassign $spec kind pattern excluded rank edge orient
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $kind || ![regexp $pattern $name]} continue
    if {$excluded ne "" && [regexp $excluded $name]} continue
    lappend names $name
  }
  set names [lsort -unique $names]
  if {$rank >= [llength $names]} {
    lappend problems "macro $role: none found"
    continue
  }
  set inst [$block findInst [lindex $names $rank]]
  set box [$inst getBBox]
  dict set placed $role $box
  dict set widths $role [microns [[$inst getMaster] getWidth]]
  if {[$inst getOrient] ne $orient} {
    lappend problems "macro $role [$inst getName] orientation [$inst getOrient], not $orient"
  }
  set off [dict get {north {yMax yMax} south {yMin yMin} east {xMax xMax} west {xMin xMin}} $edge]
  if {abs([$box [lindex $off 0]] - [$core [lindex $off 1]]) > $dbu} {
    lappend problems "macro $role [$inst getName] is not on the $edge edge"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  lassign [dict get $inward $edge] dx dy
  set facing_x [expr {$sum_x / max($count, 1) - ([$box xMin] + [$box xMax]) / 2.0}]
  set facing_y [expr {$sum_y / max($count, 1) - ([$box yMin] + [$box yMax]) / 2.0}]
  if {$dx * $facing_x + $dy * $facing_y <= 0} {
    lappend problems "macro $role [$inst getName] orientation [$inst getOrient] turns its pins away from the core"
  }
  set halo [$inst getHalo]
  set least [expr {round($macro_halo * $dbu)}]
  if {$halo eq "NULL" || [$halo xMin] < $least || [$halo yMin] < $least || [$halo xMax] < $least || [$halo yMax] < $least} {
    lappend problems "macro $role [$inst getName] has no halo of $macro_halo um"
  }
}
set macro_count [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? 1 : [continue]} }]]
if {$macro_count != [dict size $placed]} {
  lappend problems "macro count $macro_count, roles [dict size $placed]"
}
verdict macros $problems "[dict size $placed] on their edges and in their orientations, pins inward, halos of $macro_halo um"

# the core holds the north row: its SRAMs and the AXI4-Lite pin window side
# by side with the gaps between them, and a halo at either end
set problems {}
set need [expr {2 * $macro_halo + ([llength $north_row] - 1) * $macro_gap}]
foreach role $north_row {
  if {$role eq "axi"} {
    set need [expr {$need + $axi_window}]
  } elseif {[dict exists $widths $role]} {
    set need [expr {$need + [dict get $widths $role]}]
  } else {
    lappend problems "no macro for $role, so the north row can't be measured"
  }
}
set core_width [microns [$core dx]]
if {$core_width < $need} {
  lappend problems [format "core %.2f um wide, the north row needs %.2f um" $core_width $need]
}
verdict north_row $problems [format "core %.2f um wide, the north row needs %.2f um" $core_width $need]

# soft blockages at the mouths of narrow channels
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set problems {}
set channels 0
foreach row [list [lsearch -all -inline -not $north_row axi] $south_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {![dict exists $placed $left] || ![dict exists $placed $right]} continue
    set left_box [dict get $placed $left]
    set right_box [dict get $placed $right]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {$gap > round($channel_width * $dbu)} continue
    incr channels
    set mouth_x [expr {([$left_box xMax] + [$right_box xMin]) / 2}]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= $mouth_x && [$box xMax] >= $mouth_x} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "channel between $left and $right has no soft blockage at its mouth"
    }
  }
}
verdict blockages $problems "$channels channel mouths under [llength $soft] soft blockages"

# pins on their edges and layers
set sides {west xMin north yMax east xMax south yMin}
set problems {}
set pins 0
foreach {edge layer patterns} $pin_groups {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr pins
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend problems "pin $name is not placed"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set side [dict get $sides $edge]
        if {[[$box getTechLayer] getName] ne $layer} {
          lappend problems "pin $name on [[$box getTechLayer] getName], not $layer"
        }
        if {[$box $side] != [$die $side]} {
          lappend problems "pin $name is not on the $edge edge"
        }
      }
    }
  }
}
set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]} }]]
if {$pins != $signal_ports} {
  lappend problems "$pins pins in the groups, $signal_ports signal ports"
}
verdict pins $problems "$pins on their edges and layers"

# no signal routing above Metal5
set problems {}
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set limit [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
if {$top_level > $limit} {
  lappend problems "the signal layers reach $top_layer"
}
set def [open $::env(DEF)]
set section {}
while {[gets $def line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS) } $line all section]} continue
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    set section {}
  } elseif {$section eq "NETS" && [regexp {(?:ROUTED|FIXED|COVER|NEW) (\w+)} $line all layer]} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found ne "NULL" && [$found getRoutingLevel] > $limit} {
      lappend problems "a signal wire on $layer"
      set section {}
    }
  } elseif {$section eq "SPECIALNETS" && [regexp {TopMetal2} $line]} {
    lappend problems "a supply wire on TopMetal2, which is the chip's"
    set section {}
  }
}
close $def
verdict layers $problems "signals on $signal_layers, nothing on TopMetal2"

# scan chains: one clock domain each, at most the limit of flops
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set steps 0} {$net ne "NULL" && $steps < 64} {incr steps} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return unknown
}
set chain_of {}
set scan_flops 0
set problems {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  incr scan_flops
  set net [$scan_data getNet]
  set source NULL
  for {set steps 0} {$net ne "NULL" && $steps < 16} {incr steps} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set from [$driver getInst]
    if {[$from findITerm SCD] ne "NULL"} {
      set source $from
      break
    }
    set input [$from findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$source ne "NULL" && $source ne $inst} {
    dict set chain_of $inst $source
  }
}
set heads {}
set linked [dict values $chain_of]
foreach inst [dict keys $chain_of] {
  if {$inst ni $linked} {
    lappend heads $inst
  }
}
set chains 0
foreach tail $heads {
  incr chains
  set flops 1
  set domains [list [clock_root [$tail findITerm CLK]]]
  set inst $tail
  while {[dict exists $chain_of $inst] && $flops <= $scan_flops} {
    set inst [dict get $chain_of $inst]
    incr flops
    lappend domains [clock_root [$inst findITerm CLK]]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    lappend problems "chain ending at [$tail getName] mixes the clocks $domains"
  }
  if {$flops > $chain_limit} {
    lappend problems "chain ending at [$tail getName] holds $flops flops, over $chain_limit"
  }
}
verdict chains $problems [expr {$chains ? "$chains chains in one domain each, at most $chain_limit flops" : \
  "none stitched yet, $scan_flops scan flops shift their own output"}]

if {$failures} {
  puts "FAIL floorplan: $failures checks failed on $::env(DEF)"
  exit 1
}
puts "check floorplan: all passed on $::env(DEF)"
