# ============================================================================
# cts.tcl  Top level clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF} $macro_lefs $macro_libs
read_db $build_dir/3_place.odb
read_constraints $sdc_file $report_dir/4_cts_sdc.log
set_parasitic_model
set_cell_rules
free_scan_flop_sizes
free_test_controls

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Estimates of the tree's wires take M5, as in the units, so that the top's
# leaves and the unit clock pins are priced alike
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $clock_tree_skew \
  -apply_ndr     half
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree stands
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/4_cts_sdc_tree.log
free_test_controls
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros [concat $unit_orientations R0]
global_connect
check_supplies

estimate_parasitics -placement
report_stage $report_dir 4_cts
report_clock_tree $report_dir 4_cts
save_stage $build_dir 4_cts
