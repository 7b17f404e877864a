# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]

# CORE CLOCK PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports req_valid]
set_input_delay {*}$core -min 0 [get_ports req_valid]
