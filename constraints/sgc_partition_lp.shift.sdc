# CLOCKS
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
# The constant is set on the scan flops' SE pins rather than on the port. With the clock gate's test
# enable held high, the timer drops its rising arc, and the gated registers would get no clock.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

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

# The top holds its own ports to 30% of the shift period, and its links and the scan enable's tree add
# up to about 450 ps on the way to a partition pin, so every partition port gets 40%. Outputs hold 20 ps
# past the registers' mean clock, as in functional operation.
set port_delay [expr {0.4 * $shift_period}]
set_input_delay {*}$core -max $port_delay [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $port_delay [all_outputs]
set_output_delay {*}$core -min -20 [all_outputs]
