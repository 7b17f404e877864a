# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]

# EXCEPTIONS
set_false_path -hold -to [get_pins {u_part*/u_root.node[123]$_DFF_P_/D}]
