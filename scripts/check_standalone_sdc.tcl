proc fail {message} {
    puts "check_standalone_sdc: FAIL $message"
    exit 1
}

# INPUTS
# From the environment. CHECK_SDC is a stand-alone constraint file of CHECK_MODE at CHECK_CORNER, and
# CHECK_FIGURES the flow's worst slacks for the same level, mode and corner (setup_wns_ps and
# hold_wns_ps lines). CHECK_DELAYS holds the port delays as the committed file gives them in the same
# session. CHECK_OUT is written only when every delay matches and every slack is within CHECK_TOLERANCE_PS.
foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_FIGURES CHECK_DELAYS \
        CHECK_TOLERANCE_PS CHECK_OUT PARTITION_DESIGN PARTITION_NETLIST PARTITION_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
if {$level eq "flat"} {
    foreach name {TOP_DESIGN TOP_NETLIST TOP_SPEF PARTITIONS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    set design $::env(TOP_DESIGN)
} elseif {$level eq "partition"} {
    set design $::env(PARTITION_DESIGN)
} else {
    fail "CHECK_LEVEL is $level, not partition or flat"
}
set sdc $::env(CHECK_SDC)
set label "$design $::env(CHECK_MODE) $::env(CHECK_CORNER)"
set tolerance $::env(CHECK_TOLERANCE_PS)

# STAND-ALONE TEXT
# Nothing is sourced and no clock arrival procedure of the sign-off command is called. Such a file is
# never read here, because reading it would load those procedures into the session.
if {![file readable $sdc]} {
    fail "$label: can't read $sdc"
}
set stream [open $sdc]
set lines [split [read -nonewline $stream] \n]
close $stream
set failures {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(?:^|[^-\w])source\s+(\S+)} $line -> sourced]} {
        lappend failures "[file tail $sdc] line $number: sources $sourced"
    }
    foreach procedure [regexp -all -inline {at_mean_arrival|mean_clock_arrival|clock_arrival::\w+} $line] {
        lappend failures "[file tail $sdc] line $number: calls $procedure"
    }
}

# FLOW FIGURES
set flow {}
if {![file readable $::env(CHECK_FIGURES)]} {
    lappend failures "$label: no flow figures, can't read $::env(CHECK_FIGURES)"
} else {
    set stream [open $::env(CHECK_FIGURES)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(setup_wns_ps|hold_wns_ps)\s+(\S+)\s*$} $line -> name value]
                && [string is double -strict $value]} {
            dict set flow $name $value
        }
    }
    close $stream
    foreach name {setup_wns_ps hold_wns_ps} {
        if {![dict exists $flow $name]} {
            lappend failures "$label: no $name figure in $::env(CHECK_FIGURES)"
        }
    }
}
if {![file readable $::env(CHECK_DELAYS)]} {
    lappend failures "$label: no committed port delays, can't read $::env(CHECK_DELAYS)"
} else {
    set stream [open $::env(CHECK_DELAYS)]
    set committed [split [read -nonewline $stream] \n]
    close $stream
    if {![llength $committed]} {
        lappend failures "$label: no port delay in $::env(CHECK_DELAYS)"
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_standalone_sdc: FAIL $failure"
    }
    exit 1
}

set inputs [concat $::env(CHECK_LIBS) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]
if {$level eq "flat"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "$label: can't read $path"
    }
}

# DESIGN
if {[catch {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PARTITION_NETLIST)
    if {$level eq "flat"} {
        read_verilog $::env(TOP_NETLIST)
    }
    link_design $design
} message]} {
    fail "$label: the design does not load: $message"
}
if {$level eq "flat"} {
    foreach partition $::env(PARTITIONS) {
        set cell [get_cells -quiet $partition]
        if {$cell eq "" || [get_property $cell ref_name] ne $::env(PARTITION_DESIGN)} {
            fail "$label: $partition is no instance of $::env(PARTITION_DESIGN)"
        }
    }
}

# PARASITICS
if {[catch {
    if {$level eq "flat"} {
        read_spef $::env(TOP_SPEF)
        foreach partition $::env(PARTITIONS) {
            read_spef -path $partition $::env(PARTITION_SPEF)
        }
    } else {
        read_spef $::env(PARTITION_SPEF)
    }
} message]} {
    fail "$label: the parasitics do not load: $message"
}

# CONSTRAINTS
# A plain session without the sign-off procedures, and the clocks propagated after the file is read, as
# in the flow.
if {[catch {read_sdc $sdc} message]} {
    fail "$label: $sdc does not load: $message"
}
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""
        || [namespace exists ::clock_arrival]} {
    fail "$label: reading $sdc loaded the sign-off procedures"
}
set_propagated_clock [all_clocks]

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$label: no parasitic annotation report"
}
if {$unannotated > 0} {
    fail "$label: $unannotated drivers without parasitics"
}

# Each reference pin names exactly one pin of the layout.
set references {}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} [join $lines \n]] {
    if {[llength [get_pins -quiet $pin]] != 1} {
        fail "$label: reference pin $pin is not one pin of $design"
    }
    dict set references $pin 1
}

# PORT DELAYS
# Each port delay as the timer writes it back must be the committed file's, with the same reference.
set evaluated $::env(CHECK_OUT).sdc
write_sdc $evaluated
set stream [open $evaluated]
set delays [lsearch -all -inline -regexp [split [read -nonewline $stream] \n] {^set_(input|output)_delay }]
close $stream
file delete $evaluated
set written {}
foreach line $delays {
    dict set written $line 1
}
set missing {}
foreach line $committed {
    if {[dict exists $written $line]} {
        dict unset written $line
    } else {
        lappend missing $line
    }
}
if {[llength $missing]} {
    lappend failures "$label: [llength $missing] port delays of the committed file are not in this session,\
        first: [lindex $missing 0]"
}
if {[dict size $written]} {
    lappend failures "$label: [dict size $written] port delays of this session are not in the committed file,\
        first: [lindex [dict keys $written] 0]"
}

# SLACK
set report [list "$label port delays: [llength $delays] stand-alone, [llength $committed] committed"]
dict for {pin unused} $references {
    lappend report "$label reference $pin"
}
foreach {name side} {setup_wns_ps max hold_wns_ps min} {
    set check [lindex [split $name _] 0]
    set value [worst_slack -$side]
    set expected [dict get $flow $name]
    set difference [expr {abs($value - $expected)}]
    lappend report [format "%s %s: %.3f ps stand-alone, %s ps flow, %.3f ps apart" $label $check $value $expected \
        $difference]
    if {$difference > $tolerance} {
        lappend failures [format "%s %s: %.3f ps stand-alone against %s ps in the flow, %.3f ps apart, over %s ps" \
            $label $check $value $expected $difference $tolerance]
    }
}
foreach line $report {
    puts "check_standalone_sdc: $line"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_standalone_sdc: FAIL $failure"
    }
    exit 1
}
set stream [open $::env(CHECK_OUT) w]
puts $stream [join $report \n]
close $stream
puts "check_standalone_sdc: PASS $label"
