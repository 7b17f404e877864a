source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl
source flow/top/clocks.tcl
source flow/top/hold_classes.tcl
set estimate {estimate_parasitics -placement}

# CLOCK PORT
set clk_net [[$block findBTerm clk] getNet]
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
puts "clock port at $port_x $port_y, monitor keep-out $keepout"

# TOP SINKS
# The top's own sinks on clk are the clock gates and the flops outside them, split at the middle of the
# keep-out into the request side below and the ring side above.
set keep_middle [expr {($keep_y1 + $keep_y2) / 2}]
set sinks {lower {gated {} flops {}} upper {gated {} flops {}}}
foreach iterm [$clk_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
    set level [expr {[lindex [centre [$inst getBBox]] 1] < $keep_middle ? "lower" : "upper"}]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "flops"}]
    dict with sinks $level {
        lappend $kind $iterm
    }
}
foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
dict for {level kinds} $sinks {
    puts "top sinks $level: [llength [dict get $kinds gated]] clock gates, [llength [dict get $kinds flops]] flops"
}

# TRUNK
# The root buffer sits at the clock port. Its wire rises along the middle of the spine to the split
# below the keep-out, which feeds one lane on each side of the keep-out up to the upper pair. The lower
# pair branches off at the height of its clock pins, through the node that is padded to the upper pair.
# Each partition clock pin has an end buffer of its own, on the spine's side of the pin.
set cell $::env(TOP_CLOCK_TRUNK_CELL)
set lower_y [lindex [centre [[lindex [partition_pins lower] 0] getBBox]] 1]
set root [clock_buffer clk_trunk_root $cell $port_x [expr {$port_y + 1}] $clk_net]
set split [clock_buffer clk_trunk_split $cell $port_x [expr {$keep_y1 - 3}] $root]
set near [clock_buffer clk_trunk_near $cell $port_x [expr {$lower_y + 2}] $root]
foreach iterm [concat [partition_pins lower] [partition_pins upper]] {
    lassign [centre [$iterm getBBox]] x y
    set toward [expr {$x < $port_x ? 1 : -1}]
    set input [expr {[dict get $partition_pair [[$iterm getInst] getName]] eq "lower" ? $near : $split}]
    $iterm disconnect
    $iterm connect [clock_buffer clk_trunk_end_[[$iterm getInst] getName] $cell \
        [expr {$x + $toward * $::env(TOP_CLOCK_END_OFFSET)}] $y $input]
}

# TOP TAPS
# The top's registers hang on the root's wire: the request side's taps directly, the ring side's through
# a node beside the split, whose wire runs up the west lane. Each side's gates and flops get a tap
# buffer in the middle of their sinks. The gates' tap drives every gate of its side directly.
set node(lower) $root
set node(upper) [clock_buffer clk_top_upper_node $cell $port_x [expr {$keep_y1 - 6}] $root]
set flop_taps {}
foreach level {lower upper} {
    foreach kind {gated flops} {
        set members [dict get $sinks $level $kind]
        if {![llength $members]} continue
        lassign [centroid $members] x y
        set net [clock_buffer clk_top_${level}_$kind $::env(TOP_CLOCK_TAP_CELL) $x $y $node($level)]
        foreach iterm $members {
            $iterm connect $net
        }
        if {$kind eq "flops"} {
            lappend flop_taps [$net getName]
        }
    }
}

# RING CLOCK
# ring_clk reaches only the ring node and the ring side of the handshake at the top of the spine. Its
# gates and its ungated flops hang on tap buffers of their own on the port's net.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_sinks {gated {} flops {}}
foreach iterm [$ring_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gated" : "flops"}]
    dict lappend ring_sinks $kind $iterm
}
dict for {kind members} $ring_sinks {
    if {![llength $members]} continue
    lassign [centroid $members] x y
    foreach iterm $members {
        $iterm disconnect
    }
    set net [clock_buffer clk_ring_$kind $::env(TOP_CLOCK_TAP_CELL) $x $y $ring_net]
    foreach iterm $members {
        $iterm connect $net
    }
    if {$kind eq "flops"} {
        lappend flop_taps [$net getName]
    }
}
puts "ring sinks: [llength [dict get $ring_sinks gated]] clock gates, [llength [dict get $ring_sinks flops]] flops"

# LEAF TREES
# The tree builder works below the flop taps and below each clock gate, on both clocks.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [concat $flop_taps $gated_nets] -buf_list $::env(TOP_CTS_BUFFERS) \
    -root_buf $::env(TOP_CLOCK_TAP_CELL) {*}[router_options clock_tree_synthesis]
propagate_clocks
{*}$estimate

# BALANCE
# The lower pair is padded to the upper pair. The top's registers are timed with the partition port
# registers, which lie the partition's own latency behind its clock pin, so that sum is their target.
# Each side's gates first share a pad in front of their tap that brings the latest gate to the target,
# and the ungated flops get theirs in front of their tap. Each group is then padded and trimmed alone.
pad_trunk
{*}$estimate
trim_trunk
set trunk_latency [mean_arrival [partition_pins upper]]
set partition [partition_latency]
set target [expr {$trunk_latency + [lindex $partition 0]}]
puts [format "balance target %.1f ps: trunk %.1f ps and partition %.1f ps" $target $trunk_latency [lindex $partition 0]]

set groups [register_groups $top_taps]
set latest [tcl::mathfunc::max {*}[lmap {root loads} $groups { mean_arrival $loads }]]
if {$latest > $target} {
    puts [format "top registers reach %.1f ps with no pad, %.1f ps after the target" $latest [expr {$latest - $target}]]
    set target $latest
}
foreach level {lower upper} {
    foreach kind {gated flops} {
        set tap [$block findInst clk_top_${level}_$kind]
        if {$tap eq "NULL"} continue
        set below [dict filter $groups script {root loads} {
            expr {[$root getInst] eq $tap || [lsearch -exact [tree_loads [[$tap findITerm Y] getNet]] $root] >= 0}
        }]
        set side_latest [tcl::mathfunc::max {*}[lmap {root loads} $below { mean_arrival $loads }]]
        pad_before [$tap findITerm A] [expr {int(($target - $side_latest) / $pad_step)}] clk_top_${level}_${kind}_pad
    }
}
foreach round {1 2} {
    {*}$estimate
    measure_pad_step
    pad_registers $top_taps $target
    {*}$estimate
    trim_registers $top_taps $target
}

# The ring's groups are padded to the latest of them.
set ring_target [tcl::mathfunc::max {*}[lmap {root loads} [register_groups $ring_taps] { mean_arrival $loads }]]
pad_registers $ring_taps $ring_target
{*}$estimate
trim_registers $ring_taps $ring_target
clock_report $::env(REPORTS)/4_1_cts.clock.txt $trunk_latency $partition $target

# LEGAL PLACES
# The trunk, the taps and the pads keep their cells through the repairs.
detailed_placement
set_dont_touch [get_cells {clk_trunk_* clk_top_* clk_ring_* clk_group_pad_*}]

# CONSTRAINTS AFTER THE TREE
# Port delays now count from the registers' mean arrival.
set clock_tree_built 1
read_constraints

# TIMING REPAIR
{*}$estimate
repair_design_scan_free
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
report_hold_endpoint_classes $::env(REPORTS)/4_1_cts.hold_ends.txt $hold_scenes $::env(TOP_HOLD_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) {*}[router_options repair_timing_hold]
report_hold_cell_classes $::env(REPORTS)/4_1_cts.hold_cells.txt hold* $hold_scenes

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# REPORTS
{*}$estimate
source flow/top/reports.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
