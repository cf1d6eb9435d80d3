# ============================================================================
# setup.tcl  Streaming unit design, libraries and constraints
# ============================================================================

source [file dirname [info script]]/../lib/common.tcl

set design     stream_unit
set build_dir  $::env(BUILD_DIR)
set netlist    $::env(NETLIST)
set sdc_file   $::env(SDC_FILE)
set report_dir $build_dir/reports

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

set utilization        0.54
set signal_layers      M2-M5
set clock_layers       M3-M5
set pin_layer          M5
set sram_master        fakeram_256x64
set coef_sram_pattern  *coef*
set macro_orientations {R0 MY}

# The tile is 2:1 when each unit is this much taller than wide, for a 60 um
# west column, 12 um channels and east margin, a 20 um strip and 1.08 um
# margins at the top
set tile_height_excess 16.5

# pin channels between facing SRAM pin edges, and halo around every SRAM
set pin_channel        10.0
set macro_halo         1.08
set core_margin        1.08

file mkdir $report_dir
