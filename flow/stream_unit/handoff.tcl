# ============================================================================
# handoff.tcl  Streaming unit constraints as timed, for integration
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries SS
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/handoff_[file rootname [file tail $::env(HANDOFF_SDC)]].log
set_propagated_clock [all_clocks]

# Port budgets are written as the delays they resolve to on the routed tree
write_sdc -digits 4 $::env(HANDOFF_SDC)
