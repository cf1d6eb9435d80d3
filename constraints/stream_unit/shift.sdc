# ============================================================================
# shift.sdc  Streaming unit, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# test_clk
# ----------------------------------------------------------------------------
set test_period 10000
create_clock -name test_clk -period $test_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks test_clk]
set_clock_uncertainty -hold  8  [get_clocks test_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode: every clock gate is held open by its test enable
set_case_analysis 1 [get_ports test_mode]
# Shift mode: scan flops load from their chain
set_case_analysis 1 [get_ports scan_en]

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
# The unit keeps the same 200 ps and 150 ps inside as in functional mode.
set outside      [at_mean_arrival test_clk]
set input_delay  [expr {$test_period - 30 - 200}]
set output_delay [expr {$test_period - 30 - 150}]

# Scan chains
set_input_delay  {*}$outside -max $input_delay  [get_ports scan_in*]
set_input_delay  {*}$outside -min 0             [get_ports scan_in*]
set_output_delay {*}$outside -max $output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0             [get_ports scan_out*]

# Functional ports, clocked by test_clk in the top too
set data_in  [get_ports {rst_n task_valid task_data* done_ready rd_req_ready rd_rsp_valid rd_rsp_data* wr_req_ready wr_ack* bank_rd_valid bank_rd_addr* bank_wr_valid bank_wr_addr* bank_wr_data*}]
set data_out [get_ports {task_ready done_valid done_task rd_req_valid rd_req_bank* rd_req_addr* wr_req_valid wr_req_bank* wr_req_addr* wr_req_data* wr_req_slot bank_rd_rsp_valid bank_rd_rsp_data*}]
set_input_delay  {*}$outside -max $input_delay  $data_in
set_input_delay  {*}$outside -min 0             $data_in
set_output_delay {*}$outside -max $output_delay $data_out
set_output_delay {*}$outside -min 0             $data_out

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
