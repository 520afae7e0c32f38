# Floorplan and scan targets of a placed level
#
# Run as: openroad -exit -no_splash check_floorplan.tcl with ODB, LEVEL (itq_slice or itq_top)
# and CONFIG (the level's config.mk) in the environment. Exits 1 on the first list of misses.

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set misses {}
set checked 0

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc expect {condition message} {
  global misses checked
  incr checked
  if {![uplevel 1 [list expr $condition]]} {
    lappend misses $message
    puts "MISS  $message"
  } else {
    puts "ok    $message"
  }
}

# Read the flow settings
set config [read [open $::env(CONFIG)]]
proc setting {name} {
  global config
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $config -> value]} {
    return ""
  }
  return [string trim $value]
}

# Sum the areas
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Read the pins by edge and layer
set die [$block getDieArea]
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set pins_by_edge [dict create north {} south {} west {} east {} inside {}]
set pin_layers {}
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  dict lappend pins_by_edge [pin_edge $bterm] [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
expect {$unplaced == 0} "every signal pin is placed ($unplaced unplaced)"

# Check the routing and supply layers
set top_layer [setting MAX_ROUTING_LAYER]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set highest_supply [lindex [lsort -dictionary [dict keys $supply_layers]] end]
puts "Supply layers: [lsort -dictionary [dict keys $supply_layers]]"

if {$level eq "itq_slice"} {
  # Slice outline and utilization
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "Slice core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area [expr {100 * $utilization}]]
  expect {$utilization >= 0.50 && $utilization <= 0.62} [format "utilization %.1f%% within 50%% to 62%%" [expr {100 * $utilization}]]

  # Register files
  expect {[llength $macros] == 8} "8 register files ([llength $macros])"
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
    expect {[$inst getOrient] in {R0 MY}} "$name faces east or west ([$inst getOrient])"
    expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name lies inside the core"
    set halo 0
    foreach blockage [$block getBlockages] {
      set keep [$blockage getBBox]
      if {[$keep xMin] <= [$box xMin] - 1.0 * $dbu && [$keep xMax] >= [$box xMax] + 1.0 * $dbu \
          && [$keep yMin] <= [$box yMin] - 1.0 * $dbu && [$keep yMax] >= [$box yMax] + 1.0 * $dbu} {
        set halo 1
      }
    }
    expect {$halo} "$name has a keep-out of at least 1 um"
  }

  # Pins face the strip on M3 and M5
  set north [llength [dict get $pins_by_edge north]]
  set elsewhere [expr {[llength [dict get $pins_by_edge south]] + [llength [dict get $pins_by_edge west]] + [llength [dict get $pins_by_edge east]] + [llength [dict get $pins_by_edge inside]]}]
  expect {$north == 1010 && $elsewhere == 0} "1010 signal pins on the north edge ($north north, $elsewhere elsewhere)"
  expect {[lsort [dict keys $pin_layers]] eq {M3 M5}} "pins on M3 and M5 ([lsort [dict keys $pin_layers]])"

  # Layers
  expect {$top_layer eq "M6"} "routing stops at M6 ($top_layer)"
  expect {$highest_supply eq "M6"} "supply straps reach M6 and no higher ($highest_supply)"

  # Scan ports
  set scan_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
  set scan_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
  expect {$scan_in == 4 && $scan_out == 4 && [$block findBTerm scan_en] ne "NULL"} "four scan chains declared ($scan_in in, $scan_out out)"
} else {
  # Slices and channels
  set slice_insts {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "itq_slice"} {
      lappend slice_insts $inst
      expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is fixed"
    }
  }
  expect {[llength $slice_insts] == 8} "8 slices ([llength $slice_insts])"
  foreach inst $slice_insts {
    foreach other $slice_insts {
      if {$inst eq $other} {
        continue
      }
      set a [$inst getBBox]
      set b [$other getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
        set nearest 1
        foreach third $slice_insts {
          set c [$third getBBox]
          if {$third ne $inst && $third ne $other && [$c xMin] >= [$a xMax] && [$c xMin] < [$b xMin] && min([$a yMax], [$c yMax]) > max([$a yMin], [$c yMin])} {
            set nearest 0
          }
        }
        if {$nearest} {
          expect {$gap <= 12.0} [format "channel %s to %s %.2f um within 12 um" [$inst getName] [$other getName] $gap]
        }
      }
    }
  }

  # L outline
  # The polygon's point list repeats its first corner at the end
  set polygon [$block getDieAreaPolygon]
  set points [[$polygon getPoints] size]
  expect {$points == 7} "die is an L with six corners ([expr {$points - 1}])"
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  puts [format "Bounding box %.2f x %.2f um" $width $height]

  # Pin sides
  set sides {north {pair_* desc_req_* desc_rsp_* clk rst_n} west {ray_out_* result_*} east {hit_*} south {ring_* scan_*}}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
          set wanted $side
        }
      }
    }
    if {$wanted ne $edge} {
      lappend misses "pin $name on the $edge edge, wanted $wanted"
    }
  }
  incr checked
  puts "Checked the sides of [llength [$block getBTerms]] pins"

  # Layers
  # Signals route to M7. The global router's range ends at M8, so that the router leaves M7 open over the
  # slices, and the hook before global routing closes M8 to signals.
  set signal_layer [setting ITQ_SIGNAL_TOP_LAYER]
  expect {$signal_layer eq "M7" && $top_layer eq "M8" && [string match *pre_global_route.tcl [setting PRE_GLOBAL_ROUTE_TCL]]} \
    "signals route to M7 ($signal_layer), the global router's range ends at M8 ($top_layer) with the layer above closed by its hook"
  expect {$highest_supply eq "M9"} "supply mesh reaches M9 ($highest_supply)"

  # Scan ports
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set scan_in [llength [lsearch -all -glob $names {scan_in*}]]
  set scan_out [llength [lsearch -all -glob $names {scan_out*}]]
  expect {$scan_in == 5 && $scan_out == 5 && [$block findBTerm scan_en] ne "NULL"} "five scan chains declared ($scan_in in, $scan_out out)"
}

# Walk every scan chain back from its output to its input
set chain_count [expr {$level eq "itq_slice" ? 4 : 5}]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set reached ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set reached [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]

    # Pass through the buffers and inverters that the resizer puts on chain nets
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match SDFH* $master]} {
      break
    }
    incr length
    set net [[$inst findITerm SI] getNet]
  }
  incr stitched $length
  expect {$reached eq "scan_in\[$chain\]" && $length > 0} "scan chain $chain runs from scan_in to scan_out through $length flip-flops"
}
expect {$stitched == $scan_flops} "every scan flip-flop is on a chain ($stitched of $scan_flops)"

# Report
if {[llength $misses]} {
  puts "FLOORPLAN CHECK FAIL: [llength $misses] of $checked checks missed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checked checks"
