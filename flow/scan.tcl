source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no net scan_en"
}

# each flop becomes its scan twin; until the chains are stitched a flop
# shifts its own output, so the scan mux stays transparent in both modes
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set counts {}
foreach inst [$block getInsts] {
  set kind [[$inst getMaster] getName]
  if {![dict exists $twins $kind]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block ${name}_scan_q]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $kind]] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCD] connect [dict get $connections Q]
  [$twin findITerm SCE] connect $scan_en
  dict incr counts $kind
}
dict for {kind count} $counts {
  puts [format "scan: %6d %s replaced by %s" $count $kind [dict get $twins $kind]]
}

# inferred clock gates come with the test enable tied off
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net eq $scan_en} continue
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan: $gates clock gates take scan_en on their test enable"

set left [lmap inst [$block getInsts] {
  expr {[dict exists $twins [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
  error "scan: [llength $left] flops left, such as [lindex $left 0]"
}
write_db $out/2_scan.odb
write_def $out/2_scan.def
