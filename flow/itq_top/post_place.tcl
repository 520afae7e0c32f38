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

# Remove the fences of global placement
foreach region [$block getRegions] {
  puts "itq_top: removing the fence [$region getName] of [llength [$region getRegionInsts]] cells"
  odb::dbRegion_destroy $region
}


log_cmd estimate_parasitics -placement

# Report setup timing at the slow corner
set report [file join $::env(REPORTS_DIR) 3_3_place_gp_timing.rpt]
puts "itq_top: writing $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
