set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
# Stages that repair timing load several corners, the slow one for setup and the fast one for hold.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIB_FILES_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
if {[info exists ::env(IN_DB)]} {
    read_db $::env(IN_DB)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(IN_NETLIST)
    link_design $::env(DESIGN)
}
set db [ord::get_db]
set block [ord::get_db_block]

# CONSTRAINTS
# Stages that load both corners time both modes, as sign-off does: the functional constraints with
# scan_en held low, and the shift constraints with it held high, so that hold repair covers the shift
# paths. Once the tree is built, the clocks are propagated and the port delays count from the registers'
# mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set clock_tree_built 1
}
set timing_modes func
if {[info exists ::env(CORNERS)] && [info exists ::env(SHIFT_SDC_FILE)]} {
    lappend timing_modes shift
}

# The constraints are read at the global level, where they find clock_tree_built. They are read again
# once the tree is built.
proc read_constraints {} {
    uplevel #0 {read_sdc -mode func $::env(SDC_FILE)}
    if {"shift" in $::timing_modes} {
        uplevel #0 {read_sdc -mode shift $::env(SHIFT_SDC_FILE)}
    }
    if {[info exists ::clock_tree_built]} {
        propagate_clocks
    }
}
proc propagate_clocks {} {
    foreach mode $::timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The functional mode holds scan_en constant, and the timer then gives its net no slew, although the
# tester switches it. The design repair runs with scan_en free, so that its tree gets buffered for the
# slew that sign-off measures, and the constraints are read again after it.
proc repair_design_scan_free {} {
    set_mode func
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_constraints
}

# The functional mode takes the corners' scenes, and the shift mode gets its own.
set_mode func
if {"shift" in $timing_modes} {
    set_mode shift
    foreach corner $::env(CORNERS) {
        define_scene shift_$corner -mode shift -liberty $::env(LIB_FILES_$corner)
    }
    set_mode func
}
read_constraints

# Hold is checked at the fast corner in each mode.
if {[info exists ::env(CORNERS)]} {
    set hold_scenes [lmap mode $timing_modes {
        expr {$mode eq "func" ? $::env(HOLD_CORNER) : "${mode}_$::env(HOLD_CORNER)"}
    }]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The kit's clock wire estimate is about 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# A netlist has no tracks yet: the floorplan sets the layers once it has made them.
if {[info exists ::env(IN_DB)]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
