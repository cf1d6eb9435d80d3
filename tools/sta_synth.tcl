# ============================================================================
# sta_synth.tcl  Timing of a synthesized netlist in one mode
# ============================================================================
# Run from the repository root with LEVEL, MODE, NETLIST and, at the top,
# STANDIN set: sta -no_init -exit tools/sta_synth.tcl

suppress_msg 1212

set level   $::env(LEVEL)
set mode    $::env(MODE)
set libdir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $libdir/fakeram_256x64.lib
if {$level eq "bba_tile"} {
  read_liberty views/pll/bba_pll_ss.lib
  read_liberty $::env(STANDIN)
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
read_verilog $::env(NETLIST)
link_design $level
read_sdc constraints/$level/$mode.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
puts "mode $mode, SS, ideal clocks, no wires, before buffering"
report_clock_properties
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end -digits 1
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full -digits 1
