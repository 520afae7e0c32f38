# Placed slice report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc
estimate_parasitics -placement

# Report slack at the loaded corner
puts "Placed slice at corner $::env(CORNERS), ideal clocks, scan flops not inserted yet"
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1

# Report the worst paths between registers, apart from the port paths
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1

# Fail on unconstrained endpoints and unclocked registers
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $::env(REPORTS_DIR)/3_9_check_setup.rpt
set setup_report [read [open $::env(REPORTS_DIR)/3_9_check_setup.rpt]]
puts $setup_report
if {[string trim $setup_report] ne ""} {
  utl::error FLW 910 "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Fail on a supply strap or macro pin that the grid does not reach
# Standard cells join the rails only once they are legalized, so they are left out here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/3_9_grid_$net.rpt
}
puts "Supply grid connected on VDD and VSS"

# Count cells by threshold flavour
set block [ord::get_db_block]
set flavours {L 0 R 0 SL 0}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
dict for {flavour count} $flavours {
  puts [format "%-3s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_count}]]
}

# Report area and utilization
report_design_area

# Save a picture of the placement
if {[info exists ::env(SLICE_PICTURE)]} {
  file mkdir [file dirname $::env(SLICE_PICTURE)]
  save_image -width 800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(SLICE_PICTURE)
  puts "Saved $::env(SLICE_PICTURE), [file size $::env(SLICE_PICTURE)] bytes"
}
