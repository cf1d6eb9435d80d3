# ============================================================================
# port_timing.tcl  Core-clock port timing of the routed tile
# ============================================================================
# Run from the repository root by make port-timing, one session a corner:
# sta -no_init -exit scripts/port_timing.tcl

suppress_msg 1212

set corner  $::env(PORT_CORNER)
set report  $::env(PORT_REPORT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set top_design bba_tile
set reference  core_clk_out

# Port groups on core_clk, each as {name direction patterns}
set groups {
  ingress       in  {ingress_tdata* ingress_tvalid ingress_tlast ingress_tuser*}
  ingress_ready out {ingress_tready}
  egress        out {egress_tdata* egress_tvalid egress_tlast egress_tuser*}
  egress_ready  in  {egress_tready}
  desc          in  {desc_data* desc_valid}
  desc_ready    out {desc_ready}
}
if {[info exists ::env(PORT_GROUPS)] && $::env(PORT_GROUPS) ne ""} {
  set groups $::env(PORT_GROUPS)
}

proc fail {lines} {
  foreach line $lines {
    puts "ERROR: $line"
  }
  exit 1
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

set inputs [list \
  "top netlist"   $::env(TOP_NETLIST) \
  "top SDC"       $::env(TOP_SDC) \
  "unit Liberty"  $::env(UNIT_LIB) \
  "PLL Liberty"   $::env(PLL_LIB)]
if {$::env(TOP_SPEF) ne "none"} {
  lappend inputs "top SPEF" $::env(TOP_SPEF)
}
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

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_liberty $::env(PLL_LIB)
read_liberty $::env(UNIT_LIB)
foreach lib $kit_libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $top_design

# Every group must name ports before any timing is read
set faults {}
set group_ports {}
foreach {name direction patterns} $groups {
  if {$direction ni {in out}} {
    lappend faults "port group $name has direction '$direction', not in or out"
    continue
  }
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {$found eq ""} {
      lappend faults "port group $name: '$pattern' matches no port"
      continue
    }
    foreach port $found {
      set wanted [expr {$direction eq "in" ? "input" : "output"}]
      if {[get_property $port direction] ne $wanted} {
        lappend faults "port group $name: [get_full_name $port] is no $wanted"
      }
      lappend ports $port
    }
  }
  dict set group_ports $name [list $direction $ports]
}
if {[get_ports -quiet $reference] eq ""} {
  lappend faults "reference port $reference is not in $top_design"
}
if {[llength $faults]} {
  fail $faults
}

if {$::env(TOP_SPEF) ne "none"} {
  read_spef $::env(TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reference edge
# ----------------------------------------------------------------------------

# Times count from the PLL's output pin, as the constraints' clocks do
# Timing properties belong to a port's pin on the top instance
proc port_pin {port} {
  [sta::top_instance] find_pin [get_full_name $port]
}

set clock_pin   [port_pin [get_ports $reference]]
set clock_early [get_property $clock_pin arrival_min_rise]
set clock_late  [get_property $clock_pin arrival_max_rise]
if {![string is double -strict $clock_early] || ![string is double -strict $clock_late]} {
  fail [list "$reference has no clock arrival at $corner"]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A port without a finite slack is untimed, which the integration figures
# can't rest on
proc edge_figure {port property} {
  set value [get_property [port_pin $port] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail [list "[get_full_name $port] has no timed $property at $::corner"]
  }
  return $value
}

set out [open $report w]
puts $out [format "corner %s" $corner]
puts $out [format "reference %s early %.1f late %.1f" $reference $clock_early $clock_late]

# An input must arrive by the required time of its setup check and must
# not change before that of its hold check. An output is stable from its
# latest arrival and changes no earlier than its earliest. Against
# core_clk_out, the edge that is worse for each figure is taken, so that
# the clock's own early-late spread is included
dict for {name entry} $group_ports {
  lassign $entry direction ports
  set late_times {}
  set early_times {}
  set setup_slacks {}
  set hold_slacks {}
  foreach port $ports {
    foreach edge {rise fall} {
      set setup [edge_figure $port slack_max_$edge]
      set hold  [edge_figure $port slack_min_$edge]
      set late  [edge_figure $port arrival_max_$edge]
      set early [edge_figure $port arrival_min_$edge]
      if {$direction eq "in"} {
        lappend late_times [expr {$late + $setup}]
        lappend early_times [expr {$early - $hold}]
      } else {
        lappend late_times $late
        lappend early_times $early
      }
      lappend setup_slacks $setup
      lappend hold_slacks $hold
    }
  }
  set worst_setup [tcl::mathfunc::min {*}$setup_slacks]
  set worst_hold  [tcl::mathfunc::min {*}$hold_slacks]
  if {$direction eq "in"} {
    set latest   [tcl::mathfunc::min {*}$late_times]
    set earliest [tcl::mathfunc::max {*}$early_times]
    puts $out [format "%-14s in  %3d ports  arrive by %7.1f  hold until %7.1f  from the PLL pin %7.1f %7.1f  slack setup %6.1f hold %6.1f" \
      $name [llength $ports] [expr {$latest - $clock_late}] [expr {$earliest - $clock_early}] \
      $latest $earliest $worst_setup $worst_hold]
  } else {
    set latest   [tcl::mathfunc::max {*}$late_times]
    set earliest [tcl::mathfunc::min {*}$early_times]
    puts $out [format "%-14s out %3d ports  stable by %7.1f  change after %7.1f  from the PLL pin %7.1f %7.1f  slack setup %6.1f hold %6.1f" \
      $name [llength $ports] [expr {$latest - $clock_early}] [expr {$earliest - $clock_late}] \
      $latest $earliest $worst_setup $worst_hold]
  }
}
close $out
puts "port timing written to $report"
