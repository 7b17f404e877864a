proc fail {message} {
    puts stderr "standalone_sdc: $message"
    exit 1
}
source scripts/annotation.tcl

# INPUTS
# From the environment. SDC_LEVEL is partition (the partition alone) or flat (both levels linked at the
# top). SDC_IN is a committed constraint file, SDC_OUT the stand-alone file for SDC_CORNER, and
# SDC_FIGURES and SDC_DELAYS take the worst slacks and the port delays as evaluated under the committed
# file.
foreach name {SDC_LEVEL SDC_MODE SDC_CORNER SDC_LIBS SDC_IN SDC_OUT SDC_FIGURES SDC_DELAYS PARTITION_DESIGN \
        PARTITION_NETLIST PARTITION_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(SDC_LEVEL)
set inputs [concat $::env(SDC_LIBS) $::env(SDC_IN) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)]
if {$level eq "flat"} {
    foreach name {TOP_DESIGN TOP_NETLIST TOP_SPEF PARTITIONS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
} elseif {$level ne "partition"} {
    fail "SDC_LEVEL is $level, not partition or flat"
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}
set sdc_in $::env(SDC_IN)
set corner $::env(SDC_CORNER)
set generator [info script]

# SIGN-OFF PROCEDURES
# The committed files take each clock's reference from the sign-off command's at_mean_arrival, as
# 'set NAME [at_mean_arrival CLOCK]' and '{*}$NAME' in the port delays. No other use of its procedures
# has a stand-alone form here.
set procedures /opt/signoff/sdc.tcl
set stream [open $sdc_in]
set lines [split [read -nonewline $stream] \n]
close $stream
set references {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        if {[dict exists $references $variable]} {
            fail "$sdc_in line $number: $variable is taken from at_mean_arrival a second time"
        }
        dict set references $variable $clock
    } elseif {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && $sourced ne $procedures} {
        fail "$sdc_in line $number: sources $sourced, which a stand-alone file can't"
    }
}
if {![dict size $references]} {
    fail "$sdc_in takes no reference from at_mean_arrival"
}

# DESIGN
if {[catch {
    foreach lib $::env(SDC_LIBS) {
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
if {$level eq "flat"} {
    foreach partition $::env(PARTITIONS) {
        set cell [get_cells -quiet $partition]
        if {$cell eq "" || [get_property $cell ref_name] ne $::env(PARTITION_DESIGN)} {
            fail "$partition is no instance of $::env(PARTITION_DESIGN)"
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
    fail "the parasitics do not load: $message"
}

# COMMITTED CONSTRAINTS
# Read as the flow's timing sessions read them: one corner loaded, the tree built, the clocks propagated.
set clock_tree_built 1
if {[catch {read_sdc $sdc_in} message]} {
    fail "$sdc_in does not load: $message"
}
set_propagated_clock [all_clocks]

if {[catch {unannotated_drivers} unannotated]} {
    fail $unannotated
}
if {$unannotated > 0} {
    fail "$unannotated drivers without parasitics"
}

# Each port delay as the timer writes it back, with its value, clock and reference pin.
write_sdc $::env(SDC_DELAYS).sdc
set stream [open $::env(SDC_DELAYS).sdc]
set delays [lsort [lsearch -all -inline -regexp [split [read -nonewline $stream] \n] {^set_(input|output)_delay }]]
close $stream
file delete $::env(SDC_DELAYS).sdc
if {![llength $delays]} {
    fail "no port delay in $sdc_in"
}
set stream [open $::env(SDC_DELAYS) w]
puts $stream [join $delays \n]
close $stream

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set figures [open $::env(SDC_FIGURES) w]
puts $figures [format "setup_wns_ps %.3f" $setup_wns]
puts $figures [format "hold_wns_ps %.3f" $hold_wns]
close $figures

# REFERENCES
# What at_mean_arrival returned in this session: '-clock CLOCK -reference_pin PIN', or '-clock CLOCK' alone
# for a clock that reaches no register. A pin inside a partition copy is replaced by its clock arrival,
# so that the top's file also serves a top timed with the partition's views. The timer takes a
# reference's late arrival for a maximum delay and its early arrival for a minimum, so both are kept.
set written {}
set arrivals {}
dict for {variable clock} $references {
    if {![info exists ::$variable]} {
        fail "$variable is not set after $sdc_in is read"
    }
    set words [set ::$variable]
    if {[lrange $words 0 1] ne [list -clock $clock] || [llength $words] ni {2 4}
            || ([llength $words] == 4 && [lindex $words 2] ne "-reference_pin")} {
        fail "at_mean_arrival $clock gave '$words', not -clock $clock with a reference pin"
    }
    set replacement "-clock $clock"
    if {[llength $words] == 2} {
        puts [format "standalone_sdc: %s %s %s: %s has no reference pin" $level $::env(SDC_MODE) $corner $clock]
        dict set written $variable $replacement
        continue
    }
    set pin [get_full_name [lindex $words 3]]
    puts [format "standalone_sdc: %s %s %s: %s reference pin %s" $level $::env(SDC_MODE) $corner $clock $pin]
    set inside ""
    if {$level eq "flat"} {
        foreach partition $::env(PARTITIONS) {
            if {[string match $partition/* $pin]} {
                set inside $partition
            }
        }
    }
    if {$inside eq ""} {
        dict set written $variable "$replacement -reference_pin \[get_pins {$pin}\]"
        continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
        fail "no rising arrival of $clock at $pin"
    }
    puts [format "standalone_sdc: %s %s %s: %s arrives at %s ps late and %s ps early, inside %s" $level \
        $::env(SDC_MODE) $corner $clock $late $early $inside]
    dict set arrivals $variable [list $clock $pin $late $early]
}
puts [format "standalone_sdc: %s %s %s under %s: setup WNS %.3f ps, hold WNS %.3f ps" $level $::env(SDC_MODE) \
    $corner $sdc_in $setup_wns $hold_wns]

# STAND-ALONE FILE
# The committed text, without the line that sources the sign-off procedures and without their calls,
# with each reference written into the port delays that used it. A reference given by its arrival adds
# the arrival to an input's delay and takes it from an output's.
if {$level eq "flat"} {
    set layouts "layouts in [file dirname $::env(TOP_NETLIST)] and [file dirname $::env(PARTITION_NETLIST)]"
} else {
    set layouts "layout in [file dirname $::env(PARTITION_NETLIST)]"
}
set text [list "# Written by $generator from $sdc_in for the $corner corner, with the reference pins of\
    the routed $layouts."]
if {[dict size $arrivals]} {
    lappend text "# A reference register inside a partition copy is given by its clock arrival, late for a\
        maximum delay and early for a minimum."
}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*source\s+(\S+)\s*$} $line]} continue
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s} $line -> indent variable]} {
        if {[dict exists $arrivals $variable]} {
            lassign [dict get $arrivals $variable] clock pin late early
            lappend text "${indent}set ${variable}_late $late" "${indent}set ${variable}_early $early"
        }
        continue
    }
    if {![regexp {^\s*#} $line]} {
        dict for {variable values} $arrivals {
            if {![regexp "\\\$$variable\\M" $line]} continue
            set clock [lindex $values 0]
            if {![regexp "^(\\s*set_(input|output)_delay\\s+)\\{\\*\\}\\\$$variable\\s+-(max|min)\\s+(\\S+)(\\s.*)\$" $line \
                    -> head direction side value tail]} {
                fail "$sdc_in line $number: \$$variable is used other than as 'set_input_delay {*}\$$variable -max|-min\
                    VALUE' or set_output_delay, which has no form with a clock arrival"
            }
            set operator [expr {$direction eq "input" ? "+" : "-"}]
            set arrival [expr {$side eq "max" ? "late" : "early"}]
            set line "$head-clock $clock -$side \[expr {$value $operator \$${variable}_$arrival}\]$tail"
        }
        dict for {variable replacement} $written {
            regsub -all "\\{\\*\\}\\\$$variable\\M" $line [string map {\\ \\\\ & \\&} $replacement] line
            if {[regexp "\\\$$variable\\M" $line]} {
                fail "$sdc_in line $number: \$$variable is used other than as {*}\$$variable"
            }
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
            fail "$sdc_in line $number: a sign-off procedure is called in a form with no stand-alone equivalent"
        }
    }
    lappend text $line
}
file mkdir [file dirname $::env(SDC_OUT)]
set stream [open $::env(SDC_OUT).new w]
puts $stream [join $text \n]
close $stream
file rename -force $::env(SDC_OUT).new $::env(SDC_OUT)
puts "standalone_sdc: written to $::env(SDC_OUT)"
