set_thread_count $::env(THREADS)

# SCRATCH SESSION
# The patched DEF, read without timing. Every routed net but the touched ones becomes a special net whose
# wires and vias are special shapes, so that the detailed router routes the touched nets alone and takes
# every other wire as it stands. Only the touched nets' wiring leaves this session.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set touched [split [string trim [read [open $::env(TOUCHED_NETS)]]] \n]

set held 0
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $held_shapes shapes"

# ROUTES
# On M2 to M4, with M1 where pins are reached, so that V4 and every layer above stay as they are.
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -no_timing -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::env(REPORTS)/6_eco_route.drc.rpt -verbose 1
foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "$name has no route"
    }
}
write_def $::env(OUT_DEF)
