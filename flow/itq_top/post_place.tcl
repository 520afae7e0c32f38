# itq_top after global placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

source [file join [file dirname [info script]] notch.tcl]
source [file join [file dirname [info script]] fences.tcl]

# Draw the fenced cells into their boxes
# Pin registers and the logic that reads a ready input go to the strip's top rows, under their pins
# In the band above the north slices they were clocked 280 ps after the mean arrival, because the tree reaches the
# band only over the slices, and input hold then missed by 230 ps at FF (top-cts-2).
set band_high [expr {$strip_high - 2.0}]
set band_low [expr {$band_high - 4.0}]
itq_fence_pull $block $core_margin [expr {$die_width - $core_margin}] [expr {$strip_low + 2.0}] [expr {$strip_high - 2.0}] \
  $band_low $band_high
itq_pull_pin_registers $block {pair_data* pair_valid desc_rsp_data* desc_rsp_valid desc_req_ready} $band_low $band_high
itq_pull_output_buffers $block {desc_req_* desc_rsp_ready} $band_low
itq_center_reset_syncs $block
itq_pull_strays $block $strip_low $strip_high

# Swap in scan flip-flops and stitch the chains by the final locations
# Stitched before the moves, the chains crossed the fences, and a scan input ran 90 ps short (top-place-18).
source [file join [file dirname [info script]] .. scripts scan_insert.tcl]

# Move stray cells out of the notch
itq_clear_notch $block $notch_x $notch_y

log_cmd estimate_parasitics -placement

# Report setup timing at the slow corner
set report [file join $::env(REPORTS_DIR) 3_3_place_gp_timing.rpt]
puts "itq_top: writing $report"
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
