# ============================================================================
# synth.tcl  gatesyn script mapping one level to ASAP7
# ============================================================================
# Run from the repository root: gatesyn tools/synth.tcl LEVEL OUT [STANDIN]

lassign $argv level out standin
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
# LVT is read first, so its units and its flops, ties and buffers are the base.
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $libdir/fakeram_256x64.lib
if {$level eq "bba_tile"} {
  read_liberty views/pll/bba_pll_ss.lib
  read_liberty $standin
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "bba_tile"} {
  read_lef views/pll/bba_pll.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops are plain LVT rising-edge flops with a scan twin (DFFHQN to SDFH),
# which scan insertion swaps later. The asynchronous flop serves only the
# reset synchronizers. Clock gates come from the RTL and from synthesis.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DHL* DLL* DFFLQ* DFFHQx4*
  DFFHQN*_R DFFHQN*_SL DFFASRHQN*_R DFFASRHQN*_SL
  TIE*_R TIE*_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the RTL check pairs them.
# They are not kept as cells: a kept register keeps its enable multiplexer,
# and clock gates in place of those multiplexers save about a fifth of the
# top level's cells.
set_register_policy keep
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources [lsort [glob rtl/common/*.sv]]
if {$level eq "stream_unit"} {
  lappend sources {*}[lsort [glob rtl/unit/*.sv]]
} else {
  lappend sources {*}[lsort [glob rtl/top/*.sv]]
}
read_rtl -top $level {*}$sources

# ----------------------------------------------------------------------------
# Constraints and synthesis
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the mean clock arrival at the registers. A given
# latency of zero times them so, where the estimate of the tree would move
# every port by its depth.
set_clock_latency 0 [all_clocks]

# Enables of four or more bits become clock gates. Their test pins are tied
# low here and joined to scan_en when the scan flops go in.
set_clock_gating -cells {ICGx2_ASAP7_75t_L} -min_bits 4
synthesize -effort high -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results                                > $out/results.txt
report_self_check                             > $out/self_check.txt
report_cell_usage -flat                       > $out/cells.txt
report_estimate -path_count 4                 > $out/estimate.txt
report_checks -path_count 20 -format end      > $out/endpoints.txt
report_checks -path_count 5                   > $out/paths.txt
report_check_types -max_slew -max_capacitance > $out/electrical.txt

# ----------------------------------------------------------------------------
# Cell counts and threshold mix
# ----------------------------------------------------------------------------
set total 0
set macros 0
set flops 0
set buffers 0
set ties 0
array set by_vt {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {![string match *_ASAP7_75t_* $name]} {
    incr macros
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag
  incr by_vt($tag)
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  } elseif {[string match TIE* $name]} {
    incr ties
  } elseif {[string match BUF* $name] || [string match HB* $name]} {
    incr buffers
  }
}
set kit_cells [expr {$total - $macros}]
set counts [open $out/counts.txt w]
puts $counts [format "%-22s %8d" "cells"         $total]
puts $counts [format "%-22s %8d" "macros and blocks" $macros]
puts $counts [format "%-22s %8d" "logic cells"   [expr {$kit_cells - $buffers - $ties}]]
puts $counts [format "%-22s %8d" "flops"         $flops]
puts $counts [format "%-22s %8d" "buffers"       $buffers]
puts $counts [format "%-22s %8d" "ties"          $ties]
foreach tag {L R SL} {
  puts $counts [format "%-22s %8d %6.1f%%" "cells ${tag}VT" $by_vt($tag) [expr {100.0 * $by_vt($tag) / max(1, $kit_cells)}]]
}
close $counts
