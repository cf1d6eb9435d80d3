# ============================================================================
# final.tcl  Top level filler, extraction and final reports
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF} $macro_lefs $macro_libs
read_db $build_dir/5_eco.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database and reports
# ----------------------------------------------------------------------------

save_stage $build_dir 6_final
extract_stage $build_dir 6_final

# The constraints are read on the extracted wires, so that the port budgets
# count from the routed clock tree, and the SPEF once more for their loads
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/6_final_sdc.log
free_test_controls
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
report_stage $report_dir 6_final
report_clock_tree $report_dir 6_final
