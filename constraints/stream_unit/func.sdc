# ============================================================================
# func.sdc  Streaming unit, functional mode
# ============================================================================

# A flow that reads a copy of this file finds func_views.sdc by its path in
# the repository instead.
set views [file join [file dirname [info script]] func_views.sdc]
if {![file exists $views]} {
  set views constraints/stream_unit/func_views.sdc
}
source $views

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode: the clock gates follow their enables and no chain shifts
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
