source flow/common/open.tcl
source flow/common/checks.tcl

# START
# The routed top of release 1.3. The change is made from one spare AO22 of the top:
#   ring_out_data[8] D = old D | (data word outside ring reset & read reply at word 1)
# The register, the two terms and the old data input are found by name, and each must still have the
# driver that the change was planned on.
proc start_inst {name master} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start"
    }
    if {[[$inst getMaster] getName] ne $master} {
        error "$name is [[$inst getMaster] getName], not $master"
    }
    return $inst
}
proc driven_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

set register [start_inst $::env(ECO_REGISTER) SDFHx1_ASAP7_75t_R]
set data_driver [start_inst $::env(ECO_DATA_DRIVER) BUFx2_ASAP7_75t_R]
set data_net [driven_net $data_driver Y]
if {[[$register findITerm D] getNet] ne $data_net} {
    error "$::env(ECO_DATA_DRIVER) does not drive $::env(ECO_REGISTER)/D"
}
set terms {}
foreach {pin name} $::env(ECO_TERM_DRIVERS) {
    lappend terms $pin [driven_net [start_inst $name AND2x2_ASAP7_75t_R] Y]
}

# SPARE CHOICE
# Of the top's spare AO22 gates, the one with the least wire to the pins it joins: the two term
# drivers, the old data driver and the register, by Manhattan distance between cell centres.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
set dbu [$block getDbUnitsPerMicron]
set ends [list [$data_driver getName] $data_driver [$register getName] $register]
foreach {pin name} $::env(ECO_TERM_DRIVERS) {
    lappend ends $name [$block findInst $name]
}
set choice ""
set report [open $::env(SPARE_REPORT) w]
puts $report "instance\tmaster\tx_um\ty_um\tto_register_um\twire_estimate_um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $::env(ECO_SPARE_PATTERN) [$inst getName]]} continue
    set wire 0
    dict for {name end} $ends {
        incr wire [distance $inst $end]
    }
    lassign [centre $inst] x y
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double([distance $inst $register]) / $dbu}] \
        [expr {double($wire) / $dbu}]]
    if {$choice eq "" || $wire < $best} {
        set choice $inst
        set best $wire
    }
}
close $report
if {$choice eq ""} {
    error "no spare matches $::env(ECO_SPARE_PATTERN)"
}
puts [format "eco: spare %s, %.3f um of wire estimated" [$choice getName] [expr {double($best) / $dbu}]]
set list [open $::env(TAKEN_SPARES) w]
puts $list [$choice getName]
close $list

# REWIRING
# The spare and its tie net lose dont_touch, and its inputs leave the tie net. B1 and B2 both take the
# old data input, so that the gate is an OR of it with the new term.
set tie_net [[$choice findITerm A1] getNet]
foreach pin {A1 A2 B1 B2} {
    if {[[$choice findITerm $pin] getNet] ne $tie_net} {
        error "[$choice getName]/$pin is not on the cluster's tie net"
    }
}
if {[[$choice findITerm Y] getNet] ne "NULL"} {
    error "[$choice getName]/Y is connected"
}
$choice setDoNotTouch 0
$tie_net setDoNotTouch 0
set output [odb::dbNet_create $block $::env(ECO_OUTPUT_NET)]
foreach pin {A1 A2 B1 B2} {
    [$choice findITerm $pin] disconnect
}
foreach {pin net} $terms {
    [$choice findITerm $pin] connect $net
}
[$register findITerm D] disconnect
[$choice findITerm B1] connect $data_net
[$choice findITerm B2] connect $data_net
[$choice findITerm Y] connect $output
[$register findITerm D] connect $output

# The cluster's other spares stay on the tie net, which keeps dont_touch for the next change.
$tie_net setDoNotTouch 1

# TOUCHED NETS
# Every net that gained or lost a pin loses its wires, and is routed again in the scratch session. None
# may have wire on the held layers, which a new route would change.
set touched [list [$tie_net getName] [$data_net getName] $::env(ECO_OUTPUT_NET)]
foreach {pin net} $terms {
    lappend touched [$net getName]
}
set held_layers $::env(ECO_HELD_LAYERS)
set list [open $::env(TOUCHED_NETS) w]
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set layers [lmap box [[$shape getTechVia] getBoxes] { [$box getTechLayer] getName }]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $held_layers} {
                    error "$name has wire on $layer, a held layer"
                }
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $list $name
    puts "eco: $name rerouted"
}
close $list

# DATABASE
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
