# itq_top clock leaves

# Move far clock sinks to a near leaf of their own tree
# The tree builder can put a few sinks of one tree into a leaf cluster of their own, far apart, and its leaf wire
# then gives them a slow clock edge against the specification's 60 ps of clock-pin slew at TT. Each register or
# clock gate whose clock pin lies more than itq_leaf_far um from its leaf buffer moves to the nearest other leaf
# of the same tree whose buffer lies within itq_leaf_near um of the pin. A tree is the part of the clock network
# below one root net, which is the first net up the buffers whose name the tree builder did not give (the clock
# strip's root, the register tree's root or a clock gate's output), so a moved sink keeps its clock and a leaf
# balanced with its old one. A leaf buffer left with only the tree builder's dummy loads is removed with them.
set itq_leaf_far 40.0
set itq_leaf_near 20.0

proc itq_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc itq_leaf_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]}]
}

# The root net of the tree that a clock net belongs to
proc itq_leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![string match clknet_* [$net getName]]} {
      return $net
    }
    set driver [itq_leaf_driver $net]
    if {$driver eq "NULL" || ![itq_leaf_is_buffer [$driver getInst]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

proc itq_leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock sink that the step may move: a register or clock gate clock pin, not a buffer, a dummy load or a block
proc itq_leaf_sink {iterm} {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [itq_leaf_is_buffer $inst] || [[$inst getMaster] isBlock]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}

# Find the leaves, nets of the tree builder that drive a sink, and their trees
set itq_leaf_block [ord::get_db_block]
set itq_leaf_trees [dict create]
set itq_leaf_nets {}
foreach net [$itq_leaf_block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver [itq_leaf_driver $net]
  if {$driver eq "NULL" || ![itq_leaf_is_buffer [$driver getInst]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[itq_leaf_sink $iterm]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lappend itq_leaf_nets $net
  dict lappend itq_leaf_trees [[itq_leaf_root $net] getName] [list $net {*}[itq_leaf_centre [$driver getInst]]]
}

# Move each far sink
set itq_leaf_moved 0
set itq_leaf_kept 0
set itq_leaf_far_dbu [ord::microns_to_dbu $itq_leaf_far]
set itq_leaf_near_dbu [ord::microns_to_dbu $itq_leaf_near]
set itq_leaf_emptied {}
foreach net $itq_leaf_nets {
  lassign [itq_leaf_centre [[itq_leaf_driver $net] getInst]] buffer_x buffer_y
  set tree [dict get $itq_leaf_trees [[itq_leaf_root $net] getName]]
  foreach iterm [$net getITerms] {
    if {![itq_leaf_sink $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [itq_leaf_centre [$iterm getInst]] pin_x pin_y
    }
    set distance [expr {abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)}]
    if {$distance <= $itq_leaf_far_dbu} {
      continue
    }
    set best NULL
    set best_distance 0
    foreach leaf $tree {
      lassign $leaf leaf_net leaf_x leaf_y
      if {$leaf_net eq $net} {
        continue
      }
      set leaf_distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
      if {$best eq "NULL" || $leaf_distance < $best_distance} {
        set best $leaf_net
        set best_distance $leaf_distance
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq "NULL"} {
      puts [format "clock_leaves: %s keeps %s at %.1f um, the only leaf of its tree" $name [$net getName] \
        [ord::dbu_to_microns $distance]]
      incr itq_leaf_kept
      continue
    }
    if {$best_distance > $itq_leaf_near_dbu} {
      puts [format "clock_leaves: %s keeps %s at %.1f um, the nearest leaf of its tree is %.1f um away" $name \
        [$net getName] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $best_distance]]
      incr itq_leaf_kept
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "clock_leaves: %s from %s at %.1f um to %s at %.1f um" $name [$net getName] \
      [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr itq_leaf_moved
    if {$net ni $itq_leaf_emptied} {
      lappend itq_leaf_emptied $net
    }
  }
}

# Remove the leaf buffers that drive only dummy loads now
set itq_leaf_removed 0
foreach net $itq_leaf_emptied {
  set left 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      incr left
    }
  }
  if {$left > 0} {
    continue
  }
  set buffer [[itq_leaf_driver $net] getInst]
  foreach dummy $dummies {
    odb::dbInst_destroy $dummy
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr itq_leaf_removed
}
puts "clock_leaves: [llength $itq_leaf_nets] leaves in [dict size $itq_leaf_trees] trees; $itq_leaf_moved sinks moved,\
 $itq_leaf_kept far sinks kept, $itq_leaf_removed emptied leaf buffers removed"
