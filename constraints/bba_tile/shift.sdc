# ============================================================================
# shift.sdc  Tile top level, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# test_clk
# ----------------------------------------------------------------------------
set test_period 10000
create_clock -name test_clk -period $test_period [get_ports test_clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold  8  [get_clocks test_clk]

# Forwarded clock: test_clk through the core bypass mux. No data is timed
# against it.
create_generated_clock -name core_clk_out -source [get_ports test_clk] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold  8  [get_clocks core_clk_out]
# The forwarded clock leaves through the clock tree. Its delay from the clock
# source is bounded to one period, so that the port counts as timed.
set_output_delay 0 -clock test_clk [get_ports core_clk_out]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode: every bypass mux passes test_clk and the PLL is bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift mode: apb_clk is held low, as the APB domain shifts on test_clk
set_case_analysis 0 [get_ports apb_clk]
# Shift mode: ref_clk is held low, as the PLL is bypassed
set_case_analysis 0 [get_ports ref_clk]
# Shift mode: scan flops load from their chain
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port loads
# ----------------------------------------------------------------------------
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Scan and functional ports
# ----------------------------------------------------------------------------
# Every data port is clocked by test_clk in this mode. The tester's share is
# 3 ns each way.
set test_outside [at_mean_arrival test_clk]

set data_in [get_ports {scan_in* ingress_tdata* ingress_tvalid ingress_tlast ingress_tuser* egress_tready desc_data* desc_valid apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set data_out [get_ports {scan_out* ingress_tready egress_tdata* egress_tvalid egress_tlast egress_tuser* desc_ready apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$test_outside -max 3000 $data_in
set_input_delay  {*}$test_outside -min 0    $data_in
set_output_delay {*}$test_outside -max 3000 $data_out
set_output_delay {*}$test_outside -min 0    $data_out

# ----------------------------------------------------------------------------
# Resets and PLL lock
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and is released through the reset
# synchronizers, so it is bounded to one test_clk period and has no removal check.
set_max_delay $test_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: asynchronous, no removal check
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is released through the APB and reference synchronizers
set_max_delay $test_period -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n: asynchronous, no removal check
set_false_path -hold -from [get_ports apb_rst_n]

# lock is asynchronous and enters through the PLL status synchronizer. It
# has no clock here, so it has no hold check to cut.
set_max_delay $test_period -ignore_clock_latency -from [get_pins u_pll/lock]

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
