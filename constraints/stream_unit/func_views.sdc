# ============================================================================
# func_views.sdc  Streaming unit, functional mode, without port drivers
# ============================================================================
# Timing views are written from this file alone, because a driver on the
# clock port would be counted into every arc of the view. func.sdc adds the
# drivers for synthesis, layout and sign-off.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
set core_period 1017.25
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# test_mode and scan_en stay free here, so that the unit's timing views keep
# the scan arcs that the top times in shift mode. The functional mode holds
# them in func.sdc.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram_256x64 has only a typical view. Its delay and setup are taken at
# 1.4 times that view, since the kit's cells are 1.4 times slower at SS.
set_timing_derate -late  1.40 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.40 -cell_check [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port loads
# ----------------------------------------------------------------------------
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The unit keeps 200 ps from an input pin to its register (setup included)
# and 150 ps from its register to an output pin. The top has the rest of the
# cycle, less uncertainty, for its wires and arbitration.
set outside      [at_mean_arrival core_clk]
set input_delay  [expr {$core_period - 30 - 200}]
set output_delay [expr {$core_period - 30 - 150}]

# Reset and scan chains
set_input_delay  {*}$outside -max $input_delay  [get_ports {rst_n scan_in*}]
set_input_delay  {*}$outside -min 0             [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -max $output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]

# Task in, done out
set_input_delay  {*}$outside -max $input_delay  [get_ports {task_valid task_data* done_ready}]
set_input_delay  {*}$outside -min 0             [get_ports {task_valid task_data* done_ready}]
set_output_delay {*}$outside -max $output_delay [get_ports {task_ready done_valid done_task}]
set_output_delay {*}$outside -min 0             [get_ports {task_ready done_valid done_task}]

# Read master
set_input_delay  {*}$outside -max $input_delay  [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data*}]
set_input_delay  {*}$outside -min 0             [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data*}]
set_output_delay {*}$outside -max $output_delay [get_ports {rd_req_valid rd_req_bank* rd_req_addr*}]
set_output_delay {*}$outside -min 0             [get_ports {rd_req_valid rd_req_bank* rd_req_addr*}]

# Write master
set_input_delay  {*}$outside -max $input_delay  [get_ports {wr_req_ready wr_ack*}]
set_input_delay  {*}$outside -min 0             [get_ports {wr_req_ready wr_ack*}]
set_output_delay {*}$outside -max $output_delay [get_ports {wr_req_valid wr_req_bank* wr_req_addr* wr_req_data* wr_req_slot}]
set_output_delay {*}$outside -min 0             [get_ports {wr_req_valid wr_req_bank* wr_req_addr* wr_req_data* wr_req_slot}]

# Bank read port
set_input_delay  {*}$outside -max $input_delay  [get_ports {bank_rd_valid bank_rd_addr*}]
set_input_delay  {*}$outside -min 0             [get_ports {bank_rd_valid bank_rd_addr*}]
set_output_delay {*}$outside -max $output_delay [get_ports {bank_rd_rsp_valid bank_rd_rsp_data*}]
set_output_delay {*}$outside -min 0             [get_ports {bank_rd_rsp_valid bank_rd_rsp_data*}]

# Bank write port
set_input_delay  {*}$outside -max $input_delay  [get_ports {bank_wr_valid bank_wr_addr* bank_wr_data*}]
set_input_delay  {*}$outside -min 0             [get_ports {bank_wr_valid bank_wr_addr* bank_wr_data*}]
