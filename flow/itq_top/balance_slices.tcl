# itq_top slice clock balance

# Delay the early slices
# The tree builder balances each slice on the insertion delay in its view, yet the slice registers are clocked 24
# to 89 ps ahead of the top's flip-flops. Each slice clk pin gets a buffer chain of its own. The platform's clock
# wire estimate, which the clock target uses, and the M5 estimate of this stage differ by up to 44 ps at a slice,
# so every chain aims at the midpoint of the two.
set slice_lib [lindex [lsearch -all -inline -glob $::env(SLOW_LIB_FILES) *itq_slice*] 0]
set stream [open $slice_lib]
set slice_view [read $stream]
close $stream
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
    $slice_view -> slice_inside]} {
  error "post_cts: no insertion delay in $slice_lib"
}
if {[regexp {time_unit\s*:\s*"1ns"} $slice_view]} {
  set slice_inside [expr {$slice_inside * 1000.0}]
}
set ::itq_slice_inside $slice_inside
set slices {}
foreach cell [get_cells -hierarchical * -filter "ref_name == itq_slice"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]

proc itq_slice_offset {slice mean} {
  return [expr {$::itq_time_scale * [get_property [get_pins $slice/clk] arrival_max_rise] + $::itq_slice_inside - $mean}]
}

proc itq_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Time every slice under one estimate, with its offset from a fresh flip-flop mean
proc itq_time_slices {estimate label} {
  if {$estimate eq "M5"} {
    set_wire_rc -clock -layer M5
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  estimate_parasitics -placement
  set mean [itq_flop_mean]
  set offsets {}
  set line [format "post_cts: %s, %s clock wires, flip-flop mean %.1f ps, slices" $label $estimate $mean]
  foreach slice $::itq_slices {
    dict set offsets $slice [itq_slice_offset $slice $mean]
    append line [format " %+.1f" [dict get $offsets $slice]]
  }
  puts $line
  return [list $mean $offsets]
}

# Give every slice pin a driver of its own
# Some slices share a leaf buffer, and taking one of them off the leaf moved its partner by up to 54 ps. All pins
# are driven first, so that each chain is sized with its slice independent of the others.
set ::itq_slices $slices
set_propagated_clock [all_clocks]
itq_time_slices M5 "built tree"
itq_time_slices platform "built tree"
set stage_index 0
set drivers {}
set heads {}
set locations {}
foreach slice $slices {
  set pin_box [[[sta::sta_to_db_inst [get_cells $slice]] findITerm clk] getBBox]
  dict set locations $slice [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $slice/clk] -location [dict get $locations $slice] \
    -buffer_name clkbuf_slice_delay_$stage_index -net_name clknet_slice_delay_$stage_index
  incr stage_index
  dict set drivers $slice [itq_driver $slice/clk]
  dict set heads $slice [dict get $drivers $slice]
}
lassign [itq_time_slices M5 "own drivers"] stage_mean stage_offsets
lassign [itq_time_slices platform "own drivers"] target_mean target_offsets
set goals {}
foreach slice $slices {
  dict set goals $slice [expr {([dict get $target_offsets $slice] - [dict get $stage_offsets $slice]) / 2.0}]
}

proc itq_shortfalls {goals mean} {
  estimate_parasitics -placement
  set shortfalls {}
  dict for {slice goal} $goals {
    dict set shortfalls $slice [expr {$goal - [itq_slice_offset $slice $mean]}]
  }
  return $shortfalls
}

# Add filler stages ahead of the drivers
# Each round tries every filler cell on all open chains at once. A cell is kept when it leaves the slice between
# 20 ps late and 5 ps early, nearest 8 ps late, because resizing the driver afterwards can take back up to 20 ps.
set filler_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set shortfalls [itq_shortfalls $goals $target_mean]
for {set round 0} {$round < 5} {incr round} {
  set open {}
  dict for {slice shortfall} $shortfalls {
    if {$shortfall > 5.0} {
      lappend open $slice
    }
  }
  if {![llength $open]} {
    break
  }
  foreach slice $open {
    set head [dict get $heads $slice]
    insert_buffer -buffer_cell [lindex $filler_cells 0] -load_pins [get_pins $head/A] -location [dict get $locations $slice] \
      -buffer_name clkbuf_slice_delay_$stage_index -net_name clknet_slice_delay_$stage_index
    incr stage_index
    dict set heads $slice [itq_driver $head/A]
  }
  set trials {}
  foreach cell $filler_cells {
    foreach slice $open {
      replace_cell [dict get $heads $slice] $cell
    }
    dict set trials $cell [itq_shortfalls $goals $target_mean]
  }
  foreach slice $open {
    set best ""
    foreach cell $filler_cells {
      set shortfall [dict get $trials $cell $slice]
      set score [expr {$shortfall > 5.0 ? 1000 + $shortfall : ($shortfall < -20.0 ? 2000 - $shortfall : abs($shortfall + 8.0))}]
      if {$best eq "" || $score < $best_score} {
        set best $cell
        set best_score $score
      }
    }
    replace_cell [dict get $heads $slice] $best
  }
  set shortfalls [itq_shortfalls $goals $target_mean]
}

# Size the drivers
set driver_cells {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set trials {}
foreach cell $driver_cells {
  foreach slice $slices {
    replace_cell [dict get $drivers $slice] $cell
  }
  dict set trials $cell [itq_shortfalls $goals $target_mean]
}
foreach slice $slices {
  set best ""
  foreach cell $driver_cells {
    set miss [expr {abs([dict get $trials $cell $slice])}]
    if {$best eq "" || $miss < $best_miss} {
      set best $cell
      set best_miss $miss
    }
  }
  replace_cell [dict get $drivers $slice] $best
}

# Report the chains
set chain_insts {}
foreach slice $slices {
  set cells {}
  set inst [dict get $drivers $slice]
  while {[string match clkbuf_slice_delay_* $inst]} {
    lappend chain_insts $inst
    set cells [linsert $cells 0 [get_property [get_cells $inst] ref_name]]
    set inst [itq_driver $inst/A]
  }
  puts [format "post_cts: %s goal %+.1f ps through %s" $slice [dict get $goals $slice] [join $cells " "]]
}

# Mark the chain nets as clock nets and legalize
foreach inst $chain_insts {
  [[[sta::sta_to_db_inst [get_cells $inst]] findITerm Y] getNet] setSigType CLOCK
}
global_connect
detailed_placement
itq_time_slices platform "legalized chains"
itq_time_slices M5 "legalized chains"
