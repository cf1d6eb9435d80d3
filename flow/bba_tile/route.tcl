# ============================================================================
# route.tcl  Top level global and detailed routing
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF} $macro_lefs $macro_libs
read_db $build_dir/4_shift.odb
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/5_route_sdc.log
set_parasitic_model
set_wire_rc -clock -layer M5
set_cell_rules
free_scan_flop_sizes
free_test_controls
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
hold_clock_trunk
log_begin $report_dir/5_route_congestion.rpt
global_route -congestion_iterations 50 -verbose
log_end

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A call that leaves markers is followed by another, which goes on from
# its wires. The router keeps to the global router's layers, M2 and up:
# with M1 open to it, it reached a few pins by an M1 stub to a via beside
# the pin, whose M1 then crossed the cell's own M1 over a V0, so that the V0
# was no longer as wide as the M1 around it (rule V0.M1.AUX.3, runs V2, V3)
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] end]
for {set round 1} {$round <= $route_rounds} {incr round} {
  detailed_route \
    -output_drc           $report_dir/5_route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
  if {![router_violations $report_dir/5_route_drc.rpt]} break
}

# The kit's technology LEF has no antenna rules, so the check stands for
# the repair and must find nothing
set antennas [check_antennas -report_file $report_dir/5_route_antenna.rpt]

global_connect
check_supplies

# The database is saved before extraction, which drops the router's patches
# and refuses a layout with shorts
save_stage $build_dir 5_route
detailed_route -check_only -verbose 0 -output_drc $report_dir/5_route_drc_check.rpt
set violations [router_violations $report_dir/5_route_drc_check.rpt]
puts "route: $violations router violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "routing left $violations router and $antennas antenna violations"
}

extract_stage $build_dir 5_route
report_stage $report_dir 5_route
report_clock_tree $report_dir 5_route
