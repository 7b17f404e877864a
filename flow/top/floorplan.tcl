source flow/common/open.tcl
source flow/common/checks.tcl

# PARTITION SCAN PATHS
# Top chain k runs through the top's flops and then through chain k of partitions 0 to 3 in turn. The
# links between the partitions and from the last one to scan_out[k] are made here, in place of the tie
# cells. Until the top's flops are stitched in after global placement, each chain enters partition 0
# straight from its scan input.
set partitions [lsort [lmap inst [get_cells -filter "ref_name == sgc_partition" *] { get_full_name $inst }]]
set tied {}
for {set chain 0} {$chain < 8} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $partitions {
        set input [[$block findInst $name] findITerm "scan_in\[$chain\]"]
        lappend tied [$input getNet]
        $input disconnect
        $input connect $previous
        set output [[$block findInst $name] findITerm "scan_out\[$chain\]"]
        set previous [$output getNet]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $output disconnect
    $output connect $port_net
    odb::dbNet_destroy $previous
}

# tie cells left without loads
foreach net [lsort -unique $tied] {
    set iterms [$net getITerms]
    set tie [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
check_constraints

# computed die, partition places, keep-out and pins
source $::env(TOP_PLAN)

# DIE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
foreach inst [get_cells -filter "ref_name == sgc_partition" *] {
    set name [get_full_name $inst]
    lassign [dict get $partition_place $name] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}
puts "partitions placed: [check_macros]"

# MONITOR KEEP-OUT
# No cells and no signal wires over the monitor. The supply straps on M8 and M9 may cross it.
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    create_obstruction -region $keepout -layer $layer
}

# ROWS AND TAPS
# Rows are kept in the spine only, so the strips between the partitions and the die edge and the channel
# between the upper and lower pair take no cells. Rows through the keep-out, and the rows that share a
# rail with its edges, are split at its sides, so that no cell's rail is cut by the blockages and both
# parts end in end caps.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keep_x1 keep_y1 keep_x2 keep_y2
set spine_x1 0
set spine_x2 [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $keep_x1} {
        set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    } else {
        set spine_x2 [expr {min($spine_x2, [$box xMin])}]
    }
}

# A row on the sites from x1 to x2 of an old row that started at origin.
proc spine_row {name site orient step origin row_y x1 x2} {
    set first [expr {$origin + (($x1 - $origin + $step - 1) / $step) * $step}]
    set sites [expr {($x2 - $first) / $step}]
    odb::dbRow_create [ord::get_db_block] $name $site $first $row_y $orient HORIZONTAL $sites $step
}

foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [$row getName] [$row getSite] [$row getOrient] [$row getSpacing] [$box xMin] [$box yMin] \
        [$box yMax]] name site orient step row_x1 row_y row_y2
    odb::dbRow_destroy $row
    if {$row_y2 < $keep_y1 || $row_y > $keep_y2} {
        spine_row $name $site $orient $step $row_x1 $row_y $spine_x1 $spine_x2
    } else {
        spine_row ${name}_west $site $orient $step $row_x1 $row_y $spine_x1 $keep_x1
        spine_row ${name}_east $site $orient $step $row_x1 $row_y $keep_x2 $spine_x2
    }
}
set halo $::env(TOP_MACRO_HALO)
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TOP_ROW_MIN_WIDTH)

# PINS
foreach {name place} $pin_place {
    lassign $place layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

report_design_area
write_db $::env(OUT_DB)
