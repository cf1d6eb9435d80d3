# ============================================================================
# place.tcl  Streaming unit placement, scan chains and repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_libraries SS
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file $report_dir/3_place_sdc.log
set_parasitic_model
set_cell_rules
free_test_controls

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Cells fill some 40% of the rows beside the SRAMs. A target a little above
# that keeps the MAC lanes compact and leaves the pin channels open
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -density 0.55

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_in_ports  [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]]
set scan_out_ports [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]
stitch_unit_chains $scan_in_ports $scan_out_ports $sync_first_stage BUFx2_ASAP7_75t_L $scan_stripe

# ----------------------------------------------------------------------------
# Repair and checks
# ----------------------------------------------------------------------------

repair_and_legalize
check_macros $macro_orientations
global_connect
check_supplies

estimate_parasitics -placement
report_stage $report_dir 3_place
save_stage $build_dir 3_place
probe_congestion $report_dir/3_place_congestion.rpt
