# ============================================================================
# floorplan.tcl  Top level outline, units, PLL keep-out, pins and scan swap
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_libraries SS $macro_lefs $macro_libs
read_verilog $netlist
link_design $design
read_constraints $sdc_file $report_dir/2_floorplan_sdc.log
set_parasitic_model
set_cell_rules
check_constrained $report_dir/2_floorplan_constrained.rpt

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set db      [ord::get_db]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set site_w  0.054
set row_h   0.270
set unit_w  [expr {[[$db findMaster $unit_master] getWidth] / double($dbu)}]
set unit_h  [expr {[[$db findMaster $unit_master] getHeight] / double($dbu)}]

# Channels are snapped down to whole sites, so that none grows past its
# limit. The strip is as high as a 2:1 die allows, in an even number of rows
set channel [expr {floor($channel_width / $site_w) * $site_w}]
set core_w  [expr {$column_width + 4 * $unit_w + 3 * $channel + $east_margin}]
set core_w  [expr {ceil($core_w / $site_w) * $site_w}]
set die_w   [expr {$core_w + 2 * $core_margin}]
set strip   [expr {$die_w / $aspect_ratio - 2 * $core_margin - 2 * $unit_h}]
set strip   [expr {floor($strip / $row_h / 2.0) * 2 * $row_h}]
set core_h  [expr {2 * $unit_h + $strip}]
set core_h  [expr {ceil($core_h / $row_h / 2.0) * 2 * $row_h}]
set die_h   [expr {$core_h + 2 * $core_margin}]
puts [format "floorplan: units %.3f x %.3f um, channel %.3f um, strip %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $unit_w $unit_h $channel $strip $die_w $die_h [expr {$die_w / $die_h}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# The unit number in each instance name gives its slot. Units 0 to 3 stand
# west to east in the north row in R0, and 4 to 7 in the south row mirrored
# about the x axis, so that every port edge faces the strip
set units {}
foreach cell [get_cells -filter "ref_name == $unit_master" *] {
  regexp {(\d+)} [get_full_name $cell] -> number
  lappend units [list $number [get_full_name $cell]]
}
if {[lsort -integer [lmap unit $units {lindex $unit 0}]] ne {0 1 2 3 4 5 6 7}} {
  error "expected units numbered 0 to 7, found [lmap unit $units {lindex $unit 1}]"
}

set x0          $core_margin
set y0          $core_margin
set south_y     $y0
set north_y     [expr {$y0 + $unit_h + $strip}]

# Units stand on multiples of the M5 track pitch, so that their M5 pins meet
# the top's tracks. The pitch from unit to unit is snapped down to it, which
# keeps every channel under its limit
set track_pitch 0.048
set unit_pitch  [expr {floor(($unit_w + $channel) / $track_pitch) * $track_pitch}]
set first_x     [expr {floor(($x0 + $column_width) / $track_pitch) * $track_pitch}]
set unit_x      {}
foreach unit $units {
  lassign $unit number name
  set column [expr {$number % 4}]
  set x [expr {$first_x + $column * $unit_pitch}]
  if {$number < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation MX
  }
  dict set unit_x $number [expr {[[[[ord::get_db_block] findInst $name] getBBox] xMin] / double($dbu)}]
}

# ----------------------------------------------------------------------------
# PLL and its keep-out
# ----------------------------------------------------------------------------

# The PLL sits in the southwest corner with its pins to the north and east.
# Cells keep 10 um away, and no signal may cross it below M8
set plls [get_cells -filter "ref_name == $pll_master" *]
if {[llength $plls] != 1} {
  error "expected one $pll_master, found [llength $plls]"
}
set pll_name [get_full_name [lindex $plls 0]]
# Its origin stands on the M4 and M5 track grid, which puts its pins on
# tracks
set pll_x0 [expr {ceil($x0 / $track_pitch) * $track_pitch}]
set pll_y0 [expr {ceil($y0 / $track_pitch) * $track_pitch}]
place_macro -macro_name $pll_name -location [list $pll_x0 $pll_y0] -orientation R0 -exact
set pll_box [[[ord::get_db_block] findInst $pll_name] getBBox]
set pll_x1  [expr {[$pll_box xMax] / double($dbu)}]
set pll_y1  [expr {[$pll_box yMax] / double($dbu)}]

check_macros [concat $unit_orientations R0]

# ----------------------------------------------------------------------------
# Rows, taps and blockages
# ----------------------------------------------------------------------------

# The keep-out is a hard blockage, and the rows are cut back to its edge,
# so that no tap stands in it either
set keepout [list $x0 $y0 [expr {$pll_x1 + $pll_keepout}] [expr {$pll_y1 + $pll_keepout}]]
create_blockage -region $keepout
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

lassign [lmap value $keepout {expr {round($value * $dbu)}}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y1 || [$box yMax] <= $keep_y0 ||
      [$box xMin] >= $keep_x1 || [$box xMax] <= $keep_x0} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  if {$row_x < $keep_x0} {
    odb::dbRow_create [ord::get_db_block] ${name}_west $site $row_x $row_y $orient HORIZONTAL \
      [expr {($keep_x0 - $row_x) / $pitch}] $pitch
  }
  set east_x [expr {int(ceil(double($keep_x1 - $row_x) / $pitch)) * $pitch + $row_x}]
  set east_sites [expr {$sites - ($east_x - $row_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create [ord::get_db_block] ${name}_east $site $east_x $row_y $orient HORIZONTAL \
      $east_sites $pitch
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The blockage over the PLL leaves its pin edges free on the pins' own
# layers, as its abstract does
foreach layer {M1 M2 M3 M6 M7} {
  create_obstruction -region [list $x0 $y0 $pll_x1 $pll_y1] -layer $layer
}
create_obstruction -region [list $x0 $y0 [expr {$pll_x1 - $pll_pin_margin}] $pll_y1] -layer M4
create_obstruction -region [list $x0 $y0 $pll_x1 [expr {$pll_y1 - $pll_pin_margin}]] -layer M5

# Channels between units hold repeaters only. Global placement keeps the
# logic out of them, and legalization may still put buffers there
foreach row [list $south_y $north_y] {
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {[dict get $unit_x $column] + $unit_w}]
    create_blockage -soft -region [list $left $row [expr {$left + $channel}] [expr {$row + $unit_h}]]
  }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ingress, the reference clock, the core reset and the forwarded clock stand
# on the west edge above the PLL keep-out, descriptor and APB on the north
# edge over the west column, egress on the east edge, and test on the south
# edge in the channel between units 5 and 6
set west_low    [expr {$pll_y1 + $pll_keepout}]
set north_right [expr {$x0 + $column_width}]
set test_left   [expr {[dict get $unit_x 1] + $unit_w}]
set test_right  [expr {$test_left + $channel}]

set_io_pin_constraint -region left:$west_low-$die_h \
  -pin_names [get_ports {ingress_* ref_clk rst_n core_clk_out}]
set_io_pin_constraint -region top:0-$north_right \
  -pin_names [get_ports {desc_* apb_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {egress_*}]
set_io_pin_constraint -region bottom:$test_left-$test_right \
  -pin_names [get_ports {test_* scan_*}]

# the reference pin stands next to the PLL, for its 25 ps transition limit
place_pin -pin_name ref_clk -layer M6 -location [list 0 [expr {$west_low + 1.0}]] -force_to_die_boundary
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------

swap_scan_flops scan_en INVx2_ASAP7_75t_L
join_clock_gate_enables scan_en

set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
puts [format "floorplan: own cells %.0f um2 with taps, rows %.0f um2, %.1f%% filled" \
  [area_with_scan] $row_area [expr {100.0 * [area_with_scan] / $row_area}]]

global_connect
check_supplies
check_grid {VDD VSS VDD_PLL}
save_stage $build_dir 2_floorplan
