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

# rows at the top of each pin channel left out of its density limit
set clock_pocket       3.0
set core_margin        1.08

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# LVT BUFx12f drives the whole tree. Its skew limit leaves room within the
# unit's 40 ps for the SRAMs hung on its leaves and for routing
set clock_buffers      BUFx12f_ASAP7_75t_L
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_tree_skew    30

# Each of an SRAM's two clock buffers, and their wire per micron, at SS, for
# picking the tree net that feeds it
set sram_clock_delay   30
set sram_wire_delay    0.3

# in ps, the unit of the kit's Liberty. The setup margin covers the port
# budgets, which move with the mean clock arrival once the wires are
# extracted
set setup_margin       10
set hold_margin        5

# ----------------------------------------------------------------------------
# Routing and filler
# ----------------------------------------------------------------------------

# detailed routing calls at most
set route_rounds       3

# Plain fillers only, in each flavour since rows take the implant of their
# neighbours: decap cells put in after routing can break spacing to the
# wires beside them
set filler_masters     {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

file mkdir $report_dir
