# kit: the views that sign-off reads, which are the open flow's copies of
# the kit where it has them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_view {platform_file kit_file} {
  return [expr {[file exists $platform_file] ? $platform_file : $kit_file}]
}
set tech_lef [kit_view $platform/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cell_lef [kit_view $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set sram_kinds {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_lefs [lmap kind $sram_kinds { kit_view $platform/lef/$kind.lef $kit/sg13g2_sram/lef/$kind.lef }]
set slow_libs [list [kit_view $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach kind $sram_kinds {
  lappend slow_libs [kit_view $platform/lib/${kind}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${kind}_slow_1p08V_125C.lib]
}
set fast_libs [list [kit_view $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach kind $sram_kinds {
  lappend fast_libs [kit_view $platform/lib/${kind}_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/${kind}_fast_1p32V_m55C.lib]
}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# floorplan
set utilization 0.55
set aspect 1.5
set core_margin 20.0
set macro_gap 40.0
set macro_halo 20.0
# the AXI4-Lite window between the history and metrics SRAMs holds the north
# pins three Metal4 tracks apart, with a halo at each end
proc axi_window_width {block} {
  set pins 0
  foreach {edge layer patterns} $::pin_groups {
    if {$edge ne "north"} continue
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          incr pins
          break
        }
      }
    }
  }
  return [expr {$pins * 3 * [lindex $::track_pitch 0] + 2 * $::macro_halo}]
}
set llr_window {550.0 1000.0}
set channel_width 200.0
set mouth_depth 40.0
set placed_utilization 0.70

# macros by role: kind, name pattern, pattern to leave out, rank by name
# among the matches, edge and orientation
set macro_roles {
  capture_a  {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_capture\.} {u_spectrum} 0 north R0}
  history    {RM_IHPSG13_1P_512x64_c2_bm_bist {^u_capture\.u_spectrum\.} {} 0 north R0}
  metrics    {RM_IHPSG13_1P_512x64_c2_bm_bist {^u_search\.} {} 0 north R0}
  capture_b  {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_capture\.} {u_spectrum} 1 south MX}
  weights    {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_canceller\..*weight} {} 0 south MX}
  whitened_a {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_canceller\.} {weight} 0 south MX}
  whitened_b {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_canceller\.} {weight} 1 south MX}
  slot_a     {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_combiner\.} {} 0 east R270}
  slot_b     {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_combiner\.} {} 1 east MXR90}
}
set north_row {capture_a history axi metrics}
set south_row {capture_b weights whitened_a whitened_b}

# pins by edge and layer
set pin_groups {
  west  Metal3 {radio_clk radio_rst_n rx_*}
  north Metal4 {s_axi_* irq}
  east  Metal3 {llr_*}
  south Metal4 {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}

# routing
set signal_layers Metal2-Metal5
set track_pitch {0.48 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# scan chains, stitched after the first global placement
set chain_limit 1500

# clock tree: one leaf size serves the whole die, since the canceller,
# combiner and register unit keep room for two more sinks a leaf
set leaf_sinks 6
set clock_skew 0.3
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root sg13g2_buf_16
set hold_margin 0.1
# setup slack that repair aims for after the clock tree and on the routed
# wires: the tree's skew inside the canceller took 0.47 ns from its loop
# (1.07 ns placed, 0.60 ns after the tree, 0.75 ns routed), which must keep
# a tenth of the period (0.781 ns) for the gear-shift; the rest covers the
# difference between the flow's and sign-off's extraction
set tree_setup_margin 0.9

# detailed route; decap cells stay out of the fill, since they break Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set routed_hold_margin 0.05

# grid
set rail_width 0.44
set strap_top {width 4.0 pitch 60.0}
set sram_strap5 {width 2.0 pitch 20.0}

# placement
set place_density 0.62
set setup_margin 0.0

# units by instance name, for cell counts; a group in a pattern makes one
# count for each instance that it names
set unit_patterns {
  u_radio_in           {^u_radio_in\.}
  u_capture            {^u_capture\.}
  u_capture.u_spectrum {^u_capture\.u_spectrum\.}
  u_canceller          {^u_canceller\.}
  notch                {^(u_canceller\.[^.]*notch[^.]*)\.}
  u_search             {^u_search\.}
  lane                 {^(u_search\.[^.]*lane[^.]*)\.}
  u_combiner           {^u_combiner\.}
  u_regs               {^u_regs\.}
}

proc unit_counts {names} {
  set counts {}
  foreach name $names {
    set found 0
    foreach {unit pattern} $::unit_patterns {
      if {[regexp $pattern $name all instance]} {
        dict incr counts [expr {$instance eq "" ? $unit : $instance}]
        set found 1
      }
    }
    if {!$found} {
      dict incr counts (top)
    }
  }
  return $counts
}
