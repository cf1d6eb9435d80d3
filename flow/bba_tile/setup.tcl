# ============================================================================
# setup.tcl  Top level design, libraries and constraints
# ============================================================================

source [file dirname [info script]]/../lib/common.tcl

set design     bba_tile
set build_dir  $::env(BUILD_DIR)
set netlist    $::env(NETLIST)
set sdc_file   $::env(SDC_FILE)
set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]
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
set pll_pin_margin    0.4
set macro_halo        1.08
set unit_grid_halo_y  0.54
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

# The trunk from the bypass mux to the strip's centre, on M6 and M7, with
# a buffer every trunk_spacing microns
set clock_mux          u_clock_reset.u_core_clock_mux.u_select
set trunk_spacing      75.0
set trunk_layers       M6-M7

# The test clock's delay chain into the APB and reference bypass muxes, and
# the delay of one of its buffers at SS in ps
set test_clock_buffer      BUFx2_ASAP7_75t_L
set test_clock_step        20.0

# Forwarded clock tap, in ps, ps per micron of wire and microns. The delay
# figures were read from first taps 54 and 178 um from the port
set port_clock_delay       45.0
set port_wire_delay        0.8
set port_tap_reach         80.0
set port_tap_tries         8
set forwarded_clock_margin 10.0

# in ps, the unit of the kit's Liberty. Flat timing across both levels
# counts the port budgets from a mean arrival that takes in the units'
# registers too, and found input ports some 10 ps short of hold where the
# top alone had 5 ps in hand
set setup_margin       0
set hold_margin        15

# Each unit output that the top reads drives one buffer of this cell beside
# its pin, this many microns off the unit's pin edge (section "Unit output
# buffers" of place.tcl)
set unit_output_buffer BUFx4_ASAP7_75t_L
set unit_output_offset 0.6

# ----------------------------------------------------------------------------
# Routing and filler
# ----------------------------------------------------------------------------

# detailed routing calls at most
set route_rounds       3

# Plain fillers only, in each flavour since rows take the implant of their
# neighbours: decap cells put in after routing can break spacing to the
# wires beside them
set filler_masters     {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# The trunk's buffers and nets stay as built, from the PLL's output to the
# tree's root, on the trunk's layers
proc hold_clock_trunk {} {
  global trunk_layers
  set block [ord::get_db_block]
  set nets [list [[[$block findInst u_pll] findITerm clk_out] getNet]]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match *clock_trunk* [$inst getName]]} {
      lappend buffers [$inst getName]
      lappend nets [[$inst findITerm A] getNet]
    }
  }
  if {![llength $buffers]} {
    error "no clock trunk buffers found"
  }
  set names [lsort -unique [lmap net $nets {$net getName}]]
  set_dont_touch $buffers
  set_dont_touch $names
  set_net_routing -layers $trunk_layers [get_nets $names]
  puts "clock trunk: [llength $buffers] buffers, nets $names"
}


# Puts a buffer beside the pin of every unit output that drives a load at the
# top, so that the unit's output buffer sees that buffer's input and a short
# wire rather than the wire to the crossbar. The buffers are held in place
# and kept from the repair's sizing and removal
proc buffer_unit_outputs {buffer_cell offset_um} {
  global unit_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set buffers {}
  set units 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $unit_master} continue
    incr units
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "unit output [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
      }
      # off the nearer of the unit's north and south edges, away from the unit
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - $offset_um * $dbu}]
      } else {
        set y [expr {[$box yMax] + $offset_um * $dbu}]
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name unit_output -net_name unit_output]
      lappend buffers [$block findInst [get_full_name $buffer]]
    }
  }
  if {$units != 8 || ![llength $buffers]} {
    error "unit outputs: $units units and [llength $buffers] buffered outputs"
  }
  detailed_placement
  foreach buffer $buffers {
    $buffer setPlacementStatus FIRM
  }
  set_dont_touch [lmap buffer $buffers {$buffer getName}]
  puts "unit outputs: [llength $buffers] buffers of $buffer_cell on $units units"
  return $buffers
}

file mkdir $report_dir
