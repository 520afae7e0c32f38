# itq_top: move stray cells out of the notch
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
