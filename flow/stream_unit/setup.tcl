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

# scan chains: synchronizer first stages by name, and the serpentine's
# stripe height in microns
set sync_first_stage   {*_sync.stage1$*}
set scan_stripe        10.0

# pin channels between facing SRAM pin edges, and halo around every SRAM
set pin_channel        10.0
set macro_halo         1.08
set core_margin        1.08

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# LVT BUFx12f drives the whole tree. Its skew limit leaves room within the
# unit's 40 ps for the SRAMs hung on its leaves and for routing
set clock_buffers      BUFx12f_ASAP7_75t_L
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_tree_skew    30

# in ps, the unit of the kit's Liberty
set setup_margin       0
set hold_margin        5

file mkdir $report_dir
