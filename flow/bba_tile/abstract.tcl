# ============================================================================
# abstract.tcl  Top level LEF abstract and timing view
# ============================================================================

source [file dirname [info script]]/setup.tcl

# One session a corner, so that each view holds only its own corner's
# clock-to-output times
set corner   $::env(CORNER)
set abstract $::env(ABSTRACT_DIR)
file mkdir $abstract

read_libraries $corner $macro_lefs $macro_libs
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# The view is timed without port drivers, which would otherwise count the
# clock ports' driving cell into every arc
read_constraints $::env(VIEW_SDC_FILE) $report_dir/abstract_[string tolower $corner]_sdc.log
set_propagated_clock [all_clocks]

# the port loads of the constraints reach the timer with the SPEF read again
read_spef $build_dir/6_final.spef

# Only clocks that enter at a port give arcs. core_clk starts at the PLL's
# output inside the tile, so the ingress, egress and descriptor ports,
# core_clk_out and the scan ports of core-domain chains get pin loads and
# limits but no arcs. Integration times them from the netlist, the SPEF and
# the constraints as timed.
write_timing_model -library_name ${design}_[string tolower $corner] \
  $abstract/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}
