# ============================================================================
# cts.tcl  Top level clock trunk, tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF} $macro_lefs $macro_libs
read_db $build_dir/3_place.odb
read_constraints $sdc_file $report_dir/4_cts_sdc.log
set_parasitic_model
set_cell_rules
free_scan_flop_sizes
free_test_controls

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The forwarded clock comes off the net while the tree is built, and gets a
# tap of its own afterwards
set port_buffer [[[[$block findBTerm core_clk_out] getNet] getFirstOutput] getInst]
[$port_buffer findITerm A] disconnect

# From the bypass mux in the west column, the trunk runs east along the
# middle of the strip to its centre. Its buffers stand at most
# trunk_spacing apart and are held as placed
set mux        [$block findInst $clock_mux]
set north_low  [[[$block findInst u_unit0] getBBox] yMin]
set south_high [[[$block findInst u_unit4] getBBox] yMax]
set strip_y    [expr {($north_low + $south_high) / 2.0 / $dbu}]
set centre_x   [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
lassign [$mux getLocation] mux_x mux_y
set mux_x      [expr {$mux_x / double($dbu)}]
set steps      [expr {int(ceil(($centre_x - $mux_x) / $trunk_spacing))}]

set net [[$mux findITerm Y] getNet]
set trunk {}
for {set step 0} {$step <= $steps} {incr step} {
  set x [expr {$mux_x + ($centre_x - $mux_x) * $step / double($steps)}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
    -location [list $x $strip_y] -buffer_name clock_trunk -net_name clock_trunk]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend trunk $buffer
  set net [[$buffer findITerm Y] getNet]
}
detailed_placement
foreach buffer $trunk {
  $buffer setPlacementStatus FIRM
}
hold_clock_trunk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Estimates of the tree's wires take M5, as in the units, so that the top's
# leaves and the unit clock pins are priced alike. The builder balances the
# unit pins against the top's registers with the latency that the unit's
# timing view states
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $clock_tree_skew \
  -apply_ndr     half
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Forwarded clock tap
# ----------------------------------------------------------------------------

# core_clk_out should leave near the mean arrival at the registers. Its
# falling edge is checked against the next rising one, so the tap must also
# leave that check some slack. The port buffer is fed over a buffer of its
# own, placed beside a tree buffer near the port. The nearby tree nets are
# ranked by an estimate of the port's arrival, and the best few are tried
# and timed
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk SS]

lassign [[$port_buffer findITerm A] getAvgXY] found port_x port_y
set candidates {}
foreach tree_buffer [$block getInsts] {
  if {[[$tree_buffer getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
  if {[string match clock_trunk* [$tree_buffer getName]]} continue
  lassign [$tree_buffer getLocation] x y
  set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
  if {$distance > $port_tap_reach} continue
  set arrival [get_property [get_pins [$tree_buffer getName]/Y] arrival_max_rise]
  set estimate [expr {$arrival + $port_clock_delay + $port_wire_delay * $distance}]
  lappend candidates [list [expr {abs($estimate - $register_mean)}] $tree_buffer $arrival $distance]
}
if {![llength $candidates]} {
  error "no clock buffer within $port_tap_reach um of the core_clk_out port buffer"
}
set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$port_tap_tries - 1}]]

set first [lindex $candidates 0 1]
[$port_buffer findITerm A] connect [[$first findITerm Y] getNet]
set tap [insert_buffer -buffer_cell $clock_root_buffer \
  -load_pins [get_pins [$port_buffer getName]/A] \
  -buffer_name core_clk_out_tap -net_name core_clk_out_tap]
set tap [$block findInst [get_full_name $tap]]

proc try_tap {tap feed} {
  set block [ord::get_db_block]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect [[$feed findITerm Y] getNet]
  lassign [$feed getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  set port [get_ports core_clk_out]
  return [list [get_property $port arrival_max_rise] [get_property $port slack_max]]
}

set best {}
foreach candidate $candidates {
  lassign $candidate estimate feed arrival distance
  lassign [try_tap $tap $feed] port_arrival port_slack
  set offset [expr {$port_arrival - $register_mean}]
  puts [format "cts: tap on %s (%.1f ps, %.1f um away): port at %.1f ps, %+.1f ps from the mean, slack %.1f ps" \
    [$feed getName] $arrival $distance $port_arrival $offset $port_slack]
  set passes [expr {$port_slack >= $forwarded_clock_margin}]
  set score [list $passes [expr {-abs($offset)}] $port_slack]
  if {$best eq {} || [lindex $best 0 0] < $passes ||
      ([lindex $best 0 0] == $passes && ($passes ? [lindex $best 0 1] < [lindex $score 1] : [lindex $best 0 2] < $port_slack))} {
    set best [list $score $feed]
  }
}
lassign [try_tap $tap [lindex $best 1]] port_arrival port_slack
puts [format "cts: core_clk_out tapped from %s, port at %.1f ps, registers at %.1f ps on average, slack %.1f ps" \
  [[lindex $best 1] getName] $port_arrival $register_mean $port_slack]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree stands
read_constraints $sdc_file $report_dir/4_cts_sdc_tree.log
free_test_controls
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_macros [concat $unit_orientations R0]
global_connect
check_supplies

estimate_parasitics -placement
report_stage $report_dir 4_cts
report_clock_tree $report_dir 4_cts
save_stage $build_dir 4_cts
