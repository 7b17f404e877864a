proc fail {message} {
    puts stderr "enable_paths: $message"
    exit 1
}

# INPUTS
# From the environment. ENABLE_STAGE is placed (a DEF after the tree, with parasitics estimated from the
# placement, in openroad) or routed (the final netlist with its extraction). ENABLE_CHECKS lists setup,
# hold or both, at ENABLE_CORNER, and ENABLE_OUT takes one row for each gate and check.
foreach name {ENABLE_STAGE ENABLE_CORNER ENABLE_CHECKS ENABLE_LIBS ENABLE_SDC ENABLE_SRAM ENABLE_SRAM_CLOCK_PIN \
        ENABLE_GATE ENABLE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set stage $::env(ENABLE_STAGE)
if {$stage eq "placed"} {
    set needed {ENABLE_LEFS ENABLE_DEF PLATFORM_DIR}
} elseif {$stage eq "routed"} {
    set needed {ENABLE_NETLIST ENABLE_SPEF}
} else {
    fail "ENABLE_STAGE is $stage, not placed or routed"
}
set inputs [concat $::env(ENABLE_LIBS) $::env(ENABLE_SDC)]
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {$name ne "PLATFORM_DIR"} {
        lappend inputs {*}$::env($name)
    }
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}
set corner $::env(ENABLE_CORNER)
foreach check $::env(ENABLE_CHECKS) {
    if {$check ni {setup hold}} {
        fail "ENABLE_CHECKS names $check, not setup or hold"
    }
}
if {[info exists ::env(ENABLE_THREADS)]} {
    if {$stage eq "placed"} {
        set_thread_count $::env(ENABLE_THREADS)
    } else {
        sta::set_thread_count $::env(ENABLE_THREADS)
    }
}
source scripts/annotation.tcl

# DESIGN AND PARASITICS
if {[catch {
    foreach lib $::env(ENABLE_LIBS) {
        read_liberty $lib
    }
    if {$stage eq "placed"} {
        foreach lef $::env(ENABLE_LEFS) {
            read_lef $lef
        }
        read_def $::env(ENABLE_DEF)
    } else {
        read_verilog $::env(ENABLE_NETLIST)
        link_design sgc_partition
        read_spef $::env(ENABLE_SPEF)
    }
} message]} {
    fail "the design does not load: $message"
}

# CONSTRAINTS
# Read as the flow reads them once the tree is built: port delays count from the registers' mean
# arrival, and the clocks are propagated.
set clock_tree_built 1
if {[catch {read_sdc $::env(ENABLE_SDC)} message]} {
    fail "$::env(ENABLE_SDC) does not load: $message"
}
set_propagated_clock [all_clocks]

# The placed layout takes the flow's wire estimate, the tree's nets on M5.
if {$stage eq "placed"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    if {[catch {unannotated_drivers} unannotated]} {
        fail $unannotated
    }
    if {$unannotated > 0} {
        fail "$unannotated drivers without parasitics"
    }
}

# Rising clk edge at a pin, midway between early and late; empty where none arrives.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set port [clock_arrival [get_ports clk]]
if {$port eq ""} {
    fail "no clock edge at the clk port"
}

# GATES
# Each SRAM's clock pin must be driven by its own gate.
set gates {}
foreach sram [get_cells -filter "ref_name == $::env(ENABLE_SRAM)"] {
    set clock_pin [get_pins -of_objects $sram -filter "name == $::env(ENABLE_SRAM_CLOCK_PIN)"]
    set net [get_nets -quiet -of_objects $clock_pin]
    if {$net eq ""} {
        fail "[get_full_name $sram]: its clock pin has no net"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        fail "[get_full_name $sram]: its clock net has [llength $drivers] drivers"
    }
    set gate [get_cells -of_objects $drivers]
    if {[get_property $gate ref_name] ne $::env(ENABLE_GATE)} {
        fail "[get_full_name $sram]: its clock pin is driven by [get_full_name $gate], not by a $::env(ENABLE_GATE)"
    }
    lappend gates $gate
}

# ENABLE PATHS
# The worst path of each check into the gate's enable, its launching register and the cells between,
# and the gate's clock arrival against the mean of the registers that can launch its enable.
proc launching_register {path} {
    get_full_name [get_cells -of_objects [get_property $path startpoint]]
}

proc cells_between {path} {
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
        dict set cells [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
    }
    dict size $cells
}

set table [open $::env(ENABLE_OUT) w]
puts $table [join {stage corner check gate slack_ps register cells clock_ps registers_ps} \t]
foreach gate $gates {
    set name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set clock [clock_arrival [get_pins -of_objects $gate -filter "name == CLK"]]
    set arrivals {}
    foreach start [get_fanin -to $enable -startpoints_only -only_cells -flat] {
        set start_clock [get_pins -quiet -of_objects $start -filter "is_clock"]
        if {[llength $start_clock] != 1} continue
        set arrival [clock_arrival $start_clock]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set clock_figure [expr {$clock eq "" ? "-" : [format %.1f [expr {$clock - $port}]]}]
    set registers_figure [expr {![llength $arrivals] ? "-" : \
        [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $port}]]}]

    foreach check $::env(ENABLE_CHECKS) {
        set type [expr {$check eq "setup" ? "max" : "min"}]
        set paths [find_timing_paths -path_delay $type -to $enable -sort_by_slack -group_path_count 1]
        set path [lindex $paths 0]
        if {![llength $paths] || ![$path is_check] || [get_full_name [get_property $path endpoint]] ne [get_full_name $enable]} {
            set figures {- - -}
        } else {
            set figures [list [format %.1f [get_property $path slack]] [launching_register $path] [cells_between $path]]
        }
        puts $table [join [list $stage $corner $check $name {*}$figures $clock_figure $registers_figure] \t]
    }
}
close $table
puts "enable_paths: $stage at $corner, [llength $gates] gates, [join $::env(ENABLE_CHECKS) " and "] in $::env(ENABLE_OUT)"
