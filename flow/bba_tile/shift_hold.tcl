# ============================================================================
# shift_hold.tcl  Top level hold repair in scan shift mode
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries {SS FF} $macro_lefs $macro_libs
read_db $build_dir/4_cts.odb
set_parasitic_model
set_wire_rc -clock -layer M5
set_cell_rules
free_scan_flop_sizes

# In shift mode test_clk reaches the APB and reference domains through their
# short trees and the core through the trunk and its deep tree, some 300 ps
# later, so chains that step from those domains into the core miss hold.
# The functional constraints never time test_clk, so the repair runs here
# under the shift constraints, with the test controls held as they are
set ::clock_tree_built 1
read_constraints $shift_sdc_file $report_dir/4_shift_sdc.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Test clock trunk
# ----------------------------------------------------------------------------

# test_clk enters on the south edge, some 350 um from the bypass muxes, and
# repair buffered that wire with small cells. The path is shared by every
# shift-mode port budget and its registers, so its OCV counts against their
# hold. Behind the port's own buffer the small cells make way for a trunk of
# clock buffers, north through the channel and west along the strip, held
# as placed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_term [$block findBTerm test_clk]
set port_net  [$port_term getNet]
set repair_buffers {}
set frontier [list $port_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend repair_buffers [$inst getName]
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $repair_buffers]} {
  remove_buffers $repair_buffers
}

set core_mux   [$block findInst $clock_mux]
lassign [$core_mux getLocation] mux_x
set entry_box  [$port_term getBBox]
set entry_x    [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]
set entry_y    [expr {[$entry_box yMax] + 2 * $dbu}]
set mux_x      [expr {$mux_x / double($dbu)}]
set entry_x    [expr {$entry_x / double($dbu)}]
set entry_y    [expr {$entry_y / double($dbu)}]
set strip_low  [expr {[[[$block findInst u_unit4] getBBox] yMax] / double($dbu) + 2.0}]
set points     {}
set rise_steps [expr {int(ceil(($strip_low - $entry_y) / $trunk_spacing))}]
for {set step 0} {$step <= $rise_steps} {incr step} {
  lappend points [list $entry_x [expr {$entry_y + ($strip_low - $entry_y) * $step / double($rise_steps)}]]
}
set run_steps  [expr {int(ceil(($entry_x - $mux_x) / $trunk_spacing))}]
for {set step 1} {$step < $run_steps} {incr step} {
  lappend points [list [expr {$entry_x + ($mux_x - $entry_x) * $step / double($run_steps)}] $strip_low]
}

set net $port_net
set test_trunk {}
foreach point $points {
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] \
    -location $point -buffer_name test_clock_trunk -net_name test_clock_trunk]
  set buffer [$block findInst [get_full_name $buffer]]
  lappend test_trunk $buffer
  set net [[$buffer findITerm Y] getNet]
}
detailed_placement
foreach buffer $test_trunk {
  $buffer setPlacementStatus FIRM
}
set_dont_touch [lmap buffer $test_trunk {$buffer getName}]
set_net_routing -layers $trunk_layers [get_nets [lmap buffer $test_trunk {[[$buffer findITerm A] getNet] getName}]]
puts "shift: [llength $repair_buffers] repair buffers on test_clk replaced by a trunk of [llength $test_trunk]"
estimate_parasitics -placement
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Test clock balance
# ----------------------------------------------------------------------------

# The APB and reference bypass muxes take test_clk late, through a chain of
# buffers on their test inputs alone, until their registers are clocked
# with the core's in shift mode. Functional clocks never pass the chain
proc sinks_below {net} {
  set pins {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[get_property [get_pins $name] is_register_clock]} {
        lappend pins $name
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set core_mean [mean_clock_arrival test_clk SS]
foreach domain {apb ref} {
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match *u_${domain}_clock_mux*u_select [$inst getName]]} {
      lappend muxes $inst
    }
  }
  if {![llength $muxes]} {
    error "no $domain bypass mux found"
  }
  set sinks {}
  foreach mux $muxes {
    lappend sinks {*}[sinks_below [[$mux findITerm Y] getNet]]
  }
  set test_pins [lmap mux $muxes {string cat [$mux getName] /B1}]
  lassign [[lindex $muxes 0] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set mean [mean_arrival $sinks]
  set added {}
  while {$core_mean - $mean > $test_clock_step / 2.0} {
    set buffer [insert_buffer -buffer_cell $test_clock_buffer -load_pins [get_pins $test_pins] \
      -load_pins_on_diff_nets -location $location \
      -buffer_name ${domain}_test_delay -net_name ${domain}_test_delay]
    lappend added [get_full_name $buffer]
    estimate_parasitics -placement
    set mean [mean_arrival $sinks]
  }
  if {[llength $added]} {
    set_dont_touch $added
  }
  puts [format "shift: %s registers (%d) at %.1f ps after %d buffers, core at %.1f ps" \
    $domain [llength $sinks] $mean [llength $added] $core_mean]
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------

# An input port's budget counts from a register whose clock shares the whole
# test clock path with the port's own registers, so OCV on that path and the
# routed wires took up to 50 ps more of shift-mode hold at the ports than
# this stage's estimate showed (run T4). Ports still short of the port margin
# get delay buffers of their own behind their port buffer, held as placed
set port_margin 70.0
set port_delays {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[get_property $port is_clock] || $name in {test_clk test_mode scan_en rst_n apb_rst_n}} continue
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  set behind [[[lindex $loads 0] findITerm Y] getNet]
  for {set count 0} {$count < 6} {incr count} {
    set paths [find_timing_paths -from $port -path_delay min]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $port_margin} break
    set buffer [insert_buffer -buffer_cell $test_clock_buffer -net [$behind getName] \
      -buffer_name port_hold -net_name port_hold]
    lappend port_delays [get_full_name $buffer]
    estimate_parasitics -placement
  }
}
if {[llength $port_delays]} {
  set_dont_touch $port_delays
}
puts "shift: [llength $port_delays] delay buffers on input ports"
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_stage $report_dir 4_shift
save_stage $build_dir 4_shift
