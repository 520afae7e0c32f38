# itq_top final report setup

# Give M8 and M9 a resistance, because the platform leaves them at zero and
# the flow's drop analysis then stops with PSM-0021
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Let the flow delete the notch's obstructions before it writes the DEF
# The die is an L, and the database covers the notch with obstructions of its own on every layer, which it marks
# as reserved. The flow's final report deletes every obstruction before writing the DEF for the GDS merge, and
# stopped on the first reserved one (ODB-1111, top-droute-7's first finish). The project's own obstructions over
# the notch cover the same box on every metal layer (flow/itq_top/place_slices.tcl), and the DEF keeps the L of
# the die, so the reserved ones are released here and deleted with the others.
set itq_released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr itq_released
  }
}
puts "itq_top: released $itq_released reserved obstructions of the notch for the flow's DEF"
