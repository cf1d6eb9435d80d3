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

# The PLL's lock output has no clock; its set_max_delay bounds the paths
# from it to the synchronizers
set async_start_pins  {u_pll/lock}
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

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# LVT BUFx12f drives the whole tree. The builder balances the unit clock
# pins against the top's registers with the clock tree latency that the
# unit's timing view states
set clock_buffers      BUFx12f_ASAP7_75t_L
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_tree_skew    25

# in ps, the unit of the kit's Liberty
set setup_margin       0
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
