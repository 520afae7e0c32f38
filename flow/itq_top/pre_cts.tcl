# itq_top clock tree preparation

source [file join [file dirname [info script]] .. scripts pre_cts.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# Root the core clock tree in the middle of the strip
# The clock pin lies on the north edge, above a slice. A root buffer in the middle of the strip takes every
# sink of the pin's net, so the tree is built from there and the pin drives one wire down to it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_strip_root]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_strip_root]
set root_x [expr {round(($die_width / 2.0) * $dbu)}]
set root_y [expr {round((($strip_low + $strip_high) / 2.0) * $dbu)}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
    incr moved
  }
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
global_connect
puts "itq_top: clock root buffer at ([expr {$root_x / 1000.0}], [expr {$root_y / 1000.0}]) drives $moved sinks"
