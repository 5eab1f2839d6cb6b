source [file dirname [info script]]/settings.tcl
set out $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# libraries of one corner
set corner $::env(CORNER)
switch -glob $corner {
  slow_* { set libs $slow_libs }
  fast_* { set libs $fast_libs }
  typ_* {
    set libs [list [kit_view $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
      $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
    foreach kind $sram_kinds {
      lappend libs [kit_view $platform/lib/${kind}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${kind}_typ_1p20V_25C.lib]
    }
  }
  default { error "handoff: unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB)

switch $::env(STEP) {
  views {
    # parasitics of the routed layout; the kit has one set of extraction
    # rules, so every corner gets the same wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/tsr_$corner.spef
    read_spef $out/tsr_$corner.spef

    # timing model from constraints without driving cells, which would
    # otherwise add the driver's delay to every input arc
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name tsr_$corner -cell_name tsr $out/tsr_$corner.lib

    # mean clock arrival at the registers, from which the port budgets
    # count; the view check reads it
    set file [open $out/tsr_$corner.clocks w]
    foreach clock [all_clocks] {
      puts $file [format "%s %.6f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
    close $file
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/tsr.lef
    write_verilog -remove_cells $fill_cells $out/tsr.v
  }
  sdc {
    # the constraints of one mode as sign-off reads them, on the slow
    # corner's parasitics
    read_spef $out/tsr_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_sdc $out/tsr_$::env(SIGNOFF_MODE).sdc
  }
  default { error "handoff: unknown step $::env(STEP)" }
}
