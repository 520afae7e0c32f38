# SLVT share of one level

set root [file normalize [file join [file dirname [info script]] ../../..]]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "itq_slice"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/build/$level/results/asap7/$level/base/6_final.odb"}]
set limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 28}]
set base_limit [expr {[info exists ::env(SLVT_BASE_MAX_PCT)] ? $::env(SLVT_BASE_MAX_PCT) : 15}]
set failures 0

proc result {name figure limit pass} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "TARGET $name $figure $limit [expr {$pass ? "PASS" : "FAIL"}]"
}

# Read the database
puts "slvt: $level from $odb"
if {![file exists $odb]} {
  puts "slvt: no database at $odb"
  result slvt_share_$level missing "<=$limit%" 0
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# Count the standard cells by flavour
# Fill, decap and tap cells stay out of the count because they carry no logic.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "slvt: $slvt SLVT cells of $cells standard cells"
if {$cells == 0} {
  puts "slvt: the database holds no standard cell"
  result slvt_share_$level missing "<=$limit%" 0
  exit 1
}

# Judge the cap and the base budget
set share [expr {100.0 * $slvt / $cells}]
result slvt_share_$level [format %.2f%% $share] "<=$limit%" [expr {$share <= $limit}]
if {[string match */base/* $odb]} {
  result slvt_share_base_$level [format %.2f%% $share] "<=$base_limit%" [expr {$share <= $base_limit}]
}

if {$failures} {
  exit 1
}
