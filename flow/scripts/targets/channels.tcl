# Channels around the slices of the top

set root [file normalize [file join [file dirname [info script]] ../../..]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/itq_top/results/asap7/itq_top/base/6_final.odb"}]
set channel_min [expr {[info exists ::env(CHANNEL_MIN_UM)] ? $::env(CHANNEL_MIN_UM) : 10}]
set channel_max [expr {[info exists ::env(CHANNEL_MAX_UM)] ? $::env(CHANNEL_MAX_UM) : 12}]
set edge_min [expr {[info exists ::env(EDGE_MIN_UM)] ? $::env(EDGE_MIN_UM) : 5}]
set edge_max [expr {[info exists ::env(EDGE_MAX_UM)] ? $::env(EDGE_MAX_UM) : 12}]
set failures 0

proc result {name figure limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "TARGET $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

# Read the database
puts "channels: itq_top from $odb"
if {![file exists $odb]} {
  puts "channels: no database at $odb"
  result channels missing "<=${channel_max}um" 0
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[$block getName] ne "itq_top"} {
  puts "channels: the database holds [$block getName], not itq_top"
  result channels missing "<=${channel_max}um" 0
  exit 1
}

# Find the slices and the side their pins face
# Every slice pin sits on the edge that faces the strip, and that side is no channel.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "itq_slice"} {
    continue
  }
  set box [$inst getBBox]
  set sums {north 0 south 0 east 0 west 0}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict incr sums $nearest
  }
  set strip_side [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
  regexp {(\d+)} [$inst getName] -> index
  lappend slices [list slice$index [$box xMin] [$box yMin] [$box xMax] [$box yMax] $strip_side]
}
set slices [lsort -dictionary -index 0 $slices]
puts "channels: [llength $slices] slices"
if {[llength $slices] == 0} {
  puts "channels: the database holds no itq_slice instance"
  result channels missing "<=${channel_max}um" 0
  exit 1
}

# Collect the die edges
set points [[$block getDieAreaPolygon] getPoints]
set die_edges {}
for {set i 1} {$i < [$points size]} {incr i} {
  set from [$points get [expr {$i - 1}]]
  set to [$points get $i]
  lappend die_edges [list [$from getX] [$from getY] [$to getX] [$to getY]]
}

# Measure each free side to the nearest slice or die edge
# Two intervals face each other only where they overlap by more than a point.
proc overlap {low high other_low other_high} {
  return [expr {min($high, $other_high) - max($low, $other_low) > 0}]
}

set channels {}
foreach slice $slices {
  lassign $slice name x0 y0 x1 y1 strip_side
  foreach side {north south east west} {
    if {$side eq $strip_side} {
      continue
    }
    set gap ""
    set neighbour edge
    foreach other $slices {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} {
        continue
      }
      switch $side {
        north { set distance [expr {[overlap $x0 $x1 $ox0 $ox1] && $oy0 >= $y1 ? $oy0 - $y1 : ""}] }
        south { set distance [expr {[overlap $x0 $x1 $ox0 $ox1] && $oy1 <= $y0 ? $y0 - $oy1 : ""}] }
        east { set distance [expr {[overlap $y0 $y1 $oy0 $oy1] && $ox0 >= $x1 ? $ox0 - $x1 : ""}] }
        west { set distance [expr {[overlap $y0 $y1 $oy0 $oy1] && $ox1 <= $x0 ? $x0 - $ox1 : ""}] }
      }
      if {$distance ne "" && ($gap eq "" || $distance < $gap)} {
        set gap $distance
        set neighbour $other_name
      }
    }
    foreach die_edge $die_edges {
      lassign $die_edge ex0 ey0 ex1 ey1
      set low_x [expr {min($ex0, $ex1)}]
      set high_x [expr {max($ex0, $ex1)}]
      set low_y [expr {min($ey0, $ey1)}]
      set high_y [expr {max($ey0, $ey1)}]
      set distance ""
      if {$ey0 == $ey1 && [overlap $x0 $x1 $low_x $high_x]} {
        if {$side eq "north" && $ey0 >= $y1} { set distance [expr {$ey0 - $y1}] }
        if {$side eq "south" && $ey0 <= $y0} { set distance [expr {$y0 - $ey0}] }
      }
      if {$ex0 == $ex1 && [overlap $y0 $y1 $low_y $high_y]} {
        if {$side eq "east" && $ex0 >= $x1} { set distance [expr {$ex0 - $x1}] }
        if {$side eq "west" && $ex0 <= $x0} { set distance [expr {$x0 - $ex0}] }
      }
      if {$distance ne "" && ($gap eq "" || $distance < $gap)} {
        set gap $distance
        set neighbour edge
      }
    }
    if {$gap eq ""} {
      puts "channels: $name has nothing on its $side side"
      result channel_${name}_$side missing "<=${edge_max}um" 0
      continue
    }
    set microns [expr {double($gap) / $dbu}]
    if {$neighbour eq "edge"} {
      result edge_${name}_$side [format %.3fum $microns] ">=${edge_min}um,<=${edge_max}um" \
        [expr {$microns >= $edge_min && $microns <= $edge_max}]
    } else {
      set pair [lsort -dictionary [list $name $neighbour]]
      if {$pair ni $channels} {
        lappend channels $pair
        result channel_[join $pair _] [format %.3fum $microns] ">=${channel_min}um,<=${channel_max}um" \
          [expr {$microns >= $channel_min && $microns <= $channel_max}]
      }
    }
  }
}
puts "channels: [llength $channels] channels between slices"

if {$failures} {
  exit 1
}
