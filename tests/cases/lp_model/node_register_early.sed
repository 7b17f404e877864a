# The node register then takes read data at the SRAM's own edge, and keeps an earlier access's data
# or the expired word unless the next lookup also reads the level.
/u_node_gate/,/gated_clk/s/(walk_read)/(read_enable)/
