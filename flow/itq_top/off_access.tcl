# Nets whose wires meet one of their pins away from every access point of it
#
# When the router takes up a routed database, each worker maps the wire ends that lie on a pin back to that pin
# and stops with DRT-1231 when none of the pin's access points lies in the worker's box. A wire can end on a pin
# away from its access points, as on the second metal bar of a scan flip-flop's SE, SI or D pin, and such an end
# can fall in another worker than the pin's access points. This lists the nets that have one; the caller removes
# their wires, and the router routes them again from their guides. Every such end on a standard cell's pin is
# listed. On a macro's pin, whose access points lie along the pin, an end is listed when it lies in another
# global-route cell than all of them, or on the edge of one, since a worker's box takes in its edges and a point
# there belongs to both sides (the second stop of top-droute-4, at x = 378 cells of 0.57 um exactly). The top's own
# pins are treated as a macro's.
proc itq_xform {t x y} {
  set p [odb::new_Point $x $y]
  $t apply $p
  set r [list [$p x] [$p y]]
  odb::delete_Point $p
  return $r
}

proc itq_off_access_nets {block} {
  # Access points of each master pin, in the master's frame, over all of its access classes
  foreach ap [$block getAccessPoints] {
    set mp [$ap getMPin]
    if {$mp eq "NULL"} {
      set bpin [$ap getBPin]
      if {$bpin ne "NULL"} {
        lappend ::itq_bpin_aps([$bpin getId]) [$ap getPoint]
      }
      continue
    }
    set key "[[$mp getMaster] getName]/[[$mp getMTerm] getName]/[$mp getId]"
    lappend ::itq_aps($key) [$ap getPoint]
  }
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set flagged {}
  set checked 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr checked
    # The wire's path points on each layer, as the router sees its ends
    set points {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      set p [odb::dbWirePath_point_get $path]
      lappend points [list [[odb::dbWirePath_layer_get $path] getName] [$p x] [$p y]]
      while {[$itr getNextShape $shape]} {
        set p [odb::dbWirePathShape_point_get $shape]
        set s [odb::dbWirePathShape_shape_get $shape]
        if {[$s isVia]} {
          set via [$s getTechVia]
          if {$via ne "NULL"} {
            lappend points [list [[$via getBottomLayer] getName] [$p x] [$p y]]
            lappend points [list [[$via getTopLayer] getName] [$p x] [$p y]]
          }
        } else {
          set layer [odb::dbWirePathShape_layer_get $shape]
          if {$layer ne "NULL"} {
            lappend points [list [$layer getName] [$p x] [$p y]]
          }
        }
      }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape
    # Ends on the top's own pins, whose access points lie in the design's frame
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set aps [expr {[info exists ::itq_bpin_aps([$bpin getId])] ? $::itq_bpin_aps([$bpin getId]) : {}}]
        set pin_cells {}
        foreach ap $aps {
          lassign $ap ax ay
          lappend pin_cells "[lsearch -sorted -integer -bisect $gx $ax],[lsearch -sorted -integer -bisect $gy $ay]"
        }
        foreach point $points {
          lassign $point layer x y
          set on 0
          foreach box [$bpin getBoxes] {
            set l [$box getTechLayer]
            if {$l eq "NULL" || [$l getName] ne $layer} continue
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
              set on 1
              break
            }
          }
          if {!$on || [lsearch -exact $aps [list $x $y]] >= 0} continue
          set cell "[lsearch -sorted -integer -bisect $gx $x],[lsearch -sorted -integer -bisect $gy $y]"
          if {[lsearch -exact -sorted -integer $gx $x] >= 0 || [lsearch -exact -sorted -integer $gy $y] >= 0} {
            set cell edge
          }
          if {[lsearch -exact $pin_cells $cell] < 0} {
            lappend flagged [list $net "PIN/[$bterm getName]" $layer $x $y]
          }
        }
      }
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set near {}
      foreach point $points {
        lassign $point layer x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          lappend near $point
        }
      }
      if {[llength $near] == 0} continue
      set inst [$iterm getInst]
      set mterm [$iterm getMTerm]
      set t [$inst getTransform]
      set inverse [$inst getTransform]
      $inverse invert
      # Global-route cells of the preferred access points, or of all of them where none is preferred
      set cells {}
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [itq_xform $t {*}[$ap getPoint]] ax ay
        lappend cells "[lsearch -sorted -integer -bisect $gx $ax],[lsearch -sorted -integer -bisect $gy $ay]"
      }
      foreach point $near {
        lassign $point layer x y
        lassign [itq_xform $inverse $x $y] mx my
        foreach mpin [$mterm getMPins] {
          set on 0
          foreach geometry [$mpin getGeometry] {
            set l [$geometry getTechLayer]
            if {$l eq "NULL" || [$l getName] ne $layer} continue
            if {$mx >= [$geometry xMin] && $mx <= [$geometry xMax] && $my >= [$geometry yMin] && $my <= [$geometry yMax]} {
              set on 1
              break
            }
          }
          if {!$on} continue
          set key "[[$mpin getMaster] getName]/[$mterm getName]/[$mpin getId]"
          set aps [expr {[info exists ::itq_aps($key)] ? $::itq_aps($key) : {}}]
          if {[lsearch -exact $aps [list $mx $my]] >= 0} continue
          if {[llength $cells] > 0} {
            lappend flagged [list $net "[$inst getName]/[$mterm getName]" $layer $x $y]
            continue
          }
          set pin_cells {}
          foreach ap $aps {
            lassign [itq_xform $t {*}$ap] ax ay
            lappend pin_cells "[lsearch -sorted -integer -bisect $gx $ax],[lsearch -sorted -integer -bisect $gy $ay]"
          }
          set cell "[lsearch -sorted -integer -bisect $gx $x],[lsearch -sorted -integer -bisect $gy $y]"
          if {[lsearch -exact -sorted -integer $gx $x] >= 0 || [lsearch -exact -sorted -integer $gy $y] >= 0} {
            set cell edge
          }
          if {[lsearch -exact $pin_cells $cell] < 0} {
            lappend flagged [list $net "[$inst getName]/[$mterm getName]" $layer $x $y]
          }
        }
      }
    }
  }
  puts "detail_route: checked $checked routed nets for wire ends on pins away from their access points"
  return $flagged
}
