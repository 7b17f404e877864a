# Checks by which each stage of the flow ends under --no-guess, by the stage's script.
set stage_checks {
    floorplan.tcl {clocked timed}
    scan_swap.tcl {clocked}
    pdn.tcl {clocked power_grid}
    place_global.tcl {clocked timed}
    place_detail.tcl {placement clocked timed power_grid}
    cts.tcl {placement clocked timed power_grid}
    route_global.tcl {placement clocked timed power_grid}
    route_detail.tcl {placement clocked timed power_grid routed route_violations}
    finish.tcl {placement clocked timed power_grid routed route_violations}
    layout_eco.tcl {placement clocked timed power_grid routed route_violations}
    top_eco.tcl {placement clocked timed power_grid routed route_violations}
    netlist_eco.tcl {placement clocked timed power_grid}
    route_eco.tcl {routed route_violations}
    final_eco.tcl {placement clocked timed power_grid routed route_violations}
    views.tcl {}
}

# Options of the router's own, beyond OpenROAD's, that a stage script takes by [router_options COMMAND],
# by the script's file name at both levels. The tree builder spends skew on setup unless -max_skew bounds
# it. 20 ps keeps the partition's flops within their 40 ps and leaves room under the 25 ps between the
# top's flops and the partition's port registers.
set stage_router_options {
    cts.tcl {
        clock_tree_synthesis {-max_skew 20}
    }
}
proc router_options {command} {
    set key [list [file tail $::env(STAGE_SCRIPT)] $command]
    if {![dict exists $::stage_router_options {*}$key]} {
        return {}
    }
    return [dict get $::stage_router_options {*}$key]
}

# The fast corner's XOR2 and XNOR2 carry an unconditional A to Y arc beside the conditional ones, which
# the slow corner, read first, lacks. STA-1122 drops it in sessions with both, and the conditional arcs
# still time the gate. The stage's own checks name no corner, and take the first one (STA-1556); the
# stage scripts name the corner wherever it counts.
set allowed {}
if {[info exists ::env(CORNERS)]} {
    lappend allowed STA-1122 STA-1556
}

# The technology LEF gives M5 and Pad density limits, which no step of the router holds (DRT-9890). The
# kit's KLayout deck has no density rule either.
if {[file tail $::env(STAGE_SCRIPT)] in {route_detail.tcl finish.tcl layout_eco.tcl top_eco.tcl route_eco.tcl final_eco.tcl}} {
    lappend allowed DRT-9890
}

# The scratch session of a metal-only change reads no Liberty and routes its few nets without timing
# (GRT-0300, GRT-0301).
if {[file tail $::env(STAGE_SCRIPT)] eq "route_eco.tcl"} {
    lappend allowed GRT-0300 GRT-0301
}

# A timing model keeps no exception with -through or -to (LPN-0006). The top's are the bounds of its
# crossings and reset pins, so its model times those paths as plain one-cycle paths, which is tighter
# than the constraints and leaves integration on the safe side.
if {[file tail $::env(STAGE_SCRIPT)] eq "views.tcl"} {
    lappend allowed LPN-0006
}

check_run -allow $allowed [dict get $stage_checks [file tail $::env(STAGE_SCRIPT)]]
source $::env(STAGE_SCRIPT)
