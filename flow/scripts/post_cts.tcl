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

# Hang each macro clock pin on the nearest leaf
foreach {inst_name pin_name} $::itq_macro_clock_pins {
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts "post_cts: $inst_name/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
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
