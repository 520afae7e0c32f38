# Keep the router's M6 to M7 vias off the edges of the slices' M6 obstruction
#
# The slice's abstract covers M1 to M6 with one obstruction that stops 0.685 um short of the slice's right edge
# and 0.037 um short of its left edge, and the slice has nothing on M7, so the top routes M7 over the slices. Two
# top nets ran down M7 along slice 3's right edge and turned onto M6 there, with vias whose M6 landings reached 35
# to 130 nm into the obstruction. The router left these two shorts from its twelfth iteration to its
# thirty-fourth without moving them (top-droute-16). So that its own check sees such a via as a cut on a blocked
# cut layer, each slice gets four thin obstructions on V6 along the edges of its M6 obstruction, clipped to the
# slice's outline: no M6 to M7 via stands within 0.15 um of the obstruction. They block no wire, and lie clear
# of the slice's supply pins on M6 (1.08 um and more inside the obstruction), where the grid's own vias stand.
#
# The final database keeps them, as it keeps the notch's obstructions; the flow's final report deletes every
# obstruction before it writes the DEF for the GDS merge, so the GDS holds none of them.

proc itq_slice_edge_cuts {block} {
  set tech [$block getTech]
  set cut [$tech findLayer V6]
  set metal [$tech findLayer M6]
  if {$cut eq "NULL" || $metal eq "NULL"} {
    error "slice_edges: the technology has no V6 or M6"
  }
  set margin [expr {round(0.15 * [$block getDbUnitsPerMicron])}]
  set count 0
  set slices 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr slices
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set found 0
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne $metal} {
        continue
      }
      incr found
      # The obstruction's corners in the top's coordinates, for the orientations that the floorplan uses
      set lx1 [$obstruction xMin]
      set ly1 [$obstruction yMin]
      set lx2 [$obstruction xMax]
      set ly2 [$obstruction yMax]
      switch -- $orient {
        R0 { set ox1 $lx1; set ox2 $lx2; set oy1 $ly1; set oy2 $ly2 }
        MX { set ox1 $lx1; set ox2 $lx2; set oy1 [expr {$height - $ly2}]; set oy2 [expr {$height - $ly1}] }
        MY { set ox1 [expr {$width - $lx2}]; set ox2 [expr {$width - $lx1}]; set oy1 $ly1; set oy2 $ly2 }
        R180 {
          set ox1 [expr {$width - $lx2}]; set ox2 [expr {$width - $lx1}]
          set oy1 [expr {$height - $ly2}]; set oy2 [expr {$height - $ly1}]
        }
        default { error "slice_edges: [$inst getName] has orientation $orient, which this step does not handle" }
      }
      set ox1 [expr {$x0 + $ox1}]
      set ox2 [expr {$x0 + $ox2}]
      set oy1 [expr {$y0 + $oy1}]
      set oy2 [expr {$y0 + $oy2}]
      # Four strips along the obstruction's edges, each clipped to the slice's outline
      set strips [list \
        [list [expr {$ox1 - $margin}] $oy1 [expr {$ox1 + $margin}] $oy2] \
        [list [expr {$ox2 - $margin}] $oy1 [expr {$ox2 + $margin}] $oy2] \
        [list $ox1 [expr {$oy1 - $margin}] $ox2 [expr {$oy1 + $margin}]] \
        [list $ox1 [expr {$oy2 - $margin}] $ox2 [expr {$oy2 + $margin}]]]
      foreach strip $strips {
        lassign $strip sx1 sy1 sx2 sy2
        set sx1 [expr {max($sx1, [$box xMin])}]
        set sy1 [expr {max($sy1, [$box yMin])}]
        set sx2 [expr {min($sx2, [$box xMax])}]
        set sy2 [expr {min($sy2, [$box yMax])}]
        if {$sx2 <= $sx1 || $sy2 <= $sy1} {
          error "slice_edges: an empty strip at [$inst getName]"
        }
        odb::dbObstruction_create $block $cut $sx1 $sy1 $sx2 $sy2
        incr count
      }
    }
    if {$found == 0} {
      error "slice_edges: [$inst getName] ([$master getName]) has no obstruction on M6"
    }
  }
  if {$slices == 0} {
    error "slice_edges: the design holds no hardened block"
  }
  puts "slice_edges: $count obstructions on V6 along the M6 obstruction of $slices blocks"
  return $count
}

# Widen the global route's M6 and M7 guides that end on a sliver beside a slice's M6 obstruction
#
# The global route's cells are 0.57 um wide, and the one over slice 3's right edge ends 7 nm past the edge of
# the M6 obstruction. The global router still counted M6 room in it and let two nets come down from M7 to M6
# there, inside their guides; the detailed router kept their vias in the guide, on the obstruction's edge, and
# left two shorts from its twelfth iteration on, with the V6 obstructions above too (top-droute-16,
# top-droute-17). Each M6 or M7 guide box that overlaps a slice's M6 obstruction and reaches less than 0.3 um
# past one of its edges is widened by one global-route cell past that edge, so that the via and the M6
# wire fit beside the obstruction. Guides that lie wholly over the slice, or well clear of it, are left as they
# are.

proc itq_slice_obstruction_boxes {block} {
  set metal [[$block getTech] findLayer M6]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne $metal} {
        continue
      }
      set lx1 [$obstruction xMin]
      set ly1 [$obstruction yMin]
      set lx2 [$obstruction xMax]
      set ly2 [$obstruction yMax]
      switch -- [$inst getOrient] {
        R0 { set ox1 $lx1; set ox2 $lx2; set oy1 $ly1; set oy2 $ly2 }
        MX { set ox1 $lx1; set ox2 $lx2; set oy1 [expr {$height - $ly2}]; set oy2 [expr {$height - $ly1}] }
        MY { set ox1 [expr {$width - $lx2}]; set ox2 [expr {$width - $lx1}]; set oy1 $ly1; set oy2 $ly2 }
        R180 {
          set ox1 [expr {$width - $lx2}]; set ox2 [expr {$width - $lx1}]
          set oy1 [expr {$height - $ly2}]; set oy2 [expr {$height - $ly1}]
        }
        default { error "slice_edges: [$inst getName] has orientation [$inst getOrient], which this step does not handle" }
      }
      lappend boxes [list [expr {$x0 + $ox1}] [expr {$y0 + $oy1}] [expr {$x0 + $ox2}] [expr {$y0 + $oy2}]]
    }
  }
  if {[llength $boxes] == 0} {
    error "slice_edges: no hardened block with an M6 obstruction"
  }
  return $boxes
}

proc itq_widen_edge_guides {block} {
  set tech [$block getTech]
  set layers [list [$tech findLayer M6] [$tech findLayer M7]]
  set sliver [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set boxes [itq_slice_obstruction_boxes $block]
  set pitch [itq_gcell_pitch $block]
  set widened 0
  set nets 0
  foreach net [$block getNets] {
    set touched 0
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[lsearch -exact $layers $layer] < 0} {
        continue
      }
      set box [$guide getBox]
      set gx1 [$box xMin]
      set gy1 [$box yMin]
      set gx2 [$box xMax]
      set gy2 [$box yMax]
      set nx1 $gx1
      set ny1 $gy1
      set nx2 $gx2
      set ny2 $gy2
      foreach obstruction $boxes {
        lassign $obstruction ox1 oy1 ox2 oy2
        if {$gx2 <= $ox1 || $gx1 >= $ox2 || $gy2 <= $oy1 || $gy1 >= $oy2} {
          continue
        }
        # The guide's reach past each edge of the obstruction, where it crosses that edge
        if {$gx2 > $ox2 && $gx2 - $ox2 < $sliver && $gx1 < $ox2} {
          set nx2 [expr {$gx2 + $pitch}]
        }
        if {$gx1 < $ox1 && $ox1 - $gx1 < $sliver && $gx2 > $ox1} {
          set nx1 [expr {$gx1 - $pitch}]
        }
        if {$gy2 > $oy2 && $gy2 - $oy2 < $sliver && $gy1 < $oy2} {
          set ny2 [expr {$gy2 + $pitch}]
        }
        if {$gy1 < $oy1 && $oy1 - $gy1 < $sliver && $gy2 > $oy1} {
          set ny1 [expr {$gy1 - $pitch}]
        }
      }
      if {$nx1 != $gx1 || $ny1 != $gy1 || $nx2 != $gx2 || $ny2 != $gy2} {
        set via [$guide getViaLayer]
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $layer $via [odb::new_Rect $nx1 $ny1 $nx2 $ny2] $congested
        incr widened
        set touched 1
      }
    }
    incr nets $touched
  }
  puts "slice_edges: widened $widened M6 and M7 guides of $nets nets beside the slices' M6 obstruction"
  return $widened
}

# The global route's cell pitch, from the grid that the global router wrote into the database
proc itq_gcell_pitch {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "slice_edges: the database holds no global-route grid"
  }
  set xs [$grid getGridX]
  if {[llength $xs] < 3} {
    error "slice_edges: the global-route grid has fewer than three columns"
  }
  return [expr {[lindex $xs 2] - [lindex $xs 1]}]
}
