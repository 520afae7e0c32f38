# Post-route timing ECO by threshold-voltage swaps
#
# A step of a level's finish stage, between the flow's first final report and the GDS. The flow's finish writes
# 6_final.odb and its extraction 6_final.spef from the filled database 6_1_fill.odb. ECO_STEP=choose times
# 6_final.odb on that extraction and lists Vt swaps that repair setup; ECO_STEP=apply makes them in 6_1_fill.odb,
# from which the flow's final report then writes 6_final.* again. LVT and RVT cells share pin and blockage shapes,
# so a swap leaves the routing as it is. The two steps run in sessions of their own, since the resizer deletes the
# wires of every net on a cell that it swaps, and would leave the routed block to be routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set swap_file $::env(RESULTS_DIR)/6_eco_swaps.tcl
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : ""}]

if { $step eq "choose" } {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]

  # Read the final extraction
  set_dont_use $::env(DONT_USE_CELLS)
  log_cmd read_spef $::env(RESULTS_DIR)/6_final.spef
  puts "eco: before"
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2

  # Freeze clock nets
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" } {
      $net setDoNotTouch true
    }
  }

  # Keep cells without an allowed twin in another Vt as they are
  # A hold buffer HB4xp67 has its LVT twin among the barred cells (*xp*), and the resizer's Vt move then took a
  # BUFx4 in LVT for it (top-finish-3), which is a change of cell, not of Vt. Cells whose twins are all barred or
  # missing are therefore not touched.
  set barred [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> family flavour]} {
      continue
    }
    set twin_allowed 0
    foreach other {L R SL} {
      set twin ${family}_ASAP7_75t_$other
      if {$other eq $flavour || [[ord::get_db] findMaster $twin] eq "NULL"} {
        continue
      }
      set allowed 1
      foreach pattern $barred {
        if {[string match $pattern $twin]} {
          set allowed 0
        }
      }
      if {$allowed} {
        set twin_allowed 1
      }
    }
    if {!$twin_allowed && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch true
      incr kept
    }
  }
  puts "eco: $kept cells have no allowed twin in another Vt and are not touched"

  # Record masters
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }

  # Repair setup by Vt swaps only
  # The resizer crashes on a routed block unless incremental global routing is started first. Where violations
  # remain after its passes, the resizer's last gasp sizes cells up whatever the move sequence says (38 of them
  # on the top's first routed database, top-finish-2), so it is left out.
  log_cmd global_route -start_incremental
  log_cmd repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp
  puts "eco: estimated after the swaps"
  report_worst_slack -max -digits 2

  # Write the swaps
  set swaps [open $swap_file w]
  puts $swaps "# Vt swaps chosen by flow/scripts/eco_timing.tcl (ECO_STEP=choose)"
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![info exists before($name)] } {
      error "eco: the repair added $name, which a swap-only ECO must not do"
    }
    if { $before($name) ne $master } {
      if { [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $before($name)] ne \
           [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} $master] } {
        error "eco: $name changed from $before($name) to $master, which is more than a Vt swap"
      }
      puts $swaps "replace_cell {$name} $master"
      puts "eco: $name $before($name) -> $master"
      incr count
    }
  }
  close $swaps
  puts "eco: listed $count swaps in $swap_file"
} elseif { $step eq "apply" } {
  load_design 6_1_fill.odb 6_1_fill.sdc
  if { ![file exists $swap_file] } {
    error "eco: no swap list at $swap_file"
  }

  # Swap the chosen cells and check that no wire was lost
  set block [ord::get_db_block]
  set wired_before 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr wired_before
    }
  }
  log_cmd source $swap_file
  set wired_after 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr wired_after
    }
  }
  if { $wired_after != $wired_before } {
    error "eco: $wired_before nets had wires before the swaps and $wired_after after"
  }
  check_placement
  puts "eco: applied the swaps, $wired_after nets keep their wires"
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  error "eco: ECO_STEP must be choose or apply, not '$step'"
}
