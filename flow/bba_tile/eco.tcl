# ============================================================================
# eco.tcl  Top level shift-mode hold repair on the routed design
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF} $macro_lefs $macro_libs
read_db $build_dir/5_route.odb
set_cell_rules
free_scan_flop_sizes

# The shift stage repairs hold on placement estimates. On the routed wires a
# few scan paths between the APB and reference domains, each clocked through
# a long delay chain, fell short again (run T5), so hold is repaired once more
# under the shift constraints, on the extracted parasitics
set eco_hold_margin 3
set ::clock_tree_built 1
read_constraints $shift_sdc_file $report_dir/5_eco_sdc.log
set_propagated_clock [all_clocks]
read_spef $build_dir/5_route.spef
report_worst_slack -min -digits 1

# Only the ends that miss are padded, by a small margin: the full margin of
# the earlier stages would pad thousands of scan paths that meet hold
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] end]
for {set round 1} {$round <= $route_rounds} {incr round} {
  detailed_route \
    -output_drc           $report_dir/5_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
  if {![router_violations $report_dir/5_eco_drc.rpt]} break
}
set antennas [check_antennas -report_file $report_dir/5_eco_antenna.rpt]
global_connect
check_supplies

save_stage $build_dir 5_eco
detailed_route -check_only -verbose 0 -output_drc $report_dir/5_eco_drc_check.rpt
set violations [router_violations $report_dir/5_eco_drc_check.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "the repair left $violations router and $antennas antenna violations"
}
extract_stage $build_dir 5_eco
report_worst_slack -min -digits 1
