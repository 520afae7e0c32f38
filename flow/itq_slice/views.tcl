# Slice views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_4_place_resized.odb

# Read the constraints without port drivers
# write_timing_model would add the clock driver's delay to every arc of the view.
set ::port_drivers 0
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
