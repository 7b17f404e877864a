source flow/common/open.tcl
source flow/common/checks.tcl

# START
# The routed 1.0 partition. Every start cell keeps its place and its placement status.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set fill_masters $::env(FILL_CELLS)
set rules $::env(ECO_RULES)

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# LOGIC PATCH
# A rule whose protocol wildcard is set matches whatever the ports are, so each rule's compare register
# takes its 1.0 match ORed with (rule word valid AND rule valid AND wildcard AND direction bit). The rule
# word registers are scan flops with an inverted output only, so the new term is built from the
# complements: its rule is barred when any of them is high.
set added {}
set touched {}

proc add_cell {master name connections} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "can't create $name of $master"
    }
    foreach {pin net} $connections {
        [$cell findITerm $pin] connect $net
        dict set ::touched [$net getName] $net
    }
    lappend ::added $cell
    return $cell
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "can't create net $name"
    }
    return $net
}

set rule_valid_n [pin_net [register {u_leaf_store.rule_valid$_DFF_P_}] QN]
set direction_n [pin_net [register {request_word[15]$_DFF_P_}] QN]
set direction [new_net eco_wildcard_direction]
add_cell INVx1_ASAP7_75t_R eco_wildcard_direction_inv [list A $direction_n Y $direction]

for {set rule 0} {$rule < $rules} {incr rule} {
    set base [expr {64 * $rule}]
    foreach {field bit} {wildcard 52 ingress 54 egress 55 valid 56} {
        set n($field) [pin_net [register "u_leaf_store.rule_word\[[expr {$base + $bit}]\]\$_DFF_P_"] QN]
    }
    set compare [register "u_rule_match.match_compare\[$rule\]\$_DFF_P_"]
    set match_1_0 [pin_net $compare D]

    # direction bit clear: egress bit for req_dir 1, ingress bit for req_dir 0
    set direction_off [new_net eco_wildcard_r${rule}_direction_off]
    add_cell AO22x1_ASAP7_75t_R eco_wildcard_r${rule}_direction_ao22 \
        [list A1 $direction A2 $n(egress) B1 $direction_n B2 $n(ingress) Y $direction_off]

    # word invalid, rule invalid or no wildcard
    set barred [new_net eco_wildcard_r${rule}_barred]
    add_cell OR3x1_ASAP7_75t_R eco_wildcard_r${rule}_barred_or3 \
        [list A $rule_valid_n B $n(valid) C $n(wildcard) Y $barred]

    set wildcard_match [new_net eco_wildcard_r${rule}_match]
    add_cell NOR2x1_ASAP7_75t_R eco_wildcard_r${rule}_match_nor2 [list A $barred B $direction_off Y $wildcard_match]

    # The OR ends the rule compare path, the partition's longest once patched, so it is an SLVT cell.
    set match [new_net eco_wildcard_r${rule}_compare]
    [$compare findITerm D] disconnect
    add_cell OR2x2_ASAP7_75t_SL eco_wildcard_r${rule}_compare_or2 [list A $match_1_0 B $wildcard_match Y $match]
    [$compare findITerm D] connect $match
    set anchor($rule) $compare
}
puts "eco: [llength $added] cells added"

# PLACEMENT
# The new cells start at the compare register they feed, the inverter at the middle of the four. Fill
# cells within a few microns of each start point are taken out, the start cells are locked, and the
# legalizer puts the new cells into the freed sites. The gaps left over are filled again.
proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach cell $added {
    if {[regexp {_r(\d+)_} [$cell getName] -> rule]} {
        lassign [location $anchor($rule)] x y
    } else {
        set x 0
        set y 0
        for {set rule 0} {$rule < $rules} {incr rule} {
            lassign [location $anchor($rule)] ax ay
            incr x $ax
            incr y $ay
        }
        set x [expr {$x / $rules}]
        set y [expr {$y / $rules}]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set target([$cell getName]) [list $x $y]
}

set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round($::env(ECO_FILL_WINDOW_X) * $dbu / 2)}]
set half_height [expr {round($::env(ECO_FILL_WINDOW_Y) * $dbu / 2)}]
set windows {}
foreach {name point} [array get target] {
    lassign $point x y
    lappend windows [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] \
        [expr {$y + $half_height}]
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach {wx0 wy0 wx1 wy1} $windows {
        if {$x1 > $wx0 && $x0 < $wx1 && $y1 > $wy0 && $y0 < $wy1} {
            dict unset start_status [$inst getName]
            odb::dbInst_destroy $inst
            incr removed_fill
            break
        }
    }
}
puts "eco: $removed_fill fill cells taken out"

dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}
foreach cell $added {
    lassign [location $cell] x y
    lassign $target([$cell getName]) tx ty
    puts [format "eco: %s %s at (%.3f, %.3f), %.3f um from its start point" [$cell getName] \
        [[$cell getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
}
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose

# ROUTING
# Only the nets that gained or lost a pin lose their wires. The global router routes them again, and
# the detailed router joins them to the wiring that stays.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS)/6_eco.drc.rpt -verbose 1
puts "eco: [dict size $touched] nets rerouted by the patch"

# PARASITICS OF THE ROUTED PATCH
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SCRATCH)/6_eco_routed.spef
read_spef $::env(SCRATCH)/6_eco_routed.spef

# RULE COMPARE PATHS
# The OR ends a path that had little slack left. While the worst compare path ends below
# ECO_COMPARE_SLACK_PS at the slow corner, its slowest cell that is not yet SLVT is swapped to SLVT. A swap
# keeps the footprint and the pins, so nothing moves and no wire changes.
set compare_pins [get_pins u_rule_match.match_compare*/D]
set swapped {}
while 1 {
    set path [lindex [find_timing_paths -to $compare_pins -path_delay max -sort_by_slack -group_path_count 1 \
        -scene $::env(SETUP_CORNER)] 0]
    set slack [get_property $path slack]
    puts [format "eco: compare path to %s, slack %.1f ps" [get_full_name [get_property $path endpoint]] $slack]
    if {$slack >= $::env(ECO_COMPARE_SLACK_PS)} break
    set slowest ""
    set slowest_delay 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set delay [expr {$arrival - $previous}]
            if {[regexp {_ASAP7_75t_(R|L)$} $master] && ![get_property [lindex [get_lib_cells */$master] 0] is_sequential]
                && $delay > $slowest_delay} {
                set slowest $cell
                set slowest_delay $delay
            }
        }
        set previous $arrival
    }
    if {$slowest eq ""} {
        puts "eco: nothing left to swap on the compare path"
        break
    }
    set master [get_property $slowest ref_name]
    regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster
    replace_cell $slowest $faster
    dict set swapped [get_full_name $slowest] "$master $faster"
}
puts "eco: [dict size $swapped] cells swapped to SLVT"
dict for {name change} $swapped {
    puts "eco: $name [join $change { to }]"
}

# CHECKS
check_constraints
puts "macros fixed: [check_macros]"
check_supplies

# FINAL DATABASE
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells [concat $::env(TAP_CELL) $fill_masters] $::env(OUT_NETLIST)

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# REPORTS
source flow/common/reports.tcl
