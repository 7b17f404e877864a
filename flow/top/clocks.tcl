set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pad_step $::env(TOP_CLOCK_PAD_STEP)

proc um {value} {
    expr {double($value) / $::dbu}
}

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The mean place of the cells of a list of pins.
proc centroid {iterms} {
    set places [lmap iterm $iterms { centre [[$iterm getInst] getBBox] }]
    list [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}] \
        [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
}

# CLOCK CELLS
# A buffer at a point given in um, on the nearest site of the nearest row, driving a net of its own
# named after it. Legalization follows once every cell of a step is in. A net never takes its cell's
# name, since SPEF would read the net's inner nodes as pins of the cell.
proc clock_buffer {name cell x y input} {
    global block db core dbu
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set site [[lindex [$block getRows] 0] getSpacing]
    set row [[[lindex [$block getRows] 0] getSite] getHeight]
    $inst setLocation \
        [expr {[$core xMin] + round(($x * $dbu - [$core xMin] - [$master getWidth] / 2.0) / $site) * $site}] \
        [expr {[$core yMin] + round(($y * $dbu - [$core yMin] - [$master getHeight] / 2.0) / $row) * $row}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# A pad of count buffers in front of a load pin, at the pin's cell. Pad names carry _pad_.
proc pad_before {iterm count name} {
    global pad_count
    if {$count <= 0} {
        return
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    set net [$iterm getNet]
    $iterm disconnect
    if {![info exists pad_count($name)]} {
        set pad_count($name) [llength [get_cells -quiet ${name}_*]]
    }
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_buffer ${name}_[incr pad_count($name)] $::env(TOP_CLOCK_PAD_CELL) $x $y $net]
    }
    $iterm connect $net
}

proc driver {iterm} {
    [[$iterm getNet] getFirstOutput] getInst
}

# MEASUREMENT
# Rising clock arrival at a pin at the slow corner, midway between its early and late edge, and the
# mean over pins.
proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_arrival -scene $::env(SETUP_CORNER) -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock reaches [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}

# A cell takes the master of a list that brings the mean arrival at the pins nearest to the target.
# After each change the stage's own command in ::estimate brings the parasitics up to date.
proc trim_cell {inst cells iterms target} {
    global db
    set best ""
    foreach cell $cells {
        $inst swapMaster [$db findMaster $cell]
        {*}$::estimate
        set distance [expr {abs([mean_arrival $iterms] - $target)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    $inst swapMaster [$db findMaster $best]
    {*}$::estimate
}

# Loads at the end of a net's tree, through its buffers and inverters: clock gates, register clock
# pins and partition clock pins.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads {*}[tree_loads [[[$iterm getInst] findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# FLOORPLAN OBJECTS
# The monitor keep-out, from its obstruction on the top clock layer, and the partition clock pins by
# pair: lower below the keep-out, upper above it.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq [lindex [split $::env(CLOCK_LAYERS) -] end]} {
        set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { um $value }]
    }
}
if {![info exists keepout]} {
    error "no monitor keep-out obstruction on [lindex [split $::env(CLOCK_LAYERS) -] end]"
}
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set partition_pair {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgc_partition"} {
        set y [lindex [centre [[$inst findITerm clk] getBBox]] 1]
        dict set partition_pair [$inst getName] [expr {$y < $keep_y1 ? "lower" : "upper"}]
    }
}

# TRUNK
# The partition clock pins of a pair, in name order.
proc partition_pins {level} {
    set pins {}
    foreach name [lsort [dict keys $::partition_pair]] {
        if {[dict get $::partition_pair $name] eq $level} {
            lappend pins [[[ord::get_db_block] findInst $name] findITerm clk]
        }
    }
    return $pins
}

# The lower pair's node gets the pads that bring its clock pins within half a pad of the upper pair's,
# and its own cell then takes up the rest. The trunk's latency is the upper pair's.
proc pad_trunk {} {
    set short [expr {[mean_arrival [partition_pins upper]] - [mean_arrival [partition_pins lower]]}]
    pad_before [[[ord::get_db_block] findInst clk_trunk_near] findITerm A] [expr {round($short / $::pad_step)}] \
        clk_trunk_lower_pad
}

proc trim_trunk {} {
    set cells [concat $::env(TOP_CLOCK_TRUNK_CELL) $::env(TOP_CLOCK_TRIM_CELLS)]
    trim_cell [[ord::get_db_block] findInst clk_trunk_near] $cells [partition_pins lower] \
        [mean_arrival [partition_pins upper]]
}

# REGISTER GROUPS
# Groups of registers, each with the pin in front of which its pad goes: the flops behind a clock gate
# (the gate's clock pin) and the ungated flops (their tap's input). A tap is found by its name, which
# ends in _gated or _flops: the top's on clk are clk_top_lower_* and clk_top_upper_*, the ring's
# clk_ring_*.
set top_taps {clk_top_lower_gated clk_top_lower_flops clk_top_upper_gated clk_top_upper_flops}
set ring_taps {clk_ring_gated clk_ring_flops}

proc register_groups {taps} {
    set groups {}
    foreach name $taps {
        set tap [[ord::get_db_block] findInst $name]
        if {$tap eq "NULL"} continue
        set loads [tree_loads [[$tap findITerm Y] getNet]]
        if {[string match *_flops $name]} {
            dict set groups [$tap findITerm A] $loads
            continue
        }
        foreach gate $loads {
            dict set groups $gate [tree_loads [[[$gate getInst] findITerm GCLK] getNet]]
        }
    }
    return $groups
}

# Each group short of the target by more than half a pad gets the pads it lacks, and the last buffer
# of each pad then takes the cell of the trim list that comes nearest, where the group lies further
# from the target than the trim tolerance.
proc pad_registers {taps target} {
    dict for {root loads} [register_groups $taps] {
        pad_before $root [expr {round(($target - [mean_arrival $loads]) / $::pad_step)}] clk_group_pad
    }
}

proc trim_registers {taps target} {
    dict for {root loads} [register_groups $taps] {
        if {abs([mean_arrival $loads] - $target) <= $::env(TOP_CLOCK_TRIM_TOLERANCE)} continue

        # A tap on a clock port's own net has no pad to trim.
        set output [[$root getNet] getFirstOutput]
        if {$output ne "NULL" && [string match *_pad_* [[$output getInst] getName]]} {
            trim_cell [$output getInst] $::env(TOP_CLOCK_TRIM_CELLS) $loads $target
        }
    }
}

# The pad step becomes the mean delay of the pad buffers that stand, where there are any.
proc measure_pad_step {} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clk_*_pad_* [$inst getName]] && [[$inst getMaster] getName] eq $::env(TOP_CLOCK_PAD_CELL)} {
            lappend delays [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
        }
    }
    if {[llength $delays]} {
        set ::pad_step [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    puts [format "pad step %.1f ps over %d buffers" $::pad_step [llength $delays]]
}

# PARTITION LATENCY
# The partition's own latency, from its clock pin to its registers, is read off the clock tree paths of
# its slow view at the slew that the trunk gives its clock pins. The shortest path ends at the SRAM clock
# pins, which the partition places SRAM_CLOCK_LEAD ahead of its registers, so the registers lie that
# lead behind the shortest path.
proc partition_latency {} {
    set stream [open $::env(PARTITION_LIB)]
    set liberty [read $stream]
    close $stream
    if {![regexp {time_unit : "1ps"} $liberty] || ![regexp {pin\("?clk"?\) \{(.*?)\n    \}} $liberty -> clock_pin]} {
        error "$::env(PARTITION_LIB) has no clk pin timed in ps"
    }
    set slew 0.0
    set pins [concat [partition_pins lower] [partition_pins upper]]
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        set slew [expr {$slew + [get_property $pin slew_max_rise] / [llength $pins]}]
    }
    foreach side {min max} {
        set pattern [format {%s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-\d.,]+)"} $side]
        if {![regexp $pattern $clock_pin -> template values]} {
            error "no ${side}_clock_tree_path on clk in $::env(PARTITION_LIB)"
        }
        set values [split $values ,]
        set tree($side) [lindex $values 0]
        if {$template eq "scalar"} continue
        set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([-\d.,]+)"} $template]
        if {![regexp $pattern $liberty -> index]} {
            error "no index of $template in $::env(PARTITION_LIB)"
        }
        set index [split $index ,]
        for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
        lassign [lrange $index $at-1 $at] slew0 slew1
        lassign [lrange $values $at-1 $at] value0 value1
        set tree($side) [expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / ($slew1 - $slew0)}]
    }
    return [list [expr {$tree(min) + $::env(SRAM_CLOCK_LEAD)}] $tree(min) $tree(max)]
}

# The balance as reached, pin by pin and group by group.
proc clock_report {file trunk_latency partition target} {
    set report [open $file w]
    lassign $partition latency shortest longest
    puts $report [format "trunk %.1f ps, partition %.1f ps (clock tree paths %.1f to %.1f ps), target %.1f ps" \
        $trunk_latency $latency $shortest $longest $target]
    foreach iterm [concat [partition_pins lower] [partition_pins upper]] {
        puts $report [format "%-44s %8.1f ps" [[$iterm getInst] getName]/clk [arrival $iterm]]
    }
    dict for {root loads} [register_groups [concat $::top_taps $::ring_taps]] {
        puts $report [format "%-44s %8.1f ps %5d registers" [[$root getInst] getName] [mean_arrival $loads] \
            [llength $loads]]
    }
    close $report
}
