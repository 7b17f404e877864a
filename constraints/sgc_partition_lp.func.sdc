# CLOCKS
set core_period 888.8
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Scan shift is never enabled in functional operation, so the scan flops and the clock gates' test
# enables pass functional values.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# request broadcast, write token and reset, from the spine registers at the pins
set spine_inputs [get_ports {req_* wr_valid wr_target* wr_addr* rst_n}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

# write data, from the staging register at the top of the spine
set_input_delay {*}$core -max 600 [get_ports wr_data*]
set_input_delay {*}$core -min 0 [get_ports wr_data*]

# response, to the spine registers at the pins
# The merge registers that take the responses are clocked up to about 12 ps after the port registers'
# mean at the fast corner, so the responses must hold 20 ps past it.
set response_outputs [get_ports {rsp_* parity_error}]
set_output_delay {*}$core -max 400 $response_outputs
set_output_delay {*}$core -min -20 $response_outputs

# scan chains and scan enable
# The scan links cross or climb the spine and take up to about 445 ps at the top, so the scan ports get
# 60% of the period. No functional path runs through them.
set scan_delay [expr {0.6 * $core_period}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
