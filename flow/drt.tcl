source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
set out $::env(FLOW_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

source [file dirname [info script]]/corners.tcl
read_db $out/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# guides for the router
global_route -congestion_iterations 100

detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# hold on extracted wires: the estimates before routing priced the clock
# wires high, which moved both the SRAMs' clocks and axi_clk against core_clk
repair_routed_timing -setup_margin $tree_setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -droute_end_iter $route_iterations]

# fill between the routed cells; it carries only the rails
filler_placement $fill_cells
check_placement
global_connect
checkpoint 8_final

drt::check_drc -output_file $reports/8_final_drc.rpt
set file [open $reports/8_final_drc.rpt]
set violations [regexp -all -line {violation type} [read $file]]
close $file

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage 8_final [list "router_drc_violations $violations"]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/8_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/8_hold.txt
