proc fail {message} {
    puts "check_standalone_sdc: FAIL $message"
    exit 1
}
source scripts/annotation.tcl

# INPUTS
# From the environment. CHECK_SDC is a stand-alone constraint file of CHECK_MODE at CHECK_CORNER, read
# at CHECK_LEVEL: partition (the partition alone), flat (the top with the partition's netlist in each
# copy) or views (the top with the partition's Liberty view in each copy, in CHECK_LIBS). CHECK_OUT is
# written only when every delay matches and every slack is within CHECK_TOLERANCE_PS.
# At the partition and flat levels, CHECK_FIGURES holds the flow's worst slacks for the same level, mode
# and corner (setup_wns_ps and hold_wns_ps lines), and CHECK_DELAYS the port delays as the committed file
# gives them in the same session. The flat check also writes CHECK_TOP_FIGURES, its worst slacks over the
# top's own endpoints with their names, and CHECK_EDGE_DELAYS, the committed port delays counted from the
# clock edge. The views check takes these two as its CHECK_FIGURES and CHECK_DELAYS.
foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_SDC CHECK_FIGURES CHECK_DELAYS \
        CHECK_TOLERANCE_PS CHECK_OUT PARTITION_DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
switch -- $level {
    partition {
        set required {PARTITION_NETLIST PARTITION_SPEF}
        set design $::env(PARTITION_DESIGN)
        set way ""
    }
    flat {
        set required {PARTITION_NETLIST PARTITION_SPEF TOP_DESIGN TOP_NETLIST TOP_SPEF PARTITIONS \
            CHECK_TOP_FIGURES CHECK_EDGE_DELAYS}
        set way " flat"
    }
    views {
        set required {TOP_DESIGN TOP_NETLIST TOP_SPEF PARTITIONS}
        set way " views"
    }
    default {
        fail "CHECK_LEVEL is $level, not partition, flat or views"
    }
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$level ne "partition"} {
    set design $::env(TOP_DESIGN)
}
set sdc $::env(CHECK_SDC)
set label "$design $::env(CHECK_MODE) $::env(CHECK_CORNER)$way"
set tolerance $::env(CHECK_TOLERANCE_PS)

# STAND-ALONE TEXT
# Nothing is sourced and no clock arrival procedure of the sign-off command is called. Such a file is
# never read here, because reading it would load those procedures into the session. Read with the
# views, the file must name nothing inside a partition copy.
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
    if {$level ne "views"} continue
    foreach partition $::env(PARTITIONS) {
        foreach {match name} [regexp -all -inline "(?:^|\[\\s\{\"\])([string map {. \\.} $partition]/\[^\\s\}\"\]*)" $line] {
            lappend failures "[file tail $sdc] line $number: names $name inside $partition, which the views do not have"
        }
    }
}

# FLOW FIGURES
# With the views, the figures are the flat check's over the top's endpoints, which it lists.
set flow {}
set flat_endpoints {}
if {![file readable $::env(CHECK_FIGURES)]} {
    lappend failures "$label: no flow figures, can't read $::env(CHECK_FIGURES)"
} else {
    set stream [open $::env(CHECK_FIGURES)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(setup_wns_ps|hold_wns_ps)\s+(\S+)\s*$} $line -> name value]
                && [string is double -strict $value]} {
            dict set flow $name $value
        } elseif {[regexp {^(setup_endpoints|hold_endpoints)\s+(\d+)\s*$} $line -> name value]} {
            dict set flow $name $value
        } elseif {[regexp {^endpoint\s+(\S+)\s*$} $line -> name]} {
            lappend flat_endpoints $name
        } elseif {$level eq "views" && ![regexp {^\s*(#.*)?$} $line]} {
            lappend failures "$label: can't read '$line' in $::env(CHECK_FIGURES)"
        }
    }
    close $stream
    set names {setup_wns_ps hold_wns_ps}
    if {$level eq "views"} {
        lappend names setup_endpoints hold_endpoints
        if {![llength $flat_endpoints]} {
            lappend failures "$label: no endpoint list in $::env(CHECK_FIGURES)"
        }
    }
    foreach name $names {
        if {![dict exists $flow $name]} {
            lappend failures "$label: no $name figure in $::env(CHECK_FIGURES)"
        }
    }
}
if {![file readable $::env(CHECK_DELAYS)]} {
    lappend failures "$label: no committed port delays, can't read $::env(CHECK_DELAYS)"
} else {
    set stream [open $::env(CHECK_DELAYS)]
    set committed [lsearch -all -inline -not -regexp [split [read -nonewline $stream] \n] {^\s*#}]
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

set inputs $::env(CHECK_LIBS)
foreach name {PARTITION_NETLIST PARTITION_SPEF TOP_NETLIST TOP_SPEF} {
    if {$name in $required} {
        lappend inputs $::env($name)
    }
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
    if {$level ne "views"} {
        read_verilog $::env(PARTITION_NETLIST)
    }
    if {$level ne "partition"} {
        read_verilog $::env(TOP_NETLIST)
    }
    link_design $design
} message]} {
    fail "$label: the design does not load: $message"
}
if {$level ne "partition"} {
    foreach partition $::env(PARTITIONS) {
        set cell [get_cells -quiet $partition]
        if {$cell eq "" || [get_property $cell ref_name] ne $::env(PARTITION_DESIGN)} {
            fail "$label: $partition is no instance of $::env(PARTITION_DESIGN)"
        }
        if {[get_property $cell is_hierarchical] != ($level eq "flat")} {
            fail "$label: $partition is [expr {$level eq "flat" ? "no netlist" : "no Liberty view"}] of\
                $::env(PARTITION_DESIGN)"
        }
    }
}

# PARASITICS
if {[catch {
    if {$level eq "partition"} {
        read_spef $::env(PARTITION_SPEF)
    } else {
        read_spef $::env(TOP_SPEF)
    }
    if {$level eq "flat"} {
        foreach partition $::env(PARTITIONS) {
            read_spef -path $partition $::env(PARTITION_SPEF)
        }
    }
} message]} {
    fail "$label: the parasitics do not load: $message"
}

# CONSTRAINTS
# A plain session without the sign-off procedures, and the clocks propagated after the file is read, as
# in the flow. Every object that the file names must be found.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
    fail "$label: $sdc does not load: $message"
}
foreach line [split $messages \n] {
    if {[regexp {(\S+) line (\d+), (.*(?:not found|no valid objects).*)$} $line -> file number warning]} {
        lappend failures "$label: $file line $number matches nothing: $warning"
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_standalone_sdc: FAIL $failure"
    }
    exit 1
}
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""
        || [namespace exists ::clock_arrival]} {
    fail "$label: reading $sdc loaded the sign-off procedures"
}
set_propagated_clock [all_clocks]

if {[catch {unannotated_drivers} unannotated]} {
    fail "$label: $unannotated"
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
# Each port delay as the timer writes it back must be the committed file's. A delay with a reference
# pin counts from that pin's clock arrival in this session, late for a maximum and early for a minimum,
# so it is compared by its value from the clock edge. A reference given as a number then matches the
# pin it stands for.
proc edge_delays {lines} {
    global label
    set found {}
    foreach line $lines {
        if {![regexp {^(set_(input|output)_delay) (\S+) (.*)$} $line -> command direction value rest]
                || ![string is double -strict $value]} {
            fail "$label: can't read the port delay '$line'"
        }
        if {[regexp {^(.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $rest -> before pin after]} {
            set rest "$before$after"
            if {![regexp {\-clock \[get_clocks \{(\w+)\}\]} $rest -> clock] || [regexp {\-clock_fall} $rest]} {
                fail "$label: no rising clock in '$line'"
            }
            if {[regexp -all {\-m(?:ax|in)\M} $rest] != 1} {
                fail "$label: '$line' has a reference pin but no single -max or -min"
            }
            if {[llength [get_pins -quiet $pin]] != 1} {
                fail "$label: reference pin $pin of '$line' is not one pin of the design"
            }
            with_output_to_variable text [list report_arrival -digits 3 $pin]
            if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
                fail "$label: no rising arrival of $clock at $pin"
            }
            set arrival [expr {[regexp {\-max\M} $rest] ? $late : $early}]
            set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        }
        set key "$command $rest"
        if {[dict exists $found $key]} {
            fail "$label: two port delays set '$key'"
        }
        dict set found $key $value
    }
    return $found
}

set evaluated $::env(CHECK_OUT).sdc
write_sdc $evaluated
set stream [open $evaluated]
set delays [lsearch -all -inline -regexp [split [read -nonewline $stream] \n] {^set_(input|output)_delay }]
close $stream
file delete $evaluated
set written [edge_delays $delays]
set from_edge [edge_delays $committed]
set missing {}
set differing {}
set largest 0.0
dict for {key value} $from_edge {
    if {![dict exists $written $key]} {
        lappend missing $key
        continue
    }
    set difference [expr {abs([dict get $written $key] - $value)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.001} {
        lappend differing [format "%s (%.3f ps from the clock edge committed, %.3f ps here)" $key $value \
            [dict get $written $key]]
    }
    dict unset written $key
}
if {[llength $missing]} {
    lappend failures "$label: [llength $missing] port delays of the committed file are not in this session,\
        first: [lindex $missing 0]"
}
if {[dict size $written]} {
    lappend failures "$label: [dict size $written] port delays of this session are not in the committed file,\
        first: [lindex [dict keys $written] 0]"
}
if {[llength $differing]} {
    lappend failures [format "%s: %d port delays differ from the committed file's, by up to %.3f ps, first: %s" \
        $label [llength $differing] $largest [lindex $differing 0]]
}

# SLACK
# The whole design against the flow's figures, except with the views, which have no partition inside.
set report [list [format "%s port delays: %d stand-alone, %d committed, %.3f ps apart at most" $label \
    [llength $delays] [llength $committed] $largest]]
dict for {pin unused} $references {
    lappend report "$label reference $pin"
}
if {$level ne "views"} {
    foreach {name side} {setup_wns_ps max hold_wns_ps min} {
        set check [lindex [split $name _] 0]
        set value [worst_slack -$side]
        set expected [dict get $flow $name]
        set difference [expr {abs($value - $expected)}]
        lappend report [format "%s %s: %.3f ps stand-alone, %s ps flow, %.3f ps apart" $label $check $value \
            $expected $difference]
        if {$difference > $tolerance} {
            lappend failures [format "%s %s: %.3f ps stand-alone against %s ps in the flow, %.3f ps apart, over %s ps" \
                $label $check $value $expected $difference $tolerance]
        }
    }
}

# TOP ENDPOINTS
# Register data pins outside the partition copies and the top's outputs, which the views time as the
# same pins. The flat check keeps their worst slacks, and the views must give the same within the
# tolerance on exactly the same names. A pin with no check of a kind (a scan enable held by case
# analysis) reads INF and is left out of that kind's figure.
if {$level ne "partition"} {
    set endpoints {}
    foreach object [concat [all_registers -data_pins] [all_outputs]] {
        set name [get_full_name $object]
        set inside 0
        foreach partition $::env(PARTITIONS) {
            if {[string match $partition/* $name]} {
                set inside 1
            }
        }
        if {!$inside} {
            dict set endpoints $name $object
        }
    }
    if {![dict size $endpoints]} {
        fail "$label: no register data pin or output at the top"
    }
    set top {}
    foreach {check side} {setup max hold min} {
        set worst ""
        set timed 0
        dict for {name object} $endpoints {
            set slack [get_property $object slack_$side]
            if {$slack eq "INF"} continue
            if {![string is double -strict $slack]} {
                fail "$label: $check slack '$slack' at $name"
            }
            incr timed
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {!$timed} {
            fail "$label: no $check check at the top's endpoints"
        }
        dict set top $check [list $worst $timed]
    }
}
if {$level eq "flat"} {
    foreach check {setup hold} {
        lassign [dict get $top $check] worst timed
        lappend report [format "%s %s over the top's endpoints: %.3f ps flat, %d of %d endpoints timed" $label \
            $check $worst $timed [dict size $endpoints]]
    }
}
if {$level eq "views"} {
    set names [lsort [dict keys $endpoints]]
    set listed [lsort -unique $flat_endpoints]
    if {$names ne $listed} {
        set only_views {}
        foreach name $names {
            if {[lsearch -sorted -exact $listed $name] < 0} {
                lappend only_views $name
            }
        }
        set only_flat {}
        foreach name $listed {
            if {[lsearch -sorted -exact $names $name] < 0} {
                lappend only_flat $name
            }
        }
        lappend failures [format "%s: the top's endpoints differ: %d only with the views (first: %s) and %d only\
            flat (first: %s)" $label [llength $only_views] [lindex $only_views 0] [llength $only_flat] [lindex $only_flat 0]]
    }
    foreach check {setup hold} {
        lassign [dict get $top $check] worst timed
        set expected [dict get $flow ${check}_wns_ps]
        set difference [expr {abs($worst - $expected)}]
        lappend report [format "%s %s over the top's endpoints: %.3f ps with the views against %s ps flat, %.3f ps\
            apart, %d endpoints timed with the views and %d flat" $label $check $worst $expected $difference $timed \
            [dict get $flow ${check}_endpoints]]
        if {$timed != [dict get $flow ${check}_endpoints]} {
            lappend failures [format "%s %s: %d of the top's endpoints timed with the views against %d flat" $label \
                $check $timed [dict get $flow ${check}_endpoints]]
        }
        if {$difference > $tolerance} {
            lappend failures [format "%s %s over the top's endpoints: %.3f ps with the views against %s ps flat,\
                %.3f ps apart, over %s ps" $label $check $worst $expected $difference $tolerance]
        }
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

# OUTPUT
# For the views check, the flat figures over the top's endpoints with their names, and the committed
# port delays from the clock edge, since their reference pins inside a partition copy are not there.
if {$level eq "flat"} {
    set text [list "# Written by [info script] from the flat session under $sdc: the worst slacks over the\
        top's register data pins and outputs."]
    foreach check {setup hold} {
        lassign [dict get $top $check] worst timed
        lappend text [format "%s_wns_ps %.3f" $check $worst] [format "%s_endpoints %d" $check $timed]
    }
    foreach name [lsort [dict keys $endpoints]] {
        lappend text "endpoint $name"
    }
    set stream [open $::env(CHECK_TOP_FIGURES) w]
    puts $stream [join $text \n]
    close $stream

    set text [list "# Written by [info script] from the flat session: the committed port delays from the clock\
        edge."]
    dict for {key value} $from_edge {
        set command [lindex [split $key] 0]
        lappend text [format "%s %.3f %s" $command $value [string range $key [string length $command]+1 end]]
    }
    set stream [open $::env(CHECK_EDGE_DELAYS) w]
    puts $stream [join $text \n]
    close $stream
}
set stream [open $::env(CHECK_OUT) w]
puts $stream [join $report \n]
close $stream
puts "check_standalone_sdc: PASS $label"
