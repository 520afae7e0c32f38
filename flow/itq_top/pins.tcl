# itq_top pin placement

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] top_pins.tcl]
set block [ord::get_db_block]

# Collect the M7 power straps, which the north and south pins must avoid
set m7_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
}
set m7_straps [lsort -unique $m7_straps]

# Spread pins evenly over a span, each on a free track of its layer
#
# Layers alternate along the edge when more than one is given. A pin on M7
# skips tracks within 0.1 um of a power strap, to leave the router a path.
proc itq_place_edge {pins edge layers low high} {
  upvar m7_straps m7_straps die_width die_width die_height die_height
  set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
  set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set count [llength $pins]
  set step [expr {($high - $low) / $count}]
  set previous {}
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set track [expr {round(($low + ($index + 0.5) * $step - $offset) / $pitch)}]
    while 1 {
      set position [expr {$offset + $track * $pitch}]
      set blocked 0
      if {$layer eq "M7"} {
        foreach strap $m7_straps {
          if {$position > [lindex $strap 0] - 0.1 && $position < [lindex $strap 1] + 0.1} {
            set blocked 1
          }
        }
      }
      if {[dict exists $previous $layer] && $position <= [dict get $previous $layer] + 2 * $pitch} {
        set blocked 1
      }
      if {!$blocked} {
        break
      }
      incr track
    }
    dict set previous $layer $position
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    set size [expr {$layer eq "M7" || $layer eq "M6" ? 0.032 : 0.024}]
    if {$edge eq "north" || $edge eq "south"} {
      set pin_size [list $size 0.5]
    } else {
      set pin_size [list 0.5 $size]
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location -pin_size $pin_size \
      -force_to_die_boundary
  }
  puts "itq_top: $count pins on the $edge edge, [join $layers /], $low to $high um"
}

# Place the north pins on M7, above the north row
itq_place_edge $north_pins north {M7} $edge_x [expr {$die_width - $edge_x}]

# Place the west and east pins at the ends of the strip
set margin 2.0
itq_place_edge $west_pins west {M4 M6} [expr {$strip_low + $margin}] [expr {$strip_high - $margin}]
itq_place_edge $east_pins east {M4 M6} [expr {$strip_low + $margin}] [expr {$strip_high - $margin}]

# Place the ring and scan pins on M7 along the south edge of the west leg
itq_place_edge $south_pins south {M7} $edge_x [expr {$notch_x - $edge_x}]
