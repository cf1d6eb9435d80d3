# ============================================================================
# floorplan.tcl  Streaming unit outline, SRAM row, pins and scan swap
# ============================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/scan.tcl

read_libraries SS
read_verilog $netlist
link_design $design
read_constraints $sdc_file $report_dir/2_floorplan_sdc.log
set_parasitic_model
set_cell_rules
check_constrained $report_dir/2_floorplan_constrained.rpt

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set site_w   0.054
set row_h    0.270
set srams    [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $sram_master" *] {get_full_name $cell}]]
set sram_w   [expr {[[[ord::get_db] findMaster $sram_master] getWidth] / double($dbu)}]
set sram_h   [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]

# Taps add about one percent. The core is square, unless the SRAM row, with
# its two pin channels and half a channel beside the coefficient SRAM, needs
# more width. The top's strip makes up the tile's 2:1 outline
set cell_area  [expr {[area_with_scan] * 1.01}]
set macro_area [expr {[llength $srams] * $sram_w * $sram_h}]
set core_area  [expr {($cell_area + $macro_area) / $utilization}]
set row_width  [expr {[llength $srams] * $sram_w + 2.5 * $pin_channel}]
set core_w     [expr {max(sqrt($core_area), $row_width)}]
set core_w     [expr {ceil($core_w / $site_w) * $site_w}]
set rows       [expr {int(ceil($core_area / $core_w / $row_h / 2.0)) * 2}]
set core_h     [expr {$rows * $row_h}]
set die_w      [expr {$core_w + 2 * $core_margin}]
set die_h      [expr {$core_h + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# The four bank SRAMs stand in two pairs, MY then R0, with their pin edges
# facing across a channel. The coefficient SRAM closes the row in MY, its
# pins towards the east channel
set coef_srams [lmap cell [get_cells -filter "ref_name == $sram_master" $coef_sram_pattern] {get_full_name $cell}]
set bank_srams [lmap sram $srams {expr {$sram in $coef_srams ? [continue] : $sram}}]
if {[llength $coef_srams] != 1 || [llength $bank_srams] != 4} {
  error "expected one coefficient SRAM and four bank SRAMs, found [llength $coef_srams] and [llength $bank_srams]"
}

set sram_y   [expr {floor(($core_margin + $core_h - $sram_h) / 0.048) * 0.048}]
set x        $core_margin
set row      [list {*}$bank_srams {*}$coef_srams]
set orients  {MY R0 MY R0 MY}
set gaps     [list $pin_channel 0 $pin_channel 0 0]
foreach sram $row orient $orients gap $gaps {
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation $orient
  set x [expr {$x + $sram_w + $gap}]
}
check_macros $macro_orientations

# ----------------------------------------------------------------------------
# Rows, taps and blockages
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# The pin channels carry 276 SRAM pins each down to the logic, so cells
# there are held to half density. The blockage stops short of the endcaps
# at the channel's row ends, and short of the channel's top rows, where the
# SRAM clock buffers stand beside the clock pins
set endcap_w [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth] / double($dbu)}]
set bank_x [lmap sram $bank_srams {[[[ord::get_db_block] findInst $sram] getBBox] xMin}]
foreach {left right} [lsort -integer $bank_x] {
  create_blockage -region [list \
    [expr {$left / double($dbu) + $sram_w + $macro_halo + 2 * $endcap_w}] [expr {$sram_y - $macro_halo}] \
    [expr {$right / double($dbu) - $macro_halo - 2 * $endcap_w}] [expr {$sram_y + $sram_h - $clock_pocket}]] \
    -max_density 50
}

# ----------------------------------------------------------------------------
# Power grid and pins
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pdn.tcl

# every port on the south edge, the clock pin at its middle
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_w / 2}] 0] -force_to_die_boundary
place_pins -ver_layers $pin_layer -hor_layers M4 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Scan flops and clock gates
# ----------------------------------------------------------------------------

swap_scan_flops scan_en INVx2_ASAP7_75t_L
join_clock_gate_enables scan_en
global_connect
check_supplies
check_grid {VDD VSS}

save_stage $build_dir 2_floorplan
