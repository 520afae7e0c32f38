# Clock arrival at the port registers

source $::env(SCRIPTS_DIR)/util.tcl

set root [file normalize [file join [file dirname [info script]] ../../..]]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "itq_slice"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/$level/results/asap7/$level/base/6_final.odb"}]
set stem [file rootname $odb]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$stem.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$stem.spef"}]
set offset_limit [expr {[info exists ::env(PORT_OFFSET_MAX_PS)] ? $::env(PORT_OFFSET_MAX_PS) : 30}]
set balance_limit [expr {[info exists ::env(SLICE_BALANCE_MAX_PS)] ? $::env(SLICE_BALANCE_MAX_PS) : 30}]
set failures 0

proc result {name figure limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "TARGET $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

proc give_up {reason} {
  global level offset_limit
  puts "clock: $reason"
  result port_clock_spread_$level missing "+/-${offset_limit}ps" 0
  exit 1
}

# Check the inputs before the slow reads
puts "clock: $level from $odb"
if {![file exists $odb]} {
  give_up "no clock tree database at $odb"
}
if {[llength $::env(CORNERS)] != 1} {
  give_up "one corner expected, got $::env(CORNERS)"
}
set slow_corner $::env(CORNERS)

# Load the level at its slow corner
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  give_up "the database holds [$block getName], not $level"
}

# Refuse a database without a built tree
# The tree builder names every buffer it inserts clkbuf_*.
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  give_up "no clock tree database: $odb has no clock tree buffer"
}
puts "clock: $tree_buffers clock tree buffers"

# Time with the stage's own constraints and propagated clocks
if {![file exists $sdc]} {
  give_up "no constraints at $sdc"
}
read_sdc $sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
  read_spef $spef
  puts "clock: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement"
}
puts "clock: corner $slow_corner, late arrivals of the active edge"

# Collect the macro masters
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

# Read the arrival at every flip-flop clock pin, in ps
# ASAP7 names its falling-edge flip-flops DFFL*.
set scale [expr {[sta::unit_scale time] / 1e-12}]
proc late_arrival {pin} {
  global scale
  set edge [expr {[string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  return [expr {$scale * [get_property $pin arrival_max_$edge]}]
}

set arrivals {}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  set arrival [late_arrival $pin]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $arrival
  }
  dict set clock_pins [get_full_name $cell] $pin
}
puts "clock: [dict size $clock_pins] flip-flops"

# Find the port registers
# An input reaches a register through its D pin, and an output starts at a register clock pin.
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name [dict get $clock_pins $name]
  }
}
set inputs_registered [dict size $port_registers]
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $name [dict get $clock_pins $name]
  }
}
puts "clock: [dict size $port_registers] port registers, $inputs_registered on inputs"

set port_arrivals {}
dict for {name pin} $port_registers {
  set arrival [late_arrival $pin]
  foreach clock [get_property $pin clocks] {
    dict lappend port_arrivals [get_name $clock] $arrival
  }
}
if {[dict size $port_arrivals] == 0} {
  give_up "no port register found"
}

# Report each clock and judge the spread at the ports
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set means {}
dict for {clock values} $arrivals {
  set mean [mean $values]
  dict set means $clock $mean
  puts [format "clock: %s %d flip-flops, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  if {![dict exists $port_arrivals $clock]} {
    puts "clock: $clock clocks no port register"
    continue
  }
  set ports [dict get $port_arrivals $clock]
  set low [tcl::mathfunc::min {*}$ports]
  set high [tcl::mathfunc::max {*}$ports]
  puts [format "clock: %s %d port registers, insertion %.1f to %.1f ps, mean %.1f ps, %+.1f to %+.1f ps from the mean of all" \
    $clock [llength $ports] $low $high [mean $ports] [expr {$low - $mean}] [expr {$high - $mean}]]
  result port_clock_spread_${level}_$clock [format %+.1f..%+.1fps [expr {$low - $mean}] [expr {$high - $mean}]] \
    "+/-${offset_limit}ps" [expr {abs($low - $mean) <= $offset_limit && abs($high - $mean) <= $offset_limit}]
}

# Balance each slice against the top's mean arrival
# The slice view gives the insertion delay inside the slice as its clock tree path arc.
if {$level eq "itq_top"} {
  set slice_lib [expr {[info exists ::env(SLICE_LIB)] ? $::env(SLICE_LIB) : ""}]
  if {$slice_lib eq ""} {
    set key "[string toupper $slow_corner]_LIB_FILES"
    set slice_lib [lindex [lsearch -all -inline -glob $::env($key) *itq_slice*] 0]
  }
  set inside ""
  if {$slice_lib ne "" && [file exists $slice_lib]} {
    set stream [open $slice_lib]
    set text [read $stream]
    close $stream
    if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit] \
        && [regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} $text -> value]} {
      set inside [expr {$value * ($unit eq "ns" ? 1000.0 : 1.0)}]
    }
  }
  if {$inside eq ""} {
    puts "clock: no insertion delay in the slice view '$slice_lib'"
    result slice_clock_balance missing "+/-${balance_limit}ps" 0
  } elseif {![dict exists $means clk]} {
    puts "clock: clk reaches no top flip-flop"
    result slice_clock_balance missing "+/-${balance_limit}ps" 0
  } else {
    puts [format "clock: slice view %s gives %.1f ps inside the slice" $slice_lib $inside]
    set top_mean [dict get $means clk]
    foreach cell [get_cells -hierarchical * -filter "ref_name == itq_slice"] {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
      set arrival [expr {$scale * [get_property $pin arrival_max_rise] + $inside}]
      regexp {(\d+)} [get_full_name $cell] -> index
      set offset [expr {$arrival - $top_mean}]
      puts [format "clock: slice%s pin %.1f ps, its registers %.1f ps" $index [expr {$arrival - $inside}] $arrival]
      result slice_clock_balance_slice$index [format %+.1fps $offset] "+/-${balance_limit}ps" \
        [expr {abs($offset) <= $balance_limit}]
    }
  }
}

if {$failures} {
  exit 1
}
