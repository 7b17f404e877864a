source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# ROUTES OF THE TOUCHED NETS
# The netlist stage's database, whose touched nets have no wires, takes their routes from the scratch
# session's DEF, written into each net as the DEF reader would write them. Every other wire of the
# database is that of release 1.3.
set touched [split [string trim [read [open $::env(TOUCHED_NETS)]]] \n]
set text [read [open $::env(ROUTE_DEF)]]
if {![regexp {\nNETS \d+ ;\n(.*?)\nEND NETS} $text -> nets]} {
    error "no NETS section in $::env(ROUTE_DEF)"
}
set tech [$db getTech]
set encoder [odb::dbWireEncoder]
set routed {}
foreach entry [regexp -all -inline {\n\s*- [^;]*;} "\n$nets"] {
    set name [lindex $entry 1]
    if {$name ni $touched} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "$name is not an unrouted net of the database"
    }
    if {![regexp {\+ ROUTED (.*?)\s*(\+ [A-Z]|;)} $entry -> route]} {
        error "$name has no route in $::env(ROUTE_DEF)"
    }
    set tokens [regexp -all -inline {\S+} $route]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set x ""
    set y ""
    set index 0
    set new_path 1
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        if {$new_path} {
            set layer [$tech findLayer $token]
            if {$layer eq "NULL"} {
                error "$name: no layer $token"
            }
            $encoder newPath $layer ROUTED
            set new_path 0
            incr index
        } elseif {$token eq "NEW"} {
            set new_path 1
            incr index
        } elseif {$token eq "("} {
            set close [lsearch -start $index $tokens ")"]
            set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
            if {[lindex $point 0] ne "*"} { set x [lindex $point 0] }
            if {[lindex $point 1] ne "*"} { set y [lindex $point 1] }
            if {[llength $point] == 3} {
                $encoder addPoint $x $y [lindex $point 2]
            } elseif {[llength $point] == 2} {
                $encoder addPoint $x $y
            } else {
                error "$name: point ($point)"
            }
            set index [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
            lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
            if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
                error "$name: RECT not read"
            }
            $encoder addRect $x1 $y1 $x2 $y2
            incr index 7
        } elseif {[set via [$tech findVia $token]] ne "NULL"} {
            $encoder addTechVia $via
            incr index
        } else {
            error "$name: token $token not read"
        }
    }
    $encoder end
    lappend routed $name
}
foreach name $touched {
    if {$name ni $routed} {
        error "$name has no route in $::env(ROUTE_DEF)"
    }
}
puts "eco: [llength $routed] nets routed: [join $routed {, }]"
check_placement -verbose

# FINAL VIEWS
# The database and the DEF go out before extraction, which would drop the router's patches.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
set physical {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict set physical [[$inst getMaster] getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $::env(OUT_NETLIST)

# PARASITICS
propagate_clocks
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# NEW PATHS
# Setup at the slow corner and hold at the fast one through the spare gate, in both modes.
set spare [get_cells -of_objects [get_pins -of_objects [get_nets $::env(ECO_OUTPUT_NET)] -filter "direction == output"]]
set paths $::env(REPORTS)/6_final.spare_paths.rpt
close [open $paths w]
foreach prefix {"" shift_} {
    set setup_scene $prefix$::env(SETUP_CORNER)
    set hold_scene $prefix$::env(HOLD_CORNER)
    report_checks -through [get_pins -of_objects $spare -filter "direction == output"] -path_delay max \
        -scene $setup_scene -fields {slew cap} -digits 1 >> $paths
    report_checks -through [get_pins -of_objects $spare -filter "direction == output"] -path_delay min \
        -scene $hold_scene -fields {slew cap} -digits 1 >> $paths
    foreach pin {A1 A2 B1} {
        report_checks -through [get_pins [get_full_name $spare]/$pin] -path_delay min -scene $hold_scene \
            -format end >> $paths
        report_checks -through [get_pins [get_full_name $spare]/$pin] -path_delay max -scene $setup_scene \
            -format end >> $paths
    }
}

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# REPORTS
source flow/top/reports.tcl
