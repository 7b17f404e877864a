# CLOCKS
set core_period 888.8
set ring_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# The SRAM has a typical view only, so its delays get 10% each way. Its Liberty is loaded only where the
# partitions are timed flat with the top.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early 0.90 -cell_delay $sram
    set_timing_derate -late 1.10 -cell_delay $sram
}

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# request link
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 400 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# response link
set_output_delay {*}$core -max 445 [get_ports rsp_*]
set_output_delay {*}$core -min 0 [get_ports rsp_*]

# scan chains 0 to 7 and the scan enable
set core_scan_delay [expr {0.3 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# core reset
# The reset pin is asynchronous and enters a two-flop synchronizer. It keeps a one-period bound to the first
# stage and no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# RING CLOCK PORTS
set ring [at_mean_arrival ring_clk]

# ring link
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chain 8
set ring_scan_delay [expr {0.3 * $ring_period}]
set_input_delay {*}$ring -max $ring_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $ring_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# ring reset
# Asynchronous like the core reset, and synchronized in the ring domain.
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
# The clocks are asynchronous. Single bits cross through two-flop synchronizers, the write fields stay in
# ring-domain registers while the request is high, and the parity counters cross Gray coded. One core period
# bounds each crossing, so the bits of a counter arrive within one core cycle of each other and the write
# fields settle before the synchronized request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

