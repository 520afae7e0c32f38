# itq_top port register clock balance

# Read late arrivals in ps
set ::itq_time_scale [expr {[sta::unit_scale time] / 1e-12}]
proc itq_late_arrival {pin} {
  set edge [expr {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  return [expr {$::itq_time_scale * [get_property $pin arrival_max_$edge]}]
}

proc itq_flop_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "itq_slice"} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    if {"clk" in $clocks} {
      set total [expr {$total + [itq_late_arrival $pin]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Delay the early branches that hold port registers
# On the first routed top the port registers sat up to 64 ps ahead of the flip-flop mean and at most 5 ps after
# it, and late leaves can't be made earlier (top-port-probe-1, top-port-probe-2). Each branch whose flip-flops are
# all early and that holds a port register gets filler stages ahead of its root, highest branch first. Other early
# branches keep their clock, because delaying all of them cost 7,969 hold buffers (top-cts-9). The stages are
# made in the database, since insert_buffer stops on the parasitics that the reconnections leave (EST-0104).
proc itq_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc itq_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the port registers
# An input reaches a register through its D pin, and an output starts at a register clock pin.
proc itq_port_registers {} {
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}

# Give every tree instance the latest and earliest flip-flop below it, with the stage's M5 clock wires, and its
# count of port registers
proc itq_branch_spans {label} {
  estimate_parasitics -placement
  set mean [itq_flop_mean]
  set offsets {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
    set cell [get_cells -of_objects $pin]
    if {"clk" in $clocks && [get_property $cell ref_name] ne "itq_slice"} {
      dict set offsets [sta::sta_to_db_inst $cell] [expr {[itq_late_arrival $pin] - $mean}]
    }
  }
  set block [ord::get_db_block]
  set spans {}
  set low 1e9
  set high -1e9
  dict for {flop offset} $offsets {
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
    set port [dict exists $::itq_port_registers $flop]
    set inst [itq_net_driver [[itq_clock_input $flop] getNet]]
    for {set depth 0} {$inst ne "NULL" && $depth < 64} {incr depth} {
      if {[dict exists $spans $inst]} {
        lassign [dict get $spans $inst] branch_low branch_high branch_ports
        dict set spans $inst [list [expr {min($branch_low, $offset)}] [expr {max($branch_high, $offset)}] \
          [expr {$branch_ports + $port}]]
      } else {
        dict set spans $inst [list $offset $offset $port]
      }
      set input [itq_clock_input $inst]
      if {$input eq "NULL"} {
        break
      }
      set inst [itq_net_driver [$input getNet]]
    }
  }

  # Bar the branches that reach a slice or a macro
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[[$iterm getNet] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk ring_clk}} {
        continue
      }
      set driver [itq_net_driver [$iterm getNet]]
      for {set depth 0} {$driver ne "NULL" && $depth < 64} {incr depth} {
        dict set spans $driver {1e9 1e9 0}
        set input [itq_clock_input $driver]
        if {$input eq "NULL"} {
          break
        }
        set driver [itq_net_driver [$input getNet]]
      }
    }
  }
  set port_low 1e9
  set port_high -1e9
  dict for {flop offset} $offsets {
    if {[dict exists $::itq_port_registers $flop]} {
      set port_low [expr {min($port_low, $offset)}]
      set port_high [expr {max($port_high, $offset)}]
    }
  }
  puts [format "post_cts: %s, flip-flop mean %.1f ps, flip-flops %+.1f to %+.1f ps and port registers %+.1f to %+.1f ps from it" \
    $label $mean $low $high $port_low $port_high]
  return $spans
}

set early_window 20.0
set stage_delay 25.0
set stage_index 0
set block [ord::get_db_block]
set ::itq_port_registers [itq_port_registers]
set spans [itq_branch_spans "built tree"]
for {set round 0} {$round < 5} {incr round} {
  set delayed 0
  set stages 0
  dict for {inst span} $spans {
    lassign $span branch_low branch_high branch_ports
    if {$branch_high >= -$early_window || $branch_ports == 0} {
      continue
    }
    set input [itq_clock_input $inst]
    if {$input eq "NULL"} {
      continue
    }
    set parent [itq_net_driver [$input getNet]]
    if {$parent ne "NULL" && [dict exists $spans $parent] && [lindex [dict get $spans $parent] 1] < -$early_window} {
      continue
    }
    set count [expr {max(1, int((-$branch_high - 5.0) / $stage_delay))}]
    for {set stage_count 0} {$stage_count < $count} {incr stage_count} {
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] clkbuf_early_$stage_index]
      set stage_net [odb::dbNet_create $block clknet_early_$stage_index]
      $stage_net setSigType CLOCK
      set feed [$input getNet]
      $input disconnect
      [$stage findITerm A] connect $feed
      [$stage findITerm Y] connect $stage_net
      $input connect $stage_net
      $stage setLocation {*}[$inst getLocation]
      $stage setPlacementStatus PLACED
      set input [$stage findITerm A]
      incr stage_index
      incr stages
    }
    incr delayed
  }
  if {!$delayed} {
    break
  }
  puts "post_cts: round $round put $stages stages ahead of $delayed early branches with port registers"
  set spans [itq_branch_spans "round $round"]
}

# Legalize the stages
global_connect
detailed_placement
itq_branch_spans "legalized stages"
