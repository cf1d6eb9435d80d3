# ============================================================================
# forwarded_clock.tcl  Offset of core_clk_out from the register mean
# ============================================================================

source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)
read_libraries $corner $macro_lefs $macro_libs
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/forwarded_clock_[string tolower $corner]_sdc.log
set_propagated_clock [all_clocks]

# Times count from the PLL's output pin. The port's early and late arrivals
# are taken about their midpoint, as the registers' are
set mean   [mean_clock_arrival core_clk]
set port   [get_ports core_clk_out]
set early  [get_property $port arrival_min_rise]
set late   [get_property $port arrival_max_rise]
set offset [expr {($early + $late) / 2.0 - $mean}]
set slack  [get_property $port slack_max]

set report [open $::env(FORWARDED_CLOCK_REPORT) w]
puts $report [format "corner %s" $corner]
puts $report [format "register_mean_ps %.1f" $mean]
puts $report [format "port_early_ps %.1f" $early]
puts $report [format "port_late_ps %.1f" $late]
puts $report [format "offset_ps %+.1f" $offset]
puts $report [format "port_slack_ps %.1f" $slack]
close $report
