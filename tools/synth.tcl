# a revision names the operator choices of the synthesis that it is patched
# from; the base passes -
lassign $argv out_dir lanes threads like
set sources [lrange $argv 4 end]
source [file dirname [info script]]/../flow/settings.tcl
file mkdir $out_dir

set_thread_count $threads

# slow corner, SRAMs last since the first library sets the units
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef -tech $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# cells kept out of the netlist: scan flops come with scan insertion, latches
# and three-state cells are not in the design, delay cells belong to hold
# repair, and sg13g2_slgcp_1 is the only clock gate
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad*}

# registers pair by name with the RTL; only banks of 16 bits and more get a
# clock gate, since smaller ones saved less area than their gates took
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1 -not_behind_gates -min_bits 16
set_keep_hierarchy -all -across

read_rtl -top tsr -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/tsr.sdc
read_sdc constraints/synthesis.sdc

# a revision builds its operators as the synthesis of the layout that it
# patches built them, so that the proofs of the patched layout against the
# revision's synthesis meet the same arithmetic; every run reports its choices
if {$like ne "-"} {
  synthesize -stages $out_dir/stages -like $like
} else {
  synthesize -stages $out_dir/stages
}
report_choices > $out_dir/choices.txt
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/tsr.v
report_estimate -path_count 4 > $out_dir/estimate.txt
report_results > $out_dir/results.txt
report_design_area > $out_dir/area.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# cells of each unit, by the instance names of the flat netlist
set netlist [open $out_dir/tsr.v]
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(sg13g2_\w+)\s+\\?(\S+)\s+\($} $line all kind name]} {
    lappend names $name
  }
}
close $netlist
set units [open $out_dir/units.txt w]
puts $units [format "%-32s %7d" cells [llength $names]]
set counts [unit_counts $names]
foreach unit [lsort [dict keys $counts]] {
  puts $units [format "%-32s %7d" $unit [dict get $counts $unit]]
}
close $units
