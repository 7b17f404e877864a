# PARASITIC ANNOTATION
# The number of drivers without parasitics, or an error where the report can't be read. An output pin
# that is on no net, such as a spare cell's, has no wire and does not count.
proc unannotated_drivers {} {
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $listing -> count]} {
        error "no parasitic annotation report"
    }
    set names {}
    set listed 0
    foreach line [split $listing "\n"] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set listed 1
        } elseif {[regexp {^Found } $line]} {
            set listed 0
        } elseif {$listed && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        } elseif {$listed && [string trim $line] ne ""} {
            error "unread line in the annotation report: $line"
        }
    }
    if {[llength $names] != $count} {
        error "the annotation report lists [llength $names] of $count unannotated drivers"
    }
    set unloaded 0
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
            incr unloaded
        }
    }
    expr {$count - $unloaded}
}
