# Cell density of the top in square tiles, for judging a placement before it is routed
#
# openroad -exit -no_splash flow/itq_top/tile_density.tcl with ODB (a database of any stage from global
# placement on), and optionally TILE (um, 8 by default) and CELLS (a file to which each counted cell is written
# as: name master x y width height, in um, for flow/scripts/marker_map.py --cells). Fill, tap and decap cells
# are left out, so the figure is the logic's share of a tile. Each tile's cells are counted by their centres.
# Only tiles with a cell are listed, since the slices and the notch hold none.

if {![info exists ::env(ODB)]} {
  error "tile_density: set ODB to a database"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {[info exists ::env(TILE)] ? double($::env(TILE)) : 8.0}]
set dump [expr {[info exists ::env(CELLS)] ? [open $::env(CELLS) w] : ""}]

set counted 0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match *FILLER* $name] || [string match *TAP* $name] || [string match *DECAP* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set width [expr {[$box getDX] / double($dbu)}]
  set height [expr {[$box getDY] / double($dbu)}]
  set key "[expr {int(floor(($x + $width / 2) / $tile))}],[expr {int(floor(($y + $height / 2) / $tile))}]"
  if {![info exists area($key)]} {
    set area($key) 0.0
  }
  set area($key) [expr {$area($key) + $width * $height}]
  set total_area [expr {$total_area + $width * $height}]
  incr counted
  if {$dump ne ""} {
    puts $dump "[$inst getName] $name $x $y $width $height"
  }
}
if {$dump ne ""} {
  close $dump
}
if {$counted == 0} {
  error "tile_density: no cell counted in $::env(ODB)"
}

# Histogram of the tiles' utilization in tenths
set tiles [array size area]
set bins [lrepeat 12 0]
set peak 0.0
set peak_key ""
set sum 0.0
foreach key [array names area] {
  set use [expr {$area($key) / ($tile * $tile)}]
  set sum [expr {$sum + $use}]
  set bin [expr {min(11, int($use * 10))}]
  lset bins $bin [expr {[lindex $bins $bin] + 1}]
  if {$use > $peak} {
    set peak $use
    set peak_key $key
  }
}
puts [format "tile_density: %s, %d cells, %.0f um2, %d tiles of %.1f um with cells, mean %.3f" \
  [file tail $::env(ODB)] $counted $total_area $tiles $tile [expr {$sum / $tiles}]]
set above_half 0
set above_six 0
for {set bin 0} {$bin < 12} {incr bin} {
  set count [lindex $bins $bin]
  if {$bin >= 5} {
    incr above_half $count
  }
  if {$bin >= 6} {
    incr above_six $count
  }
  if {$count > 0} {
    puts [format "tile_density:   %.1f to %.1f  %5d tiles" [expr {$bin / 10.0}] [expr {($bin + 1) / 10.0}] $count]
  }
}
lassign [split $peak_key ,] column row
puts [format "tile_density: %d tiles at 0.5 and more, %d at 0.6 and more; the fullest, %.2f, at (%.0f, %.0f)" \
  $above_half $above_six $peak [expr {$column * $tile}] [expr {$row * $tile}]]
