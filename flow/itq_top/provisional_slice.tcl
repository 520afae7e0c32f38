# Provisional itq_slice views
#
# Run as: tclsh provisional_slice.tcl OUTPUT_DIR
# These views stand in for the slice abstract until build/itq_slice/views holds
# the real one. The port list follows the plan, section Slice ports.

set output_dir [lindex $argv 0]
file mkdir $output_dir

# Slice ports: name, direction, width
set ports {
  clk                in  1
  rst_n              in  1
  in_pair_valid      in  1
  in_pair_bin        in  3
  in_pair_data       in  235
  in_close_valid     in  1
  in_close_bin       in  3
  in_close_line      in  34
  in_rayop_valid     in  1
  in_rayop_end       in  1
  in_rayop_entry     in  8
  in_result_valid    in  1
  in_result_data     in  119
  in_desc_valid      in  1
  in_desc_data       in  128
  out_queue_credit   out 1
  out_rayop_credit   out 1
  out_batch_credit   out 1
  out_result_credit  out 1
  desc_req_valid     out 1
  desc_req_line      out 34
  desc_req_ready     in  1
  ray_valid          out 1
  ray_data           out 289
  ray_ready          in  1
  fhit_valid         out 1
  fhit_data          out 127
  fhit_ready         in  1
  out_error          out 3
  scan_en            in  1
  scan_in            in  4
  scan_out           out 4
}

# Outline on the placement grid (0.432 um in x, 0.27 um in y)
set width  95.040
set height 140.400

# Expand the bus bits into pin names
set pins {}
foreach {name direction bits} $ports {
  if {$bits == 1} {
    lappend pins $name $direction
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend pins "$name\[$bit\]" $direction
    }
  }
}
set pin_count [expr {[llength $pins] / 2}]
puts "provisional itq_slice: $pin_count signal pins, $width x $height um"

# Write the LEF
#
# Pins alternate between M3 and M5 on the north edge, each layer at 0.144 um,
# so every pin sits on its layer's track when the origin is on a 0.432 um grid.
set pin_pitch 0.144
set span [expr {($pin_count / 2) * $pin_pitch}]
set first_x [expr {floor(($width - $span) / 2.0 / 0.432) * 0.432}]
set lef [open $output_dir/itq_slice.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO itq_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN itq_slice 0 0 ;"
puts $lef "  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"
set index 0
foreach {name direction} $pins {
  set slot [expr {$index / 2}]
  if {$index % 2 == 0} {
    set layer M3
    set center [expr {$first_x + 0.009 + $slot * $pin_pitch}]
    set half 0.009
  } else {
    set layer M5
    set center [expr {$first_x + 0.012 + 0.048 + $slot * $pin_pitch}]
    set half 0.012
  }
  set use SIGNAL
  if {$name eq "clk"} {
    set use CLOCK
  }
  set lef_direction [expr {$direction eq "in" ? "INPUT" : "OUTPUT"}]
  puts $lef "  PIN $name\n    DIRECTION $lef_direction ;\n    USE $use ;\n    PORT"
  puts $lef [format "      LAYER %s ;\n        RECT %.3f %.3f %.3f %.3f ;" $layer \
    [expr {$center - $half}] [expr {$height - 0.240}] [expr {$center + $half}] $height]
  puts $lef "    END\n  END $name"
  incr index
}

# Supply straps on M6, 0.576 um wide, alternating every 5.4 um
set strap_width 0.576
foreach {net use offset} {VDD POWER 3.0 VSS GROUND 5.7} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  for {set y $offset} {$y + $strap_width < $height - 2.0} {set y [expr {$y + 5.4}]} {
    puts $lef [format "      LAYER M6 ;\n        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + $strap_width}]]
  }
  puts $lef "    END\n  END $net"
}

# Block M1 to M6, except a band at the north edge on the pin layers
puts $lef "  OBS"
foreach layer {M1 M2 M4 M6} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
foreach layer {M3 M5} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width [expr {$height - 0.400}]]
}
puts $lef "  END\nEND itq_slice\n\nEND LIBRARY"
close $lef

# Write the Verilog stub
set stub [open $output_dir/itq_slice_stub.sv w]
puts $stub "// Port-only stub of itq_slice for top-level synthesis"
puts $stub "module itq_slice ("
set declarations {}
foreach {name direction bits} $ports {
  set range [expr {$bits == 1 ? "" : "\[[expr {$bits - 1}]:0\] "}]
  lappend declarations "  [expr {$direction eq "in" ? "input " : "output"}] logic $range$name"
}
puts $stub [join $declarations ",\n"]
puts $stub ");\nendmodule"
close $stub

# Write Liberty views for the slow and fast corners
#
# Every slice port has a flop at its pin, so each input gets a setup and hold
# check against clk and each output a clock-to-output arc.
proc write_liberty {path corner voltage temperature setup hold clock_to_output transition} {
  upvar ports ports width width height height
  set lib [open $path w]
  puts $lib "library (itq_slice_$corner) {"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
  puts $lib "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;"
  puts $lib "  leakage_power_unit : \"1nW\" ;\n  capacitive_load_unit (1, ff) ;"
  puts $lib "  nom_process : 1 ;\n  nom_voltage : $voltage ;\n  nom_temperature : $temperature ;"
  puts $lib "  operating_conditions ($corner) {\n    process : 1 ;\n    voltage : $voltage ;\n    temperature : $temperature ;\n  }"
  puts $lib "  default_operating_conditions : $corner ;"
  puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
  puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
  puts $lib "  slew_lower_threshold_pct_rise : 10 ;\n  slew_lower_threshold_pct_fall : 10 ;"
  puts $lib "  slew_upper_threshold_pct_rise : 90 ;\n  slew_upper_threshold_pct_fall : 90 ;"
  set widths {}
  foreach {name direction bits} $ports {
    if {$bits > 1 && [lsearch $widths $bits] < 0} {
      lappend widths $bits
      puts $lib "  type (bus$bits) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;"
      puts $lib "    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
    }
  }
  puts $lib "  cell (itq_slice) {\n    area : [format %.3f [expr {$width * $height}]] ;"
  puts $lib "    is_macro_cell : true ;\n    dont_touch : true ;\n    dont_use : true ;"
  puts $lib "    pg_pin (VDD) {\n      pg_type : primary_power ;\n      voltage_name : VDD ;\n    }"
  puts $lib "    pg_pin (VSS) {\n      pg_type : primary_ground ;\n      voltage_name : VSS ;\n    }"
  foreach {name direction bits} $ports {
    set group [expr {$bits == 1 ? "pin" : "bus"}]
    puts $lib "    $group ($name) {"
    if {$bits > 1} {
      puts $lib "      bus_type : bus$bits ;"
    }
    if {$name eq "clk"} {
      puts $lib "      direction : input ;\n      clock : true ;\n      capacitance : 4.0 ;"
    } elseif {$direction eq "in"} {
      puts $lib "      direction : input ;\n      capacitance : 0.8 ;"
      foreach {type value} [list setup_rising $setup hold_rising $hold] {
        puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
        puts $lib "        rise_constraint (scalar) {\n          values (\"$value\") ;\n        }"
        puts $lib "        fall_constraint (scalar) {\n          values (\"$value\") ;\n        }\n      }"
      }
    } else {
      puts $lib "      direction : output ;\n      max_capacitance : 40.0 ;"
      puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
      foreach table {cell_rise cell_fall} {
        puts $lib "        $table (scalar) {\n          values (\"$clock_to_output\") ;\n        }"
      }
      foreach table {rise_transition fall_transition} {
        puts $lib "        $table (scalar) {\n          values (\"$transition\") ;\n        }"
      }
      puts $lib "      }"
    }
    puts $lib "    }"
  }
  puts $lib "  }\n}"
  close $lib
}

# Pin-flop figures estimated from DFFHQNx2 plus a buffer at SS and FF
write_liberty $output_dir/itq_slice_slow.lib slow 0.63 100 40 15 90 25
write_liberty $output_dir/itq_slice_fast.lib fast 0.77 25 15 10 40 12

# Write a minimal SDC for the top until the real constraints exist
set sdc [open $output_dir/itq_top.sdc w]
puts $sdc "# Provisional itq_top constraints (ps, fF)"
puts $sdc "create_clock -name clk -period 1149 \[get_ports clk\]"
puts $sdc "create_clock -name ring_clk -period 10000 \[get_ports ring_clk\]"
puts $sdc "set_clock_groups -asynchronous -group clk -group ring_clk"
puts $sdc "set_clock_uncertainty 30 \[all_clocks\]\n"
foreach {pattern delay} {pair_* 445 desc_req_* 500 desc_rsp_* 555 ray_out_* 445 result_* 445 hit_* 610} {
  puts $sdc "set_input_delay $delay -clock clk \[get_ports -quiet $pattern -filter \"direction == input\"\]"
  puts $sdc "set_output_delay $delay -clock clk \[get_ports -quiet $pattern -filter \"direction == output\"\]"
}
puts $sdc "set_input_delay 4000 -clock ring_clk \[get_ports {ring_in_* ring_station* ring_rst_n}\]"
puts $sdc "set_output_delay 4000 -clock ring_clk \[get_ports ring_out_*\]"
puts $sdc "set_input_delay 0 -clock clk \[get_ports {rst_n scan_en scan_in*}\]"
puts $sdc "set_false_path -from \[get_ports {rst_n ring_rst_n ring_station* scan_en scan_in*}\]"
puts $sdc "set_false_path -to \[get_ports scan_out*\]"
puts $sdc "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \[all_inputs\]"
puts $sdc "set_load 10 \[all_outputs\]"
close $sdc
puts "provisional itq_slice: views written to $output_dir"
