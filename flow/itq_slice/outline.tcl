# Slice outline

# Add up the synthesized cell and macro areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [ord::dbu_to_microns [$master getWidth]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }

  # Count each flip-flop at the size of its scan twin, which replaces it after the first placement
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set cell_area [expr {$cell_area + ([ord::dbu_to_microns [$scan_master getWidth]] - [ord::dbu_to_microns [$master getWidth]]) * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# Size the core for 54% utilization
# The width is set by the register files, which stand along the south edge in four pairs with their pin edges facing across a gap.
# The 6.48 um gap holds a 1.08 um halo on each side and the hold buffers of the macro inputs.
set utilization 0.54
set site_width 0.054
set row_height 0.270
set gap 6.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set pair_width [expr {$site_width * ceil((2 * $macro_width + $gap) / $site_width)}]
set core_width [expr {4 * $pair_width}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]

# Leave four rows between core and die
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Slice outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
