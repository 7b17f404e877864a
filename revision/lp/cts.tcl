source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/clocks.tcl

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM CLOCK GATES
# Each SRAM's clock pin is driven by its own clock gate, which the low-power revision's wrapper puts in
# front of it. The tree builder would take the gate for a node of the tree and balance the SRAM behind it
# to the registers, with no lead. The gates' clock pins leave the clock net here, the SRAM pins stay on
# the gates' outputs, and each gate is hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
set gates {}
foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [[sta::sta_to_db_inst $sram] findITerm $::env(SRAM_CLOCK_PIN)]
    set gate_net [$clock_pin getNet]
    if {$gate_net eq "NULL"} {
        error "$name: its clock pin has no net"
    }
    set drivers {}
    set loads 0
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {[llength $drivers] != 1 || $loads != 1 || [llength [$gate_net getBTerms]]} {
        error "$name: its clock net [$gate_net getName] has [llength $drivers] drivers and $loads loads, not one gate and the SRAM"
    }
    set gate [[lindex $drivers 0] getInst]
    set master [[$gate getMaster] getName]
    if {$master ne $::env(SRAM_CLOCK_GATE)} {
        error "$name: its clock pin is driven by [$gate getName] ($master), not by a $::env(SRAM_CLOCK_GATE)"
    }
    set gate_clock [$gate findITerm $::env(SRAM_CLOCK_GATE_CLOCK_PIN)]
    if {[$gate_clock getNet] ne $clock_net} {
        error "$name: the clock pin of its gate [$gate getName] is not on the clock net"
    }
    $gate_clock disconnect
    dict set gates $name $gate
}
puts "SRAM clock gates taken off the clock net: [dict size $gates]"

# CLOCK TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}[router_options clock_tree_synthesis]
propagate_clocks
estimate_parasitics -placement

# TREE TAPS
# The buffer outputs of the ungated tree, with the arrival of their edge.
set taps {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [lsearch -exact $::env(CTS_BUFFERS) $master] < 0} continue
        set output [$inst findITerm Y]
        lappend nets [$output getNet]
        set arrival [clock_arrival [sta::db_to_sta_pin $output] $::env(SETUP_CORNER)]
        lappend taps [list $output $arrival {*}[pin_location $output]]
    }
}
puts "tree taps: [llength $taps]"

# SRAM CLOCKS
# Each SRAM's gate goes on the tap that brings its clock pin SRAM_CLOCK_LEAD ahead of the mean arrival at
# the registers that drive its inputs, with the gate measured in the path. The gate's delay is first
# estimated, then measured, and the next try uses the measured value. The gate stands halfway between
# the tap and the SRAM's clock pin.
set dbu [$block getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
foreach sram $srams {
    set name [get_full_name $sram]
    set inst [sta::sta_to_db_inst $sram]
    set clock_pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
    lassign [pin_location $clock_pin] pin_x pin_y
    set gate [dict get $gates $name]
    set gate_clock [$gate findITerm $::env(SRAM_CLOCK_GATE_CLOCK_PIN)]

    set inputs [get_pins -of_objects $sram -filter "direction == input && name != $::env(SRAM_CLOCK_PIN)"]
    set arrivals {}
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
        set clock [get_pins -quiet -of_objects $start -filter "is_clock"]
        if {[get_full_name $start] eq $name || [llength $clock] != 1} continue
        lappend arrivals [clock_arrival $clock $::env(SETUP_CORNER)]
    }
    set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$registers - $lead}]

    set delay $::env(SRAM_CLOCK_GATE_DELAY)
    set best {}
    set tried {}
    for {set try 0} {$try < $::env(SRAM_CLOCK_TRIES)} {incr try} {
        set ranked {}
        foreach tap $taps {
            lassign $tap output arrival tap_x tap_y
            if {$output in $tried} continue
            set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]
            if {$distance > $::env(SRAM_CLOCK_REACH)} continue
            lappend ranked [list [expr {abs($arrival + $delay - $target)}] $output $arrival $tap_x $tap_y]
        }
        if {![llength $ranked]} break
        lassign [lindex [lsort -real -index 0 $ranked] 0] miss output arrival tap_x tap_y
        lappend tried $output
        $gate_clock disconnect
        $gate_clock connect [$output getNet]
        $gate setLocation [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]
        $gate setPlacementStatus PLACED
        estimate_parasitics -placement
        set measured [clock_arrival [sta::db_to_sta_pin $clock_pin] $::env(SETUP_CORNER)]
        if {$measured eq ""} {
            error "$name: no clock arrives at its clock pin through [$gate getName]"
        }
        set delay [expr {$measured - $arrival}]
        if {![llength $best] || abs($measured - $target) < abs([lindex $best 0] - $target)} {
            set best [list $measured $output]
        }
    }
    if {![llength $best]} {
        error "$name: no tap of the tree within $::env(SRAM_CLOCK_REACH) um of its clock pin"
    }
    lassign $best measured output
    $gate_clock disconnect
    $gate_clock connect [$output getNet]
    lassign [pin_location $output] tap_x tap_y
    $gate setLocation [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]
    set_dont_touch [get_cells [$gate getName]]
    puts [format "SRAM clock of %s: gate %s on %s, %.1f ps for %.1f ps (registers %.1f ps)" $name \
        [$gate getName] [[$output getInst] getName] $measured $target $registers]
}
estimate_parasitics -placement
check_supplies floorplan

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean arrival, which the constraints find once the tree is
# marked as built.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -scene $::env(SETUP_CORNER) -digits 1
report_clock_skew -scene $::env(SETUP_CORNER) -digits 1

# WRITE DATA HOLD
# The write-data register drives the write data of every SRAM. Its hold is mended once, by delay cells
# right behind the register, sized by the worst hold slack among its SRAM pins.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set worst {}
set registers {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram -filter "direction == input && name =~ $::env(SRAM_WRITE_DATA_PINS)"] {
        set register [get_fanin -to $pin -startpoints_only -only_cells]
        if {[llength $register] != 1} {
            error "[get_full_name $pin] takes its data from [llength $register] registers, not from one"
        }
        set name [get_full_name $register]
        set slack [get_property $pin slack_min]
        dict set registers $name $register
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
}
set write_data_hold 0
dict for {name slack} $worst {
    if {$slack >= $::env(HOLD_MARGIN)} continue
    set output [get_pins -of_objects [dict get $registers $name] -filter "direction == output"]
    set net [[sta::sta_to_db_pin $output] getNet]
    set count [expr {int(ceil(($::env(HOLD_MARGIN) - $slack) / $::env(WRITE_DATA_HOLD_DELAY)))}]
    for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -buffer_cell $::env(WRITE_DATA_HOLD_CELL) -net [$net getName] \
            -buffer_name write_data_hold -net_name write_data_hold
        incr write_data_hold
    }
}
puts "write-data registers: [dict size $worst], worst hold slack at their SRAM pins:\
    [format %.1f [tcl::mathfunc::min {*}[dict values $worst]]] ps, delay cells: $write_data_hold"
set_dont_use $::env(DONT_USE_CELLS)

# TIMING REPAIR
estimate_parasitics -placement
repair_design_scan_free
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_constraints
puts "macros fixed: [check_macros]"
check_supplies

# REPORTS
estimate_parasitics -placement
source flow/common/reports.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
