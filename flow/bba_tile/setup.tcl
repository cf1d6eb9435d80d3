# ============================================================================
# setup.tcl  Top level design, libraries and constraints
# ============================================================================

source [file dirname [info script]]/../lib/common.tcl

set design     bba_tile
set build_dir  $::env(BUILD_DIR)
set netlist    $::env(NETLIST)
set sdc_file   $::env(SDC_FILE)
set macro_lefs $::env(MACRO_LEFS)
set macro_libs $::env(MACRO_LIBS)
set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set unit_master       stream_unit
set pll_master        bba_pll
set unit_orientations {R0 MX}

# The strip between the unit rows takes whatever height makes the die 2:1
set aspect_ratio      2.0

# widths and heights in microns
set column_width      60.0
set channel_width     12.0
set east_margin       12.0
set pll_keepout       10.0
set macro_halo        1.08
set core_margin       1.08

# scan chains: synchronizer first stages by name, and the serpentine's
# stripe height in microns
set sync_first_stage  {*_sync.stage1$*}
set scan_stripe       10.0

file mkdir $report_dir
