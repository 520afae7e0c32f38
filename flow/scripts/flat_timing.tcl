# Flat timing of the top

set corner $::env(CORNER)
set mode $::env(MODE)
set platform /opt/orfs/flow/platforms/asap7
set slice_results $::env(SLICE_RESULTS)
set top_results $::env(TOP_RESULTS)
puts "flat: $corner corner, $mode mode"

# Read the cell libraries of the corner
set kit_corner [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    set pattern "$platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_*.lib*"
    foreach file [glob -nocomplain $pattern] {
      read_liberty $file
    }
  }
  foreach file [glob -nocomplain "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib"] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read both netlists and link the slices in place of their views
foreach file [list $slice_results/6_final.v $top_results/6_final.v] {
  if {![file exists $file]} {
    error "flat: no netlist at $file"
  }
  read_verilog $file
}
link_design itq_top

# Read the top's parasitics, then each slice's by instance
set top_spef $top_results/6_final.spef
set slice_spef $slice_results/6_final.spef
foreach file [list $top_spef $slice_spef] {
  if {![file exists $file]} {
    error "flat: no parasitics at $file"
  }
}
read_spef $top_spef
set slices [get_cells -filter "ref_name == itq_slice" *]
if {[llength $slices] != 8} {
  error "flat: expected 8 slices, found [llength $slices]"
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
puts "flat: parasitics of the top and of [llength $slices] slices read"

# Constrain the mode with the tree built
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) 1
}
read_sdc constraints/itq_top_$mode.sdc
set_propagated_clock [all_clocks]

# Report the figures and the worst paths
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
