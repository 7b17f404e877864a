# CLOCKS
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# The SRAM has a typical view only, so its delays get 10% each way. Its Liberty is loaded only where the
# partitions are timed flat with the top.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
}

# PORTS
source /opt/signoff/sdc.tcl
set port_delay [expr {0.3 * $shift_period}]

# core clock ports, scan chains 0 to 7
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n req_* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} -filter "direction == input"]
set core_outputs [get_ports {req_ready rsp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring clock ports, scan chain 8
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[8]}]
set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_input_delay {*}$ring -max $port_delay $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $port_delay $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# Both reset pins are asynchronous and enter two-flop synchronizers, in shift as in functional operation.
# Beside their port budgets they keep a bound of one period to the first stage and have no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The scan enable also reaches the test enables of the ring-domain clock gates. It changes only while
# both clocks are stopped, so it keeps a bound of one shift period there, as the reset pins do, and not
# the crossings' bound of one core period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# CROSSINGS
# The two clock pins are driven apart while shifting, so the clocks stay asynchronous, and each chain holds
# the flops of one clock only. The functional crossings keep their bound of one core period.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
