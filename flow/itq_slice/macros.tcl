# Slice register files

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Find the queue and hit-state register files by instance path
set queue_macros {}
set hit_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase *queue* $name]} {
    lappend queue_macros $name
  } elseif {[string match -nocase *hit* $name]} {
    lappend hit_macros $name
  } else {
    error "Register file $name belongs to neither the queue nor the hit state"
  }
}
set queue_macros [lsort -dictionary $queue_macros]
set hit_macros [lsort -dictionary $hit_macros]
if {[llength $queue_macros] != 4 || [llength $hit_macros] != 4} {
  error "Expected 4 queue and 4 hit-state register files, found: $queue_macros $hit_macros"
}

# Pair them west to east
# The queue pairs stand on the west half under the bin logic, the hit-state pairs on the east half under the merge logic.
set pairs [list \
  [lrange $queue_macros 0 1] [lrange $queue_macros 2 3] \
  [lrange $hit_macros 0 1] [lrange $hit_macros 2 3]]

# Start one halo above the core, on a row that is also on the M4 track grid
set halo 1.08
set bottom 2.16

# Place each pair in its quarter of the core, backs to the neighbouring pairs and pins facing the gap
set master [[$block findInst [lindex $queue_macros 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set slot [expr {$core_width / 4}]
set slot_index 0
foreach pair $pairs {
  lassign $pair west east
  set slot_left [expr {$core_left + $slot_index * $slot}]
  place_macro -macro_name $west -location [list $slot_left $bottom] -orientation MY
  place_macro -macro_name $east -location [list [expr {$slot_left + $slot - $macro_width}] $bottom] -orientation R0
  foreach name $pair {
    set box [[$block findInst $name] getBBox]
    puts [format "Placed %s at %.3f %.3f" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  incr slot_index
}

# Keep standard cells out of a halo around each macro
foreach name [concat $queue_macros $hit_macros] {
  set box [[$block findInst $name] getBBox]
  set halo_dbu [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
