source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl
source flow/top/hold_classes.tcl

# Extraction of the routed wires, which the timer then reads.
proc extract_routes {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# DETAILED ROUTE
# Signal layers as in global routing. The monitor keep-out stays closed on M1 to M7 by its obstructions.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS)/5_2_route.drc.rpt -verbose 1
propagate_clocks
extract_routes $::env(SCRATCH)/5_2_route_first.spef

# CLOCK TRIM AND HOLD ON THE ROUTES
# The extracted trunk and taps differ by a few ps from the global routes' estimate. The lower pair's node
# and the last buffer of each pad are trimmed again on the extracted wires, which a cell keeps when it
# takes another master, and hold is repaired at both corners. The changed nets are then routed again.
set estimate {}
unset_dont_touch [get_cells {clk_trunk_* clk_top_* clk_ring_* clk_group_pad_*}]
global_route -start_incremental
trim_trunk
set partition [partition_latency]
set target [expr {[mean_arrival [partition_pins upper]] + [lindex $partition 0]}]
set ring_target [tcl::mathfunc::max {*}[lmap {root loads} [register_groups $ring_taps] { mean_arrival $loads }]]
trim_registers $top_taps $target
trim_registers $ring_taps $ring_target
set_dont_touch [get_cells {clk_trunk_* clk_top_* clk_ring_* clk_group_pad_*}]
report_hold_endpoint_classes $::env(REPORTS)/5_2_route.hold_ends.txt $hold_scenes $::env(TOP_HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) {*}[router_options repair_timing_hold]
detailed_placement
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS)/5_2_route.drc.rpt -verbose 1

# The database goes out before extraction, which would drop the router's patches.
write_db $::env(OUT_DB)
extract_routes $::env(SCRATCH)/5_2_route.spef
clock_report $::env(REPORTS)/5_2_route.clock.txt [mean_arrival [partition_pins upper]] $partition $target

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# REPORTS
source flow/top/reports.tcl
report_hold_cell_classes $::env(REPORTS)/5_2_route.hold_cells.txt hold* $hold_scenes
