# Post-route hold ECO by delay cells
#
# A step of the top's finish stage, after the flow's first final report and ahead of the Vt-swap ECO
# (flow/scripts/eco_timing.tcl). The flow's finish writes 6_final.odb and its extraction 6_final.spef from the
# filled database 6_1_fill.odb. This step times 6_1_fill.odb on that extraction, read once for each corner; on the
# routed slice that gave sign-off's own worst hold and setup, +12.0 and +15.4 ps (slice-eco-hold-probe-1). Each
# register or slice input whose hold slack lies under ECO_HOLD_MARGIN ps (5 by default) gets a delay cell in front
# of its pin, chosen by its setup slack as in the mend after the global route (flow/scripts/pre_global_route.tcl).
# The fill is taken out and the new cells legalized; the wires of the nets that gained, lost or moved a pin, and of
# the nets that end on a pin away from its access points, are removed and routed again by the detailed router with
# the route's own layer range and iteration budget. The fill goes back in and 6_1_fill.odb is written again, from
# which the flow's final report writes 6_final.* anew. The count of inserted cells goes to 6_eco_hold.count.
set itq_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "eco hold: no extraction at $spef"
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}
puts "eco hold: before"
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2

# Find the inputs short of the margin
set delay_cell [lindex [get_lib_cells */HB3xp67_ASAP7_75t_L] 0]
set small_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
if {$delay_cell eq "" || $small_cell eq "" || $buffer_cell eq ""} {
  error "eco hold: a delay or buffer cell is missing from the libraries"
}
set slice_inputs [get_pins -of_objects [get_cells -filter "ref_name == itq_slice" *] \
  -filter "direction == input && lib_pin_name != clk"]
set chosen {}
set kept 0
foreach pin [concat [all_registers -data_pins] $slice_inputs] {
  set hold [get_property $pin slack_min]
  if {$hold eq "" || $hold >= $margin} {
    continue
  }
  set setup [get_property $pin slack_max]
  # On the routed slice an HB3xp67 in front of a register file's data pin took 78 ps of setup at SS and gave 34
  # ps of hold at FF (slice-eco-hold-probe-1), more than the mend's 60 ps after the global route, so it goes only
  # where setup has 100 ps.
  if {$setup eq "" || $setup >= 100.0} {
    set cell $delay_cell
  } elseif {$setup >= 50.0} {
    set cell $small_cell
  } elseif {$setup >= 20.0} {
    set cell $buffer_cell
  } else {
    puts [format "eco hold: %s keeps hold slack %.1f ps, setup slack %.1f ps" [get_full_name $pin] $hold $setup]
    incr kept
    continue
  }
  puts [format "eco hold: %s hold %.1f ps, setup %.1f ps, %s" [get_full_name $pin] $hold $setup [get_name $cell]]
  lappend chosen [list $pin $cell]
}
puts "eco hold: [llength $chosen] inputs get a delay cell, $kept keep their miss for want of setup slack"
set count_file [open $::env(RESULTS_DIR)/6_eco_hold.count w]
puts $count_file [llength $chosen]
close $count_file
if {[llength $chosen] == 0} {
  puts "eco hold: nothing to do, 6_1_fill.odb is left as it was"
  exit
}

# Record every cell's location, so that cells which legalization moves are found after it
# Locking the placed cells around the legalization, as in the ECO rounds of the flow's guide, failed it on this
# flow's databases (DPL-0036 for each new cell, probe on the slice's routed database); unlocked, it moved only the
# new cell in that probe. Any old cell that moves all the same has its nets routed again below.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before_location([$inst getName]) [$inst getLocation]
}

log_cmd remove_fillers
log_cmd global_route -start_incremental
set touched {}
set count 0
foreach item $chosen {
  lassign $item pin cell
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [expr {$iterm eq "NULL" || $iterm eq "" ? "NULL" : [$iterm getNet]}]
  if {$old_net eq "NULL"} {
    error "eco hold: found no net on [get_full_name $pin]"
  }
  lappend touched [$old_net getName]
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -buffer_name itq_hold_eco_$count -net_name itq_hold_eco_net_$count
  incr count
}
log_cmd detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_location($name)] || $before_location($name) eq [$inst getLocation]} {
    continue
  }
  incr moved
  if {$moved <= 20} {
    puts "eco hold: legalization moved [$inst getName] ([[$inst getMaster] getName])"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
puts "eco hold: legalization moved $moved cells that were placed before"

log_cmd global_route -end_incremental

# Remove the wires of the nets that lost or moved a pin, where the resizer has not already done so; the new nets
# have none yet
set stripped 0
set names [lsort -unique $touched]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco hold: net $name vanished"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco hold: inserted $count delay cells; of the [llength $names] nets that lost or moved a pin, $stripped still had wires, now removed"

# Remove the wires of nets that end on a pin away from its access points, on which the router stops (DRT-1231)
source [file join $itq_script_dir .. itq_top off_access.tcl]
set off_access {}
foreach end [itq_off_access_nets $block] {
  set net [lindex $end 0]
  if {[lsearch -exact $off_access $net] < 0 && [$net getWire] ne "NULL"} {
    lappend off_access $net
  }
}
foreach net $off_access {
  odb::dbWire_destroy [$net getWire]
}
puts "eco hold: removed the wires of [llength $off_access] nets that end away from their pins' access points"

# Route them with the route's own layer range and budget (flow/itq_top/detail_route.tcl)
if {[info exists ::env(ITQ_SIGNAL_TOP_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ITQ_SIGNAL_TOP_LAYER)
}
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco hold: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_hold_antennas.log

# Fill again and write the database
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
