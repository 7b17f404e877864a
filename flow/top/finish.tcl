source flow/common/open.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# FILL
# Filler cells close every row, so that the wells and rails run unbroken.
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect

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

# CHECKS
check_constraints
puts "partitions fixed: [check_macros]"
check_supplies

# REPORTS
source flow/top/reports.tcl
