source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# PARTITION ABSTRACT
# A library takes its LEF file's name, which the 1.0 abstract already holds, so the abstract of 1.1 is
# read from a copy under another name. Every placed partition then takes the new master in place. The
# database can't drop a library, so the 1.0 one stays in it with no instance.
set abstract $::env(SCRATCH)/[file rootname [file tail $::env(PARTITION_LEF)]]_eco.lef
file copy -force $::env(PARTITION_LEF) $abstract
read_lef -library $abstract

set swapped 0
foreach master [[$db findLib [file rootname [file tail $abstract]]] getMasters] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [$master getName]} continue
        if {![$inst swapMaster $master]} {
            error "[$inst getName] can't take the pins of $::env(PARTITION_LEF)"
        }
        incr swapped
    }
}
if {$swapped == 0} {
    error "no placed partition takes $::env(PARTITION_LEF)"
}
puts "partitions on the new abstract: $swapped"

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
read_spef $::env(OUT_SPEF)

# REPORTS
source flow/top/reports.tcl
