# Post-route timing ECO
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.tcl

# The resizer deletes the wires of every net on a cell it swaps, and detailed routing in a new
# session routes the whole block again. Run with ECO_STEP=choose to list the swaps, then without it
# to apply them to the routed database. LVT and RVT cells share pin and blockage shapes.
if { [env_var_equals ECO_STEP choose] } {
  # Read sign-off parasitics
  set_dont_use $::env(DONT_USE_CELLS)
  log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef
  report_worst_slack -max -digits 2
  report_tns -digits 2

  # Freeze clock nets
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      $net setDoNotTouch true
    }
  }

  # Record masters
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }

  # Repair setup by Vt swaps
  # The resizer crashes on a routed block unless incremental global routing is started first.
  log_cmd global_route -start_incremental
  log_cmd repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

  # Write the swaps
  set swaps [open $swap_file w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [info exists before([$inst getName])] && $before([$inst getName]) ne $master } {
      puts $swaps "replace_cell {[$inst getName]} $master"
      incr count
    }
  }
  close $swaps
  puts "Listed $count swaps in $swap_file"
} else {
  # Swap the chosen cells
  log_cmd source $swap_file
  check_placement
  log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb

  # Extract and report
  # Extraction rewrites the routing it measures, so it runs after the database is written.
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  log_cmd read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2
}
