# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]

# CORE CLOCK PORTS
set_input_delay -clock clk -max [expr {400 + [mean_clock_arrival clk]}] [get_ports req_valid]
set_input_delay -clock clk -min [mean_clock_arrival clk] [get_ports req_valid]
