# ============================================================================
# flat_timing.tcl  Flat timing and clock tree of both levels
# ============================================================================
# Run from the repository root by flat_timing.py, one session a corner and
# mode: sta -no_init -exit scripts/flat_timing.tcl

suppress_msg 1212

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set out_dir      $::env(FLAT_OUT)
set lib_dir      $::env(PLATFORM_DIR)/lib/NLDM

set top_design   bba_tile
set unit_master  stream_unit
set unit_names   {u_unit0 u_unit1 u_unit2 u_unit3 u_unit4 u_unit5 u_unit6 u_unit7}
set unit_clock   clk
set core_clock   core_clk

file mkdir $out_dir
set results [open $out_dir/results.txt w]

proc result {key value args} {
  global results
  puts $results [join [concat [list $key $value] $args]]
  flush $results
}

proc fail {lines} {
  foreach line $lines {
    puts "ERROR: $line"
  }
  exit 1
}

# Runs a report and returns the first number that the pattern captures. A
# report without it stops the session rather than read as zero
proc figure {command pattern} {
  with_output_to_variable text $command
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    fail [list "can't read '$pattern' from '$command': [string trim $text]"]
  }
  return $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set kit_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend kit_libs [lindex [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  lappend kit_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend kit_libs $lib_dir/fakeram_256x64.lib

set inputs [list \
  "top netlist"   $::env(TOP_NETLIST) \
  "top SPEF"      $::env(TOP_SPEF) \
  "unit netlist"  $::env(UNIT_NETLIST) \
  "unit SPEF"     $::env(UNIT_SPEF) \
  "top SDC"       $::env(TOP_SDC) \
  "unit SDC"      $::env(UNIT_SDC) \
  "PLL Liberty"   $::env(PLL_LIB)]
foreach lib $kit_libs {
  lappend inputs "$corner Liberty" $lib
}
set missing {}
foreach {label file} $inputs {
  if {$file eq "" || ![file isfile $file] || ![file readable $file]} {
    lappend missing "missing input: $label '$file'"
  }
}
if {[llength $missing]} {
  fail $missing
}
puts "session $corner $mode"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The PLL view is read first, so that its cells are the only ones loaded
read_liberty $::env(PLL_LIB)
set pll_cells [lmap cell [get_lib_cells */*] {get_name $cell}]
foreach lib $kit_libs {
  read_liberty $lib
}

read_verilog $::env(UNIT_NETLIST)
read_verilog $::env(TOP_NETLIST)
with_output_to_variable link_log [list link_design $top_design]
puts -nonewline $link_log

# ----------------------------------------------------------------------------
# Link check
# ----------------------------------------------------------------------------

# A port that the instance names and its module lacks is only a warning
set faults {}
set port_misses [regexp -all -line {^Warning \d+: .* port \S+ not found\.$} $link_log]
if {$port_misses} {
  lappend faults "$port_misses instance port(s) missing from their module, see the link warnings"
}
foreach name $unit_names {
  set unit [get_cells -quiet $name]
  if {$unit eq ""} {
    lappend faults "$name is not in $top_design"
  } elseif {[get_property $unit ref_name] ne $unit_master} {
    lappend faults "$name is a [get_property $unit ref_name], not a $unit_master"
  } elseif {[$unit is_leaf]} {
    lappend faults "$name ($unit_master) is not linked: no netlist read defines $unit_master"
  }
}

# Fillers and taps have no timing view and no pins, so they link as empty
# black boxes. Any other cell without a view is a fault. Clock pins of the
# rest are gathered for the clock tree on the way
set physical 0
set leaf_count 0
set unlinked {}
set pll_instances {}
set clock_ports [dict create]
set sinks {}
set clock_gates {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    set pins [$instance pin_iterator]
    if {[$pins has_next]} {
      lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
    } else {
      incr physical
    }
    $pins finish
    continue
  }
  incr leaf_count
  set cell_name [$cell name]
  if {![dict exists $clock_ports $cell_name]} {
    set kind [expr {[get_property $cell is_memory] ? "SRAM" : "register"}]
    set ports {}
    set lib_ports [$cell liberty_port_iterator]
    while {[$lib_ports has_next]} {
      set port [$lib_ports next]
      if {[get_property $port direction] ne "input" || ![get_property $port is_clock]} continue
      if {$kind eq "register" && ![get_property $port is_register_clock]} {
        lappend ports [$port name] "clock gate"
      } else {
        lappend ports [$port name] $kind
      }
    }
    $lib_ports finish
    dict set clock_ports $cell_name $ports
  }
  if {$cell_name in $pll_cells} {
    lappend pll_instances $instance
    continue
  }
  foreach {port kind} [dict get $clock_ports $cell_name] {
    lappend sinks [$instance find_pin $port] $kind
    if {$kind eq "clock gate"} {
      lappend clock_gates $instance $port
    }
  }
}
$instances finish

if {[llength $unlinked]} {
  lappend faults "[llength $unlinked] instance(s) without a timing view, first [lrange $unlinked 0 9]"
}
if {[llength $pll_instances] != 1} {
  lappend faults "[llength $pll_instances] instances of the PLL view ($pll_cells), 1 expected"
}
if {[llength $faults]} {
  fail $faults
}
set pll [lindex $pll_instances 0]
result cells $leaf_count
result physical_only $physical
result units [llength $unit_names]
puts "linked: $leaf_count cells, $physical physical-only cells, PLL [get_full_name $pll]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Drivers without parasitics, as {unannotated {pins} partial {pins}}, or
# only the count of the first with listed 0. The report indents a driver
# by one space and, under a partial one, each load that lacks parasitics
# by two
proc unannotated_drivers {{listed 1}} {
  if {$listed} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  } else {
    with_output_to_variable text {report_parasitic_annotation}
  }
  set found [dict create unannotated {} partial {}]
  set counts {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$listed && $section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
      dict lappend found $section $pin
    } elseif {$listed && $section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      fail [list "can't read the parasitic annotation report: '$line'"]
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      fail [list "the parasitic annotation report has no $section count"]
    }
    if {$listed && [dict get $counts $section] != [llength [dict get $found $section]]} {
      fail [list "the parasitic annotation report lists [llength [dict get $found $section]] of [dict get $counts $section] $section drivers"]
    }
  }
  return [expr {$listed ? $found : [dict get $counts unannotated]}]
}

set annotation [open $out_dir/annotation.rpt w]
set before [unannotated_drivers 0]
set spef_reads [list top [list read_spef $::env(TOP_SPEF)]]
foreach name $unit_names {
  lappend spef_reads $name [list read_spef -path $name $::env(UNIT_SPEF)]
}
foreach {label command} $spef_reads {
  set returned [with_output_to_variable output $command]
  set warnings [regexp -all -line {^(Warning|Error)} $output]
  set after [unannotated_drivers 0]
  result annotated_$label [expr {$before - $after}]
  result spef_warnings_$label $warnings
  puts $annotation "$label: [expr {$before - $after}] drivers annotated, $warnings warnings, returned '$returned' ($command)"
  puts -nonewline $annotation $output
  set before $after
}

# An output that drives nothing, such as an unused carry, has no wire in
# the SPEF. Such drivers are counted apart from the rest
set left [unannotated_drivers]
foreach section {unannotated partial} {
  set floating {}
  set driving {}
  foreach name [dict get $left $section] {
    set pin [sta::find_pin $name]
    set loads 0
    if {$pin ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          incr loads
        }
      }
      $connected finish
    }
    if {$loads} { lappend driving $name } else { lappend floating $name }
  }
  result $section [llength $driving]
  result ${section}_floating [llength $floating]
  puts $annotation "$section drivers with loads: [llength $driving]"
  foreach name $driving { puts $annotation "  $name" }
  puts $annotation "$section drivers without loads: [llength $floating]"
  foreach name $floating { puts $annotation "  $name" }
}
close $annotation

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the routed tree, as in the final stage
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# The unit's SDC derates the SRAM, whose view is typical only. The top's
# SDC never sees an SRAM, so the unit's derate lines are applied here as
# they stand, after the top's 5% OCV, which they override for that cell
set derates 0
set stream [open $::env(UNIT_SDC)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    puts "unit derate: [string trim $line]"
    uplevel #0 $line
    incr derates
  }
}
close $stream
if {!$derates} {
  fail [list "no set_timing_derate on a library cell in $::env(UNIT_SDC)"]
}
result sram_derates $derates

# Workaround: the timer drops a clock gate's default CLK to GCLK arc, the
# only one with a rising edge, once the condition of one of its fall-only
# arcs holds, as it does with SE held at 1 in shift mode. Every register
# behind the gate would go untimed. Such an input gets a rising case value
# instead, which leaves the gate open as before and lets the default arc
# through. The timer's warning on each such pin, that the value differs
# from the propagated one, is suppressed
suppress_msg 1521
set held {}
foreach {gate clock_port} $clock_gates {
  set pins [$gate pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input" && [$pin port_name] ne $clock_port &&
        [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  $pins finish
}
foreach pin $held {
  set_case_analysis rising $pin
}
result gate_inputs_held [llength $held]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Setup is signed off at SS, hold at SS and FF
set sides [expr {$corner eq "SS" ? {max setup min hold} : {min hold}}]
foreach {side check} $sides {
  result ${check}_wns [figure [list report_worst_slack -$side -digits 2] "^worst slack $side (\\S+)$"]
  result ${check}_tns [figure [list report_tns -$side -digits 2] "^tns $side (\\S+)$"]

  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    fail [list "no $check path found"]
  }
  result ${check}_worst [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]

  report_checks -path_delay $side -group_path_count 50 -format end -digits 2 > $out_dir/$check.rpt
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 2 >> $out_dir/$check.rpt
}

# ----------------------------------------------------------------------------
# Unit port budgets
# ----------------------------------------------------------------------------

# The unit keeps 200 ps from an input pin to its register and 150 ps from
# its register to an output pin, both counted from the mean arrival of the
# mode's clock at the unit's own registers, as its constraints count them,
# with the setup uncertainty inside the unit's share. An input pin keeps
# (required - (mean + period - 30 - 200)) of its budget, an output pin
# (mean + 150 - arrival). Scan is timed in shift mode alone, where scan_en
# is free. Each group gives its worst pin of the eight units, and the hold
# slack of paths through its pins
set budget_clock [expr {$mode eq "func" ? "core_clk" : "test_clk"}]
set budget_groups [expr {$mode eq "func" ? {
  task_in        in  {task_valid task_data*}
  task_out       out {task_ready}
  done_in        in  {done_ready}
  done_out       out {done_valid done_task}
  read_request   out {rd_req_valid rd_req_bank* rd_req_addr*}
  read_ready     in  {rd_req_ready}
  read_response  in  {rd_rsp_valid rd_rsp_data*}
  write_request  out {wr_req_valid wr_req_bank* wr_req_addr* wr_req_data* wr_req_slot}
  write_ready    in  {wr_req_ready}
  wr_ack         in  {wr_ack*}
  bank_in        in  {bank_rd_valid bank_rd_addr* bank_wr_valid bank_wr_addr* bank_wr_data*}
  bank_out       out {bank_rd_rsp_valid bank_rd_rsp_data*}
} : {
  scan_in        in  {scan_in*}
  scan_out       out {scan_out*}
}}]
set clock [get_clocks -quiet $budget_clock]
if {$clock eq ""} {
  fail [list "$budget_clock is not defined in $::env(TOP_SDC)"]
}
set budget_period [sta::time_sta_ui [$clock period]]

proc pin_figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail [list "[get_full_name $pin] has no timed $property"]
  }
  return $value
}

# Mean arrival of each unit's flops, midway between early and late. Clock
# gates and SRAMs are left out, as the constraints' own mean leaves them
set unit_arrivals [dict create]
foreach pin [all_registers -rise_clock $budget_clock -edge_triggered -clock_pins] {
  set unit [lindex [split [get_full_name $pin] /] 0]
  if {$unit ni $unit_names} continue
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
  dict lappend unit_arrivals $unit \
    [expr {([pin_figure $pin arrival_min_rise] + [pin_figure $pin arrival_max_rise]) / 2.0}]
}
set unit_means [dict create]
foreach name $unit_names {
  if {![dict exists $unit_arrivals $name]} {
    fail [list "no flop of $name is clocked by $budget_clock"]
  }
  set times [dict get $unit_arrivals $name]
  dict set unit_means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set means [dict values $unit_means]
result budget_reference $budget_clock [format %.2f $budget_period] \
  [format %.2f [tcl::mathfunc::min {*}$means]] [format %.2f [tcl::mathfunc::max {*}$means]]

foreach {group direction patterns} $budget_groups {
  set budget_slacks {}
  set hold_slacks {}
  set unread 0
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  foreach name $unit_names {
    set mean [dict get $unit_means $name]
    foreach pattern $patterns {
      set pins [get_pins -quiet $name/$pattern]
      if {$pins eq ""} {
        fail [list "unit port group $group: $name/$pattern matches no pin"]
      }
      foreach port_pin $pins {
        # The flat netlist has no timing point at a hierarchical pin. The
        # unit's first leaf pins stand in for it: the port buffer's input
        # for an input, its output for an output
        set leaves {}
        set loads 0
        set connected [$port_pin connected_pin_iterator]
        while {[$connected has_next]} {
          set leaf [$connected next]
          if {[$leaf is_top_level_port]} {
            if {[get_property $leaf direction] eq "output"} {
              incr loads
            }
            continue
          }
          if {![$leaf is_leaf]} continue
          set inside [string match $name/* [get_full_name $leaf]]
          set leaf_direction [get_property $leaf direction]
          if {$inside && $leaf_direction eq $wanted} {
            lappend leaves $leaf
          }
          # A scan output can feed the same unit's next scan input
          if {$leaf_direction eq "input"} {
            incr loads
          }
        }
        $connected finish
        if {![llength $leaves]} {
          fail [list "unit port group $group: [get_full_name $port_pin] has no $wanted leaf pin inside $name"]
        }
        # An output that neither a cell nor a port of the top reads has no
        # check to keep a budget for
        if {$direction eq "out" && !$loads} {
          incr unread
          continue
        }
        foreach pin $leaves {
          foreach edge {rise fall} {
            set late [pin_figure $pin arrival_max_$edge]
            if {$direction eq "in"} {
              set required [expr {$late + [pin_figure $pin slack_max_$edge]}]
              lappend budget_slacks [expr {$required - ($mean + $budget_period - 30 - 200)}]
            } else {
              lappend budget_slacks [expr {$mean + 150 - $late}]
            }
            lappend hold_slacks [pin_figure $pin slack_min_$edge]
          }
        }
      }
    }
  }
  if {![llength $budget_slacks]} {
    fail [list "unit port group $group: no pin of the eight units is timed"]
  }
  result budget_$group $direction [format %.2f [tcl::mathfunc::min {*}$budget_slacks]] \
    [format %.2f [tcl::mathfunc::min {*}$hold_slacks]] unread $unread
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Endpoints that no clock can reach in the mode count apart from the rest:
# a pin that the workaround above holds, which is constant in the mode, and
# a pin of a cell whose clock the mode holds constant. So does an endpoint
# whose every start point is a PLL output other than a clock source, such
# as lock, as in the flow's own check: lock has no clock, and its
# set_max_delay bounds those paths
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set async_pins {}
set pll_pins [$pll pin_iterator]
while {[$pll_pins has_next]} {
  set pin [$pll_pins next]
  if {[get_property $pin direction] eq "output" && [get_full_name $pin] ni $clock_sources} {
    lappend async_pins [get_full_name $pin]
  }
}
$pll_pins finish

with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set endpoints {}
set listed -1
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> listed]} continue
  if {[regexp {^Warning \d+: } $line]} {
    puts $line
  } elseif {$listed >= 0 && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne ""} {
    fail [list "can't read the unconstrained endpoint report: '$line'"]
  }
}
if {$listed >= 0 && $listed != [llength $endpoints]} {
  fail [list "the unconstrained endpoint report lists [llength $endpoints] of $listed"]
}

set held_names [lmap pin $held {get_full_name $pin}]

proc clock_stopped {pin} {
  global clock_ports
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || ![dict exists $clock_ports [$cell name]]} {
    return 0
  }
  foreach {port kind} [dict get $clock_ports [$cell name]] {
    if {[sta::pin_sim_logic_value [[$pin instance] find_pin $port]] in {0 1}} {
      return 1
    }
  }
  return 0
}

set report [open $out_dir/unconstrained.rpt w]
set gaps {}
set async {}
set stopped {}
set held_open {}
set traced 0
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$name in $held_names} {
    lappend held_open $name
    puts $report "held $name"
    continue
  }
  if {$pin ne "NULL" && [$pin is_leaf] && [clock_stopped $pin]} {
    lappend stopped $name
    puts $report "clock held constant $name"
    continue
  }
  # tracing is slow at this size, and a long list fails anyway
  set objects [expr {$pin eq "NULL" ? [get_ports -quiet $name] : $pin}]
  set starts {}
  if {$objects ne "" && [incr traced] <= 200} {
    set starts [lmap start [get_fanin -to $objects -startpoints_only -flat] {get_full_name $start}]
  }
  set foreign [expr {![llength $starts]}]
  foreach start $starts {
    if {$start ni $async_pins} { set foreign 1 }
  }
  if {$foreign} {
    lappend gaps $name
    puts $report "unconstrained $name"
  } else {
    lappend async $name
    puts $report "asynchronous $name (from $starts)"
  }
}
close $report
result unconstrained [llength $gaps]
result unconstrained_async [llength $async]
result unconstrained_clock_held [llength $stopped]
result unconstrained_held [llength $held_open]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Functional mode only: core_clk from the PLL's output pin to the clock pin
# of every register, clock gate and SRAM of both levels. A sink's arrival is
# the midpoint of its early and late arrivals, which takes the OCV derates
# out of the skew, and its insertion delay is the late arrival
if {$mode ne "func"} {
  result end 1
  close $results
  exit 0
}

set clock [get_clocks -quiet $core_clock]
if {$clock eq ""} {
  fail [list "$core_clock is not defined in $::env(TOP_SDC)"]
}
set sources [get_property $clock sources]
if {[llength $sources] != 1 || [[lindex $sources 0] instance] ne $pll} {
  fail [list "$core_clock does not start at an output pin of [get_full_name $pll]"]
}
result clock_root [get_full_name [lindex $sources 0]]

lassign [$clock waveform] rise_time fall_time
set edge_times [list ^ [sta::time_sta_ui $rise_time] v [sta::time_sta_ui $fall_time]]

# {early late} of core_clk at a pin, on the edge that rises there
proc clock_arrival {pin} {
  global core_clock edge_times
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach {edge time} $edge_times {
    set head "($core_clock $edge) r "
    foreach line [split $text \n] {
      if {[string first $head $line] == 0 &&
          [scan [string range $line [string length $head] end] %f:%f early late] == 2} {
        return [list [expr {$early - $time}] [expr {$late - $time}]]
      }
    }
  }
  return {}
}

proc level_of {name} {
  global unit_names
  set head [lindex [split $name /] 0]
  return [expr {$head in $unit_names && [string first / $name] > 0 ? $head : "top"}]
}

proc stats {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

set arrivals {}
foreach {pin kind} $sinks {
  set times [clock_arrival $pin]
  if {![llength $times]} continue
  lassign $times early late
  set name [get_full_name $pin]
  lappend arrivals [list $name $kind [level_of $name] $early $late [expr {($early + $late) / 2.0}]]
}
if {![llength $arrivals]} {
  fail [list "$core_clock reaches no clock pin"]
}

set middles [lmap sink $arrivals {lindex $sink 5}]
lassign [stats $middles] earliest latest mean
set by_late [lsort -real -decreasing -index 4 $arrivals]
set by_middle [lsort -real -index 5 $arrivals]
set insertion [lindex $by_late 0 4]
set window [expr {$insertion - [tcl::mathfunc::min {*}[lmap sink $arrivals {lindex $sink 3}]]}]
result clock_sinks [llength $arrivals]
result clock_insertion [format %.2f $insertion] [lindex $by_late 0 0]
result clock_skew [format %.2f [expr {$latest - $earliest}]] \
  [lindex $by_middle end 0] [lindex $by_middle 0 0]
result clock_arrival_min [format %.2f $earliest] [lindex $by_middle 0 0]
result clock_arrival_max [format %.2f $latest] [lindex $by_middle end 0]
result clock_arrival_mean [format %.2f $mean]
result clock_ocv_window [format %.2f $window]

# Registers and SRAMs alone, since a clock gate is clocked ahead of its
# registers by design
set leaves [lmap sink $arrivals {expr {[lindex $sink 1] ne "clock gate" ? [lindex $sink 5] : [continue]}}]
lassign [stats $leaves] low high
result clock_skew_leaves [format %.2f [expr {$high - $low}]]

foreach kind {register "clock gate" SRAM} {
  set values [lmap sink $arrivals {expr {[lindex $sink 1] eq $kind ? [lindex $sink 5] : [continue]}}]
  set key [string map {" " _} $kind]
  result sinks_$key [llength $values]
  if {[llength $values]} {
    lassign [stats $values] low high average
    result arrival_${key} [format %.2f $low] [format %.2f $high] [format %.2f $average]
  }
}

# Unit clock pins, taken at the cell inside the unit that the port drives
set unit_pins {}
foreach name $unit_names {
  set port [get_pins -quiet $name/$unit_clock]
  if {$port eq ""} {
    fail [list "$name has no pin $unit_clock"]
  }
  set found {}
  set connected [$port connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_leaf] && [$pin is_load] && [string first $name/ [get_full_name $pin]] == 0} {
      set times [clock_arrival $pin]
      if {[llength $times]} {
        lappend found [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
      }
    }
  }
  $connected finish
  if {![llength $found]} {
    fail [list "$core_clock reaches no cell behind $name/$unit_clock"]
  }
  dict set unit_pins $name [tcl::mathfunc::min {*}$found]
}
lassign [stats [dict values $unit_pins]] pin_low pin_high
result unit_pin_spread [format %.2f [expr {$pin_high - $pin_low}]] [format %.2f $pin_low] [format %.2f $pin_high]

# Top leaves against unit sinks, and each unit's own share
set top_values [lmap sink $arrivals {expr {[lindex $sink 2] eq "top" ? [lindex $sink 5] : [continue]}}]
set unit_values [lmap sink $arrivals {expr {[lindex $sink 2] ne "top" ? [lindex $sink 5] : [continue]}}]
if {![llength $top_values] || ![llength $unit_values]} {
  fail [list "$core_clock reaches [llength $top_values] top sinks and [llength $unit_values] unit sinks"]
}
lassign [stats $top_values] top_low top_high top_mean
lassign [stats $unit_values] unit_low unit_high unit_mean
result top_sinks [format %.2f $top_low] [format %.2f $top_high] [format %.2f $top_mean]
result unit_sinks [format %.2f $unit_low] [format %.2f $unit_high] [format %.2f $unit_mean]
result top_against_unit [format %.2f [expr {$top_mean - $unit_mean}]]

set report [open $out_dir/clock.rpt w]
puts $report "$core_clock from [get_full_name [lindex $sources 0]], $corner, [llength $arrivals] sinks"
puts $report "arrival is the midpoint of early and late, insertion the late arrival, in ps"
puts $report ""
puts $report [format "%-10s %8s %8s %8s %8s %8s %6s" unit pin first last internal skew sinks]
set internal_insertion 0.0
set internal_skew 0.0
foreach name $unit_names {
  set values [lmap sink $arrivals {expr {[lindex $sink 2] eq $name ? [lindex $sink 5] : [continue]}}]
  if {![llength $values]} {
    fail [list "$core_clock reaches no sink in $name"]
  }
  lassign [stats $values] low high
  set pin [dict get $unit_pins $name]
  set internal_insertion [expr {max($internal_insertion, $high - $pin)}]
  set internal_skew [expr {max($internal_skew, $high - $low)}]
  puts $report [format "%-10s %8.2f %8.2f %8.2f %8.2f %8.2f %6d" $name $pin $low $high \
    [expr {$high - $pin}] [expr {$high - $low}] [llength $values]]
}
result unit_internal_insertion [format %.2f $internal_insertion]
result unit_internal_skew [format %.2f $internal_skew]

foreach {title list} [list "latest sinks" [lrange $by_late 0 19] "earliest sinks" [lrange $by_middle 0 19]] {
  puts $report ""
  puts $report "$title"
  puts $report [format "  %8s %8s %8s  %-10s %s" early late arrival kind pin]
  foreach sink $list {
    lassign $sink name kind level early late middle
    puts $report [format "  %8.2f %8.2f %8.2f  %-10s %s" $early $late $middle $kind $name]
  }
}
close $report

result end 1
close $results
