# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]

# CORE CLOCK PORTS
set_input_delay -clock clk -reference_pin [get_pins {u_part2/u_leaf_store.rule_word[138]$_DFF_P_/CLK}] -max 400 [get_ports req_valid]
set_input_delay -clock clk -reference_pin [get_pins {u_part2/u_leaf_store.rule_word[138]$_DFF_P_/CLK}] -min 0 [get_ports req_valid]
