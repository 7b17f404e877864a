proc fail {message} {
    puts stderr "flat_timing: $message"
    exit 1
}
source scripts/annotation.tcl

# INPUTS
# From the environment. FLAT_OUT is the folder of the reports.
foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBS FLAT_SDC TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF \
        PARTITIONS FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
        $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)] {
    if {![file readable $path]} {
        fail "can't read $path"
    }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set stem $::env(FLAT_OUT)/${mode}_$corner
file mkdir $::env(FLAT_OUT)

# DESIGN
# Both levels' netlists, linked at the top, so that the partitions are timed through their own cells.
if {[catch {
    foreach lib $::env(FLAT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design feltre_sgc
} message]} {
    fail "the design does not load: $message"
}
foreach partition $::env(PARTITIONS) {
    if {[get_cells -quiet $partition] eq "" || [get_property [get_cells $partition] ref_name] ne "sgc_partition"} {
        fail "$partition is no instance of sgc_partition"
    }
}

# PARASITICS
# The top's extraction, and the partition's for each of its copies.
if {[catch {
    read_spef $::env(TOP_SPEF)
    foreach partition $::env(PARTITIONS) {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }
} message]} {
    fail "the parasitics do not load: $message"
}

# CONSTRAINTS
# The mode's constraints, read as at sign-off: the tree is built and the clocks are propagated.
set clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    fail "$::env(FLAT_SDC) does not load: $message"
}
set_propagated_clock [all_clocks]

# Every net with a driver and a load must have parasitics from one of the files.
if {[catch {unannotated_drivers} unannotated]} {
    fail $unannotated
}
if {$unannotated > 0} {
    report_parasitic_annotation -report_unannotated
    fail "$unannotated drivers without parasitics"
}

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stem.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.limits.rpt
set summary [open $stem.summary.txt w]
foreach {name value} [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns hold_wns_ps $hold_wns hold_tns_ps $hold_tns] {
    puts $summary [format "%s %.1f" $name $value]
}
close $summary
puts [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]

# CLOCK ARRIVALS
# At the slow corner in func: each register clock pin, SRAMs included, with the partition copy it lies
# in, its kind and the rising edge's early and late arrival. Port registers are those that a partition
# pin drives or that drive one, through buffers and inverters alone.
proc rising_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
        return ""
    }
    list $early $late
}

proc through_buffers {pins direction} {
    set found {}
    foreach pin $pins {
        if {$direction eq "from"} {
            set cells [get_fanout -from $pin -endpoints_only -only_cells -flat]
        } else {
            set cells [get_fanin -to $pin -startpoints_only -only_cells -flat]
        }
        foreach cell $cells {
            dict set found [get_full_name $cell] 1
        }
    }
    return $found
}

if {$mode eq "func" && $corner eq $::env(FLAT_SETUP_CORNER)} {
    set port_registers {}
    foreach partition $::env(PARTITIONS) {
        set inputs {}
        set outputs {}
        foreach pin [get_pins $partition/*] {
            set name [get_property $pin lib_pin_name]
            if {[regexp {^(clk|scan_en|scan_in|scan_out)} $name]} continue
            set inner [get_pins -quiet -of_objects [get_nets -quiet $partition/$name] \
                -filter "direction == [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]"]
            if {[get_property $pin direction] eq "input"} {
                lappend inputs {*}$inner
            } else {
                lappend outputs {*}$inner
            }
        }
        set port_registers [dict merge $port_registers [through_buffers $inputs from] [through_buffers $outputs to]]
    }
    set table [open $::env(FLAT_OUT)/clock_arrivals.tsv w]
    puts $table "pin\tclock\tcopy\tkind\tearly_ps\tlate_ps"
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set copy top
            foreach partition $::env(PARTITIONS) {
                if {[string match $partition/* $name]} {
                    set copy $partition
                }
            }
            set master [get_property $cell ref_name]
            if {[string match fakeram* $master]} {
                set kind sram
            } elseif {[get_pins -quiet -of_objects $cell -filter "name == GCLK"] ne ""} {
                set kind gate
            } elseif {$copy ne "top" && [dict exists $port_registers $name]} {
                set kind port_register
            } else {
                set kind flop
            }
            set arrival [rising_arrival $pin $clock_name]
            if {$arrival eq ""} continue
            puts $table [join [list [get_full_name $pin] $clock_name $copy $kind {*}$arrival] \t]
        }
    }
    # The first cell inside each partition on its clock pin's net stands for the partition clock pin.
    foreach partition $::env(PARTITIONS) {
        set pin [lindex [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"] 0]
        set arrival [rising_arrival $pin clk]
        if {$arrival eq ""} {
            fail "no clock reaches the clock pin of $partition"
        }
        puts $table [join [list [get_full_name $pin] clk $partition clock_pin {*}$arrival] \t]
    }
    close $table
}

if {$setup_wns < 0 || $hold_wns < 0} {
    fail [format "negative slack in %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup_wns $hold_wns]
}
