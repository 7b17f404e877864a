proc fail {message} {
    puts stderr "partition_budgets: $message"
    exit 1
}
source scripts/annotation.tcl

# INPUTS
# From the environment. BUDGET_LEVEL is partition (the partition alone, under its own constraints) or
# flat (both levels linked, under the top's constraints). BUDGET_MACROS is the name pattern of the
# macros, which are no sinks of the clock tree. CLOCK_OUT, where set, takes every register's clock
# arrival, and BUDGET_SCAN_PINS names the scan pins, which mark no port register.
foreach name {BUDGET_LEVEL BUDGET_MODE BUDGET_CORNER BUDGET_LIBS BUDGET_SDC BUDGET_CLOCK BUDGET_MACROS \
        PARTITION_DESIGN PARTITION_NETLIST PARTITION_SPEF BUDGET_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(BUDGET_LEVEL)
set inputs [concat $::env(BUDGET_LIBS) $::env(BUDGET_SDC) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]
if {$level eq "flat"} {
    foreach name {TOP_DESIGN TOP_NETLIST TOP_SPEF PARTITIONS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
} elseif {$level ne "partition"} {
    fail "BUDGET_LEVEL is $level, not partition or flat"
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}
set clock_name $::env(BUDGET_CLOCK)
set scan_pins [expr {[info exists ::env(BUDGET_SCAN_PINS)] ? $::env(BUDGET_SCAN_PINS) : ""}]
file mkdir [file dirname $::env(BUDGET_OUT)]

# DESIGN
if {[catch {
    foreach lib $::env(BUDGET_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PARTITION_NETLIST)
    if {$level eq "flat"} {
        read_verilog $::env(TOP_NETLIST)
        link_design $::env(TOP_DESIGN)
    } else {
        link_design $::env(PARTITION_DESIGN)
    }
} message]} {
    fail "the design does not load: $message"
}

# Each context is a placed copy, named by its instance, or the partition alone with no prefix.
if {$level eq "flat"} {
    set contexts {}
    foreach partition $::env(PARTITIONS) {
        set cell [get_cells -quiet $partition]
        if {$cell eq "" || [get_property $cell ref_name] ne $::env(PARTITION_DESIGN)} {
            fail "$partition is no instance of $::env(PARTITION_DESIGN)"
        }
        dict set contexts $partition "$partition/"
    }
} else {
    set contexts [dict create partition ""]
}

# PARASITICS
if {[catch {
    if {$level eq "flat"} {
        read_spef $::env(TOP_SPEF)
        foreach partition [dict keys $contexts] {
            read_spef -path $partition $::env(PARTITION_SPEF)
        }
    } else {
        read_spef $::env(PARTITION_SPEF)
    }
} message]} {
    fail "the parasitics do not load: $message"
}

# CONSTRAINTS
# Each level's constraints of the mode, as sign-off reads them, with the tree built.
set clock_tree_built 1
if {[catch {read_sdc $::env(BUDGET_SDC)} message]} {
    fail "$::env(BUDGET_SDC) does not load: $message"
}
set_propagated_clock [all_clocks]
puts [format "partition_budgets: worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] \
    [worst_slack -min]]
if {[get_clocks -quiet $clock_name] eq ""} {
    fail "no clock $clock_name in $::env(BUDGET_SDC)"
}

if {[catch {unannotated_drivers} unannotated]} {
    fail $unannotated
}
if {$unannotated > 0} {
    fail "$unannotated drivers without parasitics"
}

# EVALUATED CONSTRAINTS
# The port delays are expressions of the layout's clock arrivals, so they are taken back as the session
# evaluated them.
set out [open $::env(BUDGET_OUT) w]
puts $out [join {record context port direction point pin rise_min rise_max fall_min fall_max} \t]
set clock [get_clocks $clock_name]
set evaluated $::env(BUDGET_OUT).sdc
write_sdc $evaluated
set setup_uncertainty ""
set hold_uncertainty ""
set stream [open $evaluated]
while {[gets $stream line] >= 0} {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([-\d.]+) (.*)$} $line -> side value targets]} {
        if {$clock_name in [split [string map {[ " " ] " " \{ " " \} " "} $targets]]} {
            set ${side}_uncertainty $value
        }
    }
    if {$level eq "partition"
            && [regexp {^set_(input|output)_delay ([-\d.]+) .*\[get_ports \{([^\}]+)\}\]$} $line -> kind value port]} {
        set side [expr {[string match "* -min *" $line] ? "min" : [string match "* -max *" $line] ? "max" : "both"}]
        set reference ""
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference
        foreach one [expr {$side eq "both" ? {min max} : $side}] {
            dict set delays $port $one $value
        }
        dict set delays $port reference $reference
    }
}
close $stream
if {$setup_uncertainty eq "" || $hold_uncertainty eq ""} {
    fail "no setup and hold uncertainty on $clock_name in $evaluated"
}
puts $out [join [list clock "" $clock_name "" "" "" [get_property $clock period] $setup_uncertainty \
    $hold_uncertainty ""] \t]
if {$level eq "partition"} {
    dict for {port values} $delays {
        set direction [get_property [get_ports $port] direction]
        puts $out [join [list delay partition $port $direction sdc [dict get $values reference] \
            [expr {[dict exists $values min] ? [dict get $values min] : ""}] \
            [expr {[dict exists $values max] ? [dict get $values max] : ""}] "" ""] \t]
    }
}

# CLOCK ARRIVALS
# The rising edge's early and late arrival at each register clock pin. The mean that the port delays
# count from is taken over the registers alone, midway between early and late, as the constraints
# take it: macros and clock gates are no sinks of the tree.
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
        return ""
    }
    list $early $late
}

proc is_clock_gate {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc context_of {name} {
    dict for {context prefix} $::contexts {
        if {$prefix eq "" || [string match $prefix* $name]} {
            return $context
        }
    }
    return top
}

proc is_scan_pin {name} {
    foreach pattern $::scan_pins {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Port registers are those that a partition data pin drives or that drive one, through buffers and
# inverters alone. Clock and scan pins reach every register and are left out.
proc port_registers {} {
    set found {}
    dict for {context prefix} $::contexts {
        foreach pin [partition_pins $context] {
            set name [get_property $pin name]
            if {$name in $::clock_pins || [is_scan_pin $name]} continue
            set net [get_nets -quiet $prefix$name]
            if {$net eq ""} continue
            if {[get_property $pin direction] eq "input"} {
                set cells [get_fanout -from [inner_pins $net input] -endpoints_only -only_cells -flat]
            } else {
                set cells [get_fanin -to [inner_pins $net output] -startpoints_only -only_cells -flat]
            }
            foreach cell $cells {
                dict set found [get_full_name $cell] 1
            }
        }
    }
    return $found
}

# The partition's ports, or the pins of a placed copy.
proc partition_pins {context} {
    if {$context eq "partition"} {
        return [get_ports *]
    }
    return [get_pins $context/*]
}

proc inner_pins {net direction} {
    get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

# A pin whose net inside reaches a clock pin is a clock pin of the partition, and has no budget.
proc is_clock_pin {prefix name} {
    set net [get_nets -quiet $prefix$name]
    if {$net eq ""} {
        return 0
    }
    foreach leaf [inner_pins $net input] {
        if {[sta::is_clock $leaf]} {
            return 1
        }
    }
    return 0
}

set clock_pins {}
foreach pin [partition_pins [lindex [dict keys $contexts] 0]] {
    set name [get_property $pin name]
    if {[is_clock_pin [lindex [dict values $contexts] 0] $name]} {
        lappend clock_pins $name
    }
}
if {![llength $clock_pins]} {
    fail "no clock pin found on the partition"
}

set means {}
set registers [port_registers]
if {[info exists ::env(CLOCK_OUT)]} {
    set table [open $::env(CLOCK_OUT) w]
    puts $table [join {pin clock copy kind early_ps late_ps} \t]
}
foreach each_clock [all_clocks] {
    set each_name [get_name $each_clock]
    foreach pin [all_registers -clock $each_name -rise_clock $each_name -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set copy [context_of $name]
        if {[string match $::env(BUDGET_MACROS) [get_property $cell ref_name]]} {
            set kind sram
        } elseif {[is_clock_gate $cell]} {
            set kind gate
        } elseif {$copy ne "top" && [dict exists $registers $name]} {
            set kind port_register
        } else {
            set kind flop
        }
        set arrival [rising_arrival $pin $each_name]
        if {$arrival eq ""} continue
        if {$each_name eq $clock_name && $copy ne "top" && $kind in {flop port_register}} {
            dict lappend means $copy [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
        }
        if {[info exists table]} {
            puts $table [join [list [get_full_name $pin] $each_name $copy $kind {*}$arrival] \t]
        }
    }
}

# The first cell inside each copy on its clock pin's net stands for the partition clock pin.
if {[info exists table]} {
    dict for {context prefix} $contexts {
        foreach port $clock_pins {
            set pin [lindex [inner_pins [get_nets $prefix$port] input] 0]
            set arrival [rising_arrival $pin $clock_name]
            if {$arrival eq ""} {
                fail "no clock reaches the clock pin of $context"
            }
            puts $table [join [list [get_full_name $pin] $clock_name $context clock_pin {*}$arrival] \t]
        }
    }
    close $table
}

dict for {context prefix} $contexts {
    if {![dict exists $means $context]} {
        fail "no register of $context is reached by $clock_name"
    }
    set values [dict get $means $context]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $out [join [list mean $context "" "" "" "" $mean [llength $values] "" ""] \t]
}

# PORTS
# Inputs: the arrival at each leaf pin that the port's net reaches inside the partition, and for the
# partition alone at the port itself. Outputs: the required time at the leaf pin that drives the
# port's net, and for the partition alone at the port. Rise and fall are kept apart, min before max.
proc edge_times {command pin} {
    with_output_to_variable text [list $command -digits 3 $pin]
    set pattern [format {\(%s \^\) r ([-\dINF.]+):([-\dINF.]+) f ([-\dINF.]+):([-\dINF.]+)} $::clock_name]
    if {![regexp $pattern $text -> rise_min rise_max fall_min fall_max]} {
        return {"" "" "" ""}
    }
    lmap value [list $rise_min $rise_max $fall_min $fall_max] {
        expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : ""}
    }
}

dict for {context prefix} $contexts {
    foreach pin [partition_pins $context] {
        set port [get_property $pin name]
        set direction [get_property $pin direction]
        if {$port in $clock_pins} {
            puts $out [join [list point $context $port $direction clock "" "" "" "" ""] \t]
            continue
        }
        set command [expr {$direction eq "input" ? "report_arrival" : "report_required"}]
        if {$context eq "partition"} {
            puts $out [join [list point $context $port $direction port $port {*}[edge_times $command $pin]] \t]
        }
        set net [get_nets -quiet $prefix$port]
        set inner {}
        if {$net ne ""} {
            set inner [inner_pins $net [expr {$direction eq "input" ? "input" : "output"}]]
        }
        if {$inner eq ""} {
            puts $out [join [list point $context $port $direction none "" "" "" "" ""] \t]
            continue
        }
        set point [expr {$direction eq "input" ? "load" : "driver"}]
        foreach leaf $inner {
            set leaf_name [string range [get_full_name $leaf] [string length $prefix] end]
            puts $out [join [list point $context $port $direction $point $leaf_name \
                {*}[edge_times $command $leaf]] \t]
        }
    }
}
close $out

# SCAN ENABLE SETTLING
# Where SETTLE_PIN names a port held constant in the mode, the constant is lifted after the tables are
# written, and the latest arrival that the port's switching reaches at a register is written to
# SETTLE_OUT, as a delay from the port.
if {[info exists ::env(SETTLE_PIN)] && [info exists ::env(SETTLE_OUT)]} {
    set port [get_ports $::env(SETTLE_PIN)]
    unset_case_analysis $port
    puts [format "partition_budgets: with %s free, worst setup slack %.1f ps" $::env(SETTLE_PIN) [worst_slack -max]]
    with_output_to_variable text [list report_arrival -digits 3 $port]
    if {![regexp [format {\(%s \^\) r [-\d.]+:([-\d.]+)} $clock_name] $text -> at_port]} {
        fail "no arrival at $::env(SETTLE_PIN) once it is free"
    }
    set latest ""
    set worst ""
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        set arrival [$path_end data_arrival_time]
        set slack [$path_end slack]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set endpoint [get_full_name [$path_end pin]]
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$latest eq ""} {
        fail "no path from $::env(SETTLE_PIN) once it is free"
    }
    set settle [open $::env(SETTLE_OUT) w]
    puts $settle [format "%s at %s %s: arrival at the port %.1f ps, latest at a register %.1f ps (%s),\
        %.1f ps after the port, worst one-cycle slack %.1f ps" $::env(SETTLE_PIN) $::env(BUDGET_MODE) \
        $::env(BUDGET_CORNER) $at_port [sta::time_sta_ui $latest] $endpoint \
        [expr {[sta::time_sta_ui $latest] - $at_port}] [sta::time_sta_ui $worst]]
    close $settle
}
puts "partition_budgets: $level $::env(BUDGET_MODE) $::env(BUDGET_CORNER), [dict size $contexts] context(s),\
    written to $::env(BUDGET_OUT)"
