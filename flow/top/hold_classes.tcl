# HOLD PATH CLASSES
# A hold path is classed by the names of its start and end pins. A partition pin is u_partN/PIN, a top
# register pin is INSTANCE/PIN and a port is its own name. The order of the tests counts: scan hops and
# resets come first, since they also reach partition pins, and ring_clk comes after the partition pins.
set hold_classes {
    spine_to_partition "spine to partition port registers"
    partition_to_merge "partition outputs to the merge"
    write_data "write data"
    scan_top "scan, top flop or scan_in to top flop on SI"
    scan_to_partition "scan, top to partition scan_in"
    scan_from_partition "scan, partition scan_out to next partition or top"
    scan_enable "scan, scan_en"
    ring "ring domain"
    reset "resets and reset synchronizers"
    port "request and response ports"
    top_internal "other top-internal functional"
    other "other, listed below"
}

# A pin name as one of port, partition or register, with its instance and pin. Any other form is an error,
# so that a renamed object can never fall silently into a class.
proc hold_pin_kind {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(u_part\d+)/(\w+)(\[\d+\])?$} $name -> instance pin]} {
        return [list partition $instance $pin]
    }
    if {[regexp {^([^/]+)/(\w+)$} $name -> instance pin]} {
        return [list register $instance $pin]
    }
    if {[regexp {^(\w+)(\[\d+\])?$} $name -> port]} {
        return [list port {} $port]
    }
    error "hold classes: unparsed pin name $name"
}

proc hold_path_class {start end start_clock end_clock} {
    lassign [hold_pin_kind $start] start_kind start_instance start_pin
    lassign [hold_pin_kind $end] end_kind end_instance end_pin

    # scan hops
    if {$start_kind eq "partition" && $start_pin eq "scan_out"} {
        return scan_from_partition
    }
    if {$end_kind eq "partition" && $end_pin eq "scan_in"} {
        return scan_to_partition
    }
    if {($end_kind eq "register" && $end_pin eq "SI") || ($end_kind eq "port" && $end_pin eq "scan_out")} {
        return scan_top
    }
    if {($start_kind eq "port" && $start_pin eq "scan_en") || ($end_kind eq "partition" && $end_pin eq "scan_en")} {
        return scan_enable
    }

    # resets
    if {$start_kind eq "port" && $start_pin in {rst_n ring_rst_n}} {
        return reset
    }
    if {$start_kind eq "register" && [regexp {^(u_core_reset|u_ring_reset_sync)\.} $start_instance]} {
        return reset
    }
    if {$end_kind eq "partition" && $end_pin eq "rst_n"} {
        return reset
    }

    # partition boundary
    if {$end_kind eq "partition" && $end_pin eq "wr_data"} {
        return write_data
    }
    if {$end_kind eq "partition"} {
        return spine_to_partition
    }
    if {$start_kind eq "partition"} {
        return partition_to_merge
    }

    # top's own paths
    if {"ring_clk" in [list $start_clock $end_clock]} {
        return ring
    }
    if {$start_kind eq "port" && $end_kind eq "register"} {
        return port
    }
    if {$start_kind eq "register" && $end_kind eq "port"} {
        return port
    }
    if {$start_kind eq "register" && $end_kind eq "register"} {
        return top_internal
    }
    return other
}

proc hold_end_fields {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_full_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_full_name $end_clock]}]
    list $start $end [get_property $path_end slack] [hold_path_class $start $end $start_clock $end_clock]
}

# Class figures as a dict of class to count, worst slack and total slack.
proc hold_class_row {rows class slack} {
    if {![dict exists $rows $class]} {
        dict set rows $class {count 0 worst {} total 0.0}
    }
    dict with rows $class {
        incr count
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    return $rows
}

proc hold_slack_text {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# ENDPOINTS BY CLASS
# The worst hold path of every endpoint under slack_max (ps) at the scene, for the current timing, with
# count, worst slack and the sum of their slacks per class. Endpoints of class other are listed.
proc report_hold_endpoint_classes {file scene {slack_max 0.0}} {
    set rows {}
    set others {}
    set ends_seen {}
    set ends [find_timing_paths -path_delay min -scenes $scene -slack_max $slack_max -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path_end $ends {
        lassign [hold_end_fields $path_end] start end slack class
        if {[dict exists $ends_seen $end]} continue
        dict set ends_seen $end $slack
        set rows [hold_class_row $rows $class $slack]
        if {$class eq "other"} {
            lappend others [format "%8.1f  %s -> %s" $slack $start $end]
        }
    }

    set report [open $file w]
    puts $report "hold endpoints with slack under $slack_max ps at $scene: [dict size $ends_seen]"
    puts $report [format "%-22s %-52s %9s %10s %12s" class description endpoints "worst ps" "total ps"]
    dict for {class description} $::hold_classes {
        set row [expr {[dict exists $rows $class] ? [dict get $rows $class] : {count 0 worst {} total 0.0}}]
        puts $report [format "%-22s %-52s %9d %10s %12.1f" $class $description [dict get $row count] \
            [hold_slack_text [dict get $row worst]] [dict get $row total]]
    }
    puts $report "\nendpoints of class other"
    foreach line $others {
        puts $report $line
    }
    close $report
    return $rows
}

# HOLD CELLS BY CLASS
# A chain runs from the first driver that is no hold cell through the hold cells below it to the pins
# that they drive. Each hold cell takes the class of the worst hold path through its output, and each
# endpoint is counted once, in the class of its own worst path. Cells match pattern, a glob on instance
# names, and their share is of the top's own cell area (taps, fill and partitions aside).
proc hold_cell_matches {inst pattern} {
    string match $pattern [$inst getName]
}

proc hold_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list NULL [$bterm getName]]
    }
    return [list NULL "undriven [$net getName]"]
}

proc hold_cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "hold classes: hold cell [$inst getName] has no output"
}

proc hold_cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isClocked]} {
            return $iterm
        }
    }
    error "hold classes: hold cell [$inst getName] has no input"
}

# The hold cells of a chain and the other pins that they drive.
proc hold_chain_walk {net pattern} {
    set cells {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[hold_cell_matches $inst $pattern]} {
            lappend cells $inst
            lassign [hold_chain_walk [[hold_cell_output $inst] getNet] $pattern] below_cells below_sinks
            lappend cells {*}$below_cells
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
    }
    list $cells $sinks
}

proc report_hold_cell_classes {file pattern scene} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[string trim $pattern] eq ""} {
        error "hold classes: no hold cell name pattern given"
    }

    # own cell area and hold cells
    set own_area 0.0
    set hold_cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set own_area [expr {$own_area + $area}]
        if {[hold_cell_matches $inst $pattern]} {
            dict set hold_cells [$inst getName] $area
        }
    }
    if {![dict size $hold_cells]} {
        error "hold classes: no instance matches the hold cell pattern $pattern"
    }

    # chains from their roots
    set chains {}
    dict for {name area} $hold_cells {
        set inst [$block findInst $name]
        set net [[hold_cell_input $inst] getNet]
        lassign [hold_net_driver $net] driver driver_name
        if {$driver ne "NULL" && [hold_cell_matches $driver $pattern]} continue
        lassign [hold_chain_walk $net $pattern] cells sinks
        lappend chains [list $driver_name [lmap cell $cells { $cell getName }] $sinks]
    }

    # cells and endpoints by class
    set cell_rows {}
    set end_rows {}
    set ends_seen {}
    set others {}
    set chain_lines {}
    foreach chain $chains {
        lassign $chain driver_name cell_names sinks
        set chain_classes {}
        foreach name $cell_names {
            set output [get_pins $name/[[[hold_cell_output [$block findInst $name]] getMTerm] getName]]
            set path_ends [find_timing_paths -path_delay min -scenes $scene -through $output \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $path_ends]} {
                set class other
                lappend others "$name: no timed hold path through it"
            } else {
                set class [lindex [hold_end_fields [lindex $path_ends 0]] 3]
                foreach path_end $path_ends {
                    lassign [hold_end_fields $path_end] start end slack end_class
                    if {[dict exists $ends_seen $end]} continue
                    dict set ends_seen $end $slack
                    set end_rows [hold_class_row $end_rows $end_class $slack]
                    if {$end_class eq "other"} {
                        lappend others [format "endpoint %8.1f  %s -> %s" $slack $start $end]
                    }
                }
                if {$class eq "other"} {
                    lappend others "$name: $start -> $end"
                }
            }
            if {![dict exists $cell_rows $class]} {
                dict set cell_rows $class {cells 0 area 0.0 chains 0}
            }
            dict set cell_rows $class cells [expr {[dict get $cell_rows $class cells] + 1}]
            dict set cell_rows $class area [expr {[dict get $cell_rows $class area] + [dict get $hold_cells $name]}]
            dict set chain_classes $class 1
        }
        foreach class [dict keys $chain_classes] {
            dict set cell_rows $class chains [expr {[dict get $cell_rows $class chains] + 1}]
        }
        lappend chain_lines "$driver_name -> [join $cell_names { }] -> [join $sinks { }] ([join [dict keys $chain_classes] { }])"
    }

    # report
    set report [open $file w]
    set hold_area [tcl::mathop::+ {*}[dict values $hold_cells]]
    puts $report [format "hold cells %s: %d in %d chains, %.1f um2, %.2f%% of %.1f um2 own cell area, endpoints at %s" \
        $pattern [dict size $hold_cells] [llength $chains] $hold_area [expr {100 * $hold_area / $own_area}] $own_area $scene]
    puts $report [format "%-22s %-52s %7s %7s %9s %7s %9s %10s %12s" class description chains cells "area um2" \
        "share %" endpoints "worst ps" "total ps"]
    dict for {class description} $::hold_classes {
        set row [expr {[dict exists $cell_rows $class] ? [dict get $cell_rows $class] : {cells 0 area 0.0 chains 0}}]
        set end_row [expr {[dict exists $end_rows $class] ? [dict get $end_rows $class] : {count 0 worst {} total 0.0}}]
        puts $report [format "%-22s %-52s %7d %7d %9.2f %7.2f %9d %10s %12.1f" $class $description \
            [dict get $row chains] [dict get $row cells] [dict get $row area] \
            [expr {100 * [dict get $row area] / $own_area}] [dict get $end_row count] \
            [hold_slack_text [dict get $end_row worst]] [dict get $end_row total]]
    }
    puts $report "\ncells and endpoints of class other"
    foreach line $others {
        puts $report $line
    }
    puts $report "\nchains: driver -> hold cells -> driven pins (classes)"
    foreach line $chain_lines {
        puts $report $line
    }
    close $report
    return $cell_rows
}
