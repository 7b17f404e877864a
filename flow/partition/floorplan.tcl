source flow/common/open.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
check_constraints

# AREAS FOR THE OUTLINE
set scratch $::env(SCRATCH)
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set tap [$db findMaster $::env(TAP_CELL)]
set cell_area 0.0
set scan_growth 0.0
set areas [open $scratch/floorplan_input.txt w]
puts $areas "site [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]"
puts $areas "tap [expr {double([$tap getWidth]) / $dbu}] [expr {double([$tap getHeight]) / $dbu}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        puts $areas "macro [$inst getName] [$master getName] $width $height"
        continue
    }
    set cell_area [expr {$cell_area + $width * $height}]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * $height / $dbu}]
    }
}
puts $areas "cell_area $cell_area"
puts $areas "scan_growth $scan_growth"
close $areas

# OUTLINE AND SRAM ROW
exec $::env(PYTHON) flow/scripts/partition_floorplan.py $scratch/floorplan_input.txt \
    --outline $scratch/outline.tcl --macros $scratch/macros.tcl --summary $::env(REPORTS)/2_1_floorplan.json >@ stdout
source $scratch/outline.tcl
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $scratch/macros.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts "macros placed: [check_macros]"

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# PINS
set pin_layer [[$db getTech] findLayer $::env(PIN_LAYER)]
set tracks [$block findTrackGrid $pin_layer]
set pin_list [open $scratch/pins_input.txt w]
set track_y [$tracks getGridY]
set track_origin [expr {double([lindex $track_y 0]) / $dbu}]
set track_step [expr {double([lindex $track_y 1] - [lindex $track_y 0]) / $dbu}]
puts $pin_list "track $track_origin $track_step"
foreach bterm [$block getBTerms] {
    puts $pin_list "port [$bterm getName] [$bterm getIoType]"
}
close $pin_list
exec $::env(PYTHON) flow/scripts/partition_pins.py $scratch/pins_input.txt --band {*}$pin_band \
    --tcl $scratch/pins.tcl --table $::env(REPORTS)/pins.csv >@ stdout
source $scratch/pins.tcl
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {FIRM FIXED}} {
        error "pin [$bterm getName] is not placed"
    }
}

write_db $::env(OUT_DB)
