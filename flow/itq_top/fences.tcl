# itq_top placement fences
#
# Left free, the placer spread the directory over 200 um of the strip, and
# its decision loop lost 300 ps in wire repeaters, and it split the
# descriptor response datapath over the strip (top-place-9 to
# top-place-13). The global placer of this installation cannot hold them:
# it ignores a region whose cells are in no group (top-place-12 and
# top-place-13), and with a group it counts the rowless notch into each
# region's fixed area, reads a negative utilization and diverges at its
# first step (GPL-0304, top-place-14). So after the flow's global
# placement, the cells of each fence are drawn into a box of their own, in
# the order that the placer gave them in x and in y. Each box spans the
# strip's height, is as wide as the fence says, and is centred on the median
# x of its cells, so the placer still decides where each block sits.
# Detailed placement legalizes the cells later.
#
# The response fence holds the beat slots, the bus word and the owner queue
# with the logic in front of their inputs. The request side's registers
# and their logic get a box of their own, centred where they lie: in one box
# with the response side they were drawn away from the request port and
# missed the request address by 471 ps, and left free the round-robin state
# lay 100 um from its grant logic (-66.7 ps). A cell joins only the first
# fence that matches it. The pin registers of the north ports, the response
# credits and the buffers in front of the pin registers stay out of every
# fence, so they can sit near the pins (taken into a fence, they missed by
# up to 370 ps).

# Name, box width in um, seed patterns, excluded patterns, whether the
# combinational logic in front of the seeds' inputs joins them, and a pin
# that the box stands under, in the strip's top rows
proc itq_fence_list {} {
  return {
    {directory_fence 210.0 {directory/*} {directory/input_stage/port_*} 0}
    {response_fence 40.0
      {desc_arbiter/g_beat* desc_arbiter/beat_* desc_arbiter/bus_desc_* desc_arbiter/bus_gate*
       desc_arbiter/send_high* desc_arbiter/second_beat* desc_arbiter/owners/*}
      {desc_arbiter/port_*} 1}
    {register_fence 40.0 {register_block/*} {} 0}
    {request_port_fence 40.0 {desc_arbiter/request_port/* desc_arbiter/owner_push*} {} 1 desc_req_valid}
    {request_fence 40.0
      {desc_arbiter/g_request* desc_arbiter/skid_* desc_arbiter/after_last* desc_arbiter/reserved*
       desc_arbiter/room* desc_arbiter/request_* desc_arbiter/req_ready*}
      {desc_arbiter/port_*} 1}
    {credit_fence 16.0
      {desc_arbiter/response_credits* desc_arbiter/credit_return* desc_arbiter/desc_rsp_ready* desc_arbiter/port_valid*}
      {desc_arbiter/port_data*} 1 desc_rsp_ready}
  }
}

proc itq_fence_wanted {name patterns exclusions} {
  set wanted 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  foreach pattern $exclusions {
    if {[string match $pattern $name]} {
      set wanted 0
    }
  }
  return $wanted
}

proc itq_fence_sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# The register block goes into the strip too. The placer had set it by the
# ring pins on the south edge, where the core clock reached its registers
# 280 ps after the mean arrival (top-cts-2).
#
# The response port's credit count and ready flop go under the ready pin,
# beside the valid pin, so the ready flop reads only flops beside the pins.
# The request port's skid buffer and the owner push, the only logic that
# reads desc_req_ready, go under the request pins (read in the strip, it
# missed by 225 ps in top-place-16).
#
# The cells of a fence: the seeds, and with cone set, the combinational cells
# of the same module that feed them
proc itq_fence_members {block fence taken} {
  lassign $fence name width patterns exclusions cone
  set members {}
  set queue {}
  set seen $taken
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $taken $inst]} {
      continue
    }
    if {[itq_fence_wanted [$inst getName] $patterns $exclusions]} {
      lappend members $inst
      dict set seen $inst 1
      lappend queue $inst
    }
  }
  if {!$cone} {
    return $members
  }
  set module [lindex [split [lindex $patterns 0] /] 0]
  foreach inst [itq_reset_tree $block] {
    dict set seen $inst 1
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $seen $source] || [[$source getMaster] isBlock] || [$source isFixed]} {
          continue
        }
        dict set seen $source 1
        if {[itq_fence_sequential $source] || ![string match $module/* [$source getName]] ||
            ![itq_fence_wanted [$source getName] {*} $exclusions]} {
          continue
        }
        lappend members $source
        lappend queue $source
      }
    }
  }
  return $members
}

# The buffers and inverters of the reset nets
# They fan out over the whole strip, so no fence takes them: one reset
# inverter in the response fence sent the reset on a 600 um detour
# (top-place-17).
proc itq_reset_tree {block} {
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match *_reset_sync/second_stage* [$inst getName]] && [itq_fence_sequential $inst]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Draw the cells of each fence into its box, keeping their order in x and in y
proc itq_fence_pull {block strip_left strip_right strip_low strip_high band_low band_high} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_x 54
  set row_y 270
  set boxes {}
  set taken [dict create]
  set fence_members {}
  foreach fence [itq_fence_list] {
    set members [itq_fence_members $block $fence $taken]
    foreach inst $members {
      dict set taken $inst 1
    }
    lappend fence_members $members
  }
  set reset_cells [dict create]
  foreach inst [itq_reset_tree $block] {
    dict set reset_cells $inst 1
  }
  foreach fence [itq_fence_list] members $fence_members {
    lassign $fence name width patterns exclusions cone anchor
    set count [llength $members]
    if {$count == 0} {
      utl::error FLW 931 "fence $name has no cells"
    }

    # Centre the box on the cells' median x, inside the strip and clear of the boxes before it
    set by_x {}
    set by_y {}
    set area 0.0
    foreach inst $members {
      set box [$inst getBBox]
      lappend by_x [list [expr {([$box xMin] + [$box xMax]) / 2}] $inst]
      lappend by_y [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set by_y [lsort -integer -index 0 $by_y]
    set median_x [expr {double([lindex $by_x [expr {$count / 2}] 0]) / $dbu}]
    set low_y $strip_low
    set high_y $strip_high
    if {$anchor ne ""} {
      set pin_box [[$block findBTerm $anchor] getBBox]
      set median_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set low_y $band_low
      set high_y $band_high
    }
    set low_x [expr {min(max($median_x - $width / 2, $strip_left), $strip_right - $width)}]

    # Take the free stretch of the strip nearest the cells' median
    # Pushing the box off each box it met in turn could swing between two neighbours and find no room although a
    # stretch of the strip was free (the request fence on the repaired register block).
    if {$anchor eq ""} {
      set free {}
      set start $strip_left
      foreach placed [lsort -real -index 0 $boxes] {
        lassign $placed other_low other_high
        if {$other_low - $start >= $width} {
          lappend free [list $start $other_low]
        }
        set start [expr {max($start, $other_high)}]
      }
      if {$strip_right - $start >= $width} {
        lappend free [list $start $strip_right]
      }
      if {[llength $free] == 0} {
        utl::error FLW 932 "fence $name finds no room beside the other fences"
      }
      set best_distance ""
      foreach stretch $free {
        lassign $stretch free_low free_high
        set candidate [expr {min(max($median_x - $width / 2, $free_low), $free_high - $width)}]
        set distance [expr {abs($candidate + $width / 2 - $median_x)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set low_x $candidate
        }
      }
    }
    set high_x [expr {$low_x + $width}]
    if {$anchor eq ""} {
      lappend boxes [list $low_x $high_x]
    }

    set box_low_x [expr {round($low_x * $dbu)}]
    set box_high_x [expr {round($high_x * $dbu)}]
    set box_low_y [expr {round($low_y * $dbu)}]
    set box_high_y [expr {round($high_y * $dbu)}]
    set inside 0
    foreach entry $by_x {
      set inst [lindex $entry 1]
      lassign [$inst getLocation] x y
      if {$x >= $box_low_x && $x < $box_high_x && $y >= $box_low_y && $y < $box_high_y} {
        incr inside
      }
    }

    # Spread the other cells in the box with the fence's own
    # The placer leaves cells that no fence takes where it put them, and the box's own cells, drawn in at an even
    # density, came on top of them: the hit merge and the ray merge inside the directory's box took 8 um tiles of
    # it to 80% and more, where the router then left most of its markers (top-droute-7). Cells of no fence whose
    # centres lie in the box, the reset tree's aside, are therefore spread with the fence's cells, by the same
    # ranks, so that the whole box has one density. Boxes under a pin keep only their own cells.
    set others 0
    if {$anchor eq ""} {
      foreach inst [$block getInsts] {
        if {[dict exists $taken $inst] || [dict exists $reset_cells $inst] || [$inst isFixed] ||
            [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        set box [$inst getBBox]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre_x >= $box_low_x && $centre_x < $box_high_x && $centre_y >= $box_low_y && $centre_y < $box_high_y} {
          lappend members $inst
          lappend by_x [list $centre_x $inst]
          set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
          incr others
        }
      }
      set by_x [lsort -integer -index 0 $by_x]
      set count [llength $members]
    }

    # Spread the cells evenly over the box, in columns by rank
    # Ranked on x and y alone, cells that the placer had packed into one corner stayed packed: the directory's
    # box read 41% on average and up to 100% in 20 by 5 um bins at its top edge, where global routing then
    # overflowed (top-cts-3, probed at 15% derating). Columns of equal count, each spread by rank in y and x,
    # give every part of the box the same density and keep the cells' order in both directions. The directory's
    # box is also 210 um wide, for 34% of its area at placement with the other cells in it (top-density-probe-3),
    # where 150 um held the directory alone at 35% and the box's top rows reached 100% with the others.
    set column_width [expr {round(4.32 * $dbu)}]
    set columns [expr {max(1, int(($box_high_x - $box_low_x) / $column_width))}]
    set column_width [expr {double($box_high_x - $box_low_x) / $columns}]
    set first 0
    for {set column 0} {$column < $columns} {incr column} {
      set last [expr {int(round(double($count) * ($column + 1) / $columns)) - 1}]
      set column_members [lrange $by_x $first $last]
      set column_count [llength $column_members]
      set column_low [expr {$box_low_x + $column * $column_width}]
      set rank 0
      foreach entry $column_members {
        dict set new_x [lindex $entry 1] [expr {$column_low + ($rank + 0.5) * $column_width / $column_count}]
        incr rank
      }
      set column_by_y {}
      foreach entry $column_members {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        lappend column_by_y [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
      }
      set rank 0
      foreach entry [lsort -integer -index 0 $column_by_y] {
        dict set new_y [lindex $entry 1] [expr {$box_low_y + ($rank + 0.5) * ($box_high_y - $box_low_y) / $column_count}]
        incr rank
      }
      set first [expr {$last + 1}]
    }
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {[dict get $new_x $inst] - [$box getDX] / 2}]
      set y [expr {[dict get $new_y $inst] - [$box getDY] / 2}]
      set x [expr {[$core xMin] + $site_x * round(($x - [$core xMin]) / double($site_x))}]
      set y [expr {[$core yMin] + $row_y * round(($y - [$core yMin]) / double($row_y))}]
      set x [expr {min(max($x, $box_low_x), $box_high_x - [$box getDX])}]
      set y [expr {min(max($y, $box_low_y), $box_high_y - [$box getDY])}]
      $inst setLocation $x $y
    }
    set fence_area [expr {($high_x - $low_x) * ($high_y - $low_y)}]
    puts [format "itq_top: fence %s at x %.1f to %.1f um (cells' median %.1f): %d cells, %d inside before, %d of no fence spread with them, %.0f um2 of %.0f (%.0f%%)" \
      $name $low_x $high_x $median_x [expr {$count - $others}] $inside $others $area $fence_area [expr {100.0 * $area / $fence_area}]]
  }
}

# Move the pin registers of the north inputs into the strip's top rows under their pins
# Each input of the pair and response ports lands in a plain register. The
# register and the buffers in front of it go straight below the pin, so the
# wire over the slice is the only load on the input's budget, and the wire
# along the strip gets the next cycle. Left to the placer, a few of them
# stayed far along the strip and missed by up to 348 ps (top-place-15). The
# buffers of the response valid and the request ready follow their pins
# too, since the logic that they feed lies in the pin fences.
proc itq_pull_pin_registers {block patterns band_low band_high} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y [expr {[$core yMin] + 270 * round(($band_low * $dbu - [$core yMin]) / 270.0)}]
  set moved 0
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    incr pins
    set pin_box [$bterm getBBox]
    set x [expr {[$core xMin] + 54 * round((([$pin_box xMin] + [$pin_box xMax]) / 2 - [$core xMin]) / 54.0)}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
          }
          if {[regexp {^(BUF|INV|HB)} $master]} {
            $inst setLocation $x $y
            incr moved
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          } elseif {[itq_fence_sequential $inst] && [string match */port_* [$inst getName]]} {
            $inst setLocation $x $y
            incr moved
          }
        }
      }
      set nets $next
    }
  }
  puts "itq_top: moved $moved pin registers and buffers under $pins north input pins"
}

# Move the buffers between a north output's register and its pin below the pin
# Left where the placer had put them for the register's old place, they
# took the request address down to the strip and back (-117 ps in
# top-place-17).
proc itq_pull_output_buffers {block patterns band_low} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set y [expr {[$core yMin] + 270 * round(($band_low * $dbu - [$core yMin]) / 270.0)}]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {[$core xMin] + 54 * round((([$pin_box xMin] + [$pin_box xMax]) / 2 - [$core xMin]) / 54.0)}]
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [$driver isFixed]} {
        break
      }
      $driver setLocation $x $y
      incr moved
      set net [[$driver findITerm A] getNet]
    }
  }
  puts "itq_top: moved $moved output buffers under their north pins"
}

# Move each reset synchronizer to the middle of its loads, and take the buffers off its net
# The global placer set the core's synchronizer beside its pin on the north edge and ran the reset through a chain
# of nine buffers across the strip, 180 to 220 ps short (top-place-19). The resizer then buffers the net again
# from the new place.
proc itq_center_reset_syncs {block} {
  set buffers {}
  foreach sync [$block getInsts] {
    if {![string match *_reset_sync/second_stage* [$sync getName]] || ![itq_fence_sequential $sync]} {
      continue
    }
    set xs {}
    set ys {}
    set nets {}
    foreach iterm [$sync getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            lassign [$inst getLocation] x y
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
            continue
          }
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      set nets $next
    }
    if {[llength $xs] == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    set module [lindex [split [$sync getName] /] 0]
    foreach inst [$block getInsts] {
      if {[string match $module/* [$inst getName]]} {
        $inst setLocation $x $y
      }
    }
    puts [format "itq_top: %s to (%.1f, %.1f) um, the median of %d loads" [$sync getName] [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}] [llength $xs]]
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  puts "itq_top: removed [llength $buffers] buffers from the reset nets"
}

# Move the cells that the placer left outside the strip into it, beside their neighbours in the strip
# The global placer set a top-level inverter between a register in the hit merge and the register
# block's hit counters at the die's south edge, 250 um below both, behind a chain of its own repair
# buffers, and the repair then strung more buffers down a channel and back: -170.1 ps on 32 counter bits
# (top-place-21). A stray is a cell outside the strip rows none of whose nets reaches a port or a slice.
# The placer's repair buffers among them are removed, and each other stray moves to the median of its
# neighbours in the strip, in passes, so that a chain of strays follows its ends.
proc itq_pull_strays {block strip_low strip_high} {
  set dbu [$block getDbUnitsPerMicron]
  set low [expr {round($strip_low * $dbu)}]
  set high [expr {round($strip_high * $dbu)}]
  set strays [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $low && $y + [$master getHeight] <= $high} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set free 0
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set free 0
        }
      }
    }
    if {$free} {
      dict set strays [$inst getName] 1
    }
  }
  set buffers {}
  dict for {name flag} $strays {
    if {[string match place* $name] && [string match BUF* [[[$block findInst $name] getMaster] getName]]} {
      lappend buffers $name
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
    foreach name $buffers {
      dict unset strays $name
    }
  }
  set moved 0
  for {set pass 0} {$pass < 8 && [dict size $strays] > 0} {incr pass} {
    set placed {}
    dict for {name flag} $strays {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [dict exists $strays [$neighbour getName]]} {
            continue
          }
          lassign [$neighbour getLocation] other_x other_y
          if {$other_y >= $low && $other_y <= $high} {
            lappend xs $other_x
            lappend ys $other_y
          }
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      lassign [$inst getLocation] x y
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
      puts [format "itq_top: moved stray %s from (%.1f, %.1f) um into the strip" $name \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      lappend placed $name
      incr moved
    }
    foreach name $placed {
      dict unset strays $name
    }
    if {[llength $placed] == 0} {
      break
    }
  }
  puts "itq_top: removed [llength $buffers] stray repair buffers, moved $moved stray cells into the strip,\
 [dict size $strays] left"
}
