# ============================================================================
# cts.tcl  Streaming unit clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF}
read_db $build_dir/3_place.odb
read_constraints $sdc_file $report_dir/4_cts_sdc.log
set_parasitic_model
set_cell_rules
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

# Leaf drivers of the free-running tree: tree buffers below the clock port,
# not behind a clock gate, that drive a register
set leaf_drivers {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in [concat $clock_buffers $clock_root_buffer]} {
      lappend frontier [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDF* [$master getName]]} {
      incr registers
    }
  }
  if {$registers && $net ne $clock_net} {
    lappend leaf_drivers [[$net getFirstOutput] getInst]
  }
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed by the
# net that feeds the nearest register leaf, so that it is clocked with the
# registers
foreach sram $srams {
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  foreach driver $leaf_drivers {
    lassign [[$driver findITerm Y] getAvgXY] found x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver]
  }
  set driver [lindex [lsort -integer -index 0 $nearest] 0 1]
  set feed [[$driver findITerm A] getNet]
  $pin connect $feed
  set name [string map {. _} [$sram getName]]_clk
  insert_buffer -buffer_cell $clock_buffers -load_pins [get_pins -of_objects [get_nets [$feed getName]] \
      -filter "full_name =~ *[$sram getName]*"] \
    -buffer_name ${name}buf -net_name $name \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) - 2.0}]]
  puts "cts: [$sram getName] clocked from [$feed getName], beside [$driver getName]"
}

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
