# ============================================================================
# common.tcl  Library loading, stage saving and stop checks
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set flow_dir     [file normalize [file dirname [info script]]/..]

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's LVT, RVT and SLVT cells and the SRAM at one corner or more (SS,
# TT, FF), with the views of any blocks. Block views are named after the
# corner (name_ss.lib), and the SS names are given; each further corner
# reads the files of the same name with its own suffix
proc read_libraries {corners {macro_lefs {}} {macro_libs {}}} {
  global platform_dir lib_dir
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  foreach lef $macro_lefs {
    read_lef $lef
  }

  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set suffix _[string tolower $corner].
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$scope [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
      }
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$scope $lib_dir/fakeram_256x64.lib
    foreach lib $macro_libs {
      read_liberty {*}$scope [string map [list _ss. $suffix] $lib]
    }
  }
}

proc set_parasitic_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc set_cell_rules {} {
  # scan and gate cells are placed by hand, never by repair
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
}

# Once the chains stand, repair may size a scan flop up or down among its
# twins, which share its pins. It still adds none
proc free_scan_flop_sizes {} {
  unset_dont_use [get_lib_cells */SDFH*]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC is read through a log, so that a name that matches nothing or an
# exception that covers no path stops the run. The timer only warns of them
proc read_constraints {sdc_file log_file} {
  log_begin $log_file
  read_sdc $sdc_file
  log_end
  set unmatched {}
  set stream [open $log_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {not found|does nothing|matches nothing|no path can} $line]} {
      lappend unmatched $line
    }
  }
  close $stream
  if {[llength $unmatched]} {
    foreach line $unmatched { puts "ERROR: $line" }
    error "[llength $unmatched] constraint(s) in $sdc_file match nothing"
  }
}

# The test controls are left free during repair, so that the scan enable
# tree and the shift paths are sized and buffered as well. Sign-off holds
# them by case analysis in each mode
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# check_setup reports each gap as a line that opens with "Warning: There".
# The timer's own tagged warnings in the same report are no gaps.
# An endpoint whose every start point is one of the level's asynchronous
# macro pins (async_start_pins in its setup) counts as timed: such a pin has
# no clock, so the timer calls its paths unconstrained, while its
# set_max_delay bounds them, which sign-off judges
proc check_constrained {report_file} {
  global async_start_pins
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] \n]
  close $stream
  set gaps {}
  set endpoints {}
  set in_endpoints 0
  foreach line $lines {
    if {[regexp {^Warning: There} $line]} {
      set in_endpoints [regexp {unconstrained endpoint} $line]
      if {!$in_endpoints} {
        lappend gaps $line
      }
    } elseif {$in_endpoints && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    }
  }
  set async_names {}
  if {[info exists async_start_pins]} {
    set async_names $async_start_pins
  }
  foreach endpoint $endpoints {
    set starts {}
    set foreign 0
    foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
      set name [get_full_name $start]
      lappend starts $name
      if {[lsearch -exact $async_names $name] < 0} {
        set foreign 1
      }
    }
    if {$foreign || ![llength $starts]} {
      lappend gaps "unconstrained endpoint $endpoint"
    } else {
      puts "note: $endpoint starts only at asynchronous pins ($starts), bounded by set_max_delay"
    }
  }
  if {[llength $gaps]} {
    foreach gap $gaps { puts "ERROR: $gap" }
    error "timing constraints leave endpoints or registers untimed, see $report_file"
  }
}

# ----------------------------------------------------------------------------
# Physical checks
# ----------------------------------------------------------------------------

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Stops on a macro that is unplaced, off the manufacturing grid, outside
# the core, in an orientation that the floorplan does not allow, or
# overlapping another macro
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [block_macros] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach value [lrange $coords 0 1] {
      if {$value % $grid} {
        lappend faults "$name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    foreach {other other_coords} $boxes {
      lassign $other_coords x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $coords
  }
  if {[llength $faults]} {
    foreach fault $faults { puts "ERROR: $fault" }
    error "[llength $faults] illegal macro placement(s)"
  }
}

# Stops on any supply pin of an instance that is on no net, or on a net
# that is not a supply
proc check_supplies {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set iterm [$inst findITerm [$mterm getName]]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$mterm getSigType]} {
        lappend faults "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "ERROR: unconnected supply pin $fault" }
    error "[llength $faults] supply pin(s) unconnected"
  }
}

# Stops on a supply net whose grid falls apart or reaches no pin
proc check_grid {nets} {
  global report_dir
  foreach net $nets {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
  }
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Repair of slew, load and setup after global placement, then legalization.
# Legalization can move a cell tens of microns out of a crowded spot and
# leave its net over the slew limit, so the electrical repair runs once
# more on the legal placement
proc repair_and_legalize {} {
  estimate_parasitics -placement
  repair_design
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
}

# A trial global route after the stage is saved, only for its congestion
# report
proc probe_congestion {report_file} {
  log_begin $report_file
  global_route -allow_congestion -verbose -congestion_iterations 30
  log_end
}

# Extraction of the routed wires, which reach the timer through a SPEF
proc extract_stage {build_dir stage} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  read_spef $build_dir/$stage.spef
}

# Markers in a router report, which has one "violation type" entry each
proc router_violations {report_file} {
  set stream [open $report_file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

proc save_stage {build_dir stage} {
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

proc report_stage {report_dir stage} {
  file mkdir $report_dir
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage}_hold.rpt
  report_tns -digits 1 > $report_dir/${stage}_summary.rpt
  report_wns -digits 1 >> $report_dir/${stage}_summary.rpt
  report_worst_slack -max -digits 1 >> $report_dir/${stage}_summary.rpt
  report_design_area >> $report_dir/${stage}_summary.rpt
  set stream [open $report_dir/${stage}_summary.rpt a]
  puts $stream [vt_mix]
  close $stream
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 1 \
        >> $report_dir/${stage}_summary.rpt
    }
  }
}

# Clock latency and skew at each corner
proc report_clock_tree {report_dir stage} {
  set report $report_dir/${stage}_clock.rpt
  file delete $report
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
  }
}

# Share of logic cells in each threshold flavour, taps and fill left out
proc vt_mix {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set line "cells $total"
  dict for {flavour count} $counts {
    append line [format ", %sVT %.1f%%" $flavour [expr {100.0 * $count / max($total, 1)}]]
  }
  return $line
}
