# ============================================================================
# place.tcl  Top level placement, scan chains and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_libraries SS $macro_lefs $macro_libs
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file $report_dir/3_place_sdc.log
set_parasitic_model
set_cell_rules
free_test_controls

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The top's own cells fill about a fifth of the free rows. A target of 0.6
# keeps each block of logic compact, and the strip still leaves room along
# the unit pin edges
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density 0.6

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set units {}
foreach cell [get_cells -filter "ref_name == $unit_master" *] {
  regexp {(\d+)} [get_full_name $cell] -> number
  dict set units $number [get_full_name $cell]
}
stitch_top_chains $units $sync_first_stage $scan_stripe

# ----------------------------------------------------------------------------
# Unit output buffers
# ----------------------------------------------------------------------------

# The unit keeps 150 ps from its register to an output pin with 4 fF on the
# pin (integration notes, section 4). The wires to the crossbars and the scan links
# between units load its output buffers with up to 17 fF, so each output that
# the top reads drives a buffer of its own beside the pin, after the scan
# links are made
buffer_unit_outputs $unit_output_buffer $unit_output_offset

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
