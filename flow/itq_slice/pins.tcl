# Slice pins

source $::env(SLICE_PIN_ORDER)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_width [ord::dbu_to_microns [$die dx]]

# Spread the pins evenly over the north edge
# Pins alternate between M3 and M5 and keep 2 um clear of each corner.
set corner_clearance 2.0
set pin_count [llength $slice_pin_order]
set step [expr {($die_width - 2 * $corner_clearance) / $pin_count}]
puts [format "Placing %d pins on the north edge, %.3f um apart" $pin_count $step]

# Read each layer's vertical track grid
foreach layer_name {M3 M5} {
  set layer [$tech findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set track_origin($layer_name) [lindex $tracks 0]
  set track_pitch($layer_name) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set pin_width($layer_name) [ord::dbu_to_microns [$layer getWidth]]
}

# Snap each pin to the nearest track of its layer
set index 0
foreach pin_name $slice_pin_order {
  set layer_name [expr {$index % 2 ? "M5" : "M3"}]
  set target [ord::microns_to_dbu [expr {$corner_clearance + ($index + 0.5) * $step}]]
  set pitch $track_pitch($layer_name)
  set track [expr {$track_origin($layer_name) + $pitch * round(double($target - $track_origin($layer_name)) / $pitch)}]
  place_pin -pin_name $pin_name -layer $layer_name \
    -location [list [ord::dbu_to_microns $track] $die_top] \
    -pin_size [list $pin_width($layer_name) 0.288] -force_to_die_boundary
  incr index
}
