# ============================================================================
# func.sdc  Tile top level, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period 1017.25
# core_clk starts at the PLL output pin and reaches every core register and
# unit through the test bypass mux
create_clock -name core_clk -period $core_period [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Forwarded core clock, after the bypass mux. No data is timed against it.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold  8  [get_clocks core_clk_out]
# The forwarded clock leaves through the clock tree. Its delay from the clock
# source is bounded to one period, so that the port counts as timed.
set_output_delay 0 -clock core_clk [get_ports core_clk_out]

# ----------------------------------------------------------------------------
# ref_clk
# ----------------------------------------------------------------------------
set ref_period 8138
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold  8  [get_clocks ref_clk]

# ----------------------------------------------------------------------------
# apb_clk
# ----------------------------------------------------------------------------
set apb_period 10000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold  8  [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode: every bypass mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the tester holds test_clk low
set_case_analysis 0 [get_ports test_clk]
# Functional mode: scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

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
# Sample ingress, egress and descriptor ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set ingress_in [get_ports {ingress_tdata* ingress_tvalid ingress_tlast ingress_tuser*}]
set_input_delay  {*}$core_outside -max 360 $ingress_in
set_input_delay  {*}$core_outside -min 0   $ingress_in
set_output_delay {*}$core_outside -max 360 [get_ports ingress_tready]
set_output_delay {*}$core_outside -min 0   [get_ports ingress_tready]

set egress_out [get_ports {egress_tdata* egress_tvalid egress_tlast egress_tuser*}]
set_input_delay  {*}$core_outside -max 400 [get_ports egress_tready]
set_input_delay  {*}$core_outside -min 0   [get_ports egress_tready]
set_output_delay {*}$core_outside -max 400 $egress_out
set_output_delay {*}$core_outside -min 0   $egress_out

set desc_in [get_ports {desc_data* desc_valid}]
set_input_delay  {*}$core_outside -max 510 $desc_in
set_input_delay  {*}$core_outside -min 0   $desc_in
set_output_delay {*}$core_outside -max 510 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0   [get_ports desc_ready]

# ----------------------------------------------------------------------------
# APB port
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_clk]

set apb_in  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains run through the units on core_clk. Half a period is left outside.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core_outside -max 500 $scan_in
set_input_delay  {*}$core_outside -min 0   $scan_in
set_output_delay {*}$core_outside -max 500 $scan_out
set_output_delay {*}$core_outside -min 0   $scan_out

# ----------------------------------------------------------------------------
# Resets and PLL lock
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and is released through the reset
# synchronizers, so it is bounded to one core_clk period and has no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n: asynchronous, no removal check
set_false_path -hold -from [get_ports rst_n]

# apb_rst_n is released through the APB and reference synchronizers, so it
# is bounded to the shorter of their periods.
set_max_delay $ref_period -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n: asynchronous, no removal check
set_false_path -hold -from [get_ports apb_rst_n]

# lock is asynchronous and enters through synchronizers and the core reset
# synchronizer, so it is bounded to one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_pll/lock]
# lock: asynchronous, no hold or removal check
set_false_path -hold -through [get_pins u_pll/lock]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The functional clocks are asynchronous. Every crossing enters a two-flop
# synchronizer or is held stable under a synchronized request and
# acknowledge, so each is bounded to one period of the receiving clock,
# which keeps held data ahead of its qualifier, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# apb_clk to core_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# core_clk to apb_clk: register reads and the core reset status
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# core_clk to apb_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# apb_clk to ref_clk: PLL settings requests and the reference reset release
set_max_delay $ref_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
# apb_clk to ref_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]

# ref_clk to apb_clk: PLL settings acknowledge
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
# ref_clk to apb_clk: asynchronous, no hold check
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
