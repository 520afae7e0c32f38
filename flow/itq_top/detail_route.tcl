# Detailed route of the top that a later run can take up where an earlier one stopped
#
# The top's route runs longer than a working session (top-droute-1: 1 hour 44 minutes for the first of its
# iterations at 8 threads, and 94,649 markers after it), so the router writes its database after each iteration,
# through its snapshot debug setting, into a folder of its own for this run. The folder is named by the SHA-256
# digest of the global-route database that the route starts from, so a snapshot is only taken up by a route of
# the same starting point, whatever else in this script changes. A later run starts from the newest snapshot; the
# router then keeps every routed net for its first three iterations and repairs markers from there on. Before
# that, the wires of nets that end on a pin away from its access points are removed (see
# flow/itq_top/off_access.tcl), since the router stops on them (DRT-1231, top-droute-3). The flow's own script
# does the rest: it finds the design loaded and skips its own load.

set itq_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl

set grt_digest [lindex [exec sha256sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]
set snapshot_base droute_snapshots/$grt_digest
set snapshot_root $::env(RESULTS_DIR)/$snapshot_base
file mkdir $snapshot_root

# Find the newest snapshot: the last iteration of the last run that wrote one
set run_numbers {}
foreach folder [glob -nocomplain -directory $snapshot_root -tails -type d run*] {
  if {[regexp {^run([0-9]+)$} $folder -> number]} {
    lappend run_numbers $number
  }
}
set run_numbers [lsort -integer $run_numbers]
set resume ""
foreach number $run_numbers {
  set iterations {}
  foreach snapshot [glob -nocomplain -directory $snapshot_root/run$number -tails drt_iter*.odb] {
    if {[regexp {^drt_iter([0-9]+)\.odb$} $snapshot -> iteration]} {
      lappend iterations $iteration
    }
  }
  if {[llength $iterations] > 0} {
    set last [lindex [lsort -integer $iterations] end]
    set resume $snapshot_base/run$number/drt_iter$last.odb
  }
}
set this_run [expr {[llength $run_numbers] > 0 ? [lindex $run_numbers end] + 1 : 1}]
file mkdir $snapshot_root/run$this_run

if {$resume ne ""} {
  puts "detail_route: taking up the route from $resume"
  load_design $resume 5_1_grt.sdc
  source $itq_script_dir/off_access.tcl
  set off_access [itq_off_access_nets [ord::get_db_block]]
  set stripped {}
  foreach end [lsort -unique $off_access] {
    lassign $end net pin layer x y
    puts "detail_route: [$net getName] ends on $pin at ($x, $y) on $layer away from its access points"
    if {[lsearch -exact $stripped $net] < 0} {
      lappend stripped $net
    }
  }
  foreach net $stripped {
    odb::dbWire_destroy [$net getWire]
  }
  puts "detail_route: removed the wires of [llength $stripped] nets, which the router routes again from their guides"
} else {
  puts "detail_route: no snapshot of these inputs; routing from 5_1_grt.odb"
  load_design 5_1_grt.odb 5_1_grt.sdc
}

# Keep M6 to M7 vias off the edges of the slices' M6 obstruction, and give the guides that end on a sliver
# beside it room past its edge (see flow/itq_top/slice_edges.tcl)
source $itq_script_dir/slice_edges.tcl
itq_slice_edge_cuts [ord::get_db_block]
itq_widen_edge_guides [ord::get_db_block]

puts "detail_route: snapshots of this run go to $snapshot_base/run$this_run"
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $snapshot_root/run$this_run

# Write the router's marker report after every iteration, not only every fifth as the flow does: a run taken up
# from a snapshot counts its iterations from zero again, and spends its first three keeping the routed nets, so
# the flow's report after a fifth iteration would rarely come within a session. The other arguments are the
# flow's own for this design (its log of top-droute-3: -droute_end_iter 64 -verbose 1).
set end_iteration [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
set ::env(DETAILED_ROUTE_ARGS) "-droute_end_iter $end_iteration -verbose 1 -drc_report_iter_step 1"

# Stop signals at the top's signal layer, since the layers above carry the supply mesh (flow/itq_top/config.mk)
# The router refuses -top_routing_layer (DRT-0510, top-droute-8) and takes the range from set_routing_layers.
if {[info exists ::env(ITQ_SIGNAL_TOP_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ITQ_SIGNAL_TOP_LAYER)
  puts "detail_route: signals route up to $::env(ITQ_SIGNAL_TOP_LAYER)"
}

# The flow repairs antennas after the route and then routes again with the same arguments, up to five times. A
# run taken up spends its first three iterations keeping the routed nets, so each such round would cost as much
# as the route itself. A run with a budget below the full one (see TOP_DROUTE_ITERATIONS in flow/top.mk) leaves
# its antennas unrepaired; sign-off's antenna check then reports them.
if {$end_iteration < 64} {
  puts "detail_route: a budget of $end_iteration iterations; antennas are not repaired after this route"
  set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1
}

source $::env(SCRIPTS_DIR)/detail_route.tcl
