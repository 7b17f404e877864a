proc fail {message} {
    puts stderr "path_slack: $message"
    exit 1
}

# INPUTS
# From the environment. PATH_LEVEL is partition (the partition alone, under its own constraints) or flat
# (both levels linked, under the top's). PATH_FROM and PATH_TO name the registers of the path group
# within the partition, PATHS_OUT takes the figures.
foreach name {PATH_LEVEL PATH_CORNER PATH_LIBS PATH_SDC PARTITION_NETLIST PARTITION_SPEF PATH_FROM PATH_TO PATHS_OUT} {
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
        set contexts $::env(PARTITIONS)
    } else {
        link_design sgc_partition
        read_spef $::env(PARTITION_SPEF)
        set contexts {{}}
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

# SLACK
# The worst setup and hold slack from the named registers to the named ones in each context, and the
# worst of the whole design.
proc path_figures {type from to} {
    set paths [find_timing_paths -path_delay $type -from $from -to $to -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set table [open $::env(PATHS_OUT) w]
puts $table "context\tcheck\tslack_ps\tstartpoint\tendpoint"
foreach context $contexts {
    set prefix [expr {$context eq "" ? "" : "$context/"}]
    set from [get_cells -quiet $prefix$::env(PATH_FROM)]
    set to [get_pins -quiet $prefix$::env(PATH_TO)]
    if {$from eq "" || $to eq ""} {
        fail "no registers match $prefix$::env(PATH_FROM) or pins match $prefix$::env(PATH_TO)"
    }
    foreach {check type} {setup max hold min} {
        set figures [path_figures $type $from $to]
        if {$figures eq ""} {
            fail "no $check path from $prefix$::env(PATH_FROM) to $prefix$::env(PATH_TO)"
        }
        puts $table [join [concat [list [expr {$context eq "" ? "partition" : $context}] $check] $figures] \t]
    }
}
foreach {check type} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $type -sort_by_slack -group_path_count 1] 0]
    puts $table [join [list design $check [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $table
