# itq_top after global placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# Move stray cells out of the notch
#
# Global placement can stop with a few cells still over the notch, where
# there are no rows. Each is moved to the nearer notch edge, into the strip
# or the west leg, and detailed placement legalizes it later.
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

# Put the registers of the north outputs beside their pins
#
# The north pins lie beyond the north slices, 220 um from the strip, and the
# output budget leaves no room for that wire after the register. The global
# placer left some of these registers in the strip, so each is moved into the
# north band under its pin, and its input takes the long wire instead.
set north_band_y [expr {round(($die_height - $core_margin - 1.5) * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set pin_box [$bterm getBBox]
  if {[$pin_box yMax] < round(($die_height - 1.0) * $dbu)} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match "*DF*" $master_name]} {
      $driver setLocation [$pin_box xMin] $north_band_y
      incr moved
      break
    }
    if {![string match "BUF*" $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts "itq_top: moved $moved north output registers under their pins"

# Bring the descriptor response slots down into the strip
#
# Each slot bit is fed from the pin register and drives the word select,
# and the placer split the slots between the north band and the strip, so
# the select fanned out over both. Slots above the strip move to its top
# edge, and the wire from the pin register becomes a hop of its own.
set strip_top [expr {round(($strip_high - 1.5) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match "desc_arbiter/*word*" [$inst getName]]} {
    continue
  }
  set location [$inst getLocation]
  if {[lindex $location 1] > $strip_top} {
    $inst setLocation [lindex $location 0] $strip_top
    incr moved
  }
}
puts "itq_top: moved $moved descriptor response slot registers into the strip"
log_cmd estimate_parasitics -placement

# Report setup timing at the slow corner
set report [file join $::env(REPORTS_DIR) 3_3_place_gp_timing.rpt]
puts "itq_top: writing $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
