# CLOCK
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Case analysis: scan_en is held low in the functional mode, so the scan flops take D and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {cpl_* ras_*}]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The register-file macro has only a typical view, so its delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ISSUE PORT
set issue_in [get_ports {iss_valid iss_data[*]}]
set_input_delay {*}$outside -max 500 $issue_in
set_input_delay {*}$outside -min 0 $issue_in
set_output_delay {*}$outside -max 500 [get_ports iss_ready]
set_output_delay {*}$outside -min 0 [get_ports iss_ready]

# COMPLETION PORT AND ERROR REPORTING
set completion_out [get_ports {cpl_valid cpl_data[*] ras_*}]
set_input_delay {*}$outside -max 650 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$outside -max 650 $completion_out
set_output_delay {*}$outside -min 0 $completion_out

# LOAD-DATA PASS-THROUGH
set load_in [get_ports {ldb_in_valid ldb_in_data[*]}]
set load_out [get_ports {ldb_out_valid ldb_out_data[*]}]
set_input_delay {*}$outside -max 550 $load_in
set_input_delay {*}$outside -min 0 $load_in
set_output_delay {*}$outside -max 550 $load_out
set_output_delay {*}$outside -min 0 $load_out

# SCAN
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 625 $scan_in
set_input_delay {*}$outside -min 0 $scan_in
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asynchronous at the port and enters the three-flop synchronizer. Its input delay of zero only gives
# the path a start, and its bound is one core period, so that an assertion reaches the first stage within a
# cycle. The hold check is removed because an asynchronous input has no hold relation to clk, and the
# synchronizer resolves an edge that lands in its window.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
