source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# PORT BUFFERS
# Every input port reaches a buffer first, as sign-off's electrical check asks. The repairs of placement
# and the tree may take a port's buffer out: an input port whose net meets any other cell gets a buffer
# again at its pin, ahead of all its loads, kept through the later repairs. The clock ports and scan_en,
# which has its own buffer, are left alone.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk ring_clk scan_en}} {
        continue
    }
    set net [$bterm getNet]
    set unbuffered 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set unbuffered 1
        }
    }
    if {!$unbuffered} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
        -buffer_name port_restored -net_name ${name}_restored]
    set_dont_touch $buffer
    puts "port buffer: $name gets [get_full_name $buffer] at ($x, $y)"
}
detailed_placement

# GLOBAL ROUTE
# Each layer keeps part of its tracks for the detailed router. The buses to the upper pair pass the
# monitor keep-out on its two sides, on the vertical layers, since its obstructions close M1 to M7 over it.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(TOP_ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS)/5_1_route_global.congestion.rpt -verbose
propagate_clocks
estimate_parasitics -global_routing

# CLOCK BALANCE
# The routes' parasitics differ from the placement estimate that the tree was balanced on, most on
# the long wires of the trunk. The lower pair and the top's registers are padded and trimmed again, and
# the changed nets routed anew. The clock cells that the repairs keep are freed for it.
source flow/top/clocks.tcl
unset_dont_touch [get_cells {clk_trunk_* clk_top_* clk_ring_* clk_group_pad_*}]
set partition [partition_latency]
set target [expr {[mean_arrival [partition_pins upper]] + [lindex $partition 0]}]
set ring_target [tcl::mathfunc::max {*}[lmap {root loads} [register_groups $ring_taps] { mean_arrival $loads }]]

# Each trial of a trim routes the changed nets before it is measured.
proc reroute {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
# pads
measure_pad_step
global_route -start_incremental
pad_trunk
pad_registers $top_taps $target
pad_registers $ring_taps $ring_target
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# trims
set estimate reroute
global_route -start_incremental
trim_trunk
trim_registers $top_taps $target
trim_registers $ring_taps $ring_target
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_route_global.congestion.rpt
estimate_parasitics -global_routing
global_connect
set_dont_touch [get_cells {clk_trunk_* clk_top_* clk_ring_* clk_group_pad_*}]
set trunk_latency [mean_arrival [partition_pins upper]]
clock_report $::env(REPORTS)/5_1_route_global.clock.txt $trunk_latency $partition $target

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# REPORTS
source flow/top/reports.tcl

write_db $::env(OUT_DB)
