# Scan flip-flops and chains
#
# Sourced after the first, coarse global placement, so that chains can be
# stitched by location. The chains per clock come from ITQ_SCAN_CHAINS, a
# list of clock port and chain numbers, for example {clk {0 1 2 3} ring_clk {4}}.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]

# Find or make the net of a port
proc scan_port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Follow a clock pin's net back through buffers and gates to its port
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Swap every plain flip-flop for its scan twin, keeping name, place and nets
# Synchronizer stages stay out, so that no chain starts or ends on one.
set scan_enable [scan_port_net scan_en]
set flops {}
set kept 0
foreach inst [$::scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*sync/first_stage*} $name] || [string match {*sync/data_out*} $name]} {
    incr kept
    continue
  }
  set scan_master [$::scan_db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::scan_block $scan_master $name]
  if {$module ne "NULL"} {
    $module addInst $inst
  }
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  set root [scan_clock_root [dict get $nets CLK]]
  dict lappend flops $root $inst
}
set swapped 0
dict for {root members} $flops {
  incr swapped [llength $members]
}
puts "Scan: swapped $swapped flip-flops, kept $kept synchronizer stages"

# Stitch each clock's flip-flops into its chains
# Each chain takes a vertical band of the core and snakes through it in rows, so its wires stay short.
set core [$::scan_block getCoreArea]
dict for {root chains} $::env(ITQ_SCAN_CHAINS) {
  if {![dict exists $flops $root]} {
    utl::error FLW 921 "no flip-flops found on clock $root"
  }
  set members [dict get $flops $root]
  set band_count [llength $chains]
  set band_width [expr {double([$core dx]) / $band_count}]
  set row_height [expr {5.0 * [$::scan_block getDefUnits]}]
  set bands {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {min($band_count - 1, int(($x - [$core xMin]) / $band_width))}]
    set row [expr {int(($y - [$core yMin]) / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend bands $band [list $row $key $inst]
  }

  # Balance the bands, so that every chain has nearly the same length
  set ordered {}
  for {set band 0} {$band < $band_count} {incr band} {
    if {[dict exists $bands $band]} {
      lappend ordered {*}[lsort -integer -index 0 [lsort -real -index 1 [dict get $bands $band]]]
    }
  }
  set length [expr {int(ceil(double([llength $ordered]) / $band_count))}]

  set index 0
  foreach chain $chains {
    set members [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    incr index
    set previous [scan_port_net "scan_in\[$chain\]"]
    foreach entry $members {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set output [[$inst findITerm QN] getNet]
      if {$output eq "NULL"} {
        set output [odb::dbNet_create $::scan_block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $output
      }
      set previous $output
    }

    # Move scan_out from its tie cell to the chain's last output
    set bterm [$::scan_block findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    puts "Scan: chain $chain on $root, [llength $members] flip-flops"
  }
}
