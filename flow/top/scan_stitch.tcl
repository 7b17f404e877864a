# CLOCK GROUPS
# The clock gate in front of a flop, through any buffers and inverters, or its clock where no gate is.
# The tree pads each gate's flops apart and balances them at the slow corner only, so two groups can lie
# 30 ps apart at the fast one, and a scan hop from one to the next takes hold cells.
proc clock_group {inst clock} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    return $clock
}

# FLOPS BY LOCATION AND CLOCK
set dbu [$block getDbUnitsPerMicron]
set flops [open $::env(SCRATCH)/scan_flops.txt w]
foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set box [$inst getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        puts $flops "[$inst getName] $x $y $clock [clock_group $inst $clock]"
    }
}
close $flops
exec $::env(PYTHON) flow/scripts/scan_chains.py $::env(SCRATCH)/scan_flops.txt $::env(SCAN_CHAIN_FILE) >@ stdout

# CHAIN ENDS
# A chain that goes on into a partition must not end on a flop that also drives a partition pin,
# directly or through buffers and inverters, or the partition's model would see two of its inputs
# switch as one. The last flop that drives none, and is no synchronizer's first stage, moves to the
# end, and the chain file is written again.
proc drives_partition {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} continue
        if {[$master getName] eq "sgc_partition"} {
            return 1
        }
        if {[regexp {^(BUF|INV)} [$master getName]] && [drives_partition [[[$iterm getInst] findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}
proc flop_output {name} {
    global block
    return [[[$block findInst $name] findITerm QN] getNet]
}

# Tcl writes a word boundary as \y.
set sync_first [string map {\\b \\y} $::env(SCAN_SYNC_FIRST)]
set stream [open $::env(SCAN_CHAIN_FILE)]
set chain_text [read $stream]
close $stream
set header {}
set chains {}
foreach line [split $chain_text "\n"] {
    if {[string match "#*" $line]} {
        lappend header $line
    } elseif {[string match chain* $line]} {
        set chain_line $line
        dict set chains $chain_line {}
    } elseif {[regexp {^\d+ \d (.+)$} $line -> name]} {
        dict lappend chains $chain_line $name
    }
}
set stream [open $::env(SCAN_CHAIN_FILE) w]
puts $stream [join $header "\n"]
puts $stream "# Chain ends that drive a partition pin were moved by flow/top/scan_stitch.tcl."
dict for {chain_line names} $chains {
    regexp {^chain (\d+)} $chain_line -> chain
    if {$chain < 8 && [drives_partition [flop_output [lindex $names end]]]} {
        for {set index [expr {[llength $names] - 2}]} {$index >= 0} {incr index -1} {
            set name [lindex $names $index]
            if {![drives_partition [flop_output $name]] && ![regexp $sync_first $name]} break
        }
        set names [concat [lreplace $names $index $index] [list $name]]
    }
    puts $stream $chain_line
    set position 0
    foreach name $names {
        puts $stream "$position [expr {$position % 2}] $name"
        incr position
    }
}
close $stream

# STITCH
# SI of each flop takes QN of the one before, and a buffer after an even number of flops or an inverter
# after an odd one passes the chain on uninverted. Chains 0 to 7 go on into chain k of partition 0,
# which the floorplan linked through the other partitions to scan_out[k]. Chain 8 ends at scan_out[8]
# in place of its tie cell.
proc chain_end {chain ending previous} {
    global block db
    set cell [expr {$ending eq "inverter" ? $::env(SCAN_INVERTER) : $::env(SCAN_BUFFER)}]
    set driver [odb::dbInst_create $block [$db findMaster $cell] "scan_chain_${ending}_$chain"]
    [$driver findITerm A] connect $previous
    if {$chain < 8} {
        set partition_input [[$block findInst u_part0] findITerm "scan_in\[$chain\]"]
        $partition_input disconnect
        set net [odb::dbNet_create $block "scan_chain_$chain"]
        $partition_input connect $net
    } else {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    [$driver findITerm Y] connect $net
}

set stream [open $::env(SCAN_CHAIN_FILE)]
set chain_lines [split [read $stream] "\n"]
close $stream
set chain ""
foreach line [concat $chain_lines [list "end"]] {
    if {[regexp {^(\d+) \d (.+)$} $line -> position name]} {
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        continue
    }
    if {$chain ne "" && ($line eq "end" || [string match chain* $line])} {
        chain_end $chain $ending $previous
    }
    if {[regexp {^chain (\d+) clock \S+ length \d+ output (\w+)$} $line -> chain ending]} {
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
}
