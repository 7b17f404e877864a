proc fail {message} {
    puts stderr "endpoint_slack: $message"
    exit 1
}

# INPUTS
# From the environment, as for path_slack.tcl. Every setup endpoint whose slack is below
# ENDPOINT_SLACK_PS goes into ENDPOINTS_OUT with the make-up of its worst path.
foreach name {PATH_LEVEL PATH_CORNER PATH_LIBS PATH_SDC PARTITION_NETLIST PARTITION_SPEF ENDPOINT_SLACK_PS ENDPOINTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(PATH_LEVEL)
set inputs [concat $::env(PATH_LIBS) $::env(PATH_SDC) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]
if {$level eq "flat"} {
    foreach name {TOP_NETLIST TOP_SPEF PARTITIONS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
} elseif {$level ne "partition"} {
    fail "PATH_LEVEL is $level, not partition or flat"
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}

# DESIGN AND PARASITICS
if {[catch {
    foreach lib $::env(PATH_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PARTITION_NETLIST)
    if {$level eq "flat"} {
        read_verilog $::env(TOP_NETLIST)
        link_design feltre_sgc
        read_spef $::env(TOP_SPEF)
        foreach partition $::env(PARTITIONS) {
            read_spef -path $partition $::env(PARTITION_SPEF)
        }
    } else {
        link_design sgc_partition
        read_spef $::env(PARTITION_SPEF)
    }
} message]} {
    fail "the design does not load: $message"
}

# CONSTRAINTS
set clock_tree_built 1
if {[catch {read_sdc $::env(PATH_SDC)} message]} {
    fail "$::env(PATH_SDC) does not load: $message"
}
set_propagated_clock [all_clocks]

# ENDPOINTS
# The unit is the first instance name below the partition copy. A cell's threshold voltage is the suffix
# of its master. Wire delay is the time from a driver's output to the next cell's input.
proc unit_of {name} {
    regsub {^u_part\d/} $name {} name
    lindex [split $name "./"] 0
}

proc clock_arrival {pin} {
    if {$pin eq ""} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin ne ""} {
            set arrival [get_property $clock_pin arrival_max_rise]
            if {$arrival ne ""} {
                return [format %.1f $arrival]
            }
        }
    }
    return ""
}

# The path objects go stale once other timing queries run, so each path's figures are taken first and
# the clock arrivals after.
set paths [find_timing_paths -path_delay max -sort_by_slack -slack_max $::env(ENDPOINT_SLACK_PS) \
    -group_path_count 1000000 -endpoint_path_count 1]
set rows {}
foreach path $paths {
    set cells 0
    array set vt {R 0 L 0 SL 0}
    set cell_delay 0.0
    set wire_delay 0.0
    set previous_cell ""
    set previous_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        set cell_name [expr {$cell eq "" ? "" : [get_full_name $cell]}]
        if {$previous_arrival ne ""} {
            if {$cell_name ne "" && $cell_name eq $previous_cell} {
                set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
                incr cells
                if {[regexp {_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
                    incr vt($flavor)
                }
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
            }
        }
        set previous_cell $cell_name
        set previous_arrival $arrival
    }
    lappend rows [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] $cells $vt(R) $vt(L) $vt(SL) [format %.1f $cell_delay] \
        [format %.1f $wire_delay]]
}

set table [open $::env(ENDPOINTS_OUT) w]
puts $table [join {slack_ps endpoint end_unit startpoint start_unit cells rvt lvt slvt cell_ps wire_ps \
    launch_clock_ps capture_clock_ps} \t]
foreach row $rows {
    lassign $row slack end_name start_name cells rvt lvt slvt cell_delay wire_delay
    puts $table [join [list $slack $end_name [unit_of $end_name] $start_name [unit_of $start_name] $cells $rvt $lvt \
        $slvt $cell_delay $wire_delay [clock_arrival [get_pins -quiet $start_name]] \
        [clock_arrival [get_pins -quiet $end_name]]] \t]
}
close $table
puts "endpoint_slack: [llength $rows] setup endpoints below $::env(ENDPOINT_SLACK_PS) ps in $::env(ENDPOINTS_OUT)"
