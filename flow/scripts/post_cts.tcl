# Clock tree completion and repair

# Find the leaves of the ungated register tree
# A leaf net drives flip-flop clock pins, and its drivers lead back to the clock port through buffers only.
set block [ord::get_db_block]
set ::itq_root_net [[$block findBTerm clk] getNet]

proc itq_on_root_tree {net} {
  set root_net $::itq_root_net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root_net} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "*BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $::itq_root_net} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [itq_on_root_tree $net]} {
    lappend leaves $net
  }
}
puts "post_cts: [llength $leaves] leaf nets on the ungated register tree"
if {[llength $leaves] == 0} {
  error "post_cts: no leaf net found for the macro clock pins"
}

# Give each register file a clock buffer of its own beside the nearest leaf buffer
# Its two clock pins load 50 fF, so hung on a leaf that the tree sized for flops they took that leaf's flops to
# 92 ps of slew. The new buffer shares the leaf buffer's input, so the register file keeps the flops' latency.
set macro_pins [dict create]
foreach {inst_name pin_name} $::itq_macro_clock_pins {
  dict lappend macro_pins $inst_name $pin_name
}
set buffer_index 0
set ::itq_regfile_buffers {}
dict for {inst_name pin_names} $macro_pins {
  set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set inst [$block findInst $inst_name]
  set pin_x 0
  set pin_y 0
  foreach pin_name $pin_names {
    set pin_box [[$inst findITerm $pin_name] getBBox]
    incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / [llength $pin_names]}]
    incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / [llength $pin_names]}]
  }

  # Find the nearest leaf buffer
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver_iterm [$net getITerms] {
      if {![$driver_iterm isOutputSignal]} {
        continue
      }
      set location [[$driver_iterm getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver_iterm getInst]
        set best_distance $distance
      }
    }
  }
  set feed [[$best findITerm A] getNet]

  # Place the buffer on the pin side, centred under the first M5 strap pair at least 3 um outside the macro
  # Set at the macro's edge, legalization left it at the end of a rail cut by the halo, about 2 um of M1 from
  # the nearest strap, and it was the slice's worst IR point at 0.54% (slice-route-2). Under a strap pair it
  # draws its current through the stacked vias. The top has no register files, and skips this loop.
  set macro_box [$inst getBBox]
  set core_x [[$block getCoreArea] xMin]
  set strap_pitch [ord::microns_to_dbu 2.7]
  set strap_centre [ord::microns_to_dbu [expr {0.300 + 0.156}]]
  set clearance [ord::microns_to_dbu 3.0]
  set half_width [expr {[$clock_buffer getWidth] / 2}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set target [expr {[$macro_box xMax] + $clearance}]
    set strap_x [expr {$core_x + $strap_centre + int(ceil(double($target - $core_x - $strap_centre) / $strap_pitch)) * $strap_pitch}]
  } else {
    set target [expr {[$macro_box xMin] - $clearance}]
    set strap_x [expr {$core_x + $strap_centre + int(floor(double($target - $core_x - $strap_centre) / $strap_pitch)) * $strap_pitch}]
  }
  set buffer_x [expr {$strap_x - $half_width}]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_regfile_$buffer_index]
  set buffer_net [odb::dbNet_create $block clknet_regfile_$buffer_index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $buffer_net
  }
  # Keep the buffers of one channel two rows apart
  # Two buffers 2 um apart on one row of a channel drew their current through one strap pair's vias and were
  # the slice's worst IR point at 0.547% (slice-signoff-4); two rows apart, the drop read 0.431% (slice-irprobe-1).
  set row_height [$clock_buffer getHeight]
  set buffer_y [expr {$pin_y - $row_height / 2}]
  set near_x [ord::microns_to_dbu 5.0]
  set moved 1
  while {$moved} {
    set moved 0
    foreach placed $::itq_regfile_buffers {
      lassign $placed placed_x placed_y
      if {abs($placed_x - $buffer_x) < $near_x && abs($placed_y - $buffer_y) < 2 * $row_height} {
        set buffer_y [expr {$placed_y - 2 * $row_height}]
        set moved 1
      }
    }
  }
  lappend ::itq_regfile_buffers [list $buffer_x $buffer_y]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/{$pin_names} on [$buffer getName], fed like [$best getName] at [expr {$best_distance / 1000.0}] um"
  incr buffer_index
}
global_connect

# Balance the port registers and slices at the top
if {$::env(DESIGN_NAME) eq "itq_top"} {
  source [file join [file dirname [info script]] .. itq_top balance_ports.tcl]
  source [file join [file dirname [info script]] .. itq_top balance_slices.tcl]
}

# Time the built tree with the port budgets that follow it
set ::clock_tree_built 1
read_sdc $::env(ITQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Let hold repair use the delay cells
# The platform's pattern for weak cells also bars them, and plain buffers took about 1,600 hold cells
# beside the slice's input pins, where global routing then overflowed (slice-grt-1).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
