# itq_top: move stray cells out of the notch and the channels
#
# Global placement can stop with a few cells over the notch, where there are
# no rows, and the resizer puts wire repeaters along Steiner routes that cut
# across it (top-place-13). Each such cell is moved to the nearer notch
# edge, into the strip or the west leg, and detailed placement legalizes it.
proc itq_clear_notch {block notch_x notch_y} {
  set dbu [$block getDbUnitsPerMicron]
  set notch_left [expr {round($notch_x * $dbu)}]
  set notch_top [expr {round($notch_y * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $notch_left || [$box yMin] >= $notch_top} {
      continue
    }
    set to_west [expr {[$box xMax] - $notch_left}]
    set to_north [expr {$notch_top - [$box yMin]}]
    if {$to_north <= $to_west} {
      $inst setLocation [$box xMin] $notch_top
    } else {
      $inst setLocation [expr {$notch_left - [$box getDX]}] [$box yMin]
    }
    incr moved
  }
  puts "itq_top: moved $moved cells out of the notch"
  return $moved
}

# Move channel repeaters whose wires would run sideways over a slice
#
# The resizer buffers long port wires, such as the ring outputs that run from the strip over the west row to the
# south edge, and legalization puts each repeater in the nearest channel. Two cells of one net in different
# channels of a slice row need a horizontal wire over a slice, where M8 is closed to signals and nothing else runs
# sideways: two ring outputs left 330 gcells of overflow on M2 so (top-grt-9). Each such cell is moved along its
# channel to the nearer end of the row, into the strip or the band along the die edge, where wires can turn, and
# detailed placement legalizes it. Cells whose nets stay in their own channel keep their places.
proc itq_clear_channels {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
  }

  # Name the channel or slice under each cell, or nothing outside the rows
  set place {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {row_low spans} $rows {
      if {$y <= $row_low || $y >= [lindex $spans 0 2]} {
        continue
      }
      set gap 0
      foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          set gap slice
          break
        }
        if {$x > [lindex $span 1]} {
          incr gap
        }
      }
      if {$gap ne "slice" && $gap > 0 && $gap < [llength $spans]} {
        dict set place [$inst getName] [list $row_low $gap]
      }
    }
  }

  # Find the cells with a net to another channel or a slice of the same row
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $place $name] || [$inst isFixed]} {
      continue
    }
    lassign [dict get $place $name] row_low gap
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
          continue
        }
        set other_box [$other_inst getBBox]
        set other_y [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
        set row_high [lindex [dict get $rows $row_low] 0 2]
        if {$other_y <= $row_low || $other_y >= $row_high} {
          continue
        }
        set other_place [expr {[dict exists $place [$other_inst getName]] ? [dict get $place [$other_inst getName]] : "slice"}]
        if {$other_place ne [list $row_low $gap]} {
          dict set moving $name $row_low
        }
      }
    }
  }

  # Move each to the nearer end of its row
  dict for {name row_low} $moving {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set row_high [lindex [dict get $rows $row_low] 0 2]
    if {[$box yMin] - $row_low < $row_high - [$box yMax]} {
      $inst setLocation [$box xMin] [expr {$row_low - [$box getDY]}]
    } else {
      $inst setLocation [$box xMin] $row_high
    }
  }
  puts "itq_top: moved [dict size $moving] of [dict size $place] cells in the channels to the ends of their rows"
  return [dict size $moving]
}
