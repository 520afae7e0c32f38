# itq_top outline

# Read the slice outline from its abstract
set slice_master [[ord::get_db] findMaster itq_slice]
if {$slice_master == "NULL"} {
  utl::error FLW 901 "itq_slice abstract is not loaded"
}
set dbu [[ord::get_db] getDbuPerMicron]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Snap to the 0.432 um x grid (sites and M3, M5, M7 tracks) and the 0.27 um rows
set grid_x 0.432
set grid_y 0.270
proc itq_snap {value grid {mode floor}} {
  set steps [expr {$value / $grid}]
  switch $mode {
    floor { set steps [expr {floor($steps + 1e-6)}] }
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    round { set steps [expr {round($steps)}] }
  }
  return [format %.3f [expr {$steps * $grid}]]
}

# Channels between slices may be up to 12 um, the die edge gets half of that
set channel_limit 12.0
set strip_target [expr {[info exists ::env(ITQ_STRIP_WIDTH)] ? $::env(ITQ_STRIP_WIDTH) : 70.0}]
set edge_x [itq_snap [expr {$channel_limit / 2}] $grid_x]
set edge_y [itq_snap [expr {$channel_limit / 2}] $grid_y]
set pitch_x [itq_snap [expr {$slice_width + $channel_limit}] $grid_x]
set channel_x [format %.3f [expr {$pitch_x - $slice_width}]]

# Stack the west leg, the strip and the north row from the south edge
# The notch must be 45% of the height, so the strip starts no lower than 0.45 / 0.55 of the north band above the south edge.
# The leg slices stand right under the strip, and any spare height of the leg stays along the south edge.
set north_band [expr {$strip_target + $slice_height + $edge_y}]
set strip_low [itq_snap [expr {max($edge_y + $slice_height, 0.45 / 0.55 * $north_band)}] $grid_y ceil]
set strip_high [itq_snap [expr {$strip_low + $strip_target}] $grid_y round]
set strip_width [format %.3f [expr {$strip_high - $strip_low}]]
set leg_y [itq_snap [expr {$strip_low - $slice_height}] $grid_y floor]
set north_y $strip_high

# Size the bounding box and the southeast notch
set die_width [itq_snap [expr {$edge_x + 4 * $pitch_x + $slice_width + $edge_x}] $grid_x ceil]
set die_height [itq_snap [expr {$north_y + $slice_height + $edge_y}] $grid_y ceil]
set notch_x [itq_snap [expr {$edge_x + 2 * $pitch_x + $slice_width + $edge_x}] $grid_x ceil]
set notch_y $strip_low

# Inset the core by four rows
set core_margin 1.080
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y \
  $die_width $die_height 0 $die_height]
set core_outline [list $core_margin $core_margin \
  [expr {$notch_x - $core_margin}] $core_margin \
  [expr {$notch_x - $core_margin}] [expr {$notch_y + $core_margin}] \
  [expr {$die_width - $core_margin}] [expr {$notch_y + $core_margin}] \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}] \
  $core_margin [expr {$die_height - $core_margin}]]

# Power straps, used by the grid and the pin placement
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_pitch 21.6
# The M9 pairs repeat at half the 50 um bump pitch, so each 16 um bump has a strap of its own net under it
set m9_width 1.6
set m9_pitch 25.04
set m9_offset 22.32
