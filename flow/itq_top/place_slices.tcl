# itq_top slice placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# Find the slices by master and order them by their index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "itq_slice"} {
    regexp {(\d+)} [$inst getName] -> index
    lappend slices [list $index [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  utl::error FLW 902 "itq_top expects 8 itq_slice instances, found [llength $slices]"
}

# Place slices 0 to 4 along the north band, mirrored so their pins face the strip
for {set column 0} {$column < 5} {incr column} {
  set name [lindex $slices $column 1]
  set x [expr {$edge_x + $column * $pitch_x}]
  log_cmd place_macro -macro_name $name -location [list $x $north_y] -orientation MX
}

# Place slices 5 to 7 in the west leg, unmirrored so their pins face north
for {set column 0} {$column < 3} {incr column} {
  set name [lindex $slices [expr {5 + $column}] 1]
  set x [expr {$edge_x + $column * $pitch_x}]
  log_cmd place_macro -macro_name $name -location [list $x $leg_y] -orientation R0
}

# Fix the slices and report where they landed
foreach entry $slices {
  set inst [$block findInst [lindex $entry 1]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "itq_top: %-24s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep cells and wires out of the notch on every layer
#
# The die is already an L, but the global router and pdngen work on its
# bounding box, so the notch is also covered by blockages.
set notch_box [list [expr {round($notch_x * $dbu)}] 0 \
  [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Keep the global placer out of the channels beside the slices
#
# Without this, the directory spread down the channels and the decision loop
# paid for several long wires (top-place-7). The blockages are soft, so repair
# buffers on the nets that run through the channels can still be legalized there.
set channel_boxes {}
foreach row_y [list $north_y $leg_y] columns [list 5 3] {
  lappend channel_boxes [list 0 $row_y $edge_x [expr {$row_y + $slice_height}]]
  for {set column 0} {$column < $columns} {incr column} {
    set low_x [expr {$edge_x + $column * $pitch_x + $slice_width}]
    set high_x [expr {$column == $columns - 1 ? $low_x + $edge_x : $low_x + $channel_x}]
    lappend channel_boxes [list $low_x $row_y $high_x [expr {$row_y + $slice_height}]]
  }
}
foreach box $channel_boxes {
  lassign $box low_x low_y high_x high_y
  set blockage [odb::dbBlockage_create $block [expr {round($low_x * $dbu)}] [expr {round($low_y * $dbu)}] \
    [expr {round($high_x * $dbu)}] [expr {round($high_y * $dbu)}]]
  $blockage setSoft
}
puts "itq_top: [llength $channel_boxes] soft placement blockages over the channels"
