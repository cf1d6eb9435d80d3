# ============================================================================
# cts.tcl  Streaming unit clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF}
read_db $build_dir/3_place.odb
read_constraints $sdc_file $report_dir/4_cts_sdc.log
set_parasitic_model
set_cell_rules
free_scan_flop_sizes
free_test_controls

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is routed on M5, whose resistance is well below the platform's
# clock wire estimate
set_wire_rc -clock -layer M5

# The SRAMs come off the clock net while the tree is built, or the tree
# builder gives them a macro tree of their own, clocked well apart from the
# registers
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

clock_tree_synthesis \
  -buf_list      $clock_buffers \
  -root_buf      $clock_root_buffer \
  -max_skew      $clock_tree_skew \
  -apply_ndr     half
set_propagated_clock [all_clocks]

# Nets of the free-running tree: below the clock port, through the tree's
# buffers but not through a clock gate
set tree_nets {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
      lappend frontier [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# Late arrival of a rising clock edge at a pin, at the SS corner
proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 [get_pins $pin_name]]
  set at [string first "(core_clk ^) r " $text]
  scan [string range $text [expr {$at + 15}] end] %f:%f early late
  return $late
}

# Each SRAM gets two buffers of its own: one beside a tree buffer, which
# drives the long wire, and one beside the SRAM's clock pin at the top of
# its pin channel, some 40 um above the nearest registers. The first is fed
# from the tree net whose arrival, with both buffers and the wire, comes
# nearest the mean arrival at the registers. The first buffer keeps the
# long wire off the tree, so that the registers below stay in step
set ::clock_tree_built 1
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk SS]
set arrivals {}
foreach net [lrange $tree_nets 1 end] {
  set source [$net getFirstOutput]
  dict set arrivals $net [clock_arrival [[$source getInst] getName]/[[$source getMTerm] getName]]
}
set sram_buffers {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  dict for {net arrival} $arrivals {
    set distance {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set span [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$distance eq {} || $span < $distance} {
        set distance $span
      }
    }
    set miss [expr {abs($arrival + 2 * $sram_clock_delay + $sram_wire_delay * $distance - $register_mean)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $net $arrival $distance]
    }
  }
  lassign $best miss feed arrival distance
  $pin connect $feed
  set name [string map {. _} [$sram getName]]_clk
  set source [[$feed getFirstOutput] getInst]
  lassign [$source getLocation] x y
  insert_buffer -buffer_cell $clock_root_buffer \
    -load_pins [get_pins -of_objects [get_cells -of_objects [get_nets [$feed getName]]] \
      -filter "full_name == [$sram getName]/clk"] \
    -buffer_name ${name}_feed -net_name ${name}_feed \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer \
    -load_pins [get_pins -of_objects [get_cells -of_objects [get_nets [[$pin getNet] getName]]] \
      -filter "full_name == [$sram getName]/clk"] \
    -buffer_name ${name}_buffer -net_name $name]
  lappend sram_buffers [[ord::get_db_block] findInst [get_full_name $buffer]]
  puts [format "cts: %s fed from %s at %.1f ps, %.1f um away, registers at %.1f ps on average" \
    [$sram getName] [$feed getName] $arrival $distance $register_mean]
}

# The pin channels are crowded, so each buffer is put on the channel row
# right below its SRAM's clock pin, next to the row's end cap, and held
# there while the other cells make way
set buffer_w [[[ord::get_db] findMaster $clock_root_buffer] getWidth]
set endcap_w [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
foreach sram $srams buffer $sram_buffers {
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set target_y [expr {$pin_y - [$block getDbUnitsPerMicron]}]
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $target_y || [$box yMax] <= $target_y} continue
    set gap [expr {min(abs([$box xMin] - $pin_x), abs([$box xMax] - $pin_x))}]
    lappend nearest [list $gap $row]
  }
  set row [lindex [lsort -integer -index 0 $nearest] 0 1]
  set box [$row getBBox]
  set site [$row getSpacing]
  if {abs([$box xMin] - $pin_x) < abs([$box xMax] - $pin_x)} {
    set x [expr {[$box xMin] + 2 * $endcap_w}]
  } else {
    set x [expr {[$box xMin] + (([$box xMax] - 2 * $endcap_w - $buffer_w - [$box xMin]) / $site) * $site}]
  }
  $buffer setLocation $x [$box yMin]
  $buffer setOrient [$row getOrient]
  $buffer setPlacementStatus FIRM
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree stands
set ::clock_tree_built 1
read_constraints $sdc_file $report_dir/4_cts_sdc_tree.log
free_test_controls
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_stage $report_dir 4_cts
report_clock_tree $report_dir 4_cts
save_stage $build_dir 4_cts
