# itq_top L-shaped die

source [file join [file dirname [info script]] geometry.tcl]

# Hand the L outline to initialize_floorplan as polygons
set ::env(DIE_AREA) $die_outline
set ::env(CORE_AREA) $core_outline

puts "itq_top: slice [format %.3f $slice_width] x [format %.3f $slice_height] um"
puts "itq_top: die $die_width x $die_height um, notch from x $notch_x and below y $notch_y"
puts "itq_top: strip $strip_width um (y $strip_low to $strip_high), slice channels $channel_x um, edges $edge_x / $edge_y um"
