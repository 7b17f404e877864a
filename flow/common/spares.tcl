# SPARE CELL SETTINGS
# SPARE_CELLS holds kind:master:count words. Each cluster gets one tielo, which ties every spare input of
# the cluster, and a tiehi while they last. A kind whose master has a scan input is a spare register, and
# any other kind a spare gate. A register kind may end in :PORT, the clock port it takes (clk if not).
set spare_kinds {}
set spare_gate_kinds {}
set spare_register_kinds {}
set spare_clock_ports {}
foreach word $::env(SPARE_CELLS) {
    if {![regexp {^([a-z][a-z0-9]*):([^:]+):(\d+)(:([a-z_]+))?$} $word -> kind name count - port]} {
        error "spare cells: '$word' is not kind:master:count or kind:master:count:port"
    }
    dict set spare_clock_ports $kind [expr {$port eq "" ? "clk" : $port}]
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name for $kind"
    }
    dict set spare_kinds $kind [list $master $count]
    if {$kind in {tielo tiehi}} continue
    if {[$master findMTerm SI] ne "NULL"} {
        lappend spare_register_kinds $kind
    } else {
        lappend spare_gate_kinds $kind
    }
}
if {![dict exists $spare_kinds tielo]} {
    error "spare cells: no tielo kind, which every cluster needs"
}
set spare_clusters [lindex [dict get $spare_kinds tielo] 1]
if {$spare_clusters < 2 || $spare_clusters % 2} {
    error "spare cells: $spare_clusters tielo cells can't make equal clusters on two sides"
}
if {[dict exists $spare_kinds tiehi] && [lindex [dict get $spare_kinds tiehi] 1] > $spare_clusters} {
    error "spare cells: more tiehi than clusters"
}

# The registers are the scan flops of the swap, so that the chains, the tree and the scan checks take
# them as they take the design's own.
set scan_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict set scan_masters [[$inst getMaster] getName] 1
    }
}
foreach kind $spare_register_kinds {
    set name [[lindex [dict get $spare_kinds $kind] 0] getName]
    if {![dict exists $scan_masters $name]} {
        error "spare cells: $kind master $name is no scan flop of this design"
    }
}

# CELL AREA
set dbu [$block getDbUnitsPerMicron]
proc spare_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set level_area 0.0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        set level_area [expr {$level_area + [spare_area [$inst getMaster]]}]
    }
}

# FREE SITES
# Rows less the fixed cells (taps, macros with their halo) and every placement blockage (the keep-out
# and the channels between the SRAMs), in site steps. The rows' middle splits the level into a west and
# an east side: the partition's core, or the top's spine.
set halo [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] yMin }]]
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set by_row {}
foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $row_base) / $row_height)}]
    set last [expr {($y2 - $row_base - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend by_row $index [list $x1 $x2]
    }
}

set split_x [expr {([tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]] + \
    [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]) / 2}]
set free {w {} e {}}
foreach row $rows {
    set box [$row getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing]] x1 y1 x2 y2 step
    set spans [list [list $x1 $x2]]
    set index [expr {($y1 - $row_base) / $row_height}]
    foreach cut [expr {[dict exists $by_row $index] ? [dict get $by_row $index] : {}}] {
        lassign $cut c1 c2
        set left {}
        foreach span $spans {
            lassign $span a b
            if {$c2 <= $a || $c1 >= $b} {
                lappend left $span
                continue
            }
            if {$c1 > $a} { lappend left [list $a $c1] }
            if {$c2 < $b} { lappend left [list $c2 $b] }
        }
        set spans $left
    }
    foreach span $spans {
        foreach {side low high} [list w $x1 $split_x e $split_x $x2] {
            lassign $span a b
            set a [expr {max($a, $low)}]
            set b [expr {min($b, $high)}]
            set a [expr {$x1 + int(ceil(double($a - $x1) / $step)) * $step}]
            set b [expr {$x1 + int(floor(double($b - $x1) / $step)) * $step}]
            if {$b - $a >= $step} {
                dict lappend free $side [list $y1 $y2 $a $b $x1 $step [$row getOrient]]
            }
        }
    }
}

# CLUSTER CENTRES
# Each side is cut into bands of equal free area from south to north, and each band into columns of
# equal free area from west to east, with the band and column counts that make the pieces nearest to
# square. A cluster sits at the centroid of the free sites of its piece.
proc free_width {spans from to} {
    set width 0
    foreach span $spans {
        lassign $span y1 y2 a b
        set width [expr {$width + max(0, min($b, $to) - max($a, $from))}]
    }
    return $width
}

set per_side [expr {$spare_clusters / 2}]
set centres {}
foreach side {w e} {
    set spans [dict get $free $side]
    set x_low [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 2 }]]
    set x_high [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 3 }]]
    set y_low [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 0 }]]
    set y_high [tcl::mathfunc::max {*}[lmap span $spans { lindex $span 1 }]]
    set best {}
    for {set bands 1} {$bands <= $per_side} {incr bands} {
        if {$per_side % $bands} continue
        set columns [expr {$per_side / $bands}]
        set shape [expr {abs(log((double($x_high - $x_low) / $columns) / (double($y_high - $y_low) / $bands)))}]
        if {![llength $best] || $shape < [lindex $best 0]} {
            set best [list $shape $bands $columns]
        }
    }
    lassign $best shape bands columns

    set total [free_width $spans $x_low $x_high]
    set band_spans {}
    set done 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span y1 y2 a b
        set band [expr {min($bands - 1, int(($done + ($b - $a) / 2.0) / $total * $bands))}]
        dict lappend band_spans $band $span
        set done [expr {$done + $b - $a}]
    }
    set number 0
    for {set band 0} {$band < $bands} {incr band} {
        set members [dict get $band_spans $band]
        set band_total [free_width $members $x_low $x_high]
        set cuts [list $x_low]
        for {set column 1} {$column < $columns} {incr column} {
            set target [expr {double($band_total) * $column / $columns}]
            set low $x_low
            set high $x_high
            while {$high - $low > 1} {
                set middle [expr {($low + $high) / 2}]
                if {[free_width $members $x_low $middle] < $target} {
                    set low $middle
                } else {
                    set high $middle
                }
            }
            lappend cuts $high
        }
        lappend cuts $x_high
        for {set column 0} {$column < $columns} {incr column} {
            set from [lindex $cuts $column]
            set to [lindex $cuts [expr {$column + 1}]]
            set sum_x 0.0
            set sum_y 0.0
            set sum 0
            foreach span $members {
                lassign $span y1 y2 a b
                set width [expr {max(0, min($b, $to) - max($a, $from))}]
                set sum_x [expr {$sum_x + $width * (max($a, $from) + min($b, $to)) / 2.0}]
                set sum_y [expr {$sum_y + $width * ($y1 + $y2) / 2.0}]
                incr sum $width
            }
            dict set centres $side$number [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
            incr number
        }
    }
}

# CLUSTER CONTENTS
# Counts go round the clusters in the order w0 e0 w1 e1 and so on, so both sides get equal shares.
set cluster_order {}
for {set number 0} {$number < $per_side} {incr number} {
    lappend cluster_order w$number e$number
}
set contents {}
foreach kind [concat tielo $spare_gate_kinds tiehi $spare_register_kinds] {
    if {![dict exists $spare_kinds $kind]} continue
    lassign [dict get $spare_kinds $kind] master count
    for {set index 0} {$index < $count} {incr index} {
        dict lappend contents [lindex $cluster_order [expr {$index % $spare_clusters}]] $kind
    }
}

# PLACEMENT
# Each cell takes the free legal place nearest its cluster's centre, in the row's orientation. Spares are
# FIRM, not PLACED: the incremental global placement after the scan stitch would pull the unloaded gates
# together and the registers toward their chain neighbours, and legalization would shift them. FIRM
# cells stay where the plan puts them, and the tree builder and an ECO can still rewire them.
proc place_spare {inst side centre} {
    global free
    lassign $centre centre_x centre_y
    set width [[$inst getMaster] getWidth]
    set best {}
    set spans [dict get $free $side]
    for {set index 0} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans $index] y1 y2 a b origin step orient
        set distance_y [expr {abs(($y1 + $y2) / 2.0 - $centre_y)}]
        if {$b - $a < $width || ([llength $best] && $distance_y >= [lindex $best 0])} continue
        set x [expr {min(max($centre_x - $width / 2.0, $a), $b - $width)}]
        set x [expr {$origin + int(round(($x - $origin) / $step)) * $step}]
        set x [expr {min(max($x, $a), $b - $width)}]
        set x [expr {$x - ($x - $origin) % $step}]
        set cost [expr {$distance_y + abs($x + $width / 2.0 - $centre_x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $index $x]
        }
    }
    if {![llength $best]} {
        error "spare cells: no free site for [$inst getName]"
    }
    lassign $best cost index x
    lassign [lindex $spans $index] y1 y2 a b origin step orient
    $inst setOrient $orient
    $inst setLocation $x $y1
    $inst setPlacementStatus FIRM
    set left {}
    if {$x - $a >= $step} { lappend left [list $y1 $y2 $a $x $origin $step $orient] }
    if {$b - $x - $width >= $step} { lappend left [list $y1 $y2 [expr {$x + $width}] $b $origin $step $orient] }
    dict set free $side [lreplace $spans $index $index {*}$left]
}

# CELLS AND TIES
# Every gate input and register D is tied low by its cluster's tielo. Registers take the clock and the
# scan enable at the ports' nets, and get an output net for the scan stitch to chain. Outputs of gates
# and the tiehi stay open.
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_gates {}
set tie_nets {}
set spare_count 0
set spare_total 0.0
foreach cluster $cluster_order {
    set side [string index $cluster 0]
    set centre [dict get $centres $cluster]
    set numbers {}
    set low_net ""
    foreach kind [dict get $contents $cluster] {
        set master [lindex [dict get $spare_kinds $kind] 0]
        if {$kind in {tielo tiehi}} {
            set name spare_${kind}_$cluster
        } else {
            dict incr numbers $kind
            set name spare_${kind}_${cluster}_[expr {[dict get $numbers $kind] - 1}]
        }
        set inst [odb::dbInst_create $block $master $name]
        place_spare $inst $side $centre
        incr spare_count
        set spare_total [expr {$spare_total + [spare_area $master]}]

        if {$kind eq "tielo"} {
            set low_net [odb::dbNet_create $block spare_low_$cluster]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend spare_gates $name
            lappend tie_nets spare_low_$cluster
        } elseif {$kind eq "tiehi"} {
            lappend spare_gates $name
        } elseif {$kind in $spare_register_kinds} {
            [$inst findITerm D] connect $low_net
            set clock_port [$block findBTerm [dict get $spare_clock_ports $kind]]
            if {$clock_port eq "NULL"} {
                error "spare cells: no clock port [dict get $spare_clock_ports $kind] for $kind"
            }
            [$inst findITerm CLK] connect [$clock_port getNet]
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low_net
                }
            }
            lappend spare_gates $name
        }
    }
    puts [format "spare cluster %s at %.1f %.1f um: %s" $cluster [expr {[lindex $centre 0] / $dbu}] \
        [expr {[lindex $centre 1] / $dbu}] [join [lmap {kind count} $numbers { list $kind $count }] ", "]]
}

# DONT TOUCH
# The gates, the ties and the tie nets keep their cells and wiring through every repair. The registers
# stay free, since the tree builder must rewire their clock pins and a dont_touch flop stops it.
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $tie_nets]
puts [format "spare cells: %d, %.2f um2, %.2f%% of the %.1f um2 of cells placed before them" $spare_count \
    $spare_total [expr {100 * $spare_total / $level_area}] $level_area]
