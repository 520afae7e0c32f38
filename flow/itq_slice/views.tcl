# Slice views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(SLICE_VIEW_STAGE)] ? $::env(SLICE_VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
puts "views: slice database $stage"

# Read the constraints without port drivers
# write_timing_model would add the clock driver's delay to every arc of the view.
set ::port_drivers 0
if {[string match "3_*" $stage]} {
  read_sdc $::env(SDC_FILE)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Take the final extraction where there is one, and estimate from placement before routing
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  puts "views: parasitics from $spef"
} elseif {[string match "3_*" $stage] || [string match "4_*" $stage]} {
  estimate_parasitics -placement
  puts "views: parasitics estimated from placement"
} else {
  error "views: $stage has no extracted parasitics at $spef"
}

# Write the timing view of this session's only corner
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name itq_slice_$corner $::env(SLICE_VIEWS)/itq_slice_$corner.lib
puts "Wrote $::env(SLICE_VIEWS)/itq_slice_$corner.lib"

# Write the abstract in the slow corner's session
set lef $::env(SLICE_VIEWS)/itq_slice.lef
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $lef
  puts "Wrote $lef"
}
