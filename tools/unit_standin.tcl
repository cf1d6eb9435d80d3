#!/usr/bin/env tclsh
# ============================================================================
# unit_standin.tcl  Stand-in Liberty of the unit for the top
# ============================================================================
# Usage: tclsh tools/unit_standin.tcl PORTS.json OUT.lib
# PORTS.json is what gatesyn ports writes for stream_unit. The view serves
# the top's synthesis until the unit's layout gives real timing views. Its
# arcs are the unit's port budgets: 200 ps from an input pin to the register
# (setup), 150 ps from the register to an output pin.

package require json

lassign $argv ports_file lib_file

set setup_ps    200
set output_ps   150
set slew_ps     20
set input_ff    1.0
set area_um2    14400

set in [open $ports_file r]
set ports [dict get [json::json2dict [read $in]] modules stream_unit ports]
close $in

set out [open $lib_file w]
puts $out "/* Stand-in timing view of stream_unit, written by tools/unit_standin.tcl"
puts $out "   from the unit's port list. Not characterised: the arcs are the unit's"
puts $out "   port budgets. */"
puts $out ""
puts $out "library (stream_unit_standin) \{"
puts $out "  delay_model : table_lookup;"
puts $out "  capacitive_load_unit (1,ff);"
puts $out "  current_unit : \"1mA\";"
puts $out "  leakage_power_unit : \"1pW\";"
puts $out "  pulling_resistance_unit : \"1kohm\";"
puts $out "  time_unit : \"1ps\";"
puts $out "  voltage_unit : \"1V\";"
puts $out "  nom_process : 1;"
puts $out "  nom_temperature : 100;"
puts $out "  nom_voltage : 0.63;"
puts $out "  input_threshold_pct_fall : 50;"
puts $out "  input_threshold_pct_rise : 50;"
puts $out "  output_threshold_pct_fall : 50;"
puts $out "  output_threshold_pct_rise : 50;"
puts $out "  slew_lower_threshold_pct_fall : 10;"
puts $out "  slew_lower_threshold_pct_rise : 10;"
puts $out "  slew_upper_threshold_pct_fall : 90;"
puts $out "  slew_upper_threshold_pct_rise : 90;"

# bus types
set widths {}
dict for {name port} $ports {
  set width [llength [dict get $port bits]]
  if {$width > 1 && $width ni $widths} {
    lappend widths $width
    puts $out "  type (bus_$width) \{"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : $width;"
    puts $out "    bit_from : [expr {$width - 1}];"
    puts $out "    bit_to : 0;"
    puts $out "    downto : true;"
    puts $out "  \}"
  }
}

puts $out "  cell (stream_unit) \{"
puts $out "    area : $area_um2;"
puts $out "    is_macro_cell : true;"
puts $out "    interface_timing : true;"

dict for {name port} $ports {
  set width [llength [dict get $port bits]]
  set direction [dict get $port direction]
  if {$width > 1} {
    puts $out "    bus ($name) \{"
    puts $out "      bus_type : bus_$width;"
  } else {
    puts $out "    pin ($name) \{"
  }
  puts $out "      direction : $direction;"
  if {$name eq "clk"} {
    puts $out "      clock : true;"
    puts $out "      capacitance : $input_ff;"
  } elseif {$direction eq "input"} {
    puts $out "      capacitance : $input_ff;"
    foreach {kind value} [list setup_rising $setup_ps hold_rising 0] {
      puts $out "      timing () \{"
      puts $out "        related_pin : \"clk\";"
      puts $out "        timing_type : $kind;"
      puts $out "        rise_constraint (scalar) \{ values (\"$value\"); \}"
      puts $out "        fall_constraint (scalar) \{ values (\"$value\"); \}"
      puts $out "      \}"
    }
  } else {
    puts $out "      timing () \{"
    puts $out "        related_pin : \"clk\";"
    puts $out "        timing_type : rising_edge;"
    puts $out "        cell_rise (scalar) \{ values (\"$output_ps\"); \}"
    puts $out "        cell_fall (scalar) \{ values (\"$output_ps\"); \}"
    puts $out "        rise_transition (scalar) \{ values (\"$slew_ps\"); \}"
    puts $out "        fall_transition (scalar) \{ values (\"$slew_ps\"); \}"
    puts $out "      \}"
  }
  puts $out "    \}"
}
puts $out "  \}"
puts $out "\}"
close $out
