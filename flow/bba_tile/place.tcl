# ============================================================================
# place.tcl  Top level placement of the tile's own cells
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries SS $macro_lefs $macro_libs
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file $report_dir/3_place_sdc.log
set_parasitic_model
set_cell_rules
free_test_controls

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The top's cells fill some 56% of the west column, the strip and the east
# margin, and a target just above that keeps each crossbar slice in front
# of its unit and the column logic near its pins
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density 0.6

# ----------------------------------------------------------------------------
# Repair and checks
# ----------------------------------------------------------------------------

repair_and_legalize
check_macros [concat $unit_orientations R0]
global_connect
check_supplies

estimate_parasitics -placement
report_stage $report_dir 3_place
save_stage $build_dir 3_place
probe_congestion $report_dir/3_place_congestion.rpt
