# Slice utilization

set root [file normalize [file join [file dirname [info script]] ../../..]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/itq_slice/results/asap7/itq_slice/base/6_final.odb"}]
set start_pct [expr {[info exists ::env(UTILIZATION_START_PCT)] ? $::env(UTILIZATION_START_PCT) : 54}]
set max_pct [expr {[info exists ::env(UTILIZATION_MAX_PCT)] ? $::env(UTILIZATION_MAX_PCT) : 62}]
set failures 0

proc result {name figure limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "TARGET $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

# Read the database
puts "utilization: itq_slice from $odb"
if {![file exists $odb]} {
  puts "utilization: no database at $odb"
  result slice_utilization missing ">=$start_pct%,<=$max_pct%" 0
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[$block getName] ne "itq_slice"} {
  puts "utilization: the database holds [$block getName], not itq_slice"
  result slice_utilization missing ">=$start_pct%,<=$max_pct%" 0
  exit 1
}

# Sum the areas
# Taps count as cells, fill and decap do not. Macros count by their outline, without the row halo.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
puts [format "utilization: core %.1f um2, %d macros %.1f um2, cells %.1f um2" $core_area $macros $macro_area $cell_area]
if {$cell_area <= 0 || $free_area <= 0} {
  puts "utilization: no cell area or no free core"
  result slice_utilization missing ">=$start_pct%,<=$max_pct%" 0
  exit 1
}

# Convert the bounds to the core left free by the macros
# The starting utilization counts cells and macros over the whole core, so each bound is moved onto the same basis as the figure.
set utilization [expr {100.0 * $cell_area / $free_area}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set start_free [expr {100.0 * ($start_pct / 100.0 * $core_area - $macro_area) / $free_area}]
set max_free [expr {100.0 * ($max_pct / 100.0 * $core_area - $macro_area) / $free_area}]
puts [format "utilization: cells and macros over the core %.2f%%, cells over the free core %.2f%%" $whole $utilization]
puts [format "utilization: %.0f%% and %.0f%% of the core are %.2f%% and %.2f%% of the free core" $start_pct $max_pct $start_free $max_free]

# Judge the start and the upper bound
result slice_utilization_start [format %.2f%% $utilization] [format ">=%.2f%%" $start_free] [expr {$utilization >= $start_free}]
result slice_utilization_max [format %.2f%% $utilization] [format "<=%.2f%%" $max_free] [expr {$utilization <= $max_free}]

if {$failures} {
  exit 1
}
